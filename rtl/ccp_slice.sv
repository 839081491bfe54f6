// ============================================================================
// ccp_slice.sv : congestion-control translation proxy slice
// ============================================================================

module ccp_slice
  import ccp_pkg::*;
#(
  parameter int BANKS = 2
) (
  input  logic         clk_core,
  input  logic         clk_axi,
  input  logic         rst_core_n,
  input  logic         rst_axi_n,

  input  logic         eth_rx_desc_valid,
  output logic         eth_rx_desc_ready,
  input  logic [127:0] eth_rx_desc_data,
  output logic         eth_verdict_valid,
  input  logic         eth_verdict_ready,
  output logic [31:0]  eth_verdict_data,
  output logic         eth_xon_valid,
  input  logic         eth_xon_ready,
  output logic [15:0]  eth_xon_data,
  output logic         eth_cnp_valid,
  input  logic         eth_cnp_ready,
  output logic [255:0] eth_cnp_data,

  input  logic         ib_rx_desc_valid,
  output logic         ib_rx_desc_ready,
  input  logic [127:0] ib_rx_desc_data,
  output logic         ib_tx_desc_valid,
  input  logic         ib_tx_desc_ready,
  output logic [127:0] ib_tx_desc_data,

  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic [2:0]   s_axil_awprot,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  input  logic [2:0]   s_axil_arprot,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,

  input  logic         scan_en,
  input  logic         test_mode,
  // Chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic rst_core;
  logic rst_core_soon;
  logic rst_axi;

  // The core reset begins two clk_core edges after its synchronizer has seen
  // the pin low, so that the register port, which samples the synchronizer on
  // clk_axi, stops accepting before it begins. It ends one edge after the
  // synchronizer has seen the pin high.
  ccp_reset_sync #(.ASSERT_DELAY(2)) u_rst_core (
    .clk       (clk_core),
    .rst_n_pin (rst_core_n),
    .test_mode (test_mode),
    .rst       (rst_core),
    .rst_soon  (rst_core_soon)
  );

  ccp_reset_sync u_rst_axi (
    .clk       (clk_axi),
    .rst_n_pin (rst_axi_n),
    .test_mode (test_mode),
    .rst       (rst_axi),
    .rst_soon  ()
  );

  // ---------------------------------------------------------------------------
  // Nets between units
  // ---------------------------------------------------------------------------

  // Register port
  logic                         req;
  logic                         req_write;
  logic [11:0]                  req_addr;
  logic [31:0]                  req_wdata;
  logic [3:0]                   req_wstrb;
  logic                         ack;
  logic [31:0]                  ack_rdata;
  logic [1:0]                   ack_resp;
  logic                         busy;
  logic                         up;
  params_t                      params;
  logic                         init_active;
  logic [7:0]                   init_row;

  // Table access
  logic [BANKS-1:0]             table_valid;
  logic                         table_write;
  logic [FLOW_W-1:0]            table_flow;
  logic [7:0]                   table_mask;
  logic [127:0]                 table_wdata;
  logic [BANKS-1:0]             table_done;
  logic [BANKS-1:0][127:0]      table_rdata;
  logic                         sender_table_valid;
  logic                         sender_table_done;
  logic [63:0]                  sender_table_rdata;

  // Bank ops
  logic [BANKS-1:0][4:0]        queue_free;
  logic [BANKS-1:0]             token_valid;
  logic [FLOW_W-1:0]            token_flow;
  logic [LEN_W-1:0]             token_length;
  logic [SEQ_W-1:0]             token_seq;
  logic [BANKS-1:0]             cut_valid;
  logic [FLOW_W-1:0]            cut_flow;
  logic [BANKS-1:0]             sweep_valid;
  logic [BANKS-1:0][FLOW_W-1:0] sweep_flow;

  // Bank results
  logic [BANKS-1:0]             verdict_valid;
  logic [BANKS-1:0][SEQ_W-1:0]  verdict_seq;
  logic [BANKS-1:0]             verdict_defer;
  logic [BANKS-1:0]             xon_valid;
  logic [BANKS-1:0][FLOW_W-1:0] xon_flow;
  logic [BANKS-1:0][4:0]        xon_quantum;
  logic [BANKS-1:0][2:0]        xon_free;

  // Verdict order
  logic                         order_valid;
  logic [SEQ_W-1:0]             order_seq;
  logic [FLOW_W-1:0]            order_flow;
  logic [15:0]                  order_tag;
  logic                         verdict_release;

  // CNP requests and time
  logic                         becn_valid;
  logic [FLOW_W-1:0]            becn_flow;
  logic [TIME_W-1:0]            becn_time;
  logic                         scrub_valid;
  logic [9:0]                   scrub_word;
  logic [TIME_W-1:0]            now;

  // Events
  logic                         ev_i2e_accepted;
  logic                         ev_becn_received;
  logic [BANKS-1:0]             ev_pass;
  logic [BANKS-1:0]             ev_defer;
  logic                         ev_xon_sent;
  logic                         ev_e2i_accepted;
  logic                         ev_ce_marked;
  logic                         ev_cnp_consumed;
  logic                         ev_cnp_passed;
  logic                         ev_cnp_sent;
  logic                         ev_cnp_suppressed;
  logic                         ev_becn_dropped;
  logic                         ev_becn_unwritten;
  logic                         ev_sweep_period;

  assign ev_pass  = verdict_valid & ~verdict_defer;
  assign ev_defer = verdict_valid & verdict_defer;

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------

  ccp_axil_slave u_axil_slave (
    .clk            (clk_axi),
    .rst            (rst_axi),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (s_axil_awprot),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (s_axil_arprot),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .req            (req),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .req_wstrb      (req_wstrb),
    .ack            (ack),
    .ack_rdata      (ack_rdata),
    .ack_resp       (ack_resp),
    .busy           (busy),
    .up             (up),
    .core_reset     (rst_core_soon)
  );

  ccp_regs #(.BANKS(BANKS)) u_regs (
    .clk                (clk_core),
    .rst                (rst_core),
    .scan_en            (scan_en),
    .req                (req),
    .req_write          (req_write),
    .req_addr           (req_addr),
    .req_wdata          (req_wdata),
    .req_wstrb          (req_wstrb),
    .ack                (ack),
    .ack_rdata          (ack_rdata),
    .ack_resp           (ack_resp),
    .busy               (busy),
    .up                 (up),
    .params             (params),
    .init_active        (init_active),
    .init_row           (init_row),
    .table_valid        (table_valid),
    .table_write        (table_write),
    .table_flow         (table_flow),
    .table_mask         (table_mask),
    .table_wdata        (table_wdata),
    .table_done         (table_done),
    .table_rdata        (table_rdata),
    .sender_table_valid (sender_table_valid),
    .sender_table_done  (sender_table_done),
    .sender_table_rdata (sender_table_rdata),
    .ev_i2e_accepted    (ev_i2e_accepted),
    .ev_pass            (ev_pass),
    .ev_defer           (ev_defer),
    .ev_xon_sent        (ev_xon_sent),
    .ev_e2i_accepted    (ev_e2i_accepted),
    .ev_ce_marked       (ev_ce_marked),
    .ev_cnp_consumed    (ev_cnp_consumed),
    .ev_cnp_passed      (ev_cnp_passed),
    .ev_becn_received   (ev_becn_received),
    .ev_cnp_sent        (ev_cnp_sent),
    .ev_cnp_suppressed  (ev_cnp_suppressed),
    .ev_becn_dropped    (ev_becn_dropped),
    .ev_becn_unwritten  (ev_becn_unwritten),
    .ev_sweep_period    (ev_sweep_period)
  );

  // ---------------------------------------------------------------------------
  // Timer wheel
  // ---------------------------------------------------------------------------

  ccp_timer_wheel #(.BANKS(BANKS)) u_timer_wheel (
    .clk         (clk_core),
    .rst         (rst_core),
    .up          (up),
    .sweep_valid (sweep_valid),
    .sweep_flow  (sweep_flow),
    .scrub_valid (scrub_valid),
    .scrub_word  (scrub_word),
    .now         (now),
    .ev_period   (ev_sweep_period)
  );

  // ---------------------------------------------------------------------------
  // IB-to-Ethernet path
  // ---------------------------------------------------------------------------

  ccp_i2e_dispatch #(.BANKS(BANKS)) u_i2e_dispatch (
    .clk              (clk_core),
    .rst              (rst_core),
    .scan_en          (scan_en),
    .up               (up),
    .ib_rx_desc_valid (ib_rx_desc_valid),
    .ib_rx_desc_ready (ib_rx_desc_ready),
    .ib_rx_desc_data  (ib_rx_desc_data),
    .queue_free       (queue_free),
    .verdict_release  (verdict_release),
    .now              (now),
    .token_valid      (token_valid),
    .token_flow       (token_flow),
    .token_length     (token_length),
    .token_seq        (token_seq),
    .order_valid      (order_valid),
    .order_seq        (order_seq),
    .order_flow       (order_flow),
    .order_tag        (order_tag),
    .becn_valid       (becn_valid),
    .becn_flow        (becn_flow),
    .becn_time        (becn_time),
    .ev_accepted      (ev_i2e_accepted),
    .ev_becn          (ev_becn_received)
  );

  ccp_verdict_merge #(.BANKS(BANKS)) u_verdict_merge (
    .clk               (clk_core),
    .rst               (rst_core),
    .scan_en           (scan_en),
    .order_valid       (order_valid),
    .order_seq         (order_seq),
    .order_flow        (order_flow),
    .order_tag         (order_tag),
    .verdict_valid     (verdict_valid),
    .verdict_seq       (verdict_seq),
    .verdict_defer     (verdict_defer),
    .xon_valid         (xon_valid),
    .xon_flow          (xon_flow),
    .xon_quantum       (xon_quantum),
    .xon_free          (xon_free),
    .verdict_release   (verdict_release),
    .eth_verdict_valid (eth_verdict_valid),
    .eth_verdict_ready (eth_verdict_ready),
    .eth_verdict_data  (eth_verdict_data),
    .eth_xon_valid     (eth_xon_valid),
    .eth_xon_ready     (eth_xon_ready),
    .eth_xon_data      (eth_xon_data),
    .ev_xon_sent       (ev_xon_sent)
  );

  ccp_cnp_gen u_cnp_gen (
    .clk               (clk_core),
    .rst               (rst_core),
    .scan_en           (scan_en),
    .up                (up),
    .params            (params),
    .init_active       (init_active),
    .init_row          (init_row),
    .becn_valid        (becn_valid),
    .becn_flow         (becn_flow),
    .becn_time         (becn_time),
    .scrub_valid       (scrub_valid),
    .scrub_word        (scrub_word),
    .now               (now),
    .table_valid       (sender_table_valid),
    .table_write       (table_write),
    .table_flow        (table_flow),
    .table_wdata       (table_wdata[63:0]),
    .table_done        (sender_table_done),
    .table_rdata       (sender_table_rdata),
    .eth_cnp_valid     (eth_cnp_valid),
    .eth_cnp_ready     (eth_cnp_ready),
    .eth_cnp_data      (eth_cnp_data),
    .ev_cnp_sent       (ev_cnp_sent),
    .ev_cnp_suppressed (ev_cnp_suppressed),
    .ev_becn_dropped   (ev_becn_dropped),
    .ev_becn_unwritten (ev_becn_unwritten)
  );

  // ---------------------------------------------------------------------------
  // Ethernet-to-IB path
  // ---------------------------------------------------------------------------

  ccp_e2i #(.BANKS(BANKS)) u_e2i (
    .clk               (clk_core),
    .rst               (rst_core),
    .scan_en           (scan_en),
    .up                (up),
    .eth_rx_desc_valid (eth_rx_desc_valid),
    .eth_rx_desc_ready (eth_rx_desc_ready),
    .eth_rx_desc_data  (eth_rx_desc_data),
    .ib_tx_desc_valid  (ib_tx_desc_valid),
    .ib_tx_desc_ready  (ib_tx_desc_ready),
    .ib_tx_desc_data   (ib_tx_desc_data),
    .queue_free        (queue_free),
    .cut_valid         (cut_valid),
    .cut_flow          (cut_flow),
    .ev_accepted       (ev_e2i_accepted),
    .ev_ce_marked      (ev_ce_marked),
    .ev_cnp_consumed   (ev_cnp_consumed),
    .ev_cnp_passed     (ev_cnp_passed)
  );

  // ---------------------------------------------------------------------------
  // Flow-state banks
  // ---------------------------------------------------------------------------

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    ccp_bank #(.BANKS(BANKS), .BANK(b)) u_bank (
      .clk           (clk_core),
      .rst           (rst_core),
      .scan_en       (scan_en),
      .params        (params),
      .init_active   (init_active),
      .init_row      (init_row),
      .token_valid   (token_valid[b]),
      .token_flow    (token_flow),
      .token_length  (token_length),
      .token_seq     (token_seq),
      .cut_valid     (cut_valid[b]),
      .cut_flow      (cut_flow),
      .sweep_valid   (sweep_valid[b]),
      .sweep_flow    (sweep_flow[b]),
      .table_valid   (table_valid[b]),
      .table_write   (table_write),
      .table_flow    (table_flow),
      .table_mask    (table_mask),
      .table_wdata   (table_wdata),
      .queue_free    (queue_free[b]),
      .xon_free      (xon_free[b]),
      .verdict_valid (verdict_valid[b]),
      .verdict_seq   (verdict_seq[b]),
      .verdict_defer (verdict_defer[b]),
      .xon_valid     (xon_valid[b]),
      .xon_flow      (xon_flow[b]),
      .xon_quantum   (xon_quantum[b]),
      .table_done    (table_done[b]),
      .table_rdata   (table_rdata[b])
    );
  end

endmodule
