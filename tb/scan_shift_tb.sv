// ============================================================================
// scan_shift_tb.sv : scan shift through every chain of ccp_slice
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real PERIOD     = 5.0;
  localparam int  CHAINS     = 8;
  localparam int  GAP        = 8;
  localparam int  PATTERN    = 48;
  localparam int  MAX_SHIFTS = 16384;

  // Longest chain that can be measured, from +window=N
  int window = 4096;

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

  logic         scan_en           = 1'b1;
  logic         test_mode         = 1'b1;
  logic [7:0]   scan_in           = '0;
  wire  [7:0]   scan_out;

  ccp_slice dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Both clocks at 200 MHz with their rising edges together
  initial begin
    forever begin
      clk_core = 1'b1;
      clk_axi  = 1'b1;
      #(PERIOD / 2.0);
      clk_core = 1'b0;
      clk_axi  = 1'b0;
      #(PERIOD / 2.0);
    end
  end

  // ==========================================================================
  // Stream
  // ==========================================================================

  // Bit j (from 1) of what a chain is given after the flush: a marker, a
  // gap, then 0011 repeated with its phase moved by the chain index, and a
  // one and a zero that walk across the chains
  function automatic logic stream_bit(input int chain, input int j);
    int k;
    k = j - GAP;
    if (j == 1) begin
      return 1'b1;
    end else if (k < 1 || k > PATTERN) begin
      return 1'b0;
    end else if (k <= 32) begin
      return ((k + chain) >> 1) & 1;
    end else if (k <= 40) begin
      return (k - 33) == chain;
    end else begin
      return (k - 41) != chain;
    end
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  // scan_in changes and scan_out is sampled at the falling edge, so the
  // sample taken after rising edge j shows the state that edge made.
  logic [7:0] sample [1:MAX_SHIFTS];
  logic [7:0] flushed;
  int         length        [CHAINS];
  int         unknown_at    [CHAINS];
  int         compared      [CHAINS];
  int         mismatched    [CHAINS];
  int         first_mismatch[CHAINS];
  int         shifts;
  logic       expected;

  initial begin
    if (!$value$plusargs("window=%d", window)) begin
      window = 4096;
    end
    shifts = GAP + PATTERN + window;
    if (shifts > MAX_SHIFTS) begin
      $display("scan_shift_tb: window %0d is over the limit", window);
      $finish;
    end

    // Flush with zeros
    scan_in = 8'h00;
    repeat (window + 1) begin
      @(negedge clk_core);
    end
    flushed = scan_out;

    // Marker and pattern into every chain at once
    for (int j = 1; j <= shifts; j++) begin
      for (int i = 0; i < CHAINS; i++) begin
        scan_in[i] = stream_bit(i, j);
      end
      @(negedge clk_core);
      sample[j] = scan_out;
    end

    // The first change at a chain's output is its marker. A chain of length
    // L inverts L times, so its output is the bit that went in L - 1 edges
    // earlier, inverted when L is odd.
    for (int i = 0; i < CHAINS; i++) begin
      length[i]         = -1;
      unknown_at[i]     = -1;
      compared[i]       = 0;
      mismatched[i]     = 0;
      first_mismatch[i] = -1;
      if (flushed[i] !== 1'b0 && flushed[i] !== 1'b1) begin
        unknown_at[i] = 0;
      end
      for (int j = 1; j <= shifts && length[i] < 0 && unknown_at[i] < 0; j++) begin
        if (sample[j][i] !== 1'b0 && sample[j][i] !== 1'b1) begin
          unknown_at[i] = j;
        end else if (sample[j][i] !== flushed[i]) begin
          length[i] = j;
        end
      end
      if (length[i] > 0) begin
        for (int j = 1; j <= shifts; j++) begin
          expected = stream_bit(i, j - length[i] + 1) ^ length[i][0];
          compared[i]++;
          if (sample[j][i] !== expected) begin
            if (first_mismatch[i] < 0) begin
              first_mismatch[i] = j;
            end
            mismatched[i]++;
          end
        end
      end
      $display("scan_shift_tb: chain %0d length %0d flushed %b unknown_at %0d compared %0d mismatched %0d first_mismatch %0d",
               i, length[i], flushed[i], unknown_at[i], compared[i], mismatched[i], first_mismatch[i]);
    end
    $display("scan_shift_tb: done after %0d shift cycles", window + 1 + shifts);
    $finish;
  end

endmodule
