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
          $display("four_state: FAIL %0.3f ns %s has unknown bits while valid is high", $realtime, name);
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

    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown_count[i] > 0) begin
        $display("four_state: FAIL %-18s unknown in %0d samples, first at %0.3f ns",
                 control_name[i], unknown_count[i], first_unknown[i]);
        faults++;
      end else begin
        $display("four_state: pass %-18s known in every sample", control_name[i]);
      end
    end

    // Both descriptor readies high shows that init has ended
    if (eth_rx_desc_ready !== 1'b1 || ib_rx_desc_ready !== 1'b1) begin
      $display("four_state: FAIL init not ended, eth_rx_desc_ready %b, ib_rx_desc_ready %b",
               eth_rx_desc_ready, ib_rx_desc_ready);
      faults++;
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
