// ============================================================================
// ccp_verdict_merge.sv : in-order verdict and XON merge
// ============================================================================

module ccp_verdict_merge
  import ccp_pkg::*;
#(
  parameter int BANKS = 4
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  input  logic                          order_valid,
  input  logic [SEQ_W-1:0]              order_seq,
  input  logic [FLOW_W-1:0]             order_flow,
  input  logic [15:0]                   order_tag,

  input  logic [BANKS-1:0]              verdict_valid,
  input  logic [BANKS-1:0][SEQ_W-1:0]   verdict_seq,
  input  logic [BANKS-1:0]              verdict_defer,

  input  logic [BANKS-1:0]              xon_valid,
  input  logic [BANKS-1:0][FLOW_W-1:0]  xon_flow,
  input  logic [BANKS-1:0][4:0]         xon_quantum,
  output logic [BANKS-1:0][2:0]         xon_free,

  output logic                          verdict_release,

  output logic                          eth_verdict_valid,
  input  logic                          eth_verdict_ready,
  output logic [31:0]                   eth_verdict_data,

  output logic                          eth_xon_valid,
  input  logic                          eth_xon_ready,
  output logic [15:0]                   eth_xon_data,

  output logic                          ev_xon_sent
);

  localparam int ROB_DEPTH = 32;
  localparam int XON_DEPTH = 4;
  localparam int BANK_W    = BANKS > 1 ? $clog2(BANKS) : 1;

  function automatic logic [BANK_W-1:0] bank_of(input logic [FLOW_W-1:0] flow);
    bank_of = BANK_W'(32'(flow_macro(flow)) % BANKS);
  endfunction

  // ---------------------------------------------------------------------------
  // Reorder buffer
  // ---------------------------------------------------------------------------

  logic [FLOW_W-1:0]    rob_flow [ROB_DEPTH];
  logic [15:0]          rob_tag  [ROB_DEPTH];
  logic [ROB_DEPTH-1:0] rob_defer;
  logic [ROB_DEPTH-1:0] rob_done;
  logic [SEQ_W-1:0]     head;

  for (genvar i = 0; i < ROB_DEPTH; i++) begin : g_rob
    logic              gclk;
    logic [FLOW_W-1:0] flow;
    logic [15:0]       tag;

    ccp_clock_gate u_gate (
      .clk         (clk),
      .enable      ((order_valid && order_seq == SEQ_W'(i)) || rst),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      flow <= order_flow;
      tag  <= order_tag;
    end

    assign rob_flow[i] = flow;
    assign rob_tag[i]  = tag;
  end

  // Verdict writes
  logic [ROB_DEPTH-1:0] verdict_write;
  logic [ROB_DEPTH-1:0] verdict_write_defer;

  always_comb begin
    verdict_write       = '0;
    verdict_write_defer = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (verdict_valid[b]) begin
        verdict_write[verdict_seq[b]]       = 1'b1;
        verdict_write_defer[verdict_seq[b]] = verdict_defer[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ROB_DEPTH; i++) begin
      if (verdict_write[i]) begin
        rob_defer[i] <= verdict_write_defer[i];
      end
    end
  end

  // Head, with the bypass of a verdict that arrives for an empty buffer
  logic              head_present;
  logic              head_defer;
  logic [FLOW_W-1:0] head_flow;
  logic [BANK_W-1:0] head_bank;
  logic              head_blocked;
  logic              verdict_in_ready;
  logic              release_head;

  assign head_present = rob_done[head] || verdict_write[head];
  assign head_defer   = rob_done[head] ? rob_defer[head] : verdict_write_defer[head];
  assign head_flow    = rob_flow[head];
  assign head_bank    = bank_of(head_flow);
  assign release_head = head_present && !head_blocked && verdict_in_ready;

  assign verdict_release = release_head;

  always_ff @(posedge clk) begin
    if (rst) begin
      head     <= '0;
      rob_done <= '0;
    end else begin
      rob_done <= rob_done | verdict_write;
      if (release_head) begin
        head           <= head + 1'b1;
        rob_done[head] <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Verdict port
  // ---------------------------------------------------------------------------

  logic        verdict_out_valid;
  logic [31:0] verdict_out_data;
  logic        verdict_taken;

  ccp_skid #(.WIDTH(32)) u_verdict_skid (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (release_head),
    .in_ready  (verdict_in_ready),
    .in_data   ({rob_tag[head], 4'd0, head_defer, head_flow}),
    .out_valid (verdict_out_valid),
    .out_ready (eth_verdict_ready),
    .out_data  (verdict_out_data)
  );

  assign eth_verdict_valid = verdict_out_valid && !rst;
  assign eth_verdict_data  = verdict_out_data;
  assign verdict_taken     = eth_verdict_valid && eth_verdict_ready;

  // ---------------------------------------------------------------------------
  // Per-bank verdict counts
  // ---------------------------------------------------------------------------

  // Made less released and made less taken. A verdict made and released in
  // one cycle leaves both counts as they were.
  logic [BANKS-1:0]      bank_released;
  logic [BANKS-1:0]      bank_taken;
  logic [BANKS-1:0][5:0] unreleased;
  logic [BANKS-1:0][5:0] untaken;
  logic [BANKS-1:0][5:0] unreleased_next;
  logic [BANKS-1:0][5:0] untaken_next;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_released[b]   = release_head && head_bank == BANK_W'(b);
      bank_taken[b]      = verdict_taken && bank_of(verdict_out_data[10:0]) == BANK_W'(b);
      unreleased_next[b] = unreleased[b] + 6'(verdict_valid[b]) - 6'(bank_released[b]);
      untaken_next[b]    = untaken[b] + 6'(verdict_valid[b]) - 6'(bank_taken[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      unreleased <= '0;
      untaken    <= '0;
    end else begin
      unreleased <= unreleased_next;
      untaken    <= untaken_next;
    end
  end

  // ---------------------------------------------------------------------------
  // XON queues
  // ---------------------------------------------------------------------------

  // Every entry counts down the verdicts of its bank made before it that are
  // not yet released, and those not yet taken. Counting down, not comparing
  // stamps, keeps an XON that waits for a long time from wrapping.
  logic [BANKS-1:0]      xon_eligible;
  logic [BANKS-1:0]      xon_pop;
  logic [BANKS-1:0][3:0] xon_block;
  logic [FLOW_W-1:0]     xon_head_flow [BANKS];
  logic [4:0]            xon_head_quantum [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_xon
    logic [XON_DEPTH-1:0] occupied;
    logic [1:0]           write_ptr;
    logic [1:0]           read_ptr;
    logic [2:0]           count_next;
    logic [5:0]           release_ahead [XON_DEPTH];
    logic [5:0]           take_ahead    [XON_DEPTH];
    logic [FLOW_W-1:0]    flow          [XON_DEPTH];
    logic [4:0]           quantum       [XON_DEPTH];

    assign count_next = 3'(XON_DEPTH) - xon_free[b] + 3'(xon_valid[b]) - 3'(xon_pop[b]);

    always_ff @(posedge clk) begin
      if (rst) begin
        occupied    <= '0;
        write_ptr   <= '0;
        read_ptr    <= '0;
        xon_free[b] <= 3'(XON_DEPTH);
      end else begin
        xon_free[b] <= 3'(XON_DEPTH) - count_next;
        if (xon_valid[b]) begin
          write_ptr <= write_ptr + 1'b1;
        end
        if (xon_pop[b]) begin
          read_ptr <= read_ptr + 1'b1;
        end
        for (int i = 0; i < XON_DEPTH; i++) begin
          if (xon_valid[b] && write_ptr == 2'(i)) begin
            occupied[i] <= 1'b1;
          end else if (xon_pop[b] && read_ptr == 2'(i)) begin
            occupied[i] <= 1'b0;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < XON_DEPTH; i++) begin
        if (xon_valid[b] && write_ptr == 2'(i)) begin
          release_ahead[i] <= unreleased_next[b];
          take_ahead[i]    <= untaken_next[b];
        end else begin
          if (bank_released[b] && release_ahead[i] != 6'd0) begin
            release_ahead[i] <= release_ahead[i] - 1'b1;
          end
          if (bank_taken[b] && take_ahead[i] != 6'd0) begin
            take_ahead[i] <= take_ahead[i] - 1'b1;
          end
        end
      end
    end

    for (genvar i = 0; i < XON_DEPTH; i++) begin : g_entry
      logic              gclk;
      logic [FLOW_W-1:0] entry_flow;
      logic [4:0]        entry_quantum;

      ccp_clock_gate u_gate (
        .clk         (clk),
        .enable      ((xon_valid[b] && write_ptr == 2'(i)) || rst),
        .test_enable (scan_en),
        .gclk        (gclk)
      );

      always_ff @(posedge gclk) begin
        entry_flow    <= xon_flow[b];
        entry_quantum <= xon_quantum[b];
      end

      assign flow[i]    = entry_flow;
      assign quantum[i] = entry_quantum;

      // An XON older than the head verdict of its own flow holds it back
      assign xon_block[b][i] = occupied[i] && release_ahead[i] == 6'd0 && flow[i] == head_flow;
    end

    assign xon_eligible[b]     = occupied[read_ptr] && take_ahead[read_ptr] == 6'd0;
    assign xon_head_flow[b]    = flow[read_ptr];
    assign xon_head_quantum[b] = quantum[read_ptr];

    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(xon_valid[b] && xon_free[b] == 3'd0 && !xon_pop[b]));
        assert (!(xon_valid[b] && verdict_valid[b]));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // XON arbiter and port
  // ---------------------------------------------------------------------------

  logic              xon_out_valid;
  logic [15:0]       xon_out_data;
  logic              xon_load;
  logic [BANK_W-1:0] last_grant;
  logic [BANK_W-1:0] grant;
  logic              grant_valid;
  logic              xon_out_gclk;

  // Round robin from the bank after the last grant
  always_comb begin
    grant       = last_grant;
    grant_valid = 1'b0;
    for (int offset = BANKS; offset >= 1; offset--) begin
      if (xon_eligible[(32'(last_grant) + offset) % BANKS]) begin
        grant       = BANK_W'((32'(last_grant) + offset) % BANKS);
        grant_valid = 1'b1;
      end
    end
  end

  assign xon_load = grant_valid && (!xon_out_valid || eth_xon_ready);

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      xon_pop[b] = xon_load && grant == BANK_W'(b);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      xon_out_valid <= 1'b0;
      last_grant    <= '0;
    end else begin
      if (xon_load) begin
        xon_out_valid <= 1'b1;
        last_grant    <= grant;
      end else if (eth_xon_ready) begin
        xon_out_valid <= 1'b0;
      end
    end
  end

  ccp_clock_gate u_xon_out_gate (
    .clk         (clk),
    .enable      (xon_load || rst),
    .test_enable (scan_en),
    .gclk        (xon_out_gclk)
  );

  always_ff @(posedge xon_out_gclk) begin
    xon_out_data <= {xon_head_quantum[grant], xon_head_flow[grant]};
  end

  assign eth_xon_valid = xon_out_valid && !rst;
  assign eth_xon_data  = xon_out_data;
  assign ev_xon_sent   = eth_xon_valid && eth_xon_ready;

  // The XON in the output register is older than every verdict not yet released
  assign head_blocked = |xon_block || (xon_out_valid && xon_out_data[10:0] == head_flow);

endmodule
