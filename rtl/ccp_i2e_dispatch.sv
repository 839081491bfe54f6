// ============================================================================
// ccp_i2e_dispatch.sv : IB descriptor intake and TOKEN dispatch
// ============================================================================

module ccp_i2e_dispatch
  import ccp_pkg::*;
#(
  parameter int BANKS = 4
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          up,

  input  logic                          ib_rx_desc_valid,
  output logic                          ib_rx_desc_ready,
  // Bits other than flow, becn, length and tag are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]                  ib_rx_desc_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [BANKS-1:0][4:0]         queue_free,
  input  logic                          verdict_release,
  input  logic [TIME_W-1:0]             now,

  output logic [BANKS-1:0]              token_valid,
  output logic [FLOW_W-1:0]             token_flow,
  output logic [LEN_W-1:0]              token_length,
  output logic [SEQ_W-1:0]              token_seq,

  output logic                          order_valid,
  output logic [SEQ_W-1:0]              order_seq,
  output logic [FLOW_W-1:0]             order_flow,
  output logic [15:0]                   order_tag,

  output logic                          becn_valid,
  output logic [FLOW_W-1:0]             becn_flow,
  output logic [TIME_W-1:0]             becn_time,

  output logic                          ev_accepted,
  output logic                          ev_becn
);

  localparam int ROB_DEPTH = 32;

  // Besides the TOKEN ops in flight, room is kept for a CUT at each of the
  // three edges that the registered queue_free does not show yet, one SWEEP
  // and one TABLE. E2I reserves for its own CUTs but not for these TOKENs.
  localparam int RESERVE = 3 + 2;

  // ---------------------------------------------------------------------------
  // Boundary register
  // ---------------------------------------------------------------------------

  logic                ready_q;
  logic                accept;
  logic                desc_valid;
  logic [FLOW_W-1:0]   desc_flow;
  logic                desc_becn;
  logic [LEN_W-1:0]    desc_length;
  logic [15:0]         desc_tag;
  logic [TIME_W-1:0]   desc_time;
  logic [SEQ_W-1:0]    desc_seq;
  logic [SEQ_W-1:0]    next_seq;
  logic                desc_gclk;

  // Reset and init close the port at once, ahead of the credit register
  assign ib_rx_desc_ready = ready_q && up && !rst;
  assign accept           = ib_rx_desc_valid && ib_rx_desc_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_valid <= 1'b0;
      next_seq   <= '0;
    end else begin
      desc_valid <= accept;
      if (accept) begin
        next_seq <= next_seq + 1'b1;
      end
    end
  end

  ccp_clock_gate u_desc_gate (
    .clk         (clk),
    .enable      (accept || rst),
    .test_enable (scan_en),
    .gclk        (desc_gclk)
  );

  always_ff @(posedge desc_gclk) begin
    desc_flow   <= ib_rx_desc_data[10:0];
    desc_becn   <= ib_rx_desc_data[11];
    desc_length <= ib_rx_desc_data[29:16];
    desc_tag    <= ib_rx_desc_data[47:32];
    desc_time   <= now;
    desc_seq    <= next_seq;
  end

  // ---------------------------------------------------------------------------
  // Bank routing
  // ---------------------------------------------------------------------------

  logic [2:0]       desc_macro;
  logic [BANKS-1:0] desc_bank;

  assign desc_macro = flow_macro(desc_flow);

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      desc_bank[b] = desc_valid && 32'(desc_macro) % BANKS == b;
    end
  end

  assign token_valid  = desc_bank;
  assign token_flow   = desc_flow;
  assign token_length = desc_length;
  assign token_seq    = desc_seq;

  assign order_valid = desc_valid;
  assign order_seq   = desc_seq;
  assign order_flow  = desc_flow;
  assign order_tag   = desc_tag;

  assign becn_valid = desc_valid && desc_becn;
  assign becn_flow  = desc_flow;
  assign becn_time  = desc_time;

  assign ev_accepted = desc_valid;
  assign ev_becn     = becn_valid;

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------

  // ready_q is decided one cycle ahead. The descriptor taken in this cycle
  // has no bank decoded yet, so it counts against every bank, and so does
  // the one that the new ready may take.
  logic [5:0]            outstanding;
  logic [BANKS-1:0][4:0] need;
  logic                  room_if_accept;
  logic                  room_if_idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
    end else if (accept && !verdict_release) begin
      outstanding <= outstanding + 1'b1;
    end else if (verdict_release && !accept) begin
      outstanding <= outstanding - 1'b1;
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      need[b] = 5'(RESERVE + 1) + 5'(desc_bank[b]);
    end
  end

  always_comb begin
    room_if_accept = outstanding <= 6'(ROB_DEPTH - 2);
    room_if_idle   = outstanding <= 6'(ROB_DEPTH - 1);
    for (int b = 0; b < BANKS; b++) begin
      if (queue_free[b] <= need[b]) begin
        room_if_accept = 1'b0;
      end
      if (queue_free[b] < need[b]) begin
        room_if_idle = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b1;
    end else begin
      ready_q <= accept ? room_if_accept : room_if_idle;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(verdict_release && outstanding == 6'd0));
    end
  end

endmodule
