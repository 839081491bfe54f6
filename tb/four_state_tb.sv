// ============================================================================
// four_state_tb.sv : control outputs known after reset, four-state
// ============================================================================

`timescale 1ns/1ps

module four_state_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real CORE_PERIOD = 0.94117;
  localparam int  CORE_RESET  = 4;
  localparam int  AXI_RESET   = 80;
  localparam int  INIT_CYCLES = 256;

  // Assertion falls between edges, since the reset pins are asynchronous.
  // Each domain's outputs are checked from the end of its minimum length.
  localparam real ASSERT_AT   = 3.3 * CORE_PERIOD;
  localparam real CORE_FROM   = ASSERT_AT + CORE_RESET * CORE_PERIOD;
  localparam real AXI_FROM    = ASSERT_AT + AXI_RESET * 2.0 * CORE_PERIOD;

  int idle_cycles;

  // ==========================================================================
  // Pins
  // ==========================================================================

  logic         clk_core          = 1'b0;
  logic         clk_axi           = 1'b0;
  logic         rst_core_n        = 1'b1;
  logic         rst_axi_n         = 1'b1;

  logic         eth_rx_desc_valid = 1'b0;
  wire          eth_rx_desc_ready;
  logic [127:0] eth_rx_desc_data  = '0;
  wire          eth_verdict_valid;
  logic         eth_verdict_ready = 1'b1;
  wire  [31:0]  eth_verdict_data;
  wire          eth_xon_valid;
  logic         eth_xon_ready     = 1'b1;
  wire  [15:0]  eth_xon_data;
  wire          eth_cnp_valid;
  logic         eth_cnp_ready     = 1'b1;
  wire  [255:0] eth_cnp_data;
  logic         ib_rx_desc_valid  = 1'b0;
  wire          ib_rx_desc_ready;
  logic [127:0] ib_rx_desc_data   = '0;
  wire          ib_tx_desc_valid;
  logic         ib_tx_desc_ready  = 1'b1;
  wire  [127:0] ib_tx_desc_data;

  logic         s_axil_awvalid    = 1'b0;
  wire          s_axil_awready;
  logic [11:0]  s_axil_awaddr     = '0;
  logic [2:0]   s_axil_awprot     = '0;
  logic         s_axil_wvalid     = 1'b0;
  wire          s_axil_wready;
  logic [31:0]  s_axil_wdata      = '0;
  logic [3:0]   s_axil_wstrb      = '0;
  wire          s_axil_bvalid;
  logic         s_axil_bready     = 1'b1;
  wire  [1:0]   s_axil_bresp;
  logic         s_axil_arvalid    = 1'b0;
  wire          s_axil_arready;
  logic [11:0]  s_axil_araddr     = '0;
  logic [2:0]   s_axil_arprot     = '0;
  wire          s_axil_rvalid;
  logic         s_axil_rready     = 1'b1;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;

  logic         scan_en           = 1'b0;
  logic         test_mode         = 1'b0;
  logic [7:0]   scan_in           = '0;
  wire  [7:0]   scan_out;

  ccp_slice dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // One loop drives both, so every clk_axi rising edge is a clk_core one
  initial begin
    forever begin
      clk_core = 1'b1;
      clk_axi  = ~clk_axi;
      #(CORE_PERIOD / 2.0);
      clk_core = 1'b0;
      #(CORE_PERIOD / 2.0);
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  initial begin
    #(ASSERT_AT);
    rst_core_n = 1'b0;
    rst_axi_n  = 1'b0;
    #(CORE_RESET * CORE_PERIOD);
    rst_core_n = 1'b1;
    #((AXI_RESET * 2 - CORE_RESET) * CORE_PERIOD);
    rst_axi_n  = 1'b1;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  localparam int CONTROLS = 15;

  wire [CONTROLS-1:0] control = {
    eth_rx_desc_ready, eth_verdict_valid, eth_xon_valid, eth_cnp_valid,
    ib_rx_desc_ready, ib_tx_desc_valid,
    s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp,
    s_axil_arready, s_axil_rvalid, s_axil_rresp
  };

  // Names and domains, from the most significant bit of control
  string control_name [CONTROLS] = '{
    "eth_rx_desc_ready", "eth_verdict_valid", "eth_xon_valid", "eth_cnp_valid",
    "ib_rx_desc_ready", "ib_tx_desc_valid",
    "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_bresp[1]", "s_axil_bresp[0]",
    "s_axil_arready", "s_axil_rvalid", "s_axil_rresp[1]", "s_axil_rresp[0]"
  };
  bit    control_axi  [CONTROLS] = '{0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 1, 1, 1, 1};

  int      unknown_count [CONTROLS];
  realtime first_unknown [CONTROLS];
  int      data_faults;
  int      samples;
  int      cycle;

  // A data bus may be unknown only while its valid is low
  task automatic check_data(input string name, input logic valid, input logic [255:0] data, input int width);
    for (int i = 0; i < width; i++) begin
      if (valid === 1'b1 && (data[i] === 1'bx || data[i] === 1'bz)) begin
        if (data_faults < 5) begin
          $display("four_state: FAIL %s has unknown bits while valid is high, at %0.3f ns", name, $realtime);
        end
        data_faults++;
        return;
      end
    end
  endtask

  always @(negedge clk_core) begin
    cycle++;
    for (int i = 0; i < CONTROLS; i++) begin
      if ($realtime >= (control_axi[i] ? AXI_FROM : CORE_FROM)
          && control[CONTROLS-1-i] !== 1'b0 && control[CONTROLS-1-i] !== 1'b1) begin
        if (unknown_count[i] == 0) begin
          first_unknown[i] = $realtime;
        end
        unknown_count[i]++;
      end
    end
    if ($realtime >= CORE_FROM) begin
      samples++;
      check_data("eth_verdict_data", eth_verdict_valid, 256'(eth_verdict_data), 32);
      check_data("eth_xon_data",     eth_xon_valid,     256'(eth_xon_data),     16);
      check_data("eth_cnp_data",     eth_cnp_valid,     eth_cnp_data,           256);
      check_data("ib_tx_desc_data",  ib_tx_desc_valid,  256'(ib_tx_desc_data),  128);
    end
    if ($realtime >= AXI_FROM) begin
      check_data("s_axil_rdata", s_axil_rvalid, 256'(s_axil_rdata), 32);
    end
  end

  // ==========================================================================
  // Traffic
  // ==========================================================================

  // Register addresses and fields (interface specification, section 5)
  localparam logic [11:0] A_STATUS       = 12'h004;
  localparam logic [11:0] A_I2E_ACCEPTED = 12'h100;
  localparam logic [11:0] A_E2I_ACCEPTED = 12'h110;
  localparam logic [11:0] A_TABLE_CTRL   = 12'h200;
  localparam logic [11:0] A_TABLE_DATA0  = 12'h210;
  localparam logic [11:0] A_TABLE_DATA1  = 12'h214;
  localparam int          TABLE_SENDER   = 1 << 12;
  localparam int          TABLE_WRITE    = 1 << 13;

  localparam int HANDSHAKE_LIMIT = 200;
  localparam int DRAIN_LIMIT     = 800;
  localparam int BECN_FLOW       = 5;
  localparam int BIG_LENGTH      = 16383;

  // Transfers seen at the ports, against those the stimulus calls for
  int taken_verdict;
  int taken_xon;
  int taken_cnp;
  int taken_tx;
  int taken_b;
  int taken_r;
  int sent_ib;
  int sent_eth;
  int expect_verdict;
  int expect_xon;
  int expect_cnp;
  int expect_tx;
  int traffic_faults;
  bit stalled;
  int core_edge;
  int wheel_zero;

  always @(posedge clk_core) begin
    core_edge++;
    if (wheel_zero == 0 && ib_rx_desc_ready === 1'b1) begin
      wheel_zero = core_edge;
    end
    if (eth_verdict_valid === 1'b1 && eth_verdict_ready) taken_verdict++;
    if (eth_xon_valid === 1'b1 && eth_xon_ready)         taken_xon++;
    if (eth_cnp_valid === 1'b1 && eth_cnp_ready)         taken_cnp++;
    if (ib_tx_desc_valid === 1'b1 && ib_tx_desc_ready)   taken_tx++;
  end

  always @(posedge clk_axi) begin
    if (s_axil_bvalid === 1'b1 && s_axil_bready) taken_b++;
    if (s_axil_rvalid === 1'b1 && s_axil_rready) taken_r++;
  end

  task automatic traffic_fail(input string message);
    $display("four_state: FAIL %s", message);
    traffic_faults++;
  endtask

  // After one handshake has timed out the rest of the stimulus is dropped,
  // since every later one would wait as long
  task automatic stall_fail(input string message);
    traffic_fail(message);
    stalled = 1'b1;
  endtask

  // Inputs change just after an edge, and a handshake is judged at the edge
  task automatic core_step();
    @(posedge clk_core);
    #(0.2);
  endtask

  task automatic send_ib(input int flow, input bit becn, input int length);
    int waited;
    if (stalled) return;
    ib_rx_desc_data  = {80'd0, 16'(sent_ib), 2'b00, 14'(length), 4'b0000, becn, 11'(flow)};
    ib_rx_desc_valid = 1'b1;
    waited = 0;
    @(posedge clk_core);
    while (ib_rx_desc_ready !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
      waited++;
      @(posedge clk_core);
    end
    #(0.2);
    ib_rx_desc_valid = 1'b0;
    if (waited == HANDSHAKE_LIMIT) begin
      stall_fail($sformatf("ib_rx_desc_ready not high within %0d cycles for descriptor %0d", waited, sent_ib));
    end else begin
      sent_ib++;
      expect_verdict++;
    end
  endtask

  task automatic send_eth(input int flow, input bit limited, input bit ce, input bit cnp);
    int waited;
    if (stalled) return;
    eth_rx_desc_data  = {112'(sent_eth + 1) << 8, 2'b00, cnp, ce, limited, 11'(flow)};
    eth_rx_desc_valid = 1'b1;
    waited = 0;
    @(posedge clk_core);
    while (eth_rx_desc_ready !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
      waited++;
      @(posedge clk_core);
    end
    #(0.2);
    eth_rx_desc_valid = 1'b0;
    if (waited == HANDSHAKE_LIMIT) begin
      stall_fail($sformatf("eth_rx_desc_ready not high within %0d cycles for descriptor %0d", waited, sent_eth));
    end else begin
      sent_eth++;
      if (!(cnp && limited)) expect_tx++;
    end
  endtask

  task automatic axi_wait_response(input bit read, output logic [31:0] data);
    int         waited;
    logic [1:0] response;
    waited = 0;
    @(posedge clk_axi);
    while ((read ? s_axil_rvalid : s_axil_bvalid) !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
      waited++;
      @(posedge clk_axi);
    end
    data     = s_axil_rdata;
    response = read ? s_axil_rresp : s_axil_bresp;
    #(0.2);
    if (waited == HANDSHAKE_LIMIT) begin
      stall_fail($sformatf("%s not high within %0d clk_axi cycles", read ? "s_axil_rvalid" : "s_axil_bvalid", waited));
    end else if (response !== 2'b00) begin
      traffic_fail($sformatf("%s is %b, not OKAY", read ? "s_axil_rresp" : "s_axil_bresp", response));
    end
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int          waited;
    logic [31:0] unused;
    if (stalled) return;
    @(posedge clk_axi);
    #(0.2);
    s_axil_awaddr  = address;
    s_axil_wdata   = data;
    s_axil_wstrb   = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid  = 1'b1;
    waited = 0;
    @(posedge clk_axi);
    while (!(s_axil_awready === 1'b1 && s_axil_wready === 1'b1) && waited < HANDSHAKE_LIMIT) begin
      waited++;
      @(posedge clk_axi);
    end
    #(0.2);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    if (waited == HANDSHAKE_LIMIT) begin
      stall_fail($sformatf("s_axil_awready not high within %0d clk_axi cycles for %03h", waited, address));
    end else begin
      axi_wait_response(1'b0, unused);
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int waited;
    data = 'x;
    if (stalled) return;
    @(posedge clk_axi);
    #(0.2);
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    waited = 0;
    @(posedge clk_axi);
    while (s_axil_arready !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
      waited++;
      @(posedge clk_axi);
    end
    #(0.2);
    s_axil_arvalid = 1'b0;
    if (waited == HANDSHAKE_LIMIT) begin
      stall_fail($sformatf("s_axil_arready not high within %0d clk_axi cycles for %03h", waited, address));
    end else begin
      axi_wait_response(1'b1, data);
    end
  endtask

  // A flow of bank 0 swept at the first slot of that bank from the given
  // wheel cycle on. The k-th row of bank 0 is swept at wheel cycle
  // 2 x BANKS x k and is row k / (8 / BANKS) of macro BANKS x (k mod
  // (8 / BANKS)) (specification, section 7.1).
  function automatic int flow_swept_after(int from, int banks);
    int k;
    int macro_index;
    int row;
    k           = (from + 2 * banks - 1) / (2 * banks);
    macro_index = banks * (k % (8 / banks));
    row         = k / (8 / banks);
    return (row << 3) | ((macro_index ^ row ^ (row >> 3)) & 7);
  endfunction

  task automatic run_traffic();
    logic [31:0] status;
    logic [31:0] value;
    int          banks;
    int          deferred_flow;
    int          waited;

    axi_read(A_STATUS, status);
    banks = int'(status[7:4]);
    if (banks != 2 && banks != 4 && banks != 8) begin
      traffic_fail($sformatf("s_axil_rdata STATUS %h gives no valid BANKS", status));
      banks = 2;
    end

    // Sender entry of BECN_FLOW, written valid so that its first BECN sends a CNP
    axi_write(A_TABLE_DATA0, 32'h5A_123456);
    axi_write(A_TABLE_DATA1, 32'h0000_01C3);
    axi_write(A_TABLE_CTRL, TABLE_SENDER | TABLE_WRITE | BECN_FLOW);

    // Four full-size descriptors empty the bucket of a flow swept soon after,
    // so the fifth is deferred and its SWEEP sends an XON
    deferred_flow = flow_swept_after(core_edge - wheel_zero + 150, banks);
    for (int i = 0; i < 5; i++) send_ib(deferred_flow, 1'b0, BIG_LENGTH);
    expect_xon = 1;

    send_ib(11, 1'b0, 64);
    send_ib(BECN_FLOW, 1'b1, 256);
    expect_cnp = 1;

    // Verdict port held for a few cycles while descriptors arrive
    eth_verdict_ready = 1'b0;
    send_ib(300, 1'b0, 1500);
    repeat (6) core_step();
    eth_verdict_ready = 1'b1;

    send_eth(20, 1'b0, 1'b0, 1'b0);
    send_eth(21, 1'b0, 1'b1, 1'b0);
    send_eth(22, 1'b0, 1'b0, 1'b1);
    send_eth(23, 1'b1, 1'b0, 1'b1);

    waited = 0;
    while ((taken_verdict < expect_verdict || taken_xon < expect_xon || taken_cnp < expect_cnp ||
            taken_tx < expect_tx) && waited < DRAIN_LIMIT && !stalled) begin
      waited++;
      core_step();
    end
    repeat (20) core_step();

    // Counts are judged only when every handshake completed
    if (!stalled) begin
      axi_read(A_I2E_ACCEPTED, value);
      if (value !== 32'(sent_ib)) begin
        traffic_fail($sformatf("s_axil_rdata I2E_ACCEPTED reads %h, %0d descriptors were taken", value, sent_ib));
      end
      axi_read(A_E2I_ACCEPTED, value);
      if (value !== 32'(sent_eth)) begin
        traffic_fail($sformatf("s_axil_rdata E2I_ACCEPTED reads %h, %0d descriptors were taken", value, sent_eth));
      end

      if (taken_verdict != expect_verdict)
        traffic_fail($sformatf("eth_verdict_valid gave %0d verdicts, %0d expected", taken_verdict, expect_verdict));
      if (taken_xon != expect_xon)
        traffic_fail($sformatf("eth_xon_valid gave %0d XONs, %0d expected (flow %0d)", taken_xon, expect_xon, deferred_flow));
      if (taken_cnp != expect_cnp)
        traffic_fail($sformatf("eth_cnp_valid gave %0d CNP headers, %0d expected", taken_cnp, expect_cnp));
      if (taken_tx != expect_tx)
        traffic_fail($sformatf("ib_tx_desc_valid gave %0d descriptors, %0d expected", taken_tx, expect_tx));
      if (taken_b != 3 || taken_r != 3)
        traffic_fail($sformatf("s_axil_bvalid and s_axil_rvalid gave %0d and %0d responses, 3 each expected", taken_b, taken_r));
    end
    $display("four_state: traffic %0d IB and %0d RoCE descriptors, %0d verdicts, %0d XON, %0d CNP, %0d edited, %0d writes, %0d reads",
             sent_ib, sent_eth, taken_verdict, taken_xon, taken_cnp, taken_tx, taken_b, taken_r);
  endtask

  // ==========================================================================
  // Verdict
  // ==========================================================================

  int faults;

  initial begin
    if (!$value$plusargs("idle_cycles=%d", idle_cycles)) begin
      idle_cycles = 200;
    end
    $display("four_state: reset asserted at %0.3f ns, core outputs checked from %0.3f ns, AXI outputs from %0.3f ns",
             ASSERT_AT, CORE_FROM, AXI_FROM);
    #(ASSERT_AT + (CORE_RESET + 2 + INIT_CYCLES + idle_cycles) * CORE_PERIOD);
    #(0.1);

    // Both descriptor readies high shows that init has ended
    if (eth_rx_desc_ready !== 1'b1 || ib_rx_desc_ready !== 1'b1) begin
      $display("four_state: FAIL init not ended, eth_rx_desc_ready %b, ib_rx_desc_ready %b",
               eth_rx_desc_ready, ib_rx_desc_ready);
      faults++;
    end else begin
      run_traffic();
    end
    faults += traffic_faults;

    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown_count[i] > 0) begin
        $display("four_state: FAIL %-18s unknown in %0d samples, first at %0.3f ns",
                 control_name[i], unknown_count[i], first_unknown[i]);
        faults++;
      end else begin
        $display("four_state: pass %-18s known in every sample", control_name[i]);
      end
    end

    faults += data_faults;

    $display("four_state: %0d clk_core cycles, %0d samples checked, %0d control outputs, %0d faults",
             cycle, samples, CONTROLS, faults);
    if (faults == 0) begin
      $display("four_state: PASS");
    end else begin
      $display("four_state: FAIL");
    end
    $finish;
  end

endmodule
