// ============================================================================
// ccp_fifo.sv : first-word fall-through queue
// ============================================================================

module ccp_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic [WIDTH-1:0]           pop_data,
  output logic [$clog2(DEPTH+1)-1:0] count,
  output logic                       empty,
  output logic                       full
);

  localparam int PTR_W   = DEPTH > 1 ? $clog2(DEPTH) : 1;
  localparam int COUNT_W = $clog2(DEPTH+1);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;

  assign empty    = count == COUNT_W'(0);
  assign full     = count == COUNT_W'(DEPTH);
  assign pop_data = entry[read_ptr];

  // ---------------------------------------------------------------------------
  // Pointers and count
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr == PTR_W'(DEPTH-1) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr == PTR_W'(DEPTH-1) ? '0 : read_ptr + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // A push into a full queue is legal only together with a pop
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && full && !pop));
      assert (!(pop && empty));
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             gclk;
    logic [WIDTH-1:0] value;

    ccp_clock_gate u_gate (
      .clk         (clk),
      .enable      ((push && write_ptr == PTR_W'(i)) || rst),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      value <= push_data;
    end

    assign entry[i] = value;
  end

endmodule
