// ============================================================================
// ccp_e2i.sv : RoCE intake, FECN edit and CNP consumption
// ============================================================================

module ccp_e2i
  import ccp_pkg::*;
#(
  parameter int BANKS = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  up,

  input  logic                  eth_rx_desc_valid,
  output logic                  eth_rx_desc_ready,
  input  logic [127:0]          eth_rx_desc_data,

  output logic                  ib_tx_desc_valid,
  input  logic                  ib_tx_desc_ready,
  output logic [127:0]          ib_tx_desc_data,

  input  logic [BANKS-1:0][4:0] queue_free,
  output logic [BANKS-1:0]      cut_valid,
  output logic [FLOW_W-1:0]     cut_flow,

  output logic                  ev_accepted,
  output logic                  ev_ce_marked,
  output logic                  ev_cnp_consumed,
  output logic                  ev_cnp_passed
);

  localparam int QUEUE_DEPTH = 8;
  localparam int WORD_W      = 127;
  localparam int COUNT_W     = $clog2(QUEUE_DEPTH + 1);

  // A CUT needs room for itself while one SWEEP and one TABLE op stay possible
  localparam int BANK_RESERVE = 2;

  function automatic int bank_of(input logic [FLOW_W-1:0] flow);
    bank_of = int'(flow_macro(flow)) % BANKS;
  endfunction

  // --------------------------------------------------------------------------
  // Intake register
  // --------------------------------------------------------------------------

  logic         ready_q;
  logic         accept;
  logic         s1_valid;
  logic [127:0] s1_data;
  logic         s1_clk;

  assign eth_rx_desc_ready = ready_q & up & ~rst;
  assign accept            = eth_rx_desc_valid & eth_rx_desc_ready;

  ccp_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (accept | rst),
    .test_enable (scan_en),
    .gclk        (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_data <= eth_rx_desc_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= accept;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1 decode and CUT op
  // --------------------------------------------------------------------------

  logic              s1_limited;
  logic              s1_ce;
  logic              s1_cnp;
  logic              s1_consume;
  logic              s1_pass;
  logic [FLOW_W-1:0] s1_flow;
  logic [127:0]      s1_edit;
  logic [WORD_W-1:0] s1_word;

  assign s1_flow    = s1_data[FLOW_W-1:0];
  assign s1_limited = s1_data[11];
  assign s1_ce      = s1_data[12];
  assign s1_cnp     = s1_data[13];
  assign s1_consume = s1_cnp & s1_limited;
  assign s1_pass    = s1_valid & ~s1_consume;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      cut_valid[b] = s1_valid & s1_consume & (bank_of(s1_flow) == b);
    end
  end

  assign cut_flow = s1_flow;

  // CE becomes FECN in bit 14. Bit 12 still carries CE on the way out, but
  // the stages behind S1 hold it once, in bit 14, and copy it back at the
  // output, so that no register holds a twin of another.
  assign s1_edit = {s1_data[127:16], 1'b0, s1_ce, s1_data[13:0]};
  assign s1_word = {s1_edit[127:13], s1_edit[11:0]};

  assign ev_accepted     = s1_valid;
  assign ev_ce_marked    = s1_valid & s1_ce;
  assign ev_cnp_consumed = s1_valid & s1_consume;
  assign ev_cnp_passed   = s1_valid & s1_cnp & ~s1_limited;

  // --------------------------------------------------------------------------
  // Stages 2 and 3
  // --------------------------------------------------------------------------

  logic              s2_valid;
  logic [WORD_W-1:0] s2_data;
  logic              s2_clk;
  logic              s3_valid;
  logic [WORD_W-1:0] s3_data;
  logic              s3_clk;

  ccp_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_pass | rst),
    .test_enable (scan_en),
    .gclk        (s2_clk)
  );

  ccp_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid | rst),
    .test_enable (scan_en),
    .gclk        (s3_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_data <= s1_word;
  end

  always_ff @(posedge s3_clk) begin
    s3_data <= s2_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s2_valid <= s1_pass;
      s3_valid <= s2_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Output queue and register
  // --------------------------------------------------------------------------

  logic              queue_empty;
  logic              queue_pop;
  logic [WORD_W-1:0] queue_head;
  logic [WORD_W-1:0] out_word;
  logic              out_in_ready;
  logic              out_valid;

  assign queue_pop = ~queue_empty & out_in_ready;

  ccp_fifo #(
    .WIDTH (WORD_W),
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (s3_valid),
    .push_data (s3_data),
    .pop       (queue_pop),
    .pop_data  (queue_head),
    .count     (),
    .empty     (queue_empty),
    .full      ()
  );

  ccp_skid #(
    .WIDTH (WORD_W)
  ) u_out (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (~queue_empty),
    .in_ready  (out_in_ready),
    .in_data   (queue_head),
    .out_valid (out_valid),
    .out_ready (ib_tx_desc_ready & ~rst),
    .out_data  (out_word)
  );

  assign ib_tx_desc_data = {out_word[WORD_W-1:12], out_word[13], out_word[11:0]};

  assign ib_tx_desc_valid = out_valid & ~rst;

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------

  // Every accepted descriptor holds a queue slot from acceptance until it
  // leaves the queue, and a consumed CNP gives its slot back in stage 1.
  logic [COUNT_W-1:0] claimed;
  logic [COUNT_W-1:0] claimed_next;
  logic               queue_room;
  logic               accept_cut;
  logic [BANKS-1:0]   bank_room;

  assign claimed_next = claimed
                      + COUNT_W'(accept)
                      - COUNT_W'(s1_valid & s1_consume)
                      - COUNT_W'(queue_pop);
  assign queue_room   = claimed_next < COUNT_W'(QUEUE_DEPTH);

  // The bank of an arriving CNP is not decoded, so it is counted against every bank.
  assign accept_cut = accept & eth_rx_desc_data[13] & eth_rx_desc_data[11];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_room[b] = {1'b0, queue_free[b]}
                   >= 6'(cut_valid[b]) + 6'(accept_cut) + 6'(1 + BANK_RESERVE);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      claimed <= '0;
      ready_q <= 1'b0;
    end else begin
      claimed <= claimed_next;
      ready_q <= queue_room & (&bank_room);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (claimed <= COUNT_W'(QUEUE_DEPTH));
    end
  end

endmodule
