// ============================================================================
// ccp_bank.sv : flow-state bank, op queue and DCQCN pipeline
// ============================================================================

module ccp_bank
  import ccp_pkg::*;
#(
  parameter int BANKS = 4,
  parameter int BANK  = 0
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  params_t           params,
  input  logic              init_active,
  input  logic [7:0]        init_row,
  input  logic              token_valid,
  input  logic [FLOW_W-1:0] token_flow,
  input  logic [LEN_W-1:0]  token_length,
  input  logic [SEQ_W-1:0]  token_seq,
  input  logic              cut_valid,
  input  logic [FLOW_W-1:0] cut_flow,
  input  logic              sweep_valid,
  input  logic [FLOW_W-1:0] sweep_flow,
  input  logic              table_valid,
  input  logic              table_write,
  input  logic [FLOW_W-1:0] table_flow,
  input  logic [7:0]        table_mask,
  input  logic [127:0]      table_wdata,
  output logic [4:0]        queue_free,
  input  logic [2:0]        xon_free,
  output logic              verdict_valid,
  output logic [SEQ_W-1:0]  verdict_seq,
  output logic              verdict_defer,
  output logic              xon_valid,
  output logic [FLOW_W-1:0] xon_flow,
  output logic [4:0]        xon_quantum,
  output logic              table_done,
  output logic [127:0]      table_rdata
);

  localparam int MACROS       = 8 / BANKS;
  localparam int MACRO_W      = MACROS > 1 ? $clog2(MACROS) : 1;
  localparam int BANK_SHIFT   = $clog2(BANKS);
  localparam int QUEUE_DEPTH  = 16;
  localparam int BUFFER_DEPTH = 4;
  localparam int SLOTS        = MACROS * BUFFER_DEPTH;

  typedef struct packed {
    logic [1:0]        kind;
    logic [FLOW_W-1:0] flow;
    logic [LEN_W-1:0]  length;
    logic [SEQ_W-1:0]  seq;
  } op_t;

  function automatic logic [MACRO_W-1:0] macro_of(input logic [FLOW_W-1:0] flow);
    logic [2:0] macro;
    macro    = flow_macro(flow);
    macro_of = MACRO_W'(macro >> BANK_SHIFT);
  endfunction

  function automatic logic [17:0] clamp_rate(input logic [18:0] rate,
                                             input logic [17:0] min_rate,
                                             input logic [17:0] max_rate);
    if (rate > {1'b0, max_rate}) begin
      clamp_rate = max_rate;
    end else if (rate < {1'b0, min_rate}) begin
      clamp_rate = min_rate;
    end else begin
      clamp_rate = rate[17:0];
    end
  endfunction

  // Pipeline stages
  logic                    s1_valid;
  op_t                     s1_op;
  logic [MACRO_W-1:0]      s1_macro;
  logic                    s1_advance;
  logic                    s2_valid;
  op_t                     s2_op;
  logic [MACRO_W-1:0]      s2_macro;
  logic                    s2_chain;
  logic                    s2_fresh;
  logic                    s2_from_result;
  logic                    s2_from_buffer;
  logic [SLOTS-1:0]        s2_slot_select;
  logic                    s3_valid;
  op_t                     s3_op;
  logic [MACRO_W-1:0]      s3_macro;
  logic                    s3_chain;
  logic                    s3_fresh;
  flow_row_t               s3_row;
  logic [17:0]             s3_cut_rate;
  logic [8:0]              s3_cut_high;
  logic [8:0]              s3_cut_low;
  logic                    s4_valid;
  logic [1:0]              s4_kind;
  logic [FLOW_W-1:0]       s4_flow;
  logic [SEQ_W-1:0]        s4_seq;
  logic [MACRO_W-1:0]      s4_macro;
  logic                    s4_fresh;
  flow_row_t               s4_row;
  logic [26:0]             s4_cut_high;
  logic [26:0]             s4_cut_low;
  logic                    s4_average;
  logic                    s4_defer;
  logic                    s4_xon;
  logic [4:0]              s4_quantum;
  flow_row_t               s4_result;

  // Write buffers
  logic [SLOTS-1:0]        slot_valid;
  logic [FLOW_W-1:0]       slot_flow [SLOTS];
  flow_row_t               slot_row [SLOTS];
  logic [2:0]              buffer_count [MACROS];
  logic [BUFFER_DEPTH-1:0] drain_slot [MACROS];
  logic [MACROS-1:0]       drain;
  logic [MACROS-1:0]       allocate;
  logic [MACROS-1:0]       macro_read;

  // Macros
  logic [127:0]            macro_rdata [MACROS];
  flow_row_t               default_row;

  // ==========================================================================
  // Op queue
  // ==========================================================================

  op_t                     arrive_op [4];
  logic [FLOW_W-1:0]       arrive_flow [4];
  logic [3:0]              arrive_valid;
  logic [2:0]              arrive_offset [4];
  logic [2:0]              push_count;
  op_t                     queue_entry [QUEUE_DEPTH];
  logic [3:0]              queue_head;
  logic [3:0]              queue_tail;
  logic [4:0]              queue_count;
  logic [5:0]              queue_count_next;
  logic                    issue_free;
  logic                    queue_pop;
  op_t                     issue_op;

  assign arrive_valid   = {table_valid, sweep_valid, cut_valid, token_valid};
  assign arrive_flow[0] = token_flow;
  assign arrive_flow[1] = cut_flow;
  assign arrive_flow[2] = sweep_flow;
  assign arrive_flow[3] = table_flow;
  assign arrive_op[0]   = {OP_TOKEN, token_flow, token_length, token_seq};
  assign arrive_op[1]   = {OP_CUT, cut_flow, LEN_W'(0), SEQ_W'(0)};
  assign arrive_op[2]   = {OP_SWEEP, sweep_flow, LEN_W'(0), SEQ_W'(0)};
  assign arrive_op[3]   = {OP_TABLE, table_flow, LEN_W'(0), SEQ_W'(0)};

  // Arrival order TOKEN, CUT, SWEEP, TABLE
  always_comb begin
    arrive_offset[0] = 3'd0;
    for (int k = 1; k < 4; k++) begin
      arrive_offset[k] = arrive_offset[k-1] + 3'(arrive_valid[k-1]);
    end
    push_count = arrive_offset[3] + 3'(arrive_valid[3]);
  end

  // Every arriving op is written at the tail. An op that goes straight to S1
  // is popped again at the same edge, so the entry enables never wait for the
  // issue decision.
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic [3:0] write_select;
    op_t        write_op;
    op_t        value;
    logic       gclk;

    always_comb begin
      write_op = '0;
      for (int k = 0; k < 4; k++) begin
        write_select[k] = arrive_valid[k] && queue_tail + 4'(arrive_offset[k]) == 4'(i);
        if (write_select[k]) begin
          write_op = write_op | arrive_op[k];
        end
      end
    end

    ccp_clock_gate u_gate (
      .clk         (clk),
      .enable      (|write_select || rst),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      value <= write_op;
    end

    assign queue_entry[i] = value;
  end

  // Head or bypass
  always_comb begin
    issue_op = queue_entry[queue_head];
    if (queue_count == 5'd0) begin
      for (int k = 3; k >= 0; k--) begin
        if (arrive_valid[k]) begin
          issue_op = arrive_op[k];
        end
      end
    end
  end

  assign issue_free       = !s1_valid || s1_advance;
  assign queue_pop        = issue_free && (queue_count != 5'd0 || push_count != 3'd0);
  assign queue_count_next = 6'(queue_count) + 6'(push_count) - 6'(queue_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
      queue_free  <= 5'(QUEUE_DEPTH);
    end else begin
      queue_head  <= queue_head + 4'(queue_pop);
      queue_tail  <= queue_tail + 4'(push_count);
      queue_count <= queue_count_next[4:0];
      queue_free  <= 5'(6'(QUEUE_DEPTH) - queue_count_next);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (queue_count_next <= 6'(QUEUE_DEPTH));
      for (int k = 0; k < 4; k++) begin
        assert (!arrive_valid[k] || 32'(flow_macro(arrive_flow[k])) % BANKS == BANK);
      end
    end
  end

  // ==========================================================================
  // S1 issue
  // ==========================================================================

  logic                    match_s2;
  logic                    match_s3;
  logic                    match_s4;
  logic [SLOTS-1:0]        match_slot;
  logic [SLOTS-1:0]        result_match;
  logic [SLOTS-1:0]        slot_in_s2;
  logic [SLOTS-1:0]        slot_in_s3;
  logic [SLOTS-1:0]        slot_valid_next;
  logic [SLOTS-1:0]        slot_write;
  logic [SLOTS-1:0]        slot_drain;
  logic [FLOW_W-1:0]       issue_flow;
  logic                    issue_s1;
  logic                    issue_s2;
  logic                    issue_s3;
  logic                    issue_s4;
  logic [SLOTS-1:0]        issue_slot;
  logic                    s4_on_s2;
  logic                    s4_on_s3;
  logic [SLOTS-1:0]        landing_slot;
  logic                    token_chain;
  logic                    row_miss;
  logic [2:0]              macro_in_flight;
  logic                    buffer_short;
  logic                    s1_stall;


  // Flow compares. Each is made one cycle ahead, against the flow that S1
  // holds at the next edge and against what S2, S3, S4 and the write buffer
  // hold then, and arrives from a register. The macro address and enable
  // thus wait for no compare. A popped op is compared with S1's op (the next
  // S2), S2's op, S3's op, S4's flow (the next content of a slot written at
  // this edge) and the slots. An op that stays in S1 takes its own compares
  // one stage on.
  assign issue_flow = issue_op.flow;
  assign issue_s1   = s1_op.flow == issue_flow;
  assign issue_s2   = s2_valid && s2_op.flow == issue_flow;
  assign issue_s3   = s3_valid && s3_op.flow == issue_flow;
  assign issue_s4   = s4_flow == issue_flow;
  assign s4_on_s2   = s4_flow == s2_op.flow;
  assign s4_on_s3   = s4_flow == s3_op.flow;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      issue_slot[s] = slot_flow[s] == issue_flow;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      match_s2     <= 1'b0;
      match_s3     <= 1'b0;
      match_s4     <= 1'b0;
      match_slot   <= '0;
      slot_in_s2   <= '0;
      slot_in_s3   <= '0;
      result_match <= '0;
    end else begin
      if (queue_pop) begin
        match_s2 <= s1_advance && issue_s1;
        match_s3 <= issue_s2;
        match_s4 <= issue_s3;
      end else begin
        match_s2 <= s1_advance;
        match_s3 <= match_s2;
        match_s4 <= match_s3;
      end
      for (int s = 0; s < SLOTS; s++) begin
        if (queue_pop) begin
          match_slot[s] <= slot_valid_next[s] && (slot_write[s] ? issue_s4 : issue_slot[s]);
        end else begin
          match_slot[s] <= slot_valid_next[s] && (slot_write[s] ? match_s4 : match_slot[s]);
        end
        // The slot compares of the ops in S2 to S4 move on with their ops
        slot_in_s2[s]   <= s1_advance && slot_valid_next[s]
                        && (slot_write[s] ? match_s4 : match_slot[s]);
        slot_in_s3[s]   <= s2_valid && slot_valid_next[s]
                        && (slot_write[s] ? s4_on_s2 : slot_in_s2[s]);
        result_match[s] <= s3_valid && slot_valid_next[s]
                        && (slot_write[s] ? s4_on_s3 : slot_in_s3[s]);
      end
    end
  end

  // Every registered compare equals the compare that it replaces
  always_ff @(posedge clk) begin
    if (!rst) begin
      if (s1_valid) begin
        assert (match_s2 == (s2_valid && s2_op.flow == s1_op.flow));
        assert (match_s3 == (s3_valid && s3_op.flow == s1_op.flow));
        assert (match_s4 == (s4_valid && s4_flow == s1_op.flow));
      end
      for (int s = 0; s < SLOTS; s++) begin
        assert (!s1_valid || match_slot[s] == (slot_valid[s] && slot_flow[s] == s1_op.flow));
        assert (slot_in_s2[s] == (slot_valid[s] && s2_valid && slot_flow[s] == s2_op.flow));
        assert (slot_in_s3[s] == (slot_valid[s] && s3_valid && slot_flow[s] == s3_op.flow));
        assert (result_match[s] == (slot_valid[s] && s4_valid && slot_flow[s] == s4_flow));
      end
    end
  end

  assign token_chain = match_s2 && s1_op.kind == OP_TOKEN && s2_op.kind == OP_TOKEN;
  assign row_miss    = !match_s2 && !match_s3 && !match_s4 && !(|match_slot);

  // A new row needs a buffer entry for itself and for every new row of its
  // macro still in flight. Ops on rows already in flight merge, because a
  // buffered row never drains while an op on it is in flight.
  assign macro_in_flight = 3'(s2_valid && s2_fresh && s2_macro == s1_macro)
                         + 3'(s3_valid && s3_fresh && s3_macro == s1_macro)
                         + 3'(s4_valid && s4_fresh && s4_macro == s1_macro);
  assign buffer_short    = row_miss
                         && buffer_count[s1_macro] + macro_in_flight >= 3'(BUFFER_DEPTH);

  // Only a TOKEN directly behind a TOKEN of its flow issues without a bubble
  assign s1_stall   = init_active || (match_s2 && !token_chain) || buffer_short;
  assign s1_advance = s1_valid && !s1_stall;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else if (issue_free) begin
      s1_valid <= queue_pop;
    end
  end

  // The op's macro is registered with it, so that the macro select, the
  // buffer count and the in-flight compares start from a register (run 5:
  // the xor of the flow bits led the path to the macro address).
  always_ff @(posedge clk) begin
    if (queue_pop) begin
      s1_op    <= issue_op;
      s1_macro <= macro_of(issue_op.flow);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && s1_valid) begin
      assert (s1_macro == macro_of(s1_op.flow));
    end
  end

  // ==========================================================================
  // S2 macro read
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_advance;
    end
  end

  // Distance 2 takes S4's result, distance 3 and older take the buffer slot
  // that S4's result lands in or that already holds the row.
  always_ff @(posedge clk) begin
    s2_op          <= s1_op;
    s2_macro       <= s1_macro;
    s2_chain       <= token_chain;
    s2_fresh       <= row_miss;
    s2_from_result <= !match_s2 && match_s3;
    s2_from_buffer <= !match_s2 && !match_s3 && !row_miss;
    s2_slot_select <= match_s4 ? landing_slot : match_slot;
  end

  // ==========================================================================
  // S3 row register
  // ==========================================================================

  flow_row_t               buffer_row;
  flow_row_t               row_next;
  logic                    s3_gclk;

  always_comb begin
    buffer_row = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (s2_slot_select[s]) begin
        buffer_row = buffer_row | slot_row[s];
      end
    end
  end

  always_comb begin
    if (s2_from_result) begin
      row_next = s4_result;
    end else if (s2_from_buffer) begin
      row_next = buffer_row;
    end else begin
      row_next = flow_row_t'(macro_rdata[s2_macro]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_op    <= s2_op;
    s3_macro <= s2_macro;
    s3_chain <= s2_chain;
    s3_fresh <= s2_fresh;
  end

  ccp_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid || rst),
    .test_enable (scan_en),
    .gclk        (s3_gclk)
  );

  // The multiplier takes its own copy of rate and alpha, to keep the load
  // of the row register off the product
  always_ff @(posedge s3_gclk) begin
    s3_row       <= row_next;
    s3_cut_rate  <= row_next.rate_current;
    s3_cut_high  <= {1'b1, ~row_next.alpha[15:8]};
    s3_cut_low   <= {1'b0, ~row_next.alpha[7:0]} + 9'd1;
  end

  // ==========================================================================
  // S3 arithmetic
  // ==========================================================================

  // ---------------------------------------------------------------------------
  // TOKEN
  // ---------------------------------------------------------------------------

  flow_row_t               token_source;
  flow_row_t               token_row;
  logic [24:0]             token_balance;
  logic [8:0]              token_units;
  logic [20:0]             token_count;
  logic                    token_defer;

  // The chain select comes from a register, so this loop holds no compare
  assign token_source  = s3_chain ? s4_row : s3_row;
  assign token_balance = {token_source.tokens[23], token_source.tokens} - 25'(s3_op.length);
  assign token_units   = 9'(s3_op.length[13:6]) + 9'(|s3_op.length[5:0]);
  assign token_count   = 21'(token_source.byte_count) + 21'(token_units);
  assign token_defer   = token_source.deferred || token_balance[24];

  always_comb begin
    token_row          = token_source;
    token_row.deferred = token_defer;
    if (token_balance[24] && !token_balance[23]) begin
      token_row.tokens = 24'h800000;
    end else begin
      token_row.tokens = token_balance[23:0];
    end
    if (token_count[20]) begin
      token_row.byte_count = '1;
    end else begin
      token_row.byte_count = token_count[19:0];
    end
  end

  // ---------------------------------------------------------------------------
  // CUT
  // ---------------------------------------------------------------------------

  flow_row_t               cut_row;
  logic [26:0]             cut_high;
  logic [26:0]             cut_low;

  // Only the two halves of rate x (2^17 - alpha) are formed here. Their sum
  // and the clamp finish on the way out of S4.
  assign cut_high = 27'(s3_cut_rate) * 27'(s3_cut_high);
  assign cut_low  = 27'(s3_cut_rate) * 27'(s3_cut_low) + 27'(17'h1FFFF);

  always_comb begin
    cut_row             = s3_row;
    cut_row.rate_target = clamp_rate({1'b0, s3_row.rate_current}, params.min_rate, params.max_rate);
    cut_row.alpha       = s3_row.alpha + (~s3_row.alpha >> params.alpha_shift);
    cut_row.byte_count  = '0;
    cut_row.timer_stage = '0;
    cut_row.byte_stage  = '0;
    cut_row.cnp_seen    = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // SWEEP refill and release
  // ---------------------------------------------------------------------------

  flow_row_t               sweep_row;
  logic [25:0]             tokens_wide;
  logic [25:0]             bucket_wide;
  logic [25:0]             threshold_wide;
  logic [25:0]             refill_sum;
  logic [25:0]             above_bucket;
  logic [25:0]             below_bucket;
  logic [25:0]             above_threshold;
  logic [25:0]             headroom;
  logic                    refill_capped;
  logic [20:0]             credit_full_rate;
  logic [20:0]             credit_headroom;
  logic [20:0]             credit_sum;
  logic [19:0]             credit;
  logic [6:0]              credit_units;
  logic [6:0]              units_left;
  logic                    full_release;
  logic [4:0]              sweep_quantum;
  logic                    xon_room;
  logic                    sweep_xon;

  assign tokens_wide    = 26'($signed(s3_row.tokens));
  assign bucket_wide    = 26'(params.bucket_size);
  assign threshold_wide = 26'(params.xon_threshold);
  assign refill_sum     = tokens_wide + 26'(s3_row.rate_current);
  assign headroom       = bucket_wide - tokens_wide;

  // The refill is compared with the bucket and the threshold as three-input
  // sums, so no compare waits for the refill sum
  assign above_bucket    = tokens_wide + 26'(s3_row.rate_current) + ~bucket_wide;
  assign below_bucket    = tokens_wide + 26'(s3_row.rate_current) - bucket_wide;
  assign above_threshold = tokens_wide + 26'(s3_row.rate_current) - threshold_wide;
  assign refill_capped   = !above_bucket[25];

  // The full release comes when the refilled tokens reach the lower of the
  // threshold and the bucket, so a threshold above the bucket is met once
  // the tokens are back at the bucket
  assign full_release    = !above_threshold[25] | !below_bucket[25];

  // Both refill cases are added into the credit side by side. A capped
  // refill is below the rate, so the credit sum is exact in 21 bits.
  assign credit_full_rate = 21'(s3_row.release_credit) + 21'(s3_row.rate_current);
  assign credit_headroom  = headroom[25] ? 21'(s3_row.release_credit)
                          : 21'(s3_row.release_credit) + 21'(params.bucket_size) - 21'(s3_row.tokens);
  assign credit_sum       = refill_capped ? credit_headroom : credit_full_rate;
  assign credit           = credit_sum[20] ? '1 : credit_sum[19:0];
  assign credit_units     = credit[19:13];
  assign units_left       = credit_units > 7'd30 ? credit_units - 7'd30 : 7'd0;

  always_comb begin
    if (full_release) begin
      sweep_quantum = 5'd31;
    end else if (credit_units > 7'd30) begin
      sweep_quantum = 5'd30;
    end else begin
      sweep_quantum = credit_units[4:0];
    end
  end

  // The XON in S4 is not yet counted in xon_free
  assign xon_room  = xon_free > {2'b00, s4_valid && s4_xon};
  assign sweep_xon = s3_row.deferred && (full_release || credit_units != 7'd0) && xon_room;

  // ---------------------------------------------------------------------------
  // SWEEP rate increase
  // ---------------------------------------------------------------------------

  logic [3:0]              timer_next;
  logic [3:0]              byte_next;
  logic                    bytes_reached;
  logic [3:0]              stage_high;
  logic [3:0]              stage_low;
  logic [17:0]             target_additive;
  logic [17:0]             target_hyper;

  assign timer_next    = &s3_row.timer_stage ? s3_row.timer_stage : s3_row.timer_stage + 4'd1;
  assign bytes_reached = s3_row.byte_count >= params.byte_threshold;

  always_comb begin
    byte_next = s3_row.byte_stage;
    if (bytes_reached && !(&s3_row.byte_stage)) begin
      byte_next = s3_row.byte_stage + 4'd1;
    end
  end

  assign stage_high = timer_next > byte_next ? timer_next : byte_next;
  assign stage_low  = timer_next > byte_next ? byte_next : timer_next;

  // Both raised targets are computed in parallel with the stages. The new
  // current rate, the mean of target and current, is left to the output of S4.
  assign target_additive = clamp_rate(19'(s3_row.rate_target) + 19'(params.rate_ai),
                                      params.min_rate, params.max_rate);
  assign target_hyper    = clamp_rate(19'(s3_row.rate_target) + 19'(params.rate_hai),
                                      params.min_rate, params.max_rate);

  always_comb begin
    sweep_row          = s3_row;
    sweep_row.cnp_seen = 1'b0;

    // Refill
    if (refill_capped) begin
      sweep_row.tokens = {1'b0, params.bucket_size};
    end else begin
      sweep_row.tokens = refill_sum[23:0];
    end

    // Release
    if (!s3_row.deferred) begin
      sweep_row.release_credit = '0;
    end else if (sweep_xon && full_release) begin
      sweep_row.deferred       = 1'b0;
      sweep_row.release_credit = '0;
    end else if (sweep_xon) begin
      sweep_row.release_credit = {units_left, credit[12:0]};
    end else begin
      sweep_row.release_credit = credit;
    end

    // Alpha decay and rate increase
    if (!s3_row.cnp_seen) begin
      sweep_row.alpha       = s3_row.alpha - (s3_row.alpha >> params.alpha_shift);
      sweep_row.timer_stage = timer_next;
      sweep_row.byte_stage  = byte_next;
      if (bytes_reached) begin
        sweep_row.byte_count = '0;
      end
      if (stage_high >= params.recovery_steps && stage_low < params.recovery_steps) begin
        sweep_row.rate_target = target_additive;
      end else if (stage_low >= params.recovery_steps) begin
        sweep_row.rate_target = target_hyper;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // TABLE
  // ---------------------------------------------------------------------------

  flow_row_t               table_row;
  flow_row_t               table_value;

  assign table_value = flow_row_t'(table_wdata);

  // The deferred flag is never written from the register port
  always_comb begin
    table_row = s3_row;
    if (table_write) begin
      if (table_mask[MASK_RATE_CURRENT]) begin
        table_row.rate_current = table_value.rate_current;
      end
      if (table_mask[MASK_RATE_TARGET]) begin
        table_row.rate_target = table_value.rate_target;
      end
      if (table_mask[MASK_ALPHA]) begin
        table_row.alpha = table_value.alpha;
      end
      if (table_mask[MASK_TOKENS]) begin
        table_row.tokens = table_value.tokens;
      end
      if (table_mask[MASK_BYTE_COUNT]) begin
        table_row.byte_count = table_value.byte_count;
      end
      if (table_mask[MASK_STAGES]) begin
        table_row.timer_stage = table_value.timer_stage;
        table_row.byte_stage  = table_value.byte_stage;
      end
      if (table_mask[MASK_CNP_SEEN]) begin
        table_row.cnp_seen = table_value.cnp_seen;
      end
      if (table_mask[MASK_CREDIT]) begin
        table_row.release_credit = table_value.release_credit;
      end
    end
  end

  // ==========================================================================
  // S4 result register
  // ==========================================================================

  flow_row_t               result_next;
  logic                    s4_gclk;
  logic [35:0]             cut_product;
  logic [35:0]             cut_above;
  logic [35:0]             cut_below;
  logic [20:0]             mean_sum;
  logic [20:0]             mean_above;
  logic [20:0]             mean_below;
  logic                    rate_above;
  logic                    rate_below;
  logic [17:0]             finished_rate;

  always_comb begin
    case (s3_op.kind)
      OP_TOKEN: result_next = token_row;
      OP_CUT:   result_next = cut_row;
      OP_SWEEP: result_next = sweep_row;
      default:  result_next = table_row;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s4_kind    <= s3_op.kind;
    s4_flow    <= s3_op.flow;
    s4_seq     <= s3_op.seq;
    s4_macro   <= s3_macro;
    s4_fresh   <= s3_fresh;
    s4_xon     <= s3_op.kind == OP_SWEEP && sweep_xon;
    s4_average <= s3_op.kind == OP_SWEEP && !s3_row.cnp_seen;
  end

  ccp_clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (s3_valid || rst),
    .test_enable (scan_en),
    .gclk        (s4_gclk)
  );

  always_ff @(posedge s4_gclk) begin
    s4_row      <= result_next;
    s4_cut_high <= cut_high;
    s4_cut_low  <= cut_low;
    s4_defer    <= token_defer;
    s4_quantum  <= sweep_quantum;
  end

  // CUT and SWEEP finish their current rate on the way out of S4. Nothing
  // reads s4_row of either without this, because an op directly behind them
  // on their flow always waits a cycle.
  //
  // rate - (rate x alpha >> 17) is computed as the ceiling of
  // rate x (2^17 - alpha) / 2^17, so that no subtraction follows the product.
  // The multiplier halves are 256 + (255 - alpha[15:8]) and 256 - alpha[7:0],
  // whose sum at weights 256 and 1 is 2^17 - alpha, and the lower half also
  // carries the 2^17 - 1 of the ceiling. The clamp limits are compared on the
  // unshifted sums, in parallel with the sums themselves.
  assign cut_product = (36'(s4_cut_high) << 8) + 36'(s4_cut_low);
  assign cut_above   = cut_product - 36'({params.max_rate, 17'h1FFFF}) - 36'd1;
  assign cut_below   = cut_product - 36'({params.min_rate, 17'h00000});
  assign mean_sum    = 21'(s4_row.rate_target) + 21'(s4_row.rate_current);
  assign mean_above  = mean_sum - 21'({params.max_rate, 1'b0}) - 21'd2;
  assign mean_below  = mean_sum - 21'({params.min_rate, 1'b0});

  always_comb begin
    if (s4_kind == OP_CUT) begin
      rate_above    = !cut_above[35];
      rate_below    = cut_below[35];
      finished_rate = cut_product[34:17];
    end else begin
      rate_above    = !mean_above[20];
      rate_below    = mean_below[20];
      finished_rate = mean_sum[18:1];
    end
    if (rate_above) begin
      finished_rate = params.max_rate;
    end else if (rate_below) begin
      finished_rate = params.min_rate;
    end
  end

  always_comb begin
    s4_result = s4_row;
    if (s4_kind == OP_CUT || s4_kind == OP_SWEEP && s4_average) begin
      s4_result.rate_current = finished_rate;
    end
  end

  // Outputs
  assign verdict_valid = s4_valid && s4_kind == OP_TOKEN;
  assign verdict_seq   = s4_seq;
  assign verdict_defer = s4_defer;
  assign xon_valid     = s4_valid && s4_xon;
  assign xon_flow      = s4_flow;
  assign xon_quantum   = s4_quantum;
  assign table_done    = s4_valid && s4_kind == OP_TABLE;
  assign table_rdata   = s4_row;

  // ==========================================================================
  // Write buffers
  // ==========================================================================

  logic                    result_merge;
  logic [SLOTS-1:0]        free_slot;
  logic [SLOTS-1:0]        slot_busy;

  // Slots held by an op in S1 to S4 never drain, so a row cannot leave the
  // buffer between the compare and the use of its row.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_busy[s] = match_slot[s] && s1_valid || slot_in_s2[s] || slot_in_s3[s] || result_match[s];
    end
  end

  // S4's result merges into the slot of its row or takes a free slot
  assign result_merge = |result_match;
  assign landing_slot = result_merge ? result_match : free_slot;
  assign slot_write   = s4_valid ? landing_slot : '0;

  // An op that found its row in flight must find it in the buffer too,
  // otherwise the room kept for new rows is not enough.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(s4_valid && !s4_fresh && !result_merge));
    end
  end

  for (genvar j = 0; j < MACROS; j++) begin : g_buffer
    localparam int FIRST = j * BUFFER_DEPTH;

    logic [BUFFER_DEPTH-1:0] valid;
    logic [BUFFER_DEPTH-1:0] idle;
    logic [BUFFER_DEPTH-1:0] free_first;
    logic [BUFFER_DEPTH-1:0] idle_first;

    assign valid = slot_valid[FIRST +: BUFFER_DEPTH];
    assign idle  = valid & ~slot_busy[FIRST +: BUFFER_DEPTH];

    always_comb begin
      free_first = '0;
      idle_first = '0;
      for (int k = BUFFER_DEPTH - 1; k >= 0; k--) begin
        if (!valid[k]) begin
          free_first    = '0;
          free_first[k] = 1'b1;
        end
        if (idle[k]) begin
          idle_first    = '0;
          idle_first[k] = 1'b1;
        end
      end
    end

    assign buffer_count[j] = 3'($countones(valid));
    assign free_slot[FIRST +: BUFFER_DEPTH] = s4_macro == MACRO_W'(j) ? free_first : '0;
    assign macro_read[j] = s1_advance && row_miss && s1_macro == MACRO_W'(j);
    assign allocate[j]   = s4_valid && s4_macro == MACRO_W'(j) && !result_merge;
    assign drain[j]      = |idle && !macro_read[j] && !init_active;
    assign drain_slot[j] = idle_first;
    assign slot_drain[FIRST +: BUFFER_DEPTH] = drain[j] ? idle_first : '0;

    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(allocate[j] && &valid));
      end
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic              gclk;
    logic [FLOW_W-1:0] flow;
    flow_row_t         row;

    assign slot_valid_next[s] = slot_write[s] || slot_valid[s] && !slot_drain[s];

    always_ff @(posedge clk) begin
      if (rst) begin
        slot_valid[s] <= 1'b0;
      end else begin
        slot_valid[s] <= slot_valid_next[s];
      end
    end

    ccp_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_write[s] || rst),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      flow <= s4_flow;
      row  <= s4_result;
    end

    assign slot_flow[s] = flow;
    assign slot_row[s]  = row;
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  always_comb begin
    default_row              = '0;
    default_row.rate_current = params.max_rate;
    default_row.rate_target  = params.max_rate;
    default_row.alpha        = params.alpha_init;
    default_row.tokens       = {1'b0, params.bucket_size};
  end

  // Init writes every macro of the bank at once and bypasses the buffers
  for (genvar j = 0; j < MACROS; j++) begin : g_sram
    localparam int FIRST = j * BUFFER_DEPTH;

    logic              ce;
    logic              we;
    logic [7:0]        addr;
    logic [127:0]      wdata;
    logic [7:0]        drain_address;
    flow_row_t         drain_row;

    always_comb begin
      drain_address = '0;
      drain_row     = '0;
      for (int k = 0; k < BUFFER_DEPTH; k++) begin
        if (drain_slot[j][k]) begin
          drain_address = drain_address | slot_flow[FIRST + k][10:3];
          drain_row     = drain_row | slot_row[FIRST + k];
        end
      end
    end

    assign ce    = init_active || macro_read[j] || drain[j];
    assign we    = init_active || drain[j];
    assign wdata = init_active ? default_row : drain_row;

    always_comb begin
      if (init_active) begin
        addr = init_row;
      end else if (macro_read[j]) begin
        addr = s1_op.flow[10:3];
      end else begin
        addr = drain_address;
      end
    end

    ccp_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (wdata),
      .rdata (macro_rdata[j])
    );
  end

endmodule
