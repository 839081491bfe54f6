// ============================================================================
// ccp_slice_tb.sv : self-checking top-level testbench of ccp_slice
// ============================================================================

`timescale 1ns/1ps

module ccp_slice_tb;

  import ccp_tb_pkg::*;

  // ==========================================================================
  // Pins
  // ==========================================================================

  logic         clk_core          = 1'b0;
  logic         clk_axi           = 1'b0;
  logic         rst_core_n        = 1'b0;
  logic         rst_axi_n         = 1'b0;

  logic         eth_rx_desc_valid = 1'b0;
  logic         eth_rx_desc_ready;
  logic [127:0] eth_rx_desc_data  = '0;
  logic         eth_verdict_valid;
  logic         eth_verdict_ready = 1'b0;
  logic [31:0]  eth_verdict_data;
  logic         eth_xon_valid;
  logic         eth_xon_ready     = 1'b0;
  logic [15:0]  eth_xon_data;
  logic         eth_cnp_valid;
  logic         eth_cnp_ready     = 1'b0;
  logic [255:0] eth_cnp_data;

  logic         ib_rx_desc_valid  = 1'b0;
  logic         ib_rx_desc_ready;
  logic [127:0] ib_rx_desc_data   = '0;
  logic         ib_tx_desc_valid;
  logic         ib_tx_desc_ready  = 1'b0;
  logic [127:0] ib_tx_desc_data;

  logic         s_axil_awvalid    = 1'b0;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr     = '0;
  logic [2:0]   s_axil_awprot     = '0;
  logic         s_axil_wvalid     = 1'b0;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata      = '0;
  logic [3:0]   s_axil_wstrb      = '0;
  logic         s_axil_bvalid;
  logic         s_axil_bready     = 1'b0;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid    = 1'b0;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr     = '0;
  logic [2:0]   s_axil_arprot     = '0;
  logic         s_axil_rvalid;
  logic         s_axil_rready     = 1'b0;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;

  logic         scan_en           = 1'b0;
  logic         test_mode         = 1'b0;
  logic [7:0]   scan_in           = '0;
  logic [7:0]   scan_out;

  ccp_slice dut (
    .clk_core          (clk_core),
    .clk_axi           (clk_axi),
    .rst_core_n        (rst_core_n),
    .rst_axi_n         (rst_axi_n),
    .eth_rx_desc_valid (eth_rx_desc_valid),
    .eth_rx_desc_ready (eth_rx_desc_ready),
    .eth_rx_desc_data  (eth_rx_desc_data),
    .eth_verdict_valid (eth_verdict_valid),
    .eth_verdict_ready (eth_verdict_ready),
    .eth_verdict_data  (eth_verdict_data),
    .eth_xon_valid     (eth_xon_valid),
    .eth_xon_ready     (eth_xon_ready),
    .eth_xon_data      (eth_xon_data),
    .eth_cnp_valid     (eth_cnp_valid),
    .eth_cnp_ready     (eth_cnp_ready),
    .eth_cnp_data      (eth_cnp_data),
    .ib_rx_desc_valid  (ib_rx_desc_valid),
    .ib_rx_desc_ready  (ib_rx_desc_ready),
    .ib_rx_desc_data   (ib_rx_desc_data),
    .ib_tx_desc_valid  (ib_tx_desc_valid),
    .ib_tx_desc_ready  (ib_tx_desc_ready),
    .ib_tx_desc_data   (ib_tx_desc_data),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_awprot     (s_axil_awprot),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_arprot     (s_axil_arprot),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // ==========================================================================
  // Run options, random numbers, errors
  // ==========================================================================

  string           test_name   = "workload";
  int              seed        = 1;
  bit              trace       = 1'b0;
  real             period_ns   = 0.94117;
  int              errors      = 0;
  int              max_cycles  = 100000;
  longint unsigned rng_state   = 64'h9E37_79B9_7F4A_7C15;
  int              core_edge   = 0;

  function automatic int unsigned rand32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[63:32];
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic bit chance(int per_1024);
    return int'(rand32() % 1024) < per_1024;
  endfunction

  function automatic void fail(string message);
    errors = errors + 1;
    $display("BENCH FAIL cycle %0d: %s", core_edge, message);
    if (errors >= 5) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Both clocks come from one loop, so every clk_axi rising edge falls on a
  // clk_core rising edge in the same time step.
  initial begin : clocks
    int period_ps;
    int half_low;
    if ($value$plusargs("period_ns=%f", period_ns)) begin end
    period_ps = int'(period_ns * 1000.0 + 0.5);
    half_low  = period_ps / 2;
    forever begin
      #(real'(half_low) / 1000.0);
      clk_core = 1'b1;
      clk_axi  = !clk_axi;
      #(real'(period_ps - half_low) / 1000.0);
      clk_core = 1'b0;
    end
  end

  // ==========================================================================
  // Ports and trace
  // ==========================================================================

  localparam int P_IB_RX   = 0;
  localparam int P_ETH_RX  = 1;
  localparam int P_VERDICT = 2;
  localparam int P_XON     = 3;
  localparam int P_CNP     = 4;
  localparam int P_IB_TX   = 5;

  // Output ports whose ready the bench drives, in this order
  localparam int R_VERDICT = 0;
  localparam int R_XON     = 1;
  localparam int R_CNP     = 2;
  localparam int R_TX      = 3;
  localparam int R_B       = 4;
  localparam int R_R       = 5;

  function automatic void trace_line(int cycle, string port, string hex);
    if (trace) $display("TXN %0d %s %s", cycle, port, hex);
  endfunction

  // ==========================================================================
  // Reset state of the two domains
  // ==========================================================================

  // Edges at which a pin is seen low when its reset begins. The core reset
  // waits two edges behind its synchronizer, so that the register port can
  // stop before the core goes down.
  localparam int CORE_RESET_DELAY = 4;
  localparam int AXI_RESET_DELAY  = 2;

  // Edges at which a pin is seen high when its reset ends. The core reset
  // comes from a register one edge behind its synchronizer.
  localparam int CORE_RELEASE_DELAY = 3;
  localparam int AXI_RELEASE_DELAY  = 2;

  // The first cycle after init begins at the 256th edge after the core reset
  // ends, so IB ready is first taken at the 257th
  localparam int INIT_EDGES = 257;

  bit core_armed              = 1'b0;
  bit core_pin_seen           = 1'b0;
  int core_low_run            = 0;
  int core_high_run           = 0;
  bit core_in_reset           = 1'b0;
  bit core_down               = 1'b1;
  bit core_up                 = 1'b0;
  int core_reset_begin        = -1;
  int core_reset_end          = -1;
  int init_edges              = 0;
  bit core_reset_from_up      = 1'b0;
  int core_epoch              = 0;
  int w0                      = 0;

  bit rtl_checks_on           = 1'b0;

  // Descriptor port offered at every edge while a core reset begins
  bit probe_on                = 1'b0;
  int probe_stop              = -1;
  int probe_epoch             = 0;

  bit axi_armed               = 1'b0;
  bit axi_pin_seen            = 1'b0;
  int axi_low_run             = 0;
  int axi_high_run            = 0;
  bit axi_in_reset            = 1'b0;
  int axi_epoch               = 0;

  // ==========================================================================
  // Scoreboard state
  // ==========================================================================

  typedef struct {
    int seq;
    int flow;
    int tag;
    int length;
    bit becn;
    int cycle;
  } accept_t;

  typedef struct {
    int seq;
    int flow;
    int tag;
    int length;
    int cycle;
    bit defer_known;
    bit defer;
    bit ordered;
    int xon_before;
  } verdict_exp_t;

  typedef struct {
    int quantum;
    int req_seq;
    int made_edge;
  } xon_exp_t;

  typedef struct {
    int           port;
    int           cycle;
    logic [255:0] data;
  } obs_t;

  typedef struct {
    int seq;
    int length;
  } held_t;

  // Model parameters and state
  int      banks = 0;
  param_t  mp;
  row_t    rows       [FLOWS];
  sender_t senders    [FLOWS];
  bit      uncertain  [FLOWS];
  bit      rows_known = 1'b1;
  int      model_edge = 0;
  bit      cnp_exact  = 1'b1;
  bit      exact_required = 1'b1;

  // Stimulus seen at the ports and waiting for the model
  accept_t ib_accepts  [$];
  accept_t cut_accepts [$];
  accept_t becn_accepts[$];
  obs_t    backlog     [$];
  int      seq_next = 0;
  int      last_ib_accept = -1;

  // Expected outputs
  verdict_exp_t  verdict_exp [$];
  xon_exp_t      xon_exp     [FLOWS][$];
  logic [255:0]  cnp_exp     [$];
  logic [127:0]  tx_exp      [$];

  // Order bookkeeping
  int last_token_seq  [8];
  int xon_made_bank   [8];
  int xon_taken_bank  [8];
  int xon_made_flow   [FLOWS];
  int xon_taken_flow  [FLOWS];
  int last_verdict_edge [FLOWS];
  int taken_edge_ring [4096];
  int taken_seq_max = -1;

  // Invariants for flows whose XON slot was not predictable
  longint refill_sum  [FLOWS];
  longint partial_sum [FLOWS];
  bit     surely_deferred [FLOWS];
  int     cnp_seen_count [FLOWS];
  int     becn_first_edge [FLOWS];
  int     becn_last_edge  [FLOWS];

  // Egress model
  held_t  held          [FLOWS][$];
  longint allowance     [FLOWS];
  bit     egress_held   [FLOWS];
  int     last_sent_seq [FLOWS];
  longint sent_bytes    [FLOWS];
  int     held_total = 0;

  // Statistics
  int stat_accept_ib  = 0;
  int stat_accept_eth = 0;
  int stat_defer      = 0;
  int stat_xon_full   = 0;
  int stat_xon_part   = 0;
  int stat_cut        = 0;
  int stat_cnp        = 0;
  int stat_uncertain  = 0;
  int stat_released   = 0;
  int latency_max     = 0;
  int latency_seen    = 0;
  bit measure_latency = 1'b0;
  bit run_cnp_exact   = 1'b1;
  int both_ports_cycles = 0;
  bit xon_log_on      = 1'b0;
  int xon_log_bank    [$];
  bit eth_log_on      = 1'b0;
  int eth_log_cycle   [$];
  int cnp_headers     = 0;
  int xon_pending     = 0;

  // Event history of every counter since the last core reset
  // Sixteen lists for fourteen counters: Verilator 5.046 loses pushes into an
  // array of queues whose size is not a power of two.
  int     ev_edges   [16][$];
  int     ev_early   [COUNTERS];
  int     ev_late    [COUNTERS];
  bit     cnt_unknown[COUNTERS];
  bit     cnt_written[COUNTERS];
  longint cnt_wvalue [COUNTERS];
  int     cnt_wstart [COUNTERS];
  int     cnt_wend   [COUNTERS];

  // Register model
  logic [31:0] param_reg   [PARAMS];
  logic [31:0] ctrl_reg;
  logic [127:0] data_cand  [$];
  logic [127:0] data_known;

  // Parameter write in flight
  bit     pw_active = 1'b0;
  bit     pw_done   = 1'b0;
  int     pw_index  = 0;
  int     pw_value  = 0;
  int     pw_end    = 0;
  bit     pw_cut_pause  = 1'b0;
  bit     pw_becn_pause = 1'b0;

  // Indirect table access in flight
  int           tbl_state  = 0;
  int           tbl_flow   = 0;
  bit           tbl_target = 1'b0;
  bit           tbl_write  = 1'b0;
  logic [7:0]   tbl_mask   = '0;
  logic [127:0] tbl_data   = '0;
  int           tbl_start  = 0;
  int           tbl_end    = 0;
  bit           tbl_snapped = 1'b0;
  bit           tbl_may_skip = 1'b0;
  logic [127:0] tbl_snaps  [$];
  logic [127:0] tbl_cmask  = '1;

  // ==========================================================================
  // Counter history
  // ==========================================================================

  function automatic void count_event(int index, int cycle);
    ev_edges[index].push_back(cycle);
  endfunction

  function automatic int events_upto(int index, int cycle);
    int low;
    int high;
    int mid;
    low  = 0;
    high = ev_edges[index].size();
    while (low < high) begin
      mid = (low + high) / 2;
      if (ev_edges[index][mid] <= cycle) low = mid + 1;
      else high = mid;
    end
    return low;
  endfunction

  // ==========================================================================
  // Epoch reset: everything that a core reset clears
  // ==========================================================================

  function automatic void epoch_reset();
    param_t defaults;
    defaults = default_params();
    mp = defaults;
    for (int i = 0; i < PARAMS; i++) param_reg[i] = 32'(PARAM_DEFAULT[i]);
    ctrl_reg   = '0;
    data_cand.delete();
    data_cand.push_back('0);
    data_known = '1;
    for (int f = 0; f < FLOWS; f++) begin
      rows[f]              = default_row(defaults);
      senders[f].valid     = 1'b0;
      senders[f].dqp       = 0;
      senders[f].ah        = 0;
      senders[f].has_time  = 1'b0;
      senders[f].time_stamp = 0;
      senders[f].sent_edge = 0;
      uncertain[f]         = 1'b0;
      xon_exp[f].delete();
      xon_made_flow[f]     = 0;
      xon_taken_flow[f]    = 0;
      last_verdict_edge[f] = -1;
      refill_sum[f]        = 0;
      partial_sum[f]       = 0;
      surely_deferred[f]   = 1'b0;
      cnp_seen_count[f]    = 0;
      becn_first_edge[f]   = -1;
      becn_last_edge[f]    = -1;
      held[f].delete();
      allowance[f]         = 0;
      egress_held[f]       = 1'b0;
    end
    held_total  = 0;
    xon_pending = 0;
    for (int b = 0; b < 8; b++) begin
      last_token_seq[b] = -1;
      xon_made_bank[b]  = 0;
      xon_taken_bank[b] = 0;
    end
    for (int i = 0; i < COUNTERS; i++) begin
      ev_edges[i].delete();
      cnt_unknown[i] = 1'b0;
      cnt_written[i] = 1'b0;
    end
    ib_accepts.delete();
    cut_accepts.delete();
    becn_accepts.delete();
    backlog.delete();
    verdict_exp.delete();
    cnp_exp.delete();
    tx_exp.delete();
    rows_known  = 1'b1;
    cnp_exact   = run_cnp_exact;
    cnp_headers = 0;
    if (!cnp_exact) begin
      cnt_unknown[C_CNP_SENT]       = 1'b1;
      cnt_unknown[C_CNP_SUPPRESSED] = 1'b1;
      cnt_unknown[C_BECN_DROPPED]   = 1'b1;
      cnt_unknown[C_BECN_UNWRITTEN] = 1'b1;
    end
    pw_active   = 1'b0;
    pw_done     = 1'b0;
    tbl_state   = 0;
  endfunction

  // ==========================================================================
  // Model: parameter writes
  // ==========================================================================

  // Parameters as a write in flight would leave them
  function automatic param_t params_alt(int t);
    param_t p;
    p = mp;
    if (pw_active || (pw_done && t <= pw_end)) p = set_param(p, pw_index, pw_value);
    return p;
  endfunction

  function automatic bit param_window(int t);
    return pw_active || (pw_done && t <= pw_end);
  endfunction

  function automatic void stimulus_error(string message);
    fail($sformatf("stimulus outside the predictable set: %s", message));
  endfunction

  // ==========================================================================
  // Model: flow ops
  // ==========================================================================

  function automatic bit table_covers(int t, int flow);
    return tbl_state != 0 && !tbl_target && tbl_flow == flow && t > tbl_start &&
           (tbl_state == 1 || t <= tbl_end);
  endfunction

  // Records the row for a TABLE read, or checks that a TABLE write commutes
  function automatic void table_touch(int t, int flow, int kind);
    if (!table_covers(t, flow)) return;
    if (tbl_write) begin
      if (kind == 0 && (tbl_mask[3] || tbl_mask[4]))
        stimulus_error($sformatf("TOKEN on flow %0d inside a TABLE write of mask %02h", flow, tbl_mask));
      if (kind == 1 && (tbl_mask & 8'h77) != 0)
        stimulus_error($sformatf("CUT on flow %0d inside a TABLE write of mask %02h", flow, tbl_mask));
      if (kind == 2 && tbl_mask != 0)
        stimulus_error($sformatf("SWEEP on flow %0d inside a TABLE write of mask %02h", flow, tbl_mask));
    end else begin
      tbl_snaps.push_back(pack_row(rows[flow]));
    end
  endfunction

  function automatic void table_first_snap(int t);
    if (tbl_state != 0 && !tbl_snapped && t > tbl_start) begin
      tbl_snapped = 1'b1;
      if (!tbl_target) begin
        tbl_cmask = row_compare_mask(uncertain[tbl_flow]);
        tbl_snaps.push_back(pack_row(rows[tbl_flow]));
      end else begin
        tbl_cmask = '1;
        tbl_snaps.push_back(sender_entry_word(tbl_flow, t));
      end
    end
  endfunction

  function automatic void apply_token(accept_t a, int t);
    verdict_exp_t e;
    bit     pass;
    bit     pass_known;
    int     bank;
    row_t   old_row;
    bank   = flow_bank(a.flow, banks);
    old_row = rows[a.flow];
    if (!rows_known) begin
      pass_known = 1'b0;
    end else begin
      rows[a.flow] = token_op(old_row, a.length, pass);
      pass_known   = !uncertain[a.flow] || old_row.tokens < a.length;
      if (!pass_known) begin
        // Tokens stay exact, the flag does not
        rows[a.flow].deferred = 1'b1;
      end
      if (old_row.tokens < a.length) surely_deferred[a.flow] = 1'b1;
    end
    table_touch(t, a.flow, 0);
    e.seq         = a.seq;
    e.flow        = a.flow;
    e.tag         = a.tag;
    e.length      = a.length;
    e.cycle        = a.cycle;
    e.defer_known = pass_known;
    e.defer       = !pass;
    e.ordered     = rows_known && !uncertain[a.flow];
    e.xon_before  = xon_made_flow[a.flow];
    verdict_exp.push_back(e);
    last_token_seq[bank] = a.seq;
    if (pass_known && rows_known) begin
      if (pass) count_event(C_I2E_PASSED, t);
      else      count_event(C_I2E_DEFERRED, t);
      if (!pass) stat_defer++;
    end else begin
      cnt_unknown[C_I2E_PASSED]   = 1'b1;
      cnt_unknown[C_I2E_DEFERRED] = 1'b1;
    end
  endfunction

  function automatic void apply_cut(accept_t a, int t);
    row_t with_new;
    if (!rows_known) return;
    if (param_window(t)) begin
      with_new = cut_op(rows[a.flow], params_alt(t));
      if (!rows_equal(with_new, cut_op(rows[a.flow], mp)))
        stimulus_error($sformatf("CUT on flow %0d inside a parameter write", a.flow));
    end
    rows[a.flow] = cut_op(rows[a.flow], mp);
    table_touch(t, a.flow, 1);
    stat_cut++;
  endfunction

  function automatic void apply_sweep(int flow, int t);
    int   bank;
    int   quantum;
    int   refilled;
    int   wanted;
    int   quantum_alt;
    int   refilled_alt;
    int   wanted_alt;
    bit   slot_known;
    row_t result;
    row_t result_alt;
    xon_exp_t x;

    if (!rows_known) return;
    bank       = flow_bank(flow, banks);
    slot_known = (xon_made_bank[bank] - xon_taken_bank[bank]) < 4;

    result = sweep_op(rows[flow], mp, 1'b1, quantum, refilled, wanted);
    if (param_window(t)) begin
      result_alt = sweep_op(rows[flow], params_alt(t), 1'b1, quantum_alt, refilled_alt, wanted_alt);
      if (!rows_equal(result, result_alt) || quantum != quantum_alt)
        stimulus_error($sformatf("SWEEP of flow %0d inside a parameter write", flow));
    end

    if (uncertain[flow]) begin
      if (rows[flow].deferred || surely_deferred[flow]) refill_sum[flow] += refilled;
      rows[flow] = result;
      rows[flow].deferred = 1'b1;
      xon_made_bank[bank] += (wanted > 0) ? 1 : 0;
    end else if (wanted > 0 && !slot_known) begin
      uncertain[flow] = 1'b1;
      stat_uncertain++;
      refill_sum[flow] += refilled;
      rows[flow] = result;
      rows[flow].deferred = 1'b1;
      xon_made_bank[bank]++;
      cnt_unknown[C_I2E_PASSED]   = 1'b1;
      cnt_unknown[C_I2E_DEFERRED] = 1'b1;
    end else begin
      if (rows[flow].deferred) refill_sum[flow] += refilled;
      rows[flow] = result;
      if (quantum > 0) begin
        x.quantum   = quantum;
        x.req_seq   = last_token_seq[bank];
        x.made_edge = t;
        xon_exp[flow].push_back(x);
        xon_pending++;
        xon_made_bank[bank]++;
        xon_made_flow[flow]++;
        if (quantum == 31) stat_xon_full++;
        else               stat_xon_part++;
      end
    end
    table_touch(t, flow, 2);
  endfunction

  // ==========================================================================
  // Model: CNP generator
  // ==========================================================================

  function automatic logic [127:0] sender_entry_word(int flow, int t);
    sender_t s;
    int      elapsed;
    bit      expired;
    logic [127:0] w;
    s       = senders[flow];
    expired = 1'b1;
    if (s.has_time) begin
      elapsed = int'((longint'(t) - s.sent_edge));
      expired = elapsed >= mp.cnp_interval;
    end
    w        = '0;
    w[63:0]  = sender_word(s.dqp, s.ah, s.valid, expired, s.time_stamp);
    return w;
  endfunction

  // Bits of a sender entry read that the scrub timing or the init leaves open
  function automatic logic [127:0] sender_compare_mask(int flow, int t);
    logic [127:0] m;
    sender_t s;
    longint  elapsed;
    s = senders[flow];
    m = '1;
    if (!s.has_time) begin
      m[63:42] = '0;
    end else begin
      elapsed = longint'(t) - s.sent_edge;
      if (elapsed >= mp.cnp_interval && elapsed < longint'(mp.cnp_interval) + 65536 + 256)
        m[41] = 1'b0;
    end
    if (!cnp_exact) begin
      m[63:41] = '0;
    end
    return m;
  endfunction

  function automatic bit sender_covers(int t, int flow);
    return tbl_state != 0 && tbl_target && tbl_flow == flow && t > tbl_start &&
           (tbl_state == 1 || t <= tbl_end);
  endfunction

  function automatic void apply_becn(accept_t a, int t);
    sender_t s;
    int      now;
    longint  elapsed;
    param_t  alt;
    bit      send;
    bit      send_alt;
    s   = senders[a.flow];
    now = (a.cycle - w0) & (TIME_MOD - 1);
    if (becn_first_edge[a.flow] < 0) becn_first_edge[a.flow] = a.cycle;
    becn_last_edge[a.flow] = a.cycle;
    if (!cnp_exact) return;

    elapsed  = longint'(a.cycle) - s.sent_edge;
    send     = s.valid && (!s.has_time || elapsed >= mp.cnp_interval);
    if (param_window(t)) begin
      alt      = params_alt(t);
      send_alt = s.valid && (!s.has_time || elapsed >= alt.cnp_interval);
      if (send_alt != send || (send && alt.cnp_header != mp.cnp_header))
        stimulus_error($sformatf("BECN on flow %0d inside a parameter write", a.flow));
    end
    if (sender_covers(t, a.flow)) begin
      if (tbl_write) begin
        if (tbl_data[40] != s.valid || int'(tbl_data[23:0]) != s.dqp || int'(tbl_data[39:24]) != s.ah)
          stimulus_error($sformatf("BECN on flow %0d inside a sender write that changes it", a.flow));
      end
    end

    if (!s.valid) begin
      count_event(C_BECN_UNWRITTEN, t);
    end else if (!send) begin
      count_event(C_CNP_SUPPRESSED, t);
    end else begin
      count_event(C_CNP_SENT, t);
      cnp_exp.push_back(cnp_word(a.flow, s.dqp, s.ah, mp.cnp_header));
      senders[a.flow].has_time   = 1'b1;
      senders[a.flow].time_stamp = now;
      senders[a.flow].sent_edge  = a.cycle;
      stat_cnp++;
    end
    if (sender_covers(t, a.flow) && !tbl_write) tbl_snaps.push_back(sender_entry_word(a.flow, t));
  endfunction

  // ==========================================================================
  // Model: indirect table access
  // ==========================================================================

  function automatic void table_finish(int t);
    logic [127:0] word;
    row_t merged;
    if (tbl_state != 2 || t <= tbl_end) return;
    table_first_snap(t);
    if (!tbl_target) begin
      if (tbl_write) begin
        if (rows_known) begin
          merged = table_merge(rows[tbl_flow], tbl_data, tbl_mask);
          rows[tbl_flow] = merged;
        end
        if (tbl_may_skip) stimulus_error("TABLE write without a response");
      end else begin
        // A read cut by an AXI reset may never have reached the core
        if (!tbl_may_skip) data_cand.delete();
        foreach (tbl_snaps[i]) data_cand.push_back(tbl_snaps[i]);
        data_known = rows_known ? (tbl_may_skip ? (data_known & tbl_cmask) : tbl_cmask) : '0;
      end
    end else begin
      if (tbl_write) begin
        senders[tbl_flow].dqp   = int'(tbl_data[23:0]);
        senders[tbl_flow].ah    = int'(tbl_data[39:24]);
        senders[tbl_flow].valid = tbl_data[40];
      end else begin
        if (!tbl_may_skip) data_cand.delete();
        foreach (tbl_snaps[i]) begin
          word = tbl_snaps[i];
          word[127:64] = '0;
          data_cand.push_back(word);
        end
        word = sender_compare_mask(tbl_flow, t);
        word[127:64] = '1;
        data_known = tbl_may_skip ? (data_known & word) : word;
      end
    end
    tbl_snaps.delete();
    tbl_state = 0;
  endfunction

  // ==========================================================================
  // Model: one arrival edge
  // ==========================================================================

  function automatic void model_step(int t);
    int w;
    int slot;
    int flow;
    accept_t a;

    // Parameter write completed before this edge
    if (pw_done && t > pw_end) begin
      mp = set_param(mp, pw_index, pw_value);
      pw_done = 1'b0;
    end

    table_finish(t);
    table_first_snap(t);

    // TOKEN, CUT, SWEEP in arrival order
    while (ib_accepts.size() > 0 && ib_accepts[0].cycle < t) begin
      a = ib_accepts.pop_front();
      apply_token(a, t);
    end
    while (cut_accepts.size() > 0 && cut_accepts[0].cycle < t) begin
      a = cut_accepts.pop_front();
      apply_cut(a, t);
    end
    w = t - w0;
    if (w >= 0) begin
      slot = w % PERIOD;
      if (slot == 0 && w > 0) count_event(C_SWEEP_PERIODS, t);
      flow = slot_flow(slot, banks);
      if (flow >= 0) apply_sweep(flow, t);
    end
    while (becn_accepts.size() > 0 && becn_accepts[0].cycle < t) begin
      a = becn_accepts.pop_front();
      apply_becn(a, t);
    end
  endfunction

  function automatic bit model_ready();
    return banks != 0 && core_up;
  endfunction

  // A random start state is judged only once both resets have begun
  function automatic bit judging();
    return core_armed && axi_armed;
  endfunction

  function automatic void model_advance(int t);
    if (!model_ready()) return;
    while (model_edge < t) begin
      model_edge++;
      model_step(model_edge);
    end
  endfunction

  // ==========================================================================
  // Egress model
  // ==========================================================================

  function automatic void egress_send(int flow, int seq, int length);
    if (seq <= last_sent_seq[flow])
      fail($sformatf("egress sends flow %0d packet %0d after packet %0d", flow, seq, last_sent_seq[flow]));
    last_sent_seq[flow] = seq;
    sent_bytes[flow] += length;
  endfunction

  function automatic void egress_release(int flow);
    held_t h;
    while (held[flow].size() > 0 && longint'(held[flow][0].length) <= allowance[flow]) begin
      h = held[flow].pop_front();
      allowance[flow] -= h.length;
      held_total--;
      stat_released++;
      egress_send(flow, h.seq, h.length);
    end
  endfunction

  function automatic void egress_verdict(int flow, int seq, int length, bit defer);
    held_t h;
    if (!defer) begin
      if (egress_held[flow])
        fail($sformatf("pass verdict for flow %0d while its deferred packets wait for a full XON", flow));
      egress_send(flow, seq, length);
    end else begin
      egress_held[flow] = 1'b1;
      h.seq    = seq;
      h.length = length;
      held[flow].push_back(h);
      held_total++;
      egress_release(flow);
    end
  endfunction

  function automatic void egress_xon(int flow, int quantum);
    held_t h;
    if (!egress_held[flow]) begin
      fail($sformatf("XON for flow %0d, which has no deferred verdict", flow));
      return;
    end
    if (quantum == 31) begin
      while (held[flow].size() > 0) begin
        h = held[flow].pop_front();
        held_total--;
        stat_released++;
        egress_send(flow, h.seq, h.length);
      end
      allowance[flow]   = 0;
      egress_held[flow] = 1'b0;
    end else begin
      allowance[flow] += longint'(quantum) * QUANTUM_BYTES;
      egress_release(flow);
    end
  endfunction

  // ==========================================================================
  // Output checks
  // ==========================================================================

  function automatic bit seq_taken_before(int seq, int cycle);
    if (seq < 0) return 1'b1;
    if (seq > taken_seq_max) return 1'b0;
    if (seq < taken_seq_max - 4000) return 1'b1;
    return taken_edge_ring[seq % 4096] < cycle;
  endfunction

  function automatic string verdict_name(bit defer);
    string name;
    name = defer ? "defer" : "pass";
    return name;
  endfunction

  function automatic void observe_verdict(int t, logic [31:0] d);
    verdict_exp_t e;
    int flow;
    if (verdict_exp.size() == 0) begin
      fail($sformatf("verdict %08h without an accepted descriptor", d));
      return;
    end
    e    = verdict_exp.pop_front();
    flow = e.flow;
    if (int'(d[10:0]) != e.flow || int'(d[31:16]) != e.tag || d[15:12] != 4'b0) begin
      fail($sformatf("verdict %08h, expected flow %0d tag %04h", d, e.flow, e.tag));
      return;
    end
    if (e.defer_known && d[11] != e.defer)
      fail($sformatf("verdict of flow %0d tag %04h is %0s, expected %0s", flow, e.tag,
                     verdict_name(d[11]), verdict_name(e.defer)));
    if (e.ordered && xon_taken_flow[flow] < e.xon_before)
      fail($sformatf("verdict of flow %0d taken before an older XON of its flow", flow));
    if (measure_latency) begin
      latency_seen++;
      if (t - e.cycle > latency_max) latency_max = t - e.cycle;
    end
    last_verdict_edge[flow] = t;
    taken_seq_max = e.seq;
    taken_edge_ring[e.seq % 4096] = t;
    egress_verdict(flow, e.seq, e.length, d[11]);
  endfunction

  function automatic void observe_xon(int t, logic [15:0] d);
    xon_exp_t x;
    int flow;
    int quantum;
    int bank;
    flow    = int'(d[10:0]);
    quantum = int'(d[15:11]);
    bank    = flow_bank(flow, banks);
    if (quantum == 0) fail($sformatf("XON of flow %0d with quantum 0", flow));
    if (last_verdict_edge[flow] == t)
      fail($sformatf("verdict and XON of flow %0d taken at the same edge", flow));
    if (xon_exp[flow].size() > 0) begin
      x = xon_exp[flow].pop_front();
      xon_pending--;
      if (x.quantum != quantum)
        fail($sformatf("XON of flow %0d with quantum %0d, expected %0d", flow, quantum, x.quantum));
      if (!seq_taken_before(x.req_seq, t))
        fail($sformatf("XON of flow %0d (made at edge %0d) taken before the verdict of descriptor %0d of bank %0d",
                       flow, x.made_edge, x.req_seq, bank));
    end else if (uncertain[flow]) begin
      if (quantum < 31) begin
        partial_sum[flow] += longint'(quantum) * QUANTUM_BYTES;
        if (partial_sum[flow] > refill_sum[flow])
          fail($sformatf("partial XONs of flow %0d release %0d bytes, %0d refilled", flow,
                         partial_sum[flow], refill_sum[flow]));
      end
    end else begin
      fail($sformatf("unexpected XON %04h (flow %0d quantum %0d)", d, flow, quantum));
    end
    xon_taken_flow[flow]++;
    xon_taken_bank[bank]++;
    if (xon_log_on) xon_log_bank.push_back(bank);
    count_event(C_XON_SENT, t);
    egress_xon(flow, quantum);
  endfunction

  function automatic void observe_cnp(int t, logic [255:0] d);
    logic [255:0] e;
    int flow;
    sender_t s;
    cnp_headers++;
    if (cnp_exact) begin
      if (cnp_exp.size() == 0) begin
        fail($sformatf("unexpected CNP header for flow %0d", int'(d[82:72])));
        return;
      end
      e = cnp_exp.pop_front();
      if (d !== e) fail($sformatf("CNP header %h, expected %h", d[95:0], e[95:0]));
      return;
    end
    flow = int'(d[82:72]);
    s    = senders[flow];
    cnp_seen_count[flow]++;
    if (!s.valid || d !== cnp_word(flow, s.dqp, s.ah, mp.cnp_header))
      fail($sformatf("CNP header %h does not match the sender entry of flow %0d", d[95:0], flow));
    if (becn_first_edge[flow] < 0 ||
        cnp_seen_count[flow] > 1 + (becn_last_edge[flow] - becn_first_edge[flow]) / mp.cnp_interval)
      fail($sformatf("more CNP headers for flow %0d than its BECNs allow", flow));
  endfunction

  function automatic void observe_tx(int t, logic [127:0] d);
    logic [127:0] e;
    if (tx_exp.size() == 0) begin
      fail($sformatf("edited descriptor %h without an accepted one", d));
      return;
    end
    e = tx_exp.pop_front();
    if (d !== e) fail($sformatf("edited descriptor %h, expected %h", d, e));
  endfunction

  function automatic void observe(obs_t o);
    case (o.port)
      P_VERDICT: observe_verdict(o.cycle, o.data[31:0]);
      P_XON:     observe_xon(o.cycle, o.data[15:0]);
      P_CNP:     observe_cnp(o.cycle, o.data);
      default:   observe_tx(o.cycle, o.data[127:0]);
    endcase
  endfunction

  function automatic void observe_or_hold(int port, int cycle, logic [255:0] data);
    obs_t o;
    o.port = port;
    o.cycle = cycle;
    o.data = data;
    if (!model_ready() || backlog.size() > 0) backlog.push_back(o);
    else observe(o);
  endfunction

  function automatic void drain_backlog();
    obs_t o;
    if (!model_ready()) return;
    while (backlog.size() > 0) begin
      o = backlog.pop_front();
      model_advance(o.cycle);
      observe(o);
    end
  endfunction

  // ==========================================================================
  // Input acceptance
  // ==========================================================================

  function automatic void accept_ib(int t, logic [127:0] d);
    accept_t a;
    a.seq    = seq_next;
    a.flow   = int'(d[10:0]);
    a.becn   = d[11];
    a.length = int'(d[29:16]);
    a.tag    = int'(d[47:32]);
    a.cycle   = t;
    seq_next++;
    last_ib_accept = t;
    ib_accepts.push_back(a);
    if (a.becn) begin
      becn_accepts.push_back(a);
      count_event(C_BECN_RECEIVED, t);
    end
    count_event(C_I2E_ACCEPTED, t);
    stat_accept_ib++;
  endfunction

  function automatic void accept_eth(int t, logic [127:0] d);
    accept_t a;
    bit consumed;
    consumed = d[13] && d[11];
    count_event(C_E2I_ACCEPTED, t);
    if (d[12]) count_event(C_E2I_CE_MARKED, t);
    if (consumed) begin
      a.seq    = 0;
      a.flow   = int'(d[10:0]);
      a.becn   = 1'b0;
      a.length = 0;
      a.tag    = 0;
      a.cycle   = t;
      cut_accepts.push_back(a);
      count_event(C_CNP_CONSUMED, t);
    end else begin
      if (d[13]) count_event(C_CNP_PASSED, t);
      tx_exp.push_back(edit_desc(d));
    end
    stat_accept_eth++;
    if (eth_log_on) eth_log_cycle.push_back(t - w0);
  endfunction

  // ==========================================================================
  // Stimulus sources
  // ==========================================================================

  logic [127:0] ib_queue  [$];
  logic [127:0] eth_queue [$];
  int           tag_next = 0;

  // Random IB source
  bit ib_gen_on        = 1'b0;
  int ib_gen_rate      = 1024;
  int ib_hot_flows [$];
  int ib_hot_share     = 0;
  int ib_len_min       = 64;
  int ib_len_max       = 1500;
  int ib_big_share     = 0;
  int ib_big_min       = 4096;
  int ib_big_max       = 9000;
  bit becn_gen_on      = 1'b0;
  int becn_gap_min     = 16;
  int becn_gap_max     = 64;
  int becn_countdown   = 0;
  int becn_flows [$];
  int becn_busy_flow   = -1;

  // Random RoCE source
  bit eth_gen_on       = 1'b0;
  int eth_gen_rate     = 1024;
  int eth_limited      = 256;
  int eth_cnp          = 300;
  int eth_ce           = 200;
  int eth_cnp_other    = 50;
  int eth_cut_flows [$];

  // Output readies
  int rdy_mode     [6];
  int rdy_left     [6];
  bit rdy_level    [6];
  int rdy_low_min  [6];
  int rdy_low_max  [6];
  int rdy_high_min [6];
  int rdy_high_max [6];
  int rdy_p        [6];

  function automatic logic [79:0] filler80();
    return {rand32(), rand32(), rand32()};
  endfunction

  function automatic logic [127:0] make_ib(int flow, bit becn, int length);
    logic [127:0] d;
    d = ib_desc(flow, becn, rand32() % 2 == 0, length, tag_next, filler80());
    tag_next = (tag_next + 1) & 16'hFFFF;
    return d;
  endfunction

  function automatic logic [127:0] make_eth(int flow, bit limited, bit ce, bit cnp);
    return eth_desc(flow, limited, ce, cnp, {rand32(), rand32(), rand32(), rand32()});
  endfunction

  function automatic logic [127:0] random_ib();
    int  flow;
    int  length;
    bit  becn;
    if (ib_hot_flows.size() > 0 && chance(ib_hot_share))
      flow = ib_hot_flows[rand32() % ib_hot_flows.size()];
    else
      flow = int'(rand32()) & (FLOWS - 1);
    if (chance(ib_big_share)) length = rand_range(ib_big_min, ib_big_max);
    else                      length = rand_range(ib_len_min, ib_len_max);
    becn = 1'b0;
    if (becn_gen_on) begin
      if (becn_countdown > 0) becn_countdown--;
      if (becn_countdown == 0 && !pw_becn_pause) begin
        if (becn_flows.size() > 0 && chance(512))
          flow = becn_flows[rand32() % becn_flows.size()];
        if (flow != becn_busy_flow) begin
          becn = 1'b1;
          becn_countdown = rand_range(becn_gap_min, becn_gap_max);
        end
      end
    end
    return make_ib(flow, becn, length);
  endfunction

  function automatic logic [127:0] random_eth();
    int flow;
    bit limited;
    bit cnp;
    flow    = int'(rand32()) & (FLOWS - 1);
    limited = chance(eth_limited);
    cnp     = limited ? chance(eth_cnp) : chance(eth_cnp_other);
    if (limited && cnp) begin
      if (eth_cut_flows.size() > 0) flow = eth_cut_flows[rand32() % eth_cut_flows.size()];
      if (pw_cut_pause) cnp = 1'b0;
    end
    return make_eth(flow, limited, chance(eth_ce), cnp);
  endfunction

  function automatic bit next_ready(int port);
    case (rdy_mode[port])
      0: return 1'b1;
      1: return chance(rdy_p[port]);
      2: begin
        if (rdy_left[port] <= 0) begin
          rdy_level[port] = !rdy_level[port];
          rdy_left[port]  = rdy_level[port] ? rand_range(rdy_high_min[port], rdy_high_max[port])
                                            : rand_range(rdy_low_min[port], rdy_low_max[port]);
        end
        rdy_left[port]--;
        return rdy_level[port];
      end
      default: return 1'b0;
    endcase
  endfunction

  function automatic void set_ready_mode(int port, int mode);
    rdy_mode[port]  = mode;
    rdy_left[port]  = 0;
    rdy_level[port] = 1'b0;
  endfunction

  // ==========================================================================
  // Core clock engine
  // ==========================================================================

  bit           pend_ib;
  bit           pend_eth;
  bit           pend_verdict;
  bit           pend_xon;
  bit           pend_cnp;
  bit           pend_tx;
  logic [127:0] pend_ib_data;
  logic [127:0] pend_eth_data;
  logic [31:0]  pend_verdict_data;
  logic [15:0]  pend_xon_data;
  logic [255:0] pend_cnp_data;
  logic [127:0] pend_tx_data;
  bit           ib_taken;
  bit           eth_taken;
  bit           reset_began_now;

  // Previous cycle of each output, for the stability rule
  bit           was_stalled [4];
  logic [255:0] was_data    [4];

  // Accepted counts in a measurement window
  int           count_ib  = 0;
  int           count_eth = 0;

  function automatic void core_edge_update();
    int    t;
    string ports;
    t = core_edge;

    // Reset pin as seen at this edge
    if (!core_pin_seen) begin
      core_low_run++;
      core_high_run = 0;
    end else begin
      core_high_run++;
      core_low_run = 0;
    end
    reset_began_now = !core_in_reset && core_low_run == CORE_RESET_DELAY;
    if (core_in_reset && core_high_run == CORE_RELEASE_DELAY) begin
      core_in_reset  = 1'b0;
      core_reset_end = t;
      rtl_checks_on_after_reset();
    end

    if (probe_on && !core_down && ib_rx_desc_valid && !pend_ib && probe_stop < 0) probe_stop = t;

    // Transfers at this edge. At the edge at which a core reset begins they
    // still belong to the running core, so they are judged before the model
    // drops its state.
    ib_taken  = pend_ib;
    eth_taken = pend_eth;
    if (judging()) begin
      if (core_down && (pend_ib || pend_eth || pend_verdict || pend_xon || pend_cnp || pend_tx)) begin
        ports = "";
        if (pend_ib)      ports = {ports, " ib_rx"};
        if (pend_eth)     ports = {ports, " eth_rx"};
        if (pend_verdict) ports = {ports, " verdict"};
        if (pend_xon)     ports = {ports, " xon"};
        if (pend_cnp)     ports = {ports, " cnp"};
        if (pend_tx)      ports = {ports, " ib_tx"};
        fail($sformatf("transfer on%0s at edge %0d, inside the core reset that began at edge %0d or its init",
                       ports, t, core_reset_begin));
      end else begin
        if (pend_ib) begin
          trace_line(t, "ib_rx", $sformatf("%032h", pend_ib_data));
          accept_ib(t, pend_ib_data);
          count_ib++;
        end
        if (pend_eth) begin
          trace_line(t, "eth_rx", $sformatf("%032h", pend_eth_data));
          accept_eth(t, pend_eth_data);
          count_eth++;
        end
        drain_backlog();
        model_advance(t);
        if (pend_verdict && pend_xon && pend_verdict_data[10:0] != pend_xon_data[10:0])
          both_ports_cycles++;
        if (pend_verdict) begin
          trace_line(t, "verdict", $sformatf("%08h", pend_verdict_data));
          observe_or_hold(P_VERDICT, t, 256'(pend_verdict_data));
        end
        if (pend_xon) begin
          trace_line(t, "xon", $sformatf("%04h", pend_xon_data));
          observe_or_hold(P_XON, t, 256'(pend_xon_data));
        end
        if (pend_cnp) begin
          trace_line(t, "cnp", $sformatf("%064h", pend_cnp_data));
          observe_or_hold(P_CNP, t, pend_cnp_data);
        end
        if (pend_tx) begin
          trace_line(t, "ib_tx", $sformatf("%032h", pend_tx_data));
          observe_or_hold(P_IB_TX, t, 256'(pend_tx_data));
        end
      end
    end
    pend_ib      = 1'b0;
    pend_eth     = 1'b0;
    pend_verdict = 1'b0;
    pend_xon     = 1'b0;
    pend_cnp     = 1'b0;
    pend_tx      = 1'b0;

    if (reset_began_now) core_reset_begins(t);
  endfunction

  // Every RTL assertion belongs to the core domain and holds only once that
  // domain has been reset, so they are off until its first reset has ended.
  initial $assertoff;

  function automatic void rtl_checks_on_after_reset();
    if (!rtl_checks_on) begin
      rtl_checks_on = 1'b1;
      $asserton;
    end
  endfunction

  // Core reset begins, and everything in flight is dropped
  function automatic void core_reset_begins(int t);
    core_reset_from_up      = core_up;
    core_in_reset           = 1'b1;
    core_down               = 1'b1;
    core_up                 = 1'b0;
    core_armed              = 1'b1;
    core_reset_begin        = t;
    core_epoch++;
    epoch_reset();
  endfunction

  function automatic void core_drive();
    // Sources drop what they offered when the core reset begins
    if (reset_began_now) begin
      ib_rx_desc_valid  = 1'b0;
      eth_rx_desc_valid = 1'b0;
    end
    if (ib_taken) ib_rx_desc_valid = 1'b0;
    if (!ib_rx_desc_valid) begin
      if (ib_queue.size() > 0) begin
        ib_rx_desc_data  = ib_queue.pop_front();
        ib_rx_desc_valid = 1'b1;
      end else if (ib_gen_on && core_up && chance(ib_gen_rate)) begin
        ib_rx_desc_data  = random_ib();
        ib_rx_desc_valid = 1'b1;
      end
    end
    if (eth_taken) eth_rx_desc_valid = 1'b0;
    if (!eth_rx_desc_valid) begin
      if (eth_queue.size() > 0) begin
        eth_rx_desc_data  = eth_queue.pop_front();
        eth_rx_desc_valid = 1'b1;
      end else if (eth_gen_on && core_up && chance(eth_gen_rate)) begin
        eth_rx_desc_data  = random_eth();
        eth_rx_desc_valid = 1'b1;
      end
    end
    eth_verdict_ready = next_ready(R_VERDICT);
    eth_xon_ready     = next_ready(R_XON);
    eth_cnp_ready     = next_ready(R_CNP);
    ib_tx_desc_ready  = next_ready(R_TX);
  endfunction

  function automatic void check_stable(int index, bit valid, bit ready, logic [255:0] data, string name);
    if (was_stalled[index] && !reset_began_now && judging() && !core_down) begin
      if (!valid) fail($sformatf("%s valid fell before its transfer", name));
      else if (data !== was_data[index]) fail($sformatf("%s data changed while stalled", name));
    end
    was_stalled[index] = valid && !ready;
    was_data[index]    = data;
  endfunction

  function automatic void core_sample();
    core_pin_seen = rst_core_n;

    // Test mode bypasses the synchronizer, so the pin acts from the edge just past
    if (test_mode && !rst_core_n && !core_in_reset) begin
      core_reset_begins(core_edge);
      ib_rx_desc_valid  = 1'b0;
      eth_rx_desc_valid = 1'b0;
    end
    if (test_mode && rst_core_n && core_in_reset) begin
      core_in_reset  = 1'b0;
      core_reset_end = core_edge;
      rtl_checks_on_after_reset();
    end

    // First cycle after init. It follows from the core's own reset, because
    // the core may finish init before the AXI reset of a random start.
    if (core_armed && core_down && !core_in_reset && core_reset_end >= 0 && ib_rx_desc_ready) begin
      if (core_edge + 1 - core_reset_end != INIT_EDGES)
        fail($sformatf("IB descriptor ready rises %0d edges after the core reset ends, %0d expected",
                       core_edge + 1 - core_reset_end, INIT_EDGES));
      core_down  = 1'b0;
      core_up    = 1'b1;
      w0         = core_edge + 1;
      init_edges = w0 - core_reset_end;
      $display("INIT ended, IB ready %0d edges after the core reset", w0 - core_reset_end);
      model_edge = w0 - 1;
    end

    // Nothing offered or accepted from the edge at which the core reset begins
    if (judging() && core_down && core_edge >= core_reset_begin) begin
      if (ib_rx_desc_ready || eth_rx_desc_ready)
        fail("descriptor ready high inside the core reset or init");
      if (eth_verdict_valid || eth_xon_valid || eth_cnp_valid || ib_tx_desc_valid)
        fail("output valid high inside the core reset or init");
    end

    if (judging()) begin
      check_stable(0, eth_verdict_valid, eth_verdict_ready, 256'(eth_verdict_data), "verdict");
      check_stable(1, eth_xon_valid, eth_xon_ready, 256'(eth_xon_data), "XON");
      check_stable(2, eth_cnp_valid, eth_cnp_ready, eth_cnp_data, "CNP");
      check_stable(3, ib_tx_desc_valid, ib_tx_desc_ready, 256'(ib_tx_desc_data), "edited descriptor");
    end

    pend_ib           = ib_rx_desc_valid && ib_rx_desc_ready;
    pend_ib_data      = ib_rx_desc_data;
    pend_eth          = eth_rx_desc_valid && eth_rx_desc_ready;
    pend_eth_data     = eth_rx_desc_data;
    pend_verdict      = eth_verdict_valid && eth_verdict_ready;
    pend_verdict_data = eth_verdict_data;
    pend_xon          = eth_xon_valid && eth_xon_ready;
    pend_xon_data     = eth_xon_data;
    pend_cnp          = eth_cnp_valid && eth_cnp_ready;
    pend_cnp_data     = eth_cnp_data;
    pend_tx           = ib_tx_desc_valid && ib_tx_desc_ready;
    pend_tx_data      = ib_tx_desc_data;
  endfunction

  initial begin : core_engine
    for (int i = 0; i < 6; i++) begin
      rdy_mode[i]     = 0;
      rdy_left[i]     = 0;
      rdy_level[i]    = 1'b0;
      rdy_low_min[i]  = 1;
      rdy_low_max[i]  = 100;
      rdy_high_min[i] = 1;
      rdy_high_max[i] = 100;
      rdy_p[i]        = 512;
    end
    for (int i = 0; i < 4; i++) begin
      was_stalled[i] = 1'b0;
      was_data[i]    = '0;
    end
    for (int f = 0; f < FLOWS; f++) begin
      last_sent_seq[f] = -1;
      sent_bytes[f]    = 0;
    end
    for (int i = 0; i < COUNTERS; i++) begin
      ev_early[i]     = 0;
      ev_late[i]      = 0;
      counter_last[i] = '0;
    end
    data_known_prev = '1;
    ev_late[C_I2E_PASSED]     = 64;
    ev_late[C_I2E_DEFERRED]   = 64;
    ev_late[C_CNP_SENT]       = 128;
    ev_late[C_CNP_SUPPRESSED] = 128;
    ev_late[C_BECN_DROPPED]   = 128;
    ev_late[C_BECN_UNWRITTEN] = 128;
    ev_early[C_SWEEP_PERIODS] = 8;
    ev_late[C_SWEEP_PERIODS]  = 8;
    pend_ib = 0; pend_eth = 0; pend_verdict = 0; pend_xon = 0; pend_cnp = 0; pend_tx = 0;
    pend_ib_data = '0; pend_eth_data = '0; pend_verdict_data = '0;
    pend_xon_data = '0; pend_cnp_data = '0; pend_tx_data = '0;
    ib_taken = 0; eth_taken = 0; reset_began_now = 0;
    epoch_reset();
    forever begin
      @(posedge clk_core);
      core_edge = core_edge + 1;
      core_edge_update();
      if (core_edge > max_cycles) begin
        fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, max_cycles));
        $finish;
      end
      #0.1;
      core_drive();
      #0.1;
      core_sample();
    end
  end

  // ==========================================================================
  // AXI4-Lite engine
  // ==========================================================================

  bit           pa_aw;
  bit           pa_w;
  bit           pa_b;
  bit           pa_ar;
  bit           pa_r;
  logic [11:0]  pa_awaddr;
  logic [31:0]  pa_wdata;
  logic [3:0]   pa_wstrb;
  logic [1:0]   pa_bresp;
  logic [11:0]  pa_araddr;
  logic [31:0]  pa_rdata;
  logic [1:0]   pa_rresp;

  // Handshakes at the last clk_axi edge, for the tasks
  bit           f_aw = 1'b0;
  bit           f_w  = 1'b0;
  bit           f_b  = 1'b0;
  bit           f_ar = 1'b0;
  bit           f_r  = 1'b0;
  logic [1:0]   f_bresp;
  logic [1:0]   f_rresp;
  logic [31:0]  f_rdata;

  // Access in flight as the monitor sees it
  bit           wr_aw_done = 1'b0;
  bit           wr_w_done  = 1'b0;
  bit           wr_open    = 1'b0;
  logic [11:0]  wr_addr;
  logic [31:0]  wr_data;
  logic [3:0]   wr_strb;
  int           wr_start;
  int           wr_core_epoch;
  bit           wr_cut_early;
  bit           rd_open    = 1'b0;
  logic [11:0]  rd_addr;
  int           rd_start;
  int           rd_core_epoch;
  bit           rd_cut_early;

  // Stability of the responses
  bit           b_stalled = 1'b0;
  bit           r_stalled = 1'b0;
  logic [1:0]   b_was;
  logic [33:0]  r_was;

  logic [31:0]  counter_last [COUNTERS];
  logic [127:0] data_prev [$];
  logic [127:0] data_known_prev;

  function automatic bit reg_listed(logic [11:0] a);
    if (a == A_ID || a == A_STATUS) return 1'b1;
    if (a >= 12'h010 && a <= 12'h03C && a[1:0] == 0) return 1'b1;
    if (a >= 12'h100 && a <= 12'h134 && a[1:0] == 0) return 1'b1;
    if (a == A_TABLE_CTRL) return 1'b1;
    if (a >= 12'h210 && a <= 12'h21C && a[1:0] == 0) return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [31:0] strobe_merge(logic [31:0] old, logic [31:0] data, logic [3:0] strb);
    logic [31:0] r;
    for (int i = 0; i < 4; i++) r[8*i +: 8] = strb[i] ? data[8*i +: 8] : old[8*i +: 8];
    return r;
  endfunction

  // A new access shows that the core has finished one cut by an AXI reset
  function automatic void close_dropped_table(int t);
    if (tbl_state == 2 && tbl_may_skip && tbl_end >= t) begin
      tbl_end = t - 1;
      table_finish(t);
    end
  endfunction

  function automatic void reg_write_accepted(logic [11:0] a, logic [31:0] d, logic [3:0] s, int t);
    int index;
    logic [31:0] merged;
    if (!reg_listed(a)) return;
    if (a >= 12'h010 && a <= 12'h03C) begin
      index  = (a - 12'h010) / 4;
      merged = strobe_merge(param_reg[index], d, s) & width_mask(PARAM_WIDTH[index]);
      param_reg[index] = merged;
      if (rows_known || index >= 10) begin
        pw_active = 1'b1;
        pw_done   = 1'b0;
        pw_index  = index;
        pw_value  = int'(merged);
      end else begin
        mp = set_param(mp, index, int'(merged));
      end
    end else if (a >= 12'h100 && a <= 12'h134) begin
      index = (a - 12'h100) / 4;
      if (s != 4'hF) cnt_unknown[index] = 1'b1;
      cnt_written[index] = 1'b1;
      cnt_wvalue[index]  = longint'(d);
      cnt_wstart[index]  = t;
      cnt_wend[index]    = t + 1000000;
    end else if (a == A_TABLE_CTRL) begin
      ctrl_reg = strobe_merge(ctrl_reg, d, s);
      ctrl_reg[31] = 1'b0;
      if (s != 0) begin
        if (tbl_state != 0) fail("TABLE access accepted while the previous one is still open");
        if (ctrl_reg[13] && (data_cand.size() != 1 || data_known != '1))
          stimulus_error("TABLE write with unknown data registers");
        tbl_state    = 1;
        tbl_flow     = int'(ctrl_reg[10:0]);
        tbl_target   = ctrl_reg[12];
        tbl_write    = ctrl_reg[13];
        tbl_mask     = ctrl_reg[23:16];
        tbl_data     = data_cand[0];
        tbl_start    = t;
        tbl_end      = 0;
        tbl_snapped  = 1'b0;
        tbl_may_skip = 1'b0;
        tbl_snaps.delete();
      end
    end else if (a >= 12'h210 && a <= 12'h21C) begin
      index = (a - 12'h210) / 4;
      data_prev       = data_cand;
      data_known_prev = data_known;
      for (int i = 0; i < data_cand.size(); i++)
        data_cand[i][32*index +: 32] = strobe_merge(data_cand[i][32*index +: 32], d, s);
      if (s == 4'hF) data_known[32*index +: 32] = '1;
    end
  endfunction

  function automatic void reg_write_finished(logic [11:0] a, int t, bit dropped);
    int index;
    if (a >= 12'h010 && a <= 12'h03C && pw_active) begin
      pw_active = 1'b0;
      pw_done   = 1'b1;
      pw_end    = dropped ? t + 300 : t;
      if (dropped) stimulus_error("parameter write cut by a reset");
    end
    if (a >= 12'h100 && a <= 12'h134) begin
      index = (a - 12'h100) / 4;
      cnt_wend[index] = dropped ? t + 300 : t;
      if (dropped) cnt_unknown[index] = 1'b1;
    end
    // A data write cut by an AXI reset may never have reached the core
    if (a >= 12'h210 && a <= 12'h21C && dropped) begin
      foreach (data_prev[i]) data_cand.push_back(data_prev[i]);
      data_known = data_known & data_known_prev;
    end
    if (a == A_TABLE_CTRL && tbl_state == 1) begin
      tbl_state = 2;
      tbl_end   = dropped ? t + 300 : t;
      if (dropped) tbl_may_skip = 1'b1;
    end
  endfunction

  // Range of a counter read accepted at start and answered at finish
  function automatic bit counter_matches(int index, logic [31:0] value, int start, int finish);
    longint low;
    longint high;
    longint delta;
    if (cnt_unknown[index]) return 1'b1;
    low  = events_upto(index, start - ev_late[index] - 2);
    high = events_upto(index, finish + ev_early[index]);
    if (cnt_written[index]) begin
      low  = cnt_wvalue[index] + low - events_upto(index, cnt_wend[index] + ev_early[index]);
      high = cnt_wvalue[index] + high - events_upto(index, cnt_wstart[index] - ev_late[index] - 2);
      if (low < cnt_wvalue[index]) low = cnt_wvalue[index];
    end
    delta = (longint'(value) - low) & 64'hFFFF_FFFF;
    return delta <= high - low;
  endfunction

  function automatic void reg_read_finished(logic [11:0] a, logic [31:0] d, logic [1:0] resp,
                                            int start, int finish, bit cut_by_core);
    int index;
    logic [31:0] expected;
    bit   ok;
    // A read cut by a core reset may carry data from before the reset
    if (cut_by_core && (resp == 2'b10 || resp == 2'b00)) return;
    if (!reg_listed(a)) begin
      if (resp != 2'b10) fail($sformatf("read of unlisted address %03h answered %0d", a, resp));
      return;
    end
    if (resp != 2'b00) begin
      fail($sformatf("read of %03h answered %0d", a, resp));
      return;
    end
    ok       = 1'b1;
    expected = '0;
    if (a == A_ID) begin
      expected = ID_VALUE;
      ok = d == expected;
    end else if (a == A_STATUS) begin
      ok = d[0] && !d[1] && d[31:8] == 0 && (d[7:4] == 2 || d[7:4] == 4 || d[7:4] == 8);
      if (banks != 0 && int'(d[7:4]) != banks) ok = 1'b0;
      expected = {24'b0, 4'(banks), 4'b0001};
    end else if (a >= 12'h010 && a <= 12'h03C) begin
      index    = (a - 12'h010) / 4;
      expected = param_reg[index];
      ok = d == expected;
    end else if (a >= 12'h100 && a <= 12'h134) begin
      index = (a - 12'h100) / 4;
      counter_last[index] = d;
      ok = counter_matches(index, d, start, finish);
      expected = 32'(events_upto(index, finish));
    end else if (a == A_TABLE_CTRL) begin
      expected = ctrl_reg;
      ok = d == expected;
    end else begin
      index = (a - 12'h210) / 4;
      ok = 1'b0;
      if (data_cand.size() > 0) expected = data_cand[0][32*index +: 32];
      for (int i = data_cand.size() - 1; i >= 0; i--) begin
        if (((data_cand[i][32*index +: 32] ^ d) & data_known[32*index +: 32]) == 0) ok = 1'b1;
        else data_cand.delete(i);
      end
      if (ok) begin
        for (int i = 0; i < data_cand.size(); i++) data_cand[i][32*index +: 32] = d;
        data_known[32*index +: 32] = '1;
        for (int i = data_cand.size() - 1; i > 0; i--)
          if (((data_cand[i] ^ data_cand[0]) & data_known) == 0) data_cand.delete(i);
      end
    end
    if (!ok) fail($sformatf("read of %03h returned %08h, expected %08h", a, d, expected));
  endfunction

  function automatic void axi_edge_update();
    int t;
    bit axi_begins;
    bit held_in_reset;
    bit early;
    t = core_edge;

    // Reset pin as seen at this edge
    if (!axi_pin_seen) begin
      axi_low_run++;
      axi_high_run = 0;
    end else begin
      axi_high_run++;
      axi_low_run = 0;
    end
    axi_begins = !axi_in_reset && axi_low_run == AXI_RESET_DELAY;
    held_in_reset = axi_in_reset;
    if (axi_in_reset && axi_high_run == AXI_RELEASE_DELAY) begin
      axi_in_reset = 1'b0;
    end

    f_aw = 1'b0;
    f_w  = 1'b0;
    f_b  = 1'b0;
    f_ar = 1'b0;
    f_r  = 1'b0;
    if (!judging()) begin
      pa_aw = 0; pa_w = 0; pa_b = 0; pa_ar = 0; pa_r = 0;
    end
    if (held_in_reset && (pa_aw || pa_w || pa_b || pa_ar || pa_r)) begin
      fail($sformatf("AXI transfer at edge %0d, inside the AXI reset", t));
      pa_aw = 0; pa_w = 0; pa_b = 0; pa_ar = 0; pa_r = 0;
    end

    // Core reset as the register port sees it. A request taken at the edge
    // at which the reset begins must be answered SLVERR. One taken at any
    // later clk_axi edge before init has ended fails, and is then treated
    // the same way.
    early = core_down && core_reset_from_up && t == core_reset_begin;
    if (core_down && !early && (pa_aw || pa_w || pa_ar))
      fail($sformatf("AXI request accepted at edge %0d, inside the core reset that began at edge %0d or its init",
                     t, core_reset_begin));

    // The descriptor port of an idle core stops only for the reset, so the
    // register port may take nothing after it has stopped until init has ended
    if (probe_on && probe_stop >= 0 && t >= probe_stop && !(core_up && core_epoch != probe_epoch) &&
        (pa_aw || pa_w || pa_ar))
      fail($sformatf("AXI request accepted at edge %0d, after the IB descriptor port stopped at edge %0d for the core reset",
                     t, probe_stop));

    if (pa_aw) begin
      trace_line(t, "axi_aw", $sformatf("%03h", pa_awaddr));
      f_aw = 1'b1;
      wr_aw_done = 1'b1;
      wr_addr = pa_awaddr;
    end
    if (pa_w) begin
      trace_line(t, "axi_w", $sformatf("%01h%08h", pa_wstrb, pa_wdata));
      f_w = 1'b1;
      wr_w_done = 1'b1;
      wr_data = pa_wdata;
      wr_strb = pa_wstrb;
    end
    if (wr_aw_done && wr_w_done) begin
      wr_aw_done    = 1'b0;
      wr_w_done     = 1'b0;
      wr_open       = 1'b1;
      wr_start      = t;
      wr_core_epoch = core_down ? core_epoch - 1 : core_epoch;
      wr_cut_early  = core_down;
      close_dropped_table(t);
      if (!core_down) reg_write_accepted(wr_addr, wr_data, wr_strb, t);
    end
    if (pa_ar) begin
      trace_line(t, "axi_ar", $sformatf("%03h", pa_araddr));
      f_ar = 1'b1;
      close_dropped_table(t);
      rd_open       = 1'b1;
      rd_addr       = pa_araddr;
      rd_start      = t;
      rd_core_epoch = core_down ? core_epoch - 1 : core_epoch;
      rd_cut_early  = core_down;
    end
    if (pa_b) begin
      trace_line(t, "axi_b", $sformatf("%01h", pa_bresp));
      f_b     = 1'b1;
      f_bresp = pa_bresp;
      if (!wr_open) begin
        fail("write response with no write outstanding");
      end else begin
        if (wr_cut_early) begin
          if (pa_bresp != 2'b10)
            fail($sformatf("write of %03h accepted in the core reset answered %0d", wr_addr, pa_bresp));
        end else if (wr_core_epoch == core_epoch || pa_bresp != 2'b10) begin
          if (pa_bresp != (reg_listed(wr_addr) ? 2'b00 : 2'b10))
            fail($sformatf("write of %03h answered %0d", wr_addr, pa_bresp));
        end
        reg_write_finished(wr_addr, t, 1'b0);
        wr_open = 1'b0;
      end
    end
    if (pa_r) begin
      trace_line(t, "axi_r", $sformatf("%01h%08h", pa_rresp, pa_rdata));
      f_r     = 1'b1;
      f_rresp = pa_rresp;
      f_rdata = pa_rdata;
      if (!rd_open) begin
        fail("read response with no read outstanding");
      end else begin
        model_advance(t);
        if (rd_cut_early && pa_rresp != 2'b10)
          fail($sformatf("read of %03h accepted in the core reset answered %0d", rd_addr, pa_rresp));
        reg_read_finished(rd_addr, pa_rdata, pa_rresp, rd_start, t, rd_core_epoch != core_epoch);
        rd_open = 1'b0;
      end
    end
    pa_aw = 0; pa_w = 0; pa_b = 0; pa_ar = 0; pa_r = 0;

    // AXI reset begins after the transfers of its first edge
    if (axi_begins) begin
      axi_in_reset = 1'b1;
      axi_armed    = 1'b1;
      axi_epoch++;
      if (wr_open) reg_write_finished(wr_addr, t, 1'b1);
      wr_open    = 1'b0;
      wr_aw_done = 1'b0;
      wr_w_done  = 1'b0;
      rd_open    = 1'b0;
      b_stalled  = 1'b0;
      r_stalled  = 1'b0;
    end
  endfunction

  // Sampled after the clk_core edge inside the clk_axi cycle, because the
  // port's readies also follow core state and may change at that edge
  function automatic void axi_sample();
    axi_pin_seen = rst_axi_n;
    if (judging() && !axi_in_reset) begin
      if (b_stalled && (!s_axil_bvalid || s_axil_bresp !== b_was))
        fail("write response changed before its transfer");
      if (r_stalled && (!s_axil_rvalid || {s_axil_rresp, s_axil_rdata} !== r_was))
        fail("read response changed before its transfer");
    end
    b_stalled = s_axil_bvalid && !s_axil_bready;
    b_was     = s_axil_bresp;
    r_stalled = s_axil_rvalid && !s_axil_rready;
    r_was     = {s_axil_rresp, s_axil_rdata};
    pa_aw     = s_axil_awvalid && s_axil_awready;
    pa_awaddr = s_axil_awaddr;
    pa_w      = s_axil_wvalid && s_axil_wready;
    pa_wdata  = s_axil_wdata;
    pa_wstrb  = s_axil_wstrb;
    pa_b      = s_axil_bvalid && s_axil_bready;
    pa_bresp  = s_axil_bresp;
    pa_ar     = s_axil_arvalid && s_axil_arready;
    pa_araddr = s_axil_araddr;
    pa_r      = s_axil_rvalid && s_axil_rready;
    pa_rdata  = s_axil_rdata;
    pa_rresp  = s_axil_rresp;
  endfunction

  initial begin : axi_engine
    pa_aw = 0; pa_w = 0; pa_b = 0; pa_ar = 0; pa_r = 0;
    pa_awaddr = '0; pa_wdata = '0; pa_wstrb = '0; pa_bresp = '0;
    pa_araddr = '0; pa_rdata = '0; pa_rresp = '0;
    f_bresp = '0; f_rresp = '0; f_rdata = '0;
    wr_addr = '0; wr_data = '0; wr_strb = '0; wr_start = 0; wr_core_epoch = 0; wr_cut_early = 0;
    rd_addr = '0; rd_start = 0; rd_core_epoch = 0; rd_cut_early = 0;
    b_was = '0; r_was = '0;
    forever begin
      @(posedge clk_axi);
      #0.02;
      axi_edge_update();
      #0.08;
      s_axil_bready = next_ready(R_B);
      s_axil_rready = next_ready(R_R);
      @(posedge clk_core);
      #0.2;
      axi_sample();
    end
  end

  // ==========================================================================
  // AXI4-Lite tasks
  // ==========================================================================

  // A core-side access takes at most 128 cycles, and init and a reset add 300
  localparam int AXI_TIMEOUT = 1000;

  // status: 0 answered, 1 dropped by an AXI reset, 2 never answered
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output int status, output logic [1:0] resp);
    int  epoch;
    int  start;
    bit  aw_ok;
    bit  w_ok;
    while (axi_in_reset) @(posedge clk_axi);
    @(posedge clk_axi);
    #0.1;
    epoch          = axi_epoch;
    s_axil_awvalid = 1'b1;
    s_axil_awaddr  = addr;
    s_axil_awprot  = 3'(rand32());
    s_axil_wvalid  = 1'b1;
    s_axil_wdata   = data;
    s_axil_wstrb   = strb;
    aw_ok  = 1'b0;
    w_ok   = 1'b0;
    status = 0;
    resp   = 2'b00;
    while (!(aw_ok && w_ok)) begin
      @(posedge clk_axi);
      #0.1;
      if (axi_epoch != epoch) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid  = 1'b0;
        status = 1;
        return;
      end
      if (f_aw) begin
        aw_ok = 1'b1;
        s_axil_awvalid = 1'b0;
      end
      if (f_w) begin
        w_ok = 1'b1;
        s_axil_wvalid = 1'b0;
      end
    end
    // A response at the edge at which an AXI reset begins still counts
    start = core_edge;
    forever begin
      @(posedge clk_axi);
      #0.1;
      if (f_b) begin
        resp = f_bresp;
        return;
      end
      if (axi_epoch != epoch) begin
        status = 1;
        return;
      end
      if (core_edge - start > AXI_TIMEOUT) begin
        fail($sformatf("no response to the write of %03h accepted at edge %0d", addr, start));
        status = 2;
        return;
      end
    end
  endtask

  // With now set, the caller stands just after a clk_axi edge and the
  // request is offered in the cycle that follows it
  task automatic axi_read(input logic [11:0] addr, output int status, output logic [31:0] data,
                          output logic [1:0] resp, input bit now = 1'b0);
    int epoch;
    int start;
    if (now) begin
      #0.05;
    end else begin
      while (axi_in_reset) @(posedge clk_axi);
      @(posedge clk_axi);
      #0.1;
    end
    epoch          = axi_epoch;
    s_axil_arvalid = 1'b1;
    s_axil_araddr  = addr;
    s_axil_arprot  = 3'(rand32());
    status = 0;
    data   = '0;
    resp   = 2'b00;
    forever begin
      @(posedge clk_axi);
      #0.1;
      if (axi_epoch != epoch) begin
        s_axil_arvalid = 1'b0;
        status = 1;
        return;
      end
      if (f_ar) begin
        s_axil_arvalid = 1'b0;
        break;
      end
    end
    start = core_edge;
    forever begin
      @(posedge clk_axi);
      #0.1;
      if (f_r) begin
        data = f_rdata;
        resp = f_rresp;
        return;
      end
      if (axi_epoch != epoch) begin
        status = 1;
        return;
      end
      if (core_edge - start > AXI_TIMEOUT) begin
        fail($sformatf("no response to the read of %03h accepted at edge %0d", addr, start));
        status = 2;
        return;
      end
    end
  endtask

  // A master that keeps AWVALID and WVALID high through an AXI reset until
  // both are taken. The slave forgets half a handshake in its reset, so a
  // write with only one half taken is offered again whole.
  task automatic axi_write_held(input logic [11:0] addr, input logic [31:0] data, output int status);
    int  epoch;
    int  start;
    bit  aw_ok;
    bit  w_ok;
    @(posedge clk_axi);
    #0.1;
    epoch          = axi_epoch;
    s_axil_awvalid = 1'b1;
    s_axil_awaddr  = addr;
    s_axil_awprot  = 3'(rand32());
    s_axil_wvalid  = 1'b1;
    s_axil_wdata   = data;
    s_axil_wstrb   = 4'hF;
    aw_ok  = 1'b0;
    w_ok   = 1'b0;
    status = 0;
    start  = core_edge;
    while (!(aw_ok && w_ok)) begin
      @(posedge clk_axi);
      #0.1;
      if (f_aw) begin
        aw_ok = 1'b1;
        s_axil_awvalid = 1'b0;
      end
      if (f_w) begin
        w_ok = 1'b1;
        s_axil_wvalid = 1'b0;
      end
      if (axi_epoch != epoch) begin
        epoch = axi_epoch;
        if (aw_ok && w_ok) begin
          status = 1;
          return;
        end
        if (aw_ok != w_ok) begin
          aw_ok = 1'b0;
          w_ok  = 1'b0;
          s_axil_awvalid = 1'b1;
          s_axil_wvalid  = 1'b1;
        end
      end
      if (core_edge - start > AXI_TIMEOUT) begin
        fail($sformatf("write of %03h held through an AXI reset never taken", addr));
        s_axil_awvalid = 1'b0;
        s_axil_wvalid  = 1'b0;
        status = 2;
        return;
      end
    end

    start = core_edge;
    forever begin
      @(posedge clk_axi);
      #0.1;
      if (f_b) return;
      if (axi_epoch != epoch) begin
        status = 1;
        return;
      end
      if (core_edge - start > AXI_TIMEOUT) begin
        fail($sformatf("no response to the write of %03h accepted at edge %0d", addr, start));
        status = 2;
        return;
      end
    end
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data,
                           input logic [3:0] strb = 4'hF);
    int status;
    logic [1:0] resp;
    axi_write(addr, data, strb, status, resp);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    int status;
    logic [1:0] resp;
    axi_read(addr, status, data, resp);
  endtask

  task automatic reg_check(input logic [11:0] addr);
    logic [31:0] data;
    reg_read(addr, data);
  endtask

  task automatic reg_check_now(input logic [11:0] addr);
    int status;
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(addr, status, data, resp, 1'b1);
  endtask

  // ==========================================================================
  // Test helpers
  // ==========================================================================

  // Tests act just after the core engine has handled an edge
  task automatic tick();
    @(posedge clk_core);
    #0.05;
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) tick();
  endtask

  task automatic wait_edge(input int cycle);
    while (core_edge < cycle) tick();
  endtask

  task automatic wait_core_up();
    while (!core_up) tick();
  endtask

  function automatic int wheel_slot();
    return (core_edge + 1 - w0) % PERIOD;
  endfunction

  task automatic wait_slot(input int low, input int high);
    while (!(wheel_slot() >= low && wheel_slot() <= high)) tick();
  endtask

  task automatic wait_quiet(input int limit);
    int start;
    start = core_edge;
    while ((verdict_exp.size() > 0 || tx_exp.size() > 0 || cnp_exp.size() > 0 || backlog.size() > 0 ||
            xon_pending > 0 ||
            ib_queue.size() > 0 || eth_queue.size() > 0 || ib_rx_desc_valid || eth_rx_desc_valid)
           && core_edge - start < limit)
      tick();
    wait_cycles(8);
  endtask

  task automatic core_reset_pulse(input int cycles);
    @(posedge clk_core);
    #0.1;
    rst_core_n = 1'b0;
    if (trace) $display("RESET %0d core 0", core_edge + 1);
    repeat (cycles) @(posedge clk_core);
    #0.1;
    rst_core_n = 1'b1;
    if (trace) $display("RESET %0d core 1", core_edge + 1);
  endtask

  task automatic axi_reset_pulse(input int cycles);
    @(posedge clk_axi);
    #0.1;
    rst_axi_n = 1'b0;
    if (trace) $display("RESET %0d axi 0", core_edge + 2);
    repeat (cycles) @(posedge clk_axi);
    #0.1;
    rst_axi_n = 1'b1;
    if (trace) $display("RESET %0d axi 1", core_edge + 2);
  endtask

  // Power-up: both resets held for their minimum, then BANKS from STATUS
  task automatic power_up();
    rst_core_n = 1'b0;
    rst_axi_n  = 1'b0;
    if (trace) $display("RESET 1 core 0");
    if (trace) $display("RESET 1 axi 0");
    repeat (4) @(posedge clk_core);
    #0.1;
    rst_core_n = 1'b1;
    if (trace) $display("RESET %0d core 1", core_edge + 1);
    while (axi_low_run < 80) @(posedge clk_axi);
    #0.1;
    rst_axi_n = 1'b1;
    if (trace) $display("RESET %0d axi 1", core_edge + 2);
    read_banks();
  endtask

  task automatic read_banks();
    logic [31:0] status;
    reg_read(A_STATUS, status);
    if (banks == 0) begin
      banks = int'(status[7:4]);
      $display("BANKS %0d", banks);
      if (banks != 2 && banks != 4 && banks != 8) begin
        fail($sformatf("STATUS %08h gives no valid BANKS", status));
        banks = 4;
      end
    end
  endtask

  task automatic send_ib(input int flow, input int length, input bit becn = 1'b0);
    ib_queue.push_back(make_ib(flow, becn, length));
  endtask

  // Offers an IB descriptor so that it is accepted at the given edge
  task automatic ib_at(input int flow, input int length, input bit becn, input int cycle);
    int count_before;
    wait_edge(cycle - 1);
    count_before = seq_next;
    send_ib(flow, length, becn);
    tick();
    if (seq_next != count_before + 1 || last_ib_accept != cycle)
      fail($sformatf("descriptor of flow %0d not accepted at edge %0d", flow, cycle));
  endtask

  task automatic send_eth(input int flow, input bit limited, input bit ce, input bit cnp);
    eth_queue.push_back(make_eth(flow, limited, ce, cnp));
  endtask

  // Parameter writes that a SWEEP or CUT may see fall in the wheel's idle slots
  task automatic param_write(input int index, input int value, input bit in_gap = 1'b1);
    pw_cut_pause  = index <= 1 || index == 5;
    pw_becn_pause = index >= 10;
    wait_cycles(4);
    if (in_gap) wait_slot(SWEEP_SPAN + 2, PERIOD - 60);
    reg_write(param_addr(index), 32'(value));
    wait_cycles(4);
    pw_cut_pause  = 1'b0;
    pw_becn_pause = 1'b0;
  endtask

  task automatic table_data_write(input logic [127:0] d);
    for (int i = 0; i < 4; i++) reg_write(A_TABLE_DATA0 + 12'(4 * i), d[32*i +: 32]);
  endtask

  task automatic table_data_check(input int words);
    for (int i = 0; i < words; i++) reg_check(A_TABLE_DATA0 + 12'(4 * i));
  endtask

  task automatic row_read(input int flow);
    reg_write(A_TABLE_CTRL, {8'h00, 8'h00, 2'b00, 1'b0, 1'b0, 1'b0, 11'(flow)});
    table_data_check(4);
  endtask

  task automatic row_write(input int flow, input logic [127:0] d, input logic [7:0] mask);
    table_data_write(d);
    reg_write(A_TABLE_CTRL, {8'h00, mask, 2'b00, 1'b1, 1'b0, 1'b0, 11'(flow)});
  endtask

  task automatic sender_write(input int flow, input int dqp, input int ah, input bit valid,
                              input logic [63:0] upper_bits = '0);
    logic [127:0] d;
    d = '0;
    d[63:0]  = sender_word(dqp, ah, valid, 1'b0, 0) | upper_bits;
    table_data_write(d);
    reg_write(A_TABLE_CTRL, {8'h00, 8'h00, 2'b00, 1'b1, 1'b1, 1'b0, 11'(flow)});
  endtask

  task automatic sender_read(input int flow);
    reg_write(A_TABLE_CTRL, {8'h00, 8'h00, 2'b00, 1'b0, 1'b1, 1'b0, 11'(flow)});
    table_data_check(4);
  endtask

  // Reads every counter. With traffic stopped and drained the sums must close
  task automatic counters_check();
    for (int i = 0; i < COUNTERS; i++) reg_check(counter_addr(i));
    if (counter_last[C_I2E_PASSED] + counter_last[C_I2E_DEFERRED] != counter_last[C_I2E_ACCEPTED] &&
        !cnt_written[C_I2E_PASSED] && !cnt_written[C_I2E_DEFERRED] && !cnt_written[C_I2E_ACCEPTED])
      fail("I2E_PASSED and I2E_DEFERRED do not add up to I2E_ACCEPTED");
    if (!cnt_written[C_CNP_SENT] && !cnt_written[C_CNP_SUPPRESSED] && !cnt_written[C_BECN_DROPPED] &&
        !cnt_written[C_BECN_UNWRITTEN] && !cnt_written[C_BECN_RECEIVED]) begin
      if (counter_last[C_CNP_SENT] + counter_last[C_CNP_SUPPRESSED] + counter_last[C_BECN_DROPPED] +
          counter_last[C_BECN_UNWRITTEN] != counter_last[C_BECN_RECEIVED])
        fail("the BECN outcome counters do not add up to BECN_RECEIVED");
      if (int'(counter_last[C_CNP_SENT]) != cnp_headers)
        fail($sformatf("CNP_SENT is %0d, %0d headers were taken", counter_last[C_CNP_SENT], cnp_headers));
    end
  endtask

  // Cycles until a flow's next SWEEP, for keeping TABLE writes clear of it
  function automatic int cycles_to_sweep(int flow);
    return (sweep_slot(flow, banks) - wheel_slot() + PERIOD) % PERIOD;
  endfunction

  task automatic wait_clear_of_sweep(input int flow, input int margin);
    while (cycles_to_sweep(flow) < margin || cycles_to_sweep(flow) > PERIOD - 20)
      tick();
  endtask

  // ==========================================================================
  // End of run
  // ==========================================================================

  task automatic finish_run(input bit need_release);
    int left;
    int first_flow;
    int start;

    // The wheel keeps sweeping, so an XON may have been made in the last cycles
    start = core_edge;
    while ((verdict_exp.size() > 0 || xon_pending > 0 || cnp_exp.size() > 0 || tx_exp.size() > 0) &&
           core_edge - start < 200)
      tick();

    left       = 0;
    first_flow = -1;
    for (int f = 0; f < FLOWS; f++) begin
      if (first_flow < 0 && xon_exp[f].size() > 0) first_flow = f;
      left += xon_exp[f].size();
    end
    if (verdict_exp.size() > 0) fail($sformatf("%0d verdicts never arrived", verdict_exp.size()));
    if (left > 0)
      fail($sformatf("%0d XONs never arrived, the first of flow %0d with quantum %0d made at edge %0d",
                     left, first_flow, xon_exp[first_flow][0].quantum, xon_exp[first_flow][0].made_edge));
    if (cnp_exp.size() > 0)     fail($sformatf("%0d CNP headers never arrived", cnp_exp.size()));
    if (tx_exp.size() > 0)      fail($sformatf("%0d edited descriptors never arrived", tx_exp.size()));
    if (backlog.size() > 0)     fail("outputs seen before BANKS was known were never checked");
    if (need_release && held_total > 0)
      fail($sformatf("%0d deferred packets never released", held_total));
    if (exact_required && stat_uncertain > 0)
      fail($sformatf("%0d XON slots were not predictable in a run that needs them all", stat_uncertain));
    $display("STATS ib %0d eth %0d deferred %0d xon_full %0d xon_partial %0d cuts %0d cnps %0d released %0d held %0d",
             stat_accept_ib, stat_accept_eth, stat_defer, stat_xon_full, stat_xon_part, stat_cut,
             stat_cnp, stat_released, held_total);
    if (errors == 0) $display("BENCH PASS");
    else             $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // ==========================================================================
  // Run: sustained workload
  // ==========================================================================

  task automatic write_senders(input int count);
    int flow;
    for (int i = 0; i < count; i++) begin
      flow = int'(rand32()) & (FLOWS - 1);
      becn_busy_flow = flow;
      sender_write(flow, int'(rand32()) & 24'hFFFFFF, int'(rand32()) & 16'hFFFF, 1'b1);
      wait_cycles(4);
      becn_flows.push_back(flow);
    end
    becn_busy_flow = -1;
  endtask

  task automatic run_workload();
    int window_cycles;
    int accepted_ib;
    int accepted_eth;
    max_cycles = 34000;
    power_up();

    ib_len_min   = 64;
    ib_len_max   = 1500;
    ib_big_share = 100;
    ib_big_min   = 4096;
    ib_big_max   = 12000;
    becn_gen_on  = 1'b1;
    becn_gap_min = 24;
    becn_gap_max = 96;
    eth_limited  = 256;
    eth_cnp      = 300;
    eth_ce       = 200;
    ib_gen_on    = 1'b1;
    eth_gen_on   = 1'b1;

    write_senders(24);

    // Rates near the offered load from the second period on
    param_write(0, 4000);
    param_write(8, 8192);

    wait_slot(200, 200);
    window_cycles = 5 * PERIOD;
    count_ib  = 0;
    count_eth = 0;
    fork
      begin
        wait_cycles(window_cycles);
      end
      begin
        // Register traffic alongside the descriptors
        wait_cycles(3000);
        reg_check(counter_addr(C_I2E_ACCEPTED));
        reg_check(counter_addr(C_E2I_ACCEPTED));
        wait_cycles(6000);
        reg_check(counter_addr(C_XON_SENT));
        reg_check(counter_addr(C_SWEEP_PERIODS));
      end
    join
    accepted_ib  = count_ib;
    accepted_eth = count_eth;

    ib_gen_on  = 1'b0;
    eth_gen_on = 1'b0;
    wait_quiet(2000);
    counters_check();
    $display("FIGURE i2e_desc_per_kcycle %0d", int'((longint'(accepted_ib) * 1000) / window_cycles));
    $display("FIGURE e2i_desc_per_kcycle %0d", int'((longint'(accepted_eth) * 1000) / window_cycles));
    finish_run(1'b0);
  endtask

  // ==========================================================================
  // Run: verdict latency without contention
  // ==========================================================================

  task automatic run_latency();
    int flow;
    int bank;
    int heavy;
    max_cycles = 12000;
    power_up();
    measure_latency = 1'b1;
    heavy = 1000 + rand_range(0, 999);
    for (int i = 0; i < 400; i++) begin
      if (i % 8 == 7) flow = heavy;
      else            flow = int'(rand32()) & (FLOWS - 1);
      bank = flow_bank(flow, banks);

      // Offered half a bank round away from the bank's SWEEP slots
      wait_cycles(rand_range(10, 16));
      while (wheel_slot() < SWEEP_SPAN && ((wheel_slot() - 2 * bank - banks + 4 * PERIOD) % (2 * banks)) != 0)
        tick();
      send_ib(flow, (flow == heavy) ? 16000 : rand_range(0, 16383));
    end
    wait_quiet(500);
    $display("FIGURE verdict_latency_cycles %0d", latency_max);
    if (latency_seen < 400) fail($sformatf("latency measured on %0d verdicts only", latency_seen));
    finish_run(1'b0);
  endtask

  // ==========================================================================
  // Run: registers, counters and indirect access
  // ==========================================================================

  task automatic check_all_registers();
    reg_check(A_ID);
    reg_check(A_STATUS);
    for (int i = 0; i < PARAMS; i++) reg_check(param_addr(i));
    counters_check();
    reg_check(A_TABLE_CTRL);
    table_data_check(4);
  endtask

  // The limited bit of a descriptor that is not a CNP must change nothing, so
  // the same RoCE stream, replayed after a core reset with that bit set in
  // every such descriptor, is taken at the same cycles. Its consumed CNPs to
  // rows of one macro fill bank 0's queue up to the E2I limit.
  task automatic limited_bit_replay();
    logic [127:0] stream [$];
    int cut_rows [$];
    int taken [2][$];
    logic [127:0] d;
    for (int f = 0; f < FLOWS && cut_rows.size() < 8; f++)
      if (flow_macro(f) == 0) cut_rows.push_back(f);
    for (int i = 0; i < 300; i++) begin
      if (chance(850)) d = make_eth(cut_rows[rand32() % 8], 1'b1, chance(200), 1'b1);
      else             d = make_eth(int'(rand32()) & (FLOWS - 1), 1'b0, chance(200), 1'b0);
      stream.push_back(d);
    end

    for (int pass = 0; pass < 2; pass++) begin
      wait_quiet(300);
      @(posedge clk_axi);
      core_reset_pulse(4);
      wait_core_up();
      wait_edge(w0 + 40);
      eth_log_cycle.delete();
      eth_log_on = 1'b1;
      foreach (stream[i]) begin
        d = stream[i];
        if (!d[13]) d[11] = pass[0];
        eth_queue.push_back(d);
      end
      wait_quiet(500);
      eth_log_on = 1'b0;
      taken[pass] = eth_log_cycle;
    end

    $display("REPLAY %0d RoCE descriptors taken over %0d and %0d cycles", stream.size(),
             taken[0][$] - taken[0][0] + 1, taken[1][$] - taken[1][0] + 1);
    if (taken[0].size() != stream.size() || taken[1].size() != stream.size())
      fail($sformatf("replayed RoCE streams took %0d and %0d of %0d descriptors",
                     taken[0].size(), taken[1].size(), stream.size()));
    foreach (taken[0][i]) begin
      if (i < taken[1].size() && taken[0][i] != taken[1][i]) begin
        fail($sformatf("RoCE descriptor %0d taken at cycle %0d, and at %0d with the limited bit set",
                       i, taken[0][i], taken[1][i]));
        break;
      end
    end
  endtask

  task automatic run_registers();
    int flow;
    logic [127:0] value;
    logic [31:0]  data;
    logic [11:0]  unlisted [10];
    max_cycles = 30000;
    power_up();

    // Parameter registers with the flow rows left untracked
    rows_known = 1'b0;
    check_all_registers();
    for (int i = 0; i < PARAMS; i++) begin
      reg_write(param_addr(i), 32'hFFFF_FFFF);
      reg_check(param_addr(i));
      reg_write(param_addr(i), 32'h0);
      reg_check(param_addr(i));
      reg_write(param_addr(i), 32'hA5C3_5A3C, 4'b0101);
      reg_check(param_addr(i));
      reg_write(param_addr(i), 32'h1234_5678, 4'b1010);
      reg_check(param_addr(i));
    end
    reg_write(A_ID, 32'h0);
    reg_write(A_STATUS, 32'hFFFF_FFFF);
    reg_check(A_ID);
    reg_check(A_STATUS);
    unlisted = '{12'h008, 12'h00C, 12'h012, 12'h040, 12'h0FC, 12'h138, 12'h1FC, 12'h204, 12'h220, 12'hFFC};
    foreach (unlisted[i]) begin
      reg_write(unlisted[i], 32'hFFFF_FFFF);
      reg_check(unlisted[i]);
    end
    for (int i = 0; i < 4; i++) begin
      reg_write(A_TABLE_DATA0 + 12'(4 * i), rand32());
      reg_write(A_TABLE_DATA0 + 12'(4 * i), rand32(), 4'(rand32()));
    end
    table_data_check(4);
    for (int i = 0; i < COUNTERS; i++) reg_write(counter_addr(i), rand32());
    counters_check();

    // A core reset returns every register to its default, and the read waits out init
    core_reset_pulse(4);
    wait_core_reset_end();
    reg_check_now(param_addr(0));
    wait_core_up();
    check_all_registers();

    // Write of zero over all-ones through the table
    flow = 1234;
    wait_clear_of_sweep(flow, 600);
    row_write(flow, '1, 8'hFF);
    wait_cycles(40);
    row_read(flow);
    row_write(flow, '0, 8'hFF);
    wait_cycles(40);
    row_read(flow);

    // Each field alone
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      flow = rand_range(0, FLOWS - 1);
      wait_clear_of_sweep(flow, 600);
      value = {rand32(), rand32(), rand32(), rand32()};
      row_write(flow, value, 8'(1 << bit_index));
      row_read(flow);
    end

    // Token floor and byte counter ceiling, then the bucket refilled for the release
    flow = 555;
    wait_clear_of_sweep(flow, 1500);
    value = '0;
    value[75:52] = 24'h800100;
    value[95:76] = 20'hFFFF0;
    row_write(flow, value, 8'h18);
    send_ib(flow, 16383);
    send_ib(flow, 16383);
    wait_quiet(300);
    row_read(flow);
    value[75:52] = 24'(PARAM_DEFAULT[8]);
    row_write(flow, value, 8'h08);

    // Masked write of the target rate racing TOKEN ops on the flow
    flow = 7;
    wait_clear_of_sweep(flow, 1200);
    value = '0;
    value[75:52] = 24'd8192;
    row_write(flow, value, 8'h08);
    row_read(flow);
    reg_write(A_TABLE_DATA0, data_cand[0][31:0] ^ 32'h0003_0000);
    reg_write(A_TABLE_DATA1, data_cand[0][63:32] ^ 32'h0000_0001);
    fork
      reg_write(A_TABLE_CTRL, {8'h00, 8'h02, 2'b00, 1'b1, 1'b0, 1'b0, 11'(flow)});
      begin
        wait_cycles(2);
        send_ib(flow, 4096);
        send_ib(flow, 4096);
        send_ib(flow, 4096);
      end
    join
    wait_cycles(20);
    row_read(flow);

    // Sender entries, two flows of one word
    sender_read(100);
    sender_write(100, 24'h123456, 16'hBEEF, 1'b1);
    sender_read(100);
    sender_write(101, 24'hABCDEF, 16'h0F0F, 1'b1, 64'hFFFF_FE00_0000_0000);
    sender_read(100);
    sender_read(101);

    // BECN on an entry never written, then on a written one
    send_ib(200, 64, 1'b1);
    send_ib(100, 64, 1'b1);
    wait_quiet(300);
    sender_read(200);
    sender_read(100);

    // Counter wrap
    reg_write(counter_addr(C_I2E_ACCEPTED), 32'hFFFF_FFFE);
    for (int i = 0; i < 5; i++) send_ib(rand_range(0, FLOWS - 1), 64);
    wait_quiet(300);
    reg_check(counter_addr(C_I2E_ACCEPTED));

    // Counter write and reads against increments
    ib_len_max   = 256;
    ib_big_share = 0;
    ib_gen_on    = 1'b1;
    eth_gen_on   = 1'b1;
    wait_cycles(100);
    reg_write(counter_addr(C_I2E_ACCEPTED), 32'd1000);
    reg_write(counter_addr(C_E2I_ACCEPTED), 32'd77);
    wait_cycles(100);
    for (int i = 0; i < 6; i++) reg_check(counter_addr(i % 2 == 0 ? C_I2E_ACCEPTED : C_E2I_ACCEPTED));
    reg_check(counter_addr(C_E2I_CE_MARKED));
    ib_gen_on  = 1'b0;
    eth_gen_on = 1'b0;
    wait_quiet(500);

    // Write and read presented together: the write is served first
    fork
      reg_write(A_TABLE_DATA0, 32'hC0DE_0001);
      reg_read(A_TABLE_DATA0, data);
    join
    if (data !== 32'hC0DE_0001) fail($sformatf("read beside a write returned %08h", data));

    // CNPs consumed and passed
    send_eth(300, 1'b1, 1'b1, 1'b1);
    send_eth(301, 1'b0, 1'b0, 1'b1);
    send_eth(302, 1'b1, 1'b1, 1'b0);
    send_eth(303, 1'b1, 1'b0, 1'b0);
    send_eth(304, 1'b0, 1'b1, 1'b1);
    send_eth(305, 1'b1, 1'b0, 1'b0);
    send_eth(305, 1'b1, 1'b1, 1'b1);
    wait_quiet(300);
    wait_clear_of_sweep(300, 300);
    row_read(300);

    // Limited bit on descriptors that are not CNPs, against E2I's room for CUTs
    limited_bit_replay();

    check_all_registers();
    finish_run(1'b0);
  endtask

  // ==========================================================================
  // Run: rates of one flow and of one macro, same-flow pairs
  // ==========================================================================

  // Offers a flow set at full rate over one whole wheel period
  task automatic measure_rate(input int flows [$], input int length, output int per_kcycle);
    int start_count;
    ib_hot_flows = flows;
    ib_hot_share = 1024;
    ib_len_min   = length;
    ib_len_max   = length;
    ib_big_share = 0;
    ib_gen_on    = 1'b1;
    wait_cycles(100);
    start_count = count_ib;
    wait_cycles(PERIOD);
    per_kcycle = int'((longint'(count_ib - start_count) * 1000) / PERIOD);
    ib_gen_on = 1'b0;
    ib_hot_flows.delete();
    ib_hot_share = 0;
    wait_quiet(2000);
  endtask

  // Rows of one macro that differ only in flow bits 8 to 10
  task automatic twin_rows(input int macro_index);
    int base;
    int visitor;
    int resident [3];
    int visitors [4];
    int flows [$];
    base = 24;
    while (flow_macro(base) != macro_index) base++;
    resident = '{base, base ^ 'h48, base ^ 'h90};
    visitors = '{base ^ 512, base ^ 1024, base ^ 'h104, base ^ 'h14C};

    // Three resident rows kept in flight take the first buffer entries, so
    // a visitor row takes the last one and the resident twin follows it
    // through S4
    wait_quiet(200);
    repeat (2) foreach (resident[i]) send_ib(resident[i], rand_range(64, 1500));
    for (int episode = 0; episode < 40; episode++) begin
      visitor = visitors[rand32() % 4];
      repeat (rand_range(1, 5)) begin
        send_ib(visitor, rand_range(64, 1500));
        send_ib(resident[0], rand_range(64, 1500));
        if (chance(300)) send_ib(visitors[rand32() % 4] ^ 'h48, rand_range(64, 1500));
        send_ib(resident[1], rand_range(64, 1500));
        send_ib(resident[2], rand_range(64, 1500));
      end
    end
    wait_quiet(1000);
    foreach (resident[i]) flows.push_back(resident[i]);
    foreach (visitors[i]) begin
      flows.push_back(visitors[i]);
      flows.push_back(visitors[i] ^ 'h48);
    end
    foreach (flows[i]) row_read(flows[i]);
  endtask

  // Rows A, B and C of one macro, kept in flight by a round robin, hold the
  // first three buffer entries, so a new row D lands in the last one. C goes
  // idle and drains as D lands, and the new row E behind it then reads the
  // macro, so D waits in the buffer for a later cycle. Every op runs in the
  // wheel's idle slots, where no SWEEP moves the pipeline timing.
  task automatic last_entry_wait(input int macro_index);
    int rows [$];
    for (int f = 0; f < FLOWS && rows.size() < 5; f++)
      if (flow_macro(f) == macro_index) rows.push_back(f);
    wait_quiet(200);
    wait_slot(SWEEP_SPAN + 2, SWEEP_SPAN + 40);
    repeat (3) for (int i = 0; i < 3; i++) send_ib(rows[i], 64);
    send_ib(rows[3], 64);
    send_ib(rows[0], 64);
    send_ib(rows[1], 64);
    send_ib(rows[0], 64);
    send_ib(rows[4], 64);
    wait_quiet(200);
    foreach (rows[i]) row_read(rows[i]);
  endtask

  task automatic run_rates();
    int flows [$];
    int flow;
    int rate;
    int expected;
    logic [127:0] value;
    max_cycles = 90000;
    power_up();

    // TOKEN one edge before, at and one edge after the SWEEP of its flow
    for (int offset = -1; offset <= 1; offset++) begin
      flow  = slot_flow(((wheel_slot() + 600) % SWEEP_SPAN) & ~1, banks);
      value = '0;
      value[75:52] = 24'd100;
      wait_clear_of_sweep(flow, 400);
      row_write(flow, value, 8'h08);
      while (cycles_to_sweep(flow) != (PERIOD - offset) % PERIOD) tick();
      ib_at(flow, 4096, 1'b0, core_edge + 1);
      wait_quiet(100);
    end

    // First descriptors on many flows right after init
    for (int i = 0; i < 300; i++) send_ib((i * 613 + 5) % FLOWS, rand_range(8192, 16383));
    wait_quiet(1000);

    // Same flow on consecutive cycles, and small packets behind a deferred one
    flow = 33;
    wait_clear_of_sweep(flow, 900);
    value = '0;
    value[75:52] = 24'd1000;
    row_write(flow, value, 8'h08);
    send_ib(flow, 600);
    send_ib(flow, 600);
    send_ib(flow, 64);
    flow = 7;
    value[75:52] = 24'd2000;
    row_write(flow, value, 8'h08);
    send_ib(flow, 4096);
    send_ib(flow, 256);
    send_ib(flow, 64);
    send_ib(flow, 0);
    wait_quiet(500);
    row_read(flow);

    // One flow at full rate
    flows.delete();
    flows.push_back(1500);
    measure_rate(flows, 8, rate);
    expected = (1000 * (2 * banks - 1)) / (2 * banks);
    $display("RATE one_flow %0d per kcycle, specification %0d", rate, expected);
    if (rate < expected) fail($sformatf("one flow runs at %0d per kcycle, below %0d", rate, expected));

    // Distinct rows of one macro, 64 of them so the write buffer cannot hold them
    flows.delete();
    for (int f = 0; f < FLOWS && flows.size() < 64; f++)
      if (flow_macro(f) == 0 && (f >> 3) % 4 == 1) flows.push_back(f);
    measure_rate(flows, 64, rate);
    expected = 437;
    $display("RATE one_macro %0d per kcycle, specification %0d", rate, expected);
    if (rate < expected) fail($sformatf("one macro runs at %0d per kcycle, below %0d", rate, expected));

    // Strided flows 0, 9, 18 ... share macro 0
    flows.delete();
    for (int i = 0; i < 8; i++) flows.push_back(9 * i);
    measure_rate(flows, 64, rate);
    $display("RATE strided_0_9_18 %0d per kcycle", rate);
    if (rate < expected) fail($sformatf("flows 0, 9, 18 ... run at %0d per kcycle, below %0d", rate, expected));

    // Write buffer rows of one macro, flows apart in bits 8 to 10 only
    for (int m = 0; m < 8; m++) twin_rows(m);

    // The last write buffer entry of each macro held while its row is idle
    for (int m = 0; m < 8; m++) last_entry_wait(m);

    // Deferred flows resume after their sweep
    wait_cycles(PERIOD);
    counters_check();
    finish_run(1'b1);
  endtask

  // ==========================================================================
  // Run: rate cut, rate increase to saturation, partial release
  // ==========================================================================

  // XON_THRESHOLD one byte above BUCKET_SIZE. A 12,000-byte packet defers a
  // flow with a full bucket, two sweeps release a quantum of 1, and the
  // third, which brings the tokens back to the bucket, must release the rest.
  // Two flows swept just after it, in other banks, are deferred by 10 bytes,
  // so their second sweep leaves them 10 bytes short of the bucket, which
  // must not release them in full.
  task automatic xon_above_bucket();
    int flows [3];
    logic [127:0] value;
    param_write(0, 5000);
    param_write(1, 5000);
    param_write(8, 10000);
    param_write(9, 10001);

    flows[0] = 1300;
    flows[1] = slot_flow(sweep_slot(flows[0], banks) + 2, banks);
    flows[2] = slot_flow(sweep_slot(flows[0], banks) + 4, banks);
    value = '0;
    value[17:0]  = 18'd5000;
    value[35:18] = 18'd5000;
    wait_clear_of_sweep(flows[0], 800);
    foreach (flows[i]) begin
      value[75:52] = (i == 0) ? 24'd10000 : 24'd990;
      row_write(flows[i], value, 8'h0B);
      send_ib(flows[i], (i == 0) ? 12000 : 1000);
    end
    repeat (3) begin
      while (cycles_to_sweep(flows[0]) != 0) tick();
      tick();
    end
    wait_cycles(40);
    foreach (flows[i]) begin
      $display("XON ABOVE BUCKET flow %0d %0s after three sweeps, tokens %0d", flows[i],
               egress_held[flows[i]] ? "still deferred" : "released in full", rows[flows[i]].tokens);
      if (egress_held[flows[i]] || xon_exp[flows[i]].size() > 0)
        fail($sformatf("flow %0d still deferred after the sweep that refilled its bucket, %0d XONs outstanding",
                       flows[i], xon_exp[flows[i]].size()));
      send_ib(flows[i], 1000);
    end
    wait_quiet(300);
    foreach (flows[i]) row_read(flows[i]);
  endtask

  task automatic run_dcqcn();
    int cut_flow;
    int rise_flows [4];
    int over_flow;
    int periods;
    longint sent_start;
    longint sent_end;
    longint expected;
    logic [127:0] value;
    max_cycles = 60000;
    power_up();

    // Consumed CNPs cut the rate, one of them twice in a period
    cut_flow = 77;
    send_eth(cut_flow, 1'b1, 1'b0, 1'b1);
    send_eth(cut_flow + 1, 1'b1, 1'b1, 1'b1);
    send_eth(cut_flow + 2, 1'b0, 1'b0, 1'b1);
    wait_cycles(20);
    send_eth(cut_flow, 1'b1, 1'b0, 1'b1);
    wait_quiet(300);
    wait_clear_of_sweep(cut_flow, 400);
    row_read(cut_flow);
    row_read(cut_flow + 1);

    // Smaller limits so the increase reaches them within the run
    param_write(0, 20000);
    param_write(2, 1500);
    param_write(3, 5000);
    param_write(6, 2);
    param_write(7, 64);
    param_write(5, 4);
    param_write(8, 16384);

    // Slow flows that climb through fast recovery, additive and hyper increase
    rise_flows = '{400, 401, 402, 403};
    value = '0;
    value[17:0]  = 18'd600;
    value[35:18] = 18'd600;
    foreach (rise_flows[i]) begin
      wait_clear_of_sweep(rise_flows[i], 400);
      row_write(rise_flows[i], value, 8'h03);
    end

    // A flow offered 1.5 times its rate, released through partial XONs
    over_flow = 900;
    value[17:0]  = 18'd16000;
    value[35:18] = 18'd16000;
    wait_clear_of_sweep(over_flow, 400);
    row_write(over_flow, value, 8'h03);

    periods = 8;
    fork
      begin
        for (int p = 0; p < periods; p++) begin
          for (int i = 0; i < 6; i++) begin
            send_ib(over_flow, 4000);
            wait_cycles(PERIOD / 12);
            send_ib(rise_flows[1], 1024);
            wait_cycles(PERIOD / 12);
          end
          if (p == 1) sent_start = sent_bytes[over_flow];
        end
      end
      begin
        for (int p = 0; p < periods; p++) begin
          wait_slot(SWEEP_SPAN + 4, SWEEP_SPAN + 4);
          foreach (rise_flows[i]) begin
            wait_clear_of_sweep(rise_flows[i], 300);
            row_read(rise_flows[i]);
          end
        end
      end
    join
    sent_end = sent_bytes[over_flow];

    // Bytes released over six periods stay within a quantum and a bucket of the rate
    expected = longint'(rows[over_flow].rate_current) * 6;
    $display("RATE over_flow released %0d bytes in 6 periods, rate %0d per period",
             sent_end - sent_start, rows[over_flow].rate_current);
    if (sent_end - sent_start < expected - 3 * QUANTUM_BYTES - mp.bucket_size ||
        sent_end - sent_start > expected + QUANTUM_BYTES + mp.bucket_size)
      fail("over-offered flow is not sent at its rate");
    if (stat_xon_part == 0) fail("no partial XON in the run");
    if (rows[rise_flows[1]].rate_target != mp.max_rate)
      fail("rate increase did not reach saturation");
    wait_quiet(1000);

    xon_above_bucket();
    counters_check();
    finish_run(1'b0);
  endtask

  // ==========================================================================
  // Run: CNP generation and its interval
  // ==========================================================================

  task automatic becn_at(input int flow, input int cycle);
    ib_at(flow, 64, 1'b1, cycle);
  endtask

  // Four BECNs accepted on consecutive edges from the given one
  task automatic becn_burst(input int flows [4], input int first);
    int count_before;
    wait_edge(first - 1);
    count_before = seq_next;
    foreach (flows[i]) send_ib(flows[i], 64, 1'b1);
    wait_cycles(4);
    if (seq_next != count_before + 4 || last_ib_accept != first + 3)
      fail($sformatf("BECN burst not accepted on edges %0d to %0d", first, first + 3));
  endtask

  // Edge at which a burst is accepted so that its first request reaches the
  // CNP generator at the given time modulo 64. The request follows its
  // acceptance by one edge, and the scrub comes at time 32 modulo 64.
  function automatic int burst_edge(int phase);
    int first;
    first = core_edge + 12;
    while ((first + 1 - w0) % 64 != phase) first++;
    return first;
  endfunction

  int bursts = 0;

  // With CNP_INTERVAL at 0 every BECN of a valid entry sends a header, and a
  // burst of four never runs out of the five credits
  task automatic burst_check(input int flows [4], input int first, input string form);
    bursts++;
    becn_burst(flows, first);
    wait_quiet(100);
    if (cnp_exp.size() > 0) begin
      fail($sformatf("BECN burst %s, first request at generator time %0d mod 64: %0d of 4 CNP headers missing",
                     form, (first + 1 - w0) % 64, cnp_exp.size()));
      cnp_exp.delete();
    end
  endtask

  task automatic becn_bursts();
    int one_flow [4];
    int one_word [4];
    int one_macro [4];
    int start;
    logic [127:0] entry;
    one_flow  = '{600, 600, 600, 600};
    one_word  = '{600, 601, 600, 601};
    one_macro = '{600, 608, 616, 624};
    param_write(10, 0, 1'b0);
    foreach (one_macro[i]) sender_write(one_macro[i], 24'h060000 + one_macro[i], 16'h6000 + 16'(i), 1'b1);
    sender_write(601, 24'h060000 + 601, 16'h6001, 1'b1);
    sender_write(602, 24'h060000 + 602, 16'h6002, 1'b1);

    // Bursts at every phase of the scrub
    for (int phase = 0; phase < 64; phase++) burst_check(one_flow, burst_edge(phase), "on one flow");
    for (int phase = 24; phase < 40; phase++) burst_check(one_word, burst_edge(phase), "on one word");
    for (int phase = 24; phase < 40; phase++) burst_check(one_macro, burst_edge(phase), "on one macro");
    reg_check(counter_addr(C_BECN_DROPPED));

    // A sender TABLE read of the burst's word, or a write of another word,
    // requested at the register port at each of 12 edges around the burst
    entry = '0;
    entry[63:0] = sender_word(24'h060000 + 602, 16'h6002, 1'b1, 1'b0, 0);
    for (int write = 0; write < 2; write++) begin
      for (int lead = 0; lead < 12; lead++) begin
        if (write) table_data_write(entry);
        @(posedge clk_axi);
        #0.05;
        start = core_edge;
        fork
          reg_write(A_TABLE_CTRL, {8'h00, 8'h00, 2'b00, write[0], 1'b1, 1'b0, 11'(write ? 602 : 600)});
          burst_check(one_flow, start + 2 + lead, write ? "beside a TABLE write" : "beside a TABLE read");
        join
        if (!write) table_data_check(2);
      end
    end
    reg_check(counter_addr(C_BECN_DROPPED));
    $display("BURSTS %0d bursts of four BECNs, BECN_DROPPED read %0d", bursts, counter_last[C_BECN_DROPPED]);
  endtask

  // The scrub marks an entry expired once the interval has passed, valid or
  // not, so the time of an invalid entry can never wrap unmarked. The scrub
  // reads word w at time 64 w + 32 modulo 65,536, so a word is chosen that
  // comes about 2,000 cycles ahead. The check still allows up to
  // CNP_INTERVAL + 65,536 cycles for the mark.
  task automatic invalid_entry_scrub();
    int flow;
    int sent;
    int limit;
    int scrub_edge;
    logic [31:0] data;
    param_write(10, 1000, 1'b0);
    scrub_edge = (core_edge - w0 + 2000) / 64 * 64 + 32;
    flow       = 2 * ((scrub_edge / 64) % 1024);
    scrub_edge = scrub_edge + w0;
    sender_write(flow, 24'h0A0000 + flow, 16'hA000, 1'b1);
    sent = core_edge + 10;
    becn_at(flow, sent);
    wait_quiet(100);
    sender_write(flow, 24'h0A0000 + flow, 16'hA000, 1'b0);

    limit = sent + 1000 + 65536;
    wait_edge(scrub_edge + 64);
    data = '0;
    while (!data[9] && core_edge < limit) begin
      reg_write(A_TABLE_CTRL, {8'h00, 8'h00, 2'b00, 1'b0, 1'b1, 1'b0, 11'(flow)});
      reg_read(A_TABLE_DATA1, data);
      if (!data[9]) wait_cycles(2000);
    end
    if (!data[9])
      fail($sformatf("invalid sender entry of flow %0d not marked expired %0d cycles after its last CNP",
                     flow, core_edge - sent));
    else
      $display("SCRUB invalid sender entry of flow %0d read expired %0d cycles after its last CNP",
               flow, core_edge - sent);

    // Valid again, its next BECN sends
    sender_write(flow, 24'h0A0000 + flow, 16'hA000, 1'b1);
    becn_at(flow, core_edge + 10);
    wait_quiet(100);
    if (cnp_exp.size() > 0) fail($sformatf("BECN on flow %0d made valid again sent no CNP header", flow));
    sender_read(flow);
  endtask

  task automatic run_cnp();
    int first;
    logic [31:0] entry_high;
    max_cycles = 150000;
    power_up();

    // Two flows of one sender word, and one never written
    sender_write(4, 24'h000004, 16'h0404, 1'b1);
    sender_write(5, 24'h000005, 16'h0505, 1'b1);
    sender_write(6, 24'h000006, 16'h0606, 1'b1);
    wait_cycles(10);
    first = core_edge + 10;
    becn_at(4, first);
    becn_at(5, first + 1);
    becn_at(4, first + 12);
    becn_at(5, first + 24);
    wait_cycles(12);
    send_ib(300, 64, 1'b1);
    wait_quiet(300);
    sender_read(4);
    sender_read(5);
    sender_read(300);

    // Read-modify-write of an entry with a stale time, racing BECNs on the word
    entry_high = data_cand[0][63:32];
    fork
      sender_write(4, 24'h000004, 16'h0404, 1'b1, 64'hFFFF_FE00_0000_0000);
      begin
        wait_cycles(rand_range(1, 8));
        send_ib(4, 64, 1'b1);
        wait_cycles(12);
        send_ib(5, 64, 1'b1);
      end
    join
    fork
      sender_write(5, 24'h000005, 16'h0505, 1'b1, {entry_high, 32'h0});
      begin
        wait_cycles(rand_range(1, 8));
        send_ib(4, 64, 1'b1);
      end
    join
    wait_quiet(300);
    sender_read(4);
    sender_read(5);

    // BECNs inside the interval, then the interval boundary
    for (int i = 0; i < 10; i++) begin
      wait_cycles(5000);
      send_ib(4 + i % 3, 64, 1'b1);
    end
    becn_at(4, first + 53124);
    becn_at(5, first + 53126);
    becn_at(4, first + 53140);
    wait_edge(first + 53200);
    becn_at(5, first + 53210);
    becn_at(6, first + 53211);
    wait_quiet(300);
    sender_read(4);

    // A shorter interval and a new header from the registers
    param_write(10, 800, 1'b0);
    param_write(11, 24'h5A1234, 1'b0);
    for (int i = 0; i < 8; i++) begin
      send_ib(6, 64, 1'b1);
      wait_cycles(500);
    end
    wait_quiet(300);

    // BECN pairs on one word at each spacing, on both flows and on one flow
    for (int gap = 1; gap <= 6; gap++) begin
      sender_write(32 + 4 * gap, 24'h100000 + gap, 16'h1000 + 16'(gap), 1'b1);
      sender_write(33 + 4 * gap, 24'h200000 + gap, 16'h2000 + 16'(gap), 1'b1);
      sender_write(34 + 4 * gap, 24'h300000 + gap, 16'h3000 + 16'(gap), 1'b1);
      first = core_edge + 10;
      becn_at(32 + 4 * gap, first);
      becn_at(33 + 4 * gap, first + gap);
      becn_at(34 + 4 * gap, first + 20);
      becn_at(34 + 4 * gap, first + 20 + gap);
      wait_quiet(300);
      sender_read(32 + 4 * gap);
      sender_read(33 + 4 * gap);
      sender_read(34 + 4 * gap);
    end

    invalid_entry_scrub();
    becn_bursts();
    counters_check();
    finish_run(1'b0);
  endtask

  // The sender entry of a flow is invalid while the time of its last CNP
  // wraps, and a BECN after it is made valid again must send. This takes
  // about 4.2 million cycles, so the run is not among the sign-off runs.
  task automatic run_cnp_wrap();
    int flow;
    int sent;
    max_cycles = 4300000;
    power_up();
    param_write(10, (1 << 21) - 1, 1'b0);
    flow = 44;
    sender_write(flow, 24'h00002C, 16'h2C2C, 1'b1);
    sent = core_edge + 10;
    becn_at(flow, sent);
    wait_quiet(100);
    sender_write(flow, 24'h00002C, 16'h2C2C, 1'b0);
    wait_edge(sent + TIME_MOD + 1000);
    sender_write(flow, 24'h00002C, 16'h2C2C, 1'b1);
    becn_at(flow, core_edge + 10);
    wait_quiet(100);
    if (cnp_exp.size() > 0)
      fail($sformatf("BECN on flow %0d sent no CNP header, %0d cycles after its last one", flow,
                     last_ib_accept - sent));
    else
      $display("WRAP BECN on flow %0d sent a CNP header %0d cycles after its last one", flow,
               last_ib_accept - sent);
    sender_read(flow);
    counters_check();
    finish_run(1'b0);
  endtask

  // ==========================================================================
  // Run: order of verdicts and XONs with either port held
  // ==========================================================================

  task automatic defer_flow(input int flow, input int tokens);
    logic [127:0] value;
    value = '0;
    value[75:52] = 24'(tokens);
    wait_clear_of_sweep(flow, 400);
    row_write(flow, value, 8'h08);
    send_ib(flow, 4096);
    send_ib(flow, 256);
  endtask

  // Three deferred flows in every bank resume in consecutive SWEEP slots
  // while the XON port is held, so each bank's queue holds three eligible
  // XONs when the port opens. The port then takes one XON every other cycle,
  // so the arbiter also sees cycles without a grant. It must still take the
  // banks in turn for as long as more than one bank has XONs left.
  task automatic xon_round_robin();
    int flows [$];
    int first_slot;
    int last_flow;
    int left [8];
    int banks_left;
    int previous;
    first_slot = ((wheel_slot() + 500 + 360 * banks) % (SWEEP_SPAN - 8 * banks)) & ~(2 * banks - 1);
    for (int i = 0; i < 3; i++)
      for (int b = 0; b < banks; b++)
        flows.push_back(slot_flow(first_slot + 2 * banks * i + 2 * b, banks));
    foreach (flows[i]) defer_flow(flows[i], 100);
    wait_quiet(300);

    last_flow = flows[flows.size() - 1];
    while (cycles_to_sweep(flows[0]) != 40) tick();
    set_ready_mode(R_XON, 3);
    while (cycles_to_sweep(last_flow) != 0) tick();
    wait_cycles(30);
    foreach (flows[i])
      if (xon_exp[flows[i]].size() != 1)
        fail($sformatf("flow %0d holds %0d XONs at the held port, expected 1",
                       flows[i], xon_exp[flows[i]].size()));

    xon_log_bank.delete();
    xon_log_on = 1'b1;
    set_ready_mode(R_XON, 2);
    rdy_low_min[R_XON]  = 1;
    rdy_low_max[R_XON]  = 1;
    rdy_high_min[R_XON] = 1;
    rdy_high_max[R_XON] = 1;
    wait_cycles(40);
    xon_log_on = 1'b0;
    set_ready_mode(R_XON, 0);

    for (int b = 0; b < banks; b++) left[b] = 3;
    banks_left = banks;
    previous   = -1;
    if (xon_log_bank.size() != flows.size())
      fail($sformatf("%0d XONs left the opened port, expected %0d", xon_log_bank.size(), flows.size()));
    foreach (xon_log_bank[i]) begin
      if (xon_log_bank[i] == previous && banks_left > 1)
        fail($sformatf("XON %0d after the port opened is bank %0d's again while another bank waits",
                       i, previous));
      previous = xon_log_bank[i];
      left[previous]--;
      if (left[previous] == 0) banks_left--;
    end
    wait_quiet(300);
  endtask

  task automatic run_order();
    int flow_a;
    int flow_b;
    int flows [$];
    max_cycles = 30000;
    power_up();
    ib_len_min   = 64;
    ib_len_max   = 512;
    ib_big_share = 0;

    // XON port held while the refilled flow gets new packets
    flow_a = 21;
    defer_flow(flow_a, 100);
    wait_quiet(200);
    while (cycles_to_sweep(flow_a) != 30) tick();
    set_ready_mode(R_XON, 3);
    wait_cycles(40);
    for (int i = 0; i < 6; i++) send_ib(flow_a, 128);
    ib_gen_on = 1'b1;
    wait_cycles(300);
    set_ready_mode(R_XON, 0);
    wait_cycles(100);
    ib_gen_on = 1'b0;
    wait_quiet(500);

    // Verdict port held across the refill of another deferred flow
    flow_b = 1046;
    defer_flow(flow_b, 10);
    wait_quiet(200);
    while (cycles_to_sweep(flow_b) != 60) tick();
    ib_gen_on = 1'b1;
    wait_cycles(20);
    set_ready_mode(R_VERDICT, 3);
    wait_cycles(100);
    send_ib(flow_b, 100);
    wait_cycles(200);
    set_ready_mode(R_VERDICT, 0);
    wait_cycles(100);
    ib_gen_on = 1'b0;
    wait_quiet(500);

    // Bank 0 saturated by one macro while deferred flows of other banks resume
    for (int f = 0; f < FLOWS && flows.size() < 64; f++)
      if (flow_macro(f) == 0 && (f >> 3) % 2 == 1) flows.push_back(f);
    for (int i = 0; i < 6; i++) begin
      defer_flow(1 + 256 * i + (i % 3), 50);
    end
    wait_quiet(300);
    ib_hot_flows = flows;
    ib_hot_share = 700;
    ib_gen_on    = 1'b1;
    set_ready_mode(R_VERDICT, 2);
    rdy_low_min[R_VERDICT]  = 1;
    rdy_low_max[R_VERDICT]  = 30;
    rdy_high_min[R_VERDICT] = 5;
    rdy_high_max[R_VERDICT] = 60;
    wait_cycles(PERIOD + 200);
    set_ready_mode(R_VERDICT, 0);
    ib_gen_on = 1'b0;
    wait_quiet(2000);
    wait_cycles(PERIOD);

    // Round robin over the banks' XON queues
    xon_round_robin();

    if (both_ports_cycles == 0) fail("no cycle moved a verdict and an XON of different flows together");
    $display("ORDER cycles with a verdict and an XON together: %0d", both_ports_cycles);
    counters_check();
    finish_run(1'b1);
  endtask

  // ==========================================================================
  // Run: every output held not-ready for long stretches
  // ==========================================================================

  task automatic restore_flows(input int flows [$]);
    logic [127:0] value;
    value = '0;
    value[17:0]  = 18'(mp.max_rate);
    value[35:18] = 18'(mp.max_rate);
    value[75:52] = 24'd0;
    foreach (flows[i]) begin
      wait_clear_of_sweep(flows[i], 400);
      row_write(flows[i], value, 8'h0B);
    end
  endtask

  task automatic stall_outputs(input bit on);
    for (int port = 0; port < 6; port++) begin
      set_ready_mode(port, on ? 2 : 0);
      rdy_low_min[port]  = 1;
      rdy_low_max[port]  = (port >= R_B) ? 40 : 400;
      rdy_high_min[port] = 1;
      rdy_high_max[port] = 300;
    end
  endtask

  task automatic run_backpressure();
    int hot [$];
    max_cycles = 50000;
    run_cnp_exact  = 1'b0;
    exact_required = 1'b0;
    power_up();
    for (int i = 0; i < 16; i++) hot.push_back(int'(rand32()) & (FLOWS - 1));
    ib_hot_flows  = hot;
    ib_hot_share  = 400;
    ib_len_min    = 64;
    ib_len_max    = 4000;
    ib_big_share  = 30;
    becn_gen_on   = 1'b1;
    becn_gap_min  = 4;
    becn_gap_max  = 40;
    eth_cut_flows = hot;
    eth_cnp       = 60;
    write_senders(8);
    stall_outputs(1'b1);
    ib_gen_on  = 1'b1;
    eth_gen_on = 1'b1;
    for (int i = 0; i < 20; i++) begin
      wait_cycles(1000);
      reg_check(counter_addr(i % COUNTERS));
    end
    ib_gen_on  = 1'b0;
    eth_gen_on = 1'b0;
    stall_outputs(1'b0);
    wait_quiet(3000);

    // Software gives the hot flows their rate back so every held packet leaves
    restore_flows(hot);
    wait_cycles(2 * PERIOD);
    $display("HELD after drain: %0d packets, uncertain XON slots %0d", held_total, stat_uncertain);
    counters_check();
    finish_run(1'b1);
  endtask

  // ==========================================================================
  // Run: each reset alone in mid-traffic, in every handshake phase
  // ==========================================================================

  // Waits until the domain's reset has ended, at the point where the next
  // cycle's inputs are driven, so an access can start in that first cycle
  task automatic wait_core_reset_end();
    tick();
    while (core_in_reset) tick();
  endtask

  task automatic wait_axi_reset_end();
    @(posedge clk_axi);
    #0.05;
    while (axi_in_reset) begin
      @(posedge clk_axi);
      #0.05;
    end
  endtask

  task automatic set_phase(input int phase);
    ib_gen_rate  = phase[0] ? 1024 : 0;
    eth_gen_rate = phase[0] ? 1024 : 0;
    for (int port = 0; port < 4; port++) set_ready_mode(port, phase[1] ? 0 : 3);
  endtask

  task automatic run_reset_traffic();
    int flow;
    max_cycles = 40000;
    run_cnp_exact  = 1'b0;
    exact_required = 1'b0;
    power_up();
    write_senders(8);
    ib_len_max   = 1500;
    ib_big_share = 0;
    becn_gen_on  = 1'b1;
    becn_gap_min = 8;
    becn_gap_max = 60;
    ib_gen_on    = 1'b1;
    eth_gen_on   = 1'b1;

    // Core reset alone
    for (int i = 0; i < 8; i++) begin
      stall_outputs(1'b1);
      wait_cycles(rand_range(500, 1200));
      set_phase(i);
      wait_cycles(3);
      fork
        core_reset_pulse(rand_range(4, 12));
        begin
          wait_cycles(rand_range(0, 6));
          reg_check(counter_addr(C_E2I_ACCEPTED));
        end
      join
      stall_outputs(1'b0);
      ib_gen_rate  = 1024;
      eth_gen_rate = 1024;
      while (core_in_reset) tick();
      flow = rand_range(0, FLOWS - 1);
      send_ib(flow, 1000);
      fork
        reg_check(counter_addr(C_I2E_ACCEPTED));
        wait_core_up();
      join
      reg_check(A_STATUS);
      reg_check(param_addr(0));
    end

    // AXI reset alone, with register accesses in flight
    stall_outputs(1'b1);
    for (int i = 0; i < 8; i++) begin
      wait_cycles(rand_range(200, 600));
      fork
        begin
          reg_check(counter_addr(C_I2E_ACCEPTED));
          reg_write(A_TABLE_DATA0 + 12'(4 * (i % 4)), rand32());
        end
        begin
          wait_cycles(rand_range(0, 40));
          axi_reset_pulse(rand_range(80, 90));
        end
      join
      for (int port = R_B; port <= R_R; port++) set_ready_mode(port, i % 2);
      wait_axi_reset_end();
      reg_check_now(counter_addr(C_E2I_ACCEPTED));
      table_data_check(4);
      set_ready_mode(R_B, 0);
      set_ready_mode(R_R, 0);
    end

    ib_gen_on  = 1'b0;
    eth_gen_on = 1'b0;
    stall_outputs(1'b0);
    wait_quiet(3000);
    wait_cycles(PERIOD);
    counters_check();
    finish_run(1'b1);
  endtask

  // ==========================================================================
  // Run: minimum resets in each cycle of a register transfer
  // ==========================================================================

  task automatic both_reset_pulse();
    @(posedge clk_axi);
    #0.1;
    rst_core_n = 1'b0;
    rst_axi_n  = 1'b0;
    if (trace) $display("RESET %0d core 0", core_edge + 1);
    if (trace) $display("RESET %0d axi 0", core_edge + 2);
    fork
      begin
        repeat (4) @(posedge clk_core);
        #0.1;
        rst_core_n = 1'b1;
        if (trace) $display("RESET %0d core 1", core_edge + 1);
      end
      begin
        repeat (80) @(posedge clk_axi);
        #0.1;
        rst_axi_n = 1'b1;
        if (trace) $display("RESET %0d axi 1", core_edge + 2);
      end
    join
  endtask

  // Core reset with the synchronizers bypassed. Init then takes as many edges
  // from the end of the reset as it does in functional mode.
  task automatic test_mode_reset();
    int functional_edges;
    functional_edges = init_edges;
    test_mode = 1'b1;
    wait_cycles(4);
    core_reset_pulse(4);
    wait_core_up();
    if (init_edges != functional_edges)
      fail($sformatf("init in test mode ends %0d edges after the reset, %0d in functional mode",
                     init_edges, functional_edges));
    reg_check(A_STATUS);
    wait_cycles(4);
    test_mode = 1'b0;
  endtask

  // A master holds ARVALID, or AWVALID and WVALID, while rst_core_n falls.
  // The pin falls just after a clk_axi edge or one clk_core edge later, so
  // the core reset begins at a clk_axi edge or between two. The request is
  // raised after one of seven clk_axi edges, the middle one being the edge
  // that the pin falls behind. An idle core takes an IB descriptor at every
  // edge until the reset begins, and the register port may take nothing at
  // a later clk_axi edge until init has ended.
  task automatic register_port_at_core_reset();
    int status;
    int pin_low;
    int taken;
    int resets;
    int taken_before;
    int taken_after;
    int early_stops;
    int first_stop;
    int first_begin;
    logic [31:0] data;
    logic [1:0] resp;
    resets       = 0;
    taken_before = 0;
    taken_after  = 0;
    early_stops  = 0;
    first_stop   = -1;
    first_begin  = -1;
    for (int write = 0; write < 2; write++) begin
      for (int phase = 0; phase < 2; phase++) begin
        for (int rise = 1; rise <= 7; rise++) begin
          wait_quiet(300);
          @(posedge clk_axi);
          #0.05;
          for (int i = 0; i < 16; i++) send_ib(i, 64);
          probe_stop  = -1;
          probe_epoch = core_epoch;
          probe_on    = 1'b1;
          fork
            begin
              repeat (rise - 1) @(posedge clk_axi);
              if (write) axi_write(A_TABLE_DATA0, rand32(), 4'hF, status, resp);
              else       axi_read(A_ID, status, data, resp);
              taken = write ? wr_start : rd_start;
            end
            begin
              repeat (4) @(posedge clk_axi);
              if (phase) @(posedge clk_core);
              #0.1;
              rst_core_n = 1'b0;
              pin_low = core_edge + 1;
              if (trace) $display("RESET %0d core 0", pin_low);
              repeat (4) @(posedge clk_core);
              #0.1;
              rst_core_n = 1'b1;
              if (trace) $display("RESET %0d core 1", core_edge + 1);
            end
            begin
              while (!core_in_reset) tick();
              ib_queue.delete();
            end
          join
          wait_core_up();
          probe_on = 1'b0;
          resets++;
          if (taken <= core_reset_begin) taken_before++;
          else                           taken_after++;
          if (probe_stop >= 0) begin
            early_stops++;
            if (first_stop < 0) begin
              first_stop  = probe_stop;
              first_begin = pin_low + CORE_RESET_DELAY - 1;
            end
          end
          probe_stop = -1;
          if (write) reg_check(A_TABLE_DATA0);
        end
      end
    end
    $display("HELD REQUESTS %0d core resets, %0d requests taken up to the edge at which the reset began, %0d after init",
             resets, taken_before, taken_after);
    if (early_stops > 0)
      fail($sformatf("IB descriptor port stopped before the core reset began in %0d of %0d resets, first at edge %0d for the reset at edge %0d",
                     early_stops, resets, first_stop, first_begin));
  endtask

  task automatic run_reset_min();
    int flows [$];
    int quiet_flow;
    int status;
    max_cycles = 60000;
    power_up();

    // A BECN on an entry that software never wrote, from a random start
    send_ib(rand_range(0, FLOWS - 1), 64, 1'b1);
    wait_quiet(300);
    reg_check(counter_addr(C_BECN_UNWRITTEN));
    reg_check(counter_addr(C_CNP_SENT));

    ib_len_max   = 256;
    ib_big_share = 0;
    ib_gen_rate  = 512;
    ib_gen_on    = 1'b1;

    // Each reset, alone and together, started in each cycle of a transfer
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 24; offset += (kind == 2) ? 2 : 1) begin
        reg_write(counter_addr(C_I2E_ACCEPTED), 32'(1000 * offset));
        fork
          begin
            if (offset % 2 == 0) reg_write(A_TABLE_DATA1, rand32());
            else                 reg_check(counter_addr(C_I2E_ACCEPTED));
          end
          begin
            wait_cycles(offset);
            case (kind)
              0:       core_reset_pulse(4);
              1:       axi_reset_pulse(80);
              default: both_reset_pulse();
            endcase
          end
        join
        if (kind == 1) begin
          wait_axi_reset_end();
          reg_check_now(counter_addr(C_I2E_ACCEPTED));
        end else begin
          wait_core_reset_end();
          send_ib(rand_range(0, FLOWS - 1), 500);
          wait_axi_reset_end();
          reg_check_now(param_addr(0));
          wait_core_up();
        end
        reg_check(counter_addr(C_I2E_ACCEPTED));
        reg_check(A_TABLE_DATA1);
      end
    end

    // AXI reset in every phase of a write whose valids are held through it
    for (int offset = 0; offset < 24; offset++) begin
      fork
        begin
          wait_cycles(offset);
          axi_write_held(A_TABLE_DATA0 + 12'h8, rand32(), status);
        end
        begin
          wait_cycles(8);
          axi_reset_pulse(80);
        end
      join
      wait_axi_reset_end();
      reg_check(A_TABLE_DATA0 + 12'h8);
    end

    // AXI reset during a TABLE read queued behind one saturated macro
    for (int f = 0; f < FLOWS && flows.size() < 64; f++)
      if (flow_macro(f) == 0 && (f >> 3) % 2 == 1) flows.push_back(f);
    quiet_flow   = 16;
    ib_hot_flows = flows;
    ib_hot_share = 1024;
    ib_gen_rate  = 1024;
    wait_cycles(200);
    for (int offset = 0; offset < 32; offset += 2) begin
      fork
        reg_write(A_TABLE_CTRL, {8'h00, 8'h00, 2'b00, 1'b0, 1'b0, 1'b0, 11'(quiet_flow + 64 * (offset % 4))});
        begin
          wait_cycles(offset);
          axi_reset_pulse(80);
        end
      join
      wait_axi_reset_end();
      reg_check_now(A_ID);
      table_data_check(4);
      row_read(flows[offset] ^ 8);
    end
    ib_gen_on = 1'b0;
    wait_quiet(2000);

    register_port_at_core_reset();

    // Test mode reset, then traffic on the new epoch
    test_mode_reset();
    reg_check_now(A_STATUS);
    for (int i = 0; i < 20; i++) send_ib(rand_range(0, FLOWS - 1), 1000, i % 5 == 0);
    wait_quiet(500);
    row_read(flows[0]);
    counters_check();
    finish_run(1'b0);
  endtask

  // ==========================================================================
  // Run: first resets from a random start state
  // ==========================================================================

  // +order gives the first resets: together, core_first or axi_first. Each
  // pin is held for exactly its minimum. In core_first and axi_first the two
  // pulses do not overlap, so each domain's first reset acts alone while the
  // other domain still holds its random start state.
  task automatic first_resets(input string order);
    int gap;
    gap = rand_range(1, 600);
    $display("ORDER %s", order);
    case (order)
      "together": begin
        power_up();
        return;
      end
      "core_first": begin
        rst_axi_n = 1'b1;
        if (trace) $display("RESET 1 core 0");
        repeat (4) @(posedge clk_core);
        #0.1;
        rst_core_n = 1'b1;
        if (trace) $display("RESET %0d core 1", core_edge + 1);
        $display("AXI reset %0d cycles after the core reset", gap);
        repeat (gap) @(posedge clk_core);
        axi_reset_pulse(80);
      end
      "axi_first": begin
        rst_core_n = 1'b1;
        if (trace) $display("RESET 1 axi 0");
        while (axi_low_run < 80) @(posedge clk_axi);
        #0.1;
        rst_axi_n = 1'b1;
        if (trace) $display("RESET %0d axi 1", core_edge + 2);
        $display("core reset %0d cycles after the AXI reset", gap);
        repeat (gap) @(posedge clk_core);
        core_reset_pulse(4);
      end
      default: begin
        fail($sformatf("unknown reset order %s", order));
        $finish;
      end
    endcase
    wait_axi_reset_end();
    read_banks();
  endtask

  // Sender entries for BECNs, then descriptors both ways at one a cycle
  task automatic start_traffic();
    write_senders(6);
    ib_gen_on  = 1'b1;
    eth_gen_on = 1'b1;
  endtask

  task automatic run_reset_start();
    string order;
    max_cycles = 16000;
    if (!$value$plusargs("order=%s", order)) order = "together";
    first_resets(order);

    ib_len_max   = 1500;
    ib_big_share = 60;
    ib_big_min   = 4096;
    ib_big_max   = 12000;
    becn_gen_on  = 1'b1;
    becn_gap_min = 12;
    becn_gap_max = 60;
    start_traffic();
    fork
      wait_cycles(1500);
      begin
        wait_cycles(rand_range(100, 400));
        reg_check(counter_addr(C_I2E_ACCEPTED));
        reg_check(counter_addr(C_E2I_ACCEPTED));
        row_read(becn_flows[0]);
      end
    join

    // Core reset alone in mid-traffic, a register read in flight
    fork
      core_reset_pulse(4);
      begin
        wait_cycles(rand_range(0, 3));
        reg_check(counter_addr(C_BECN_RECEIVED));
      end
    join
    wait_core_up();
    reg_check(param_addr(0));
    start_traffic();
    wait_cycles(1000);

    // AXI reset alone, a register write in flight
    fork
      reg_write(A_TABLE_DATA0, rand32());
      begin
        wait_cycles(rand_range(0, 12));
        axi_reset_pulse(80);
      end
    join
    wait_axi_reset_end();
    reg_check_now(counter_addr(C_I2E_ACCEPTED));
    table_data_check(4);
    wait_cycles(500);

    // Both resets together, then traffic on the new epoch
    both_reset_pulse();
    wait_core_up();
    reg_check(A_STATUS);
    start_traffic();
    wait_cycles(1500);

    ib_gen_on  = 1'b0;
    eth_gen_on = 1'b0;
    wait_quiet(2000);
    counters_check();
    finish_run(1'b0);
  endtask


  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin : main
    if ($value$plusargs("test=%s", test_name)) begin end
    if ($value$plusargs("seed=%d", seed)) begin end
    trace = $test$plusargs("trace");
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    if (rng_state == 0) rng_state = 1;
    $display("RUN %s seed %0d", test_name, seed);
    case (test_name)
      "workload":      run_workload();
      "latency":       run_latency();
      "registers":     run_registers();
      "rates":         run_rates();
      "dcqcn":         run_dcqcn();
      "cnp":           run_cnp();
      "cnp_wrap":      run_cnp_wrap();
      "order":         run_order();
      "backpressure":  run_backpressure();
      "reset_traffic": run_reset_traffic();
      "reset_min":     run_reset_min();
      "reset_start":   run_reset_start();
      default: begin
        fail($sformatf("unknown run %s", test_name));
        $finish;
      end
    endcase
  end

endmodule
