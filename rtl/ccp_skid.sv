// ============================================================================
// ccp_skid.sv : two-entry registered handshake buffer
// ============================================================================

module ccp_skid #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] spare_data;
  logic             in_fire;
  logic             load_out;
  logic             load_spare;

  // in_ready low means the spare entry is full
  assign in_fire    = in_valid && in_ready;
  assign load_out   = in_ready ? in_fire && (!out_valid || out_ready) : out_ready;
  assign load_spare = in_fire && out_valid && !out_ready;

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      in_ready  <= 1'b1;
    end else begin
      if (load_out) begin
        out_valid <= 1'b1;
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
      if (load_spare) begin
        in_ready <= 1'b0;
      end else if (out_ready) begin
        in_ready <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Data
  // ---------------------------------------------------------------------------

  logic out_gclk;
  logic spare_gclk;

  ccp_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load_out || rst),
    .test_enable (scan_en),
    .gclk        (out_gclk)
  );

  ccp_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (load_spare || rst),
    .test_enable (scan_en),
    .gclk        (spare_gclk)
  );

  always_ff @(posedge out_gclk) begin
    out_data <= in_ready ? in_data : spare_data;
  end

  always_ff @(posedge spare_gclk) begin
    spare_data <= in_data;
  end

endmodule
