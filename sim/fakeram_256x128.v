// ============================================================================
// fakeram_256x128.v : overwrite simulation model of the 256x128 macro
// ============================================================================

module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input       [7:0]   addr_in,
  input               we_in,
  input       [127:0] wd_in,
  input               clk,
  input               ce_in
);

  reg     [127:0] mem [0:255];
  integer         row;

  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= {128{1'bx}};
    end else if (ce_in === 1'b1 && ^{we_in, addr_in} !== 1'bx) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end else begin
      // An unknown enable, write enable or address may have written any row
      rd_out <= {128{1'bx}};
      if (we_in !== 1'b0) begin
        for (row = 0; row < 256; row = row + 1) begin
          mem[row] <= {128{1'bx}};
        end
      end
    end
  end

endmodule
