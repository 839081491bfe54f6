// ============================================================================
// ccp_regs.sv : register map, counters, table access and init
// ============================================================================

module ccp_regs
  import ccp_pkg::*;
#(
  parameter int BANKS = 4
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  input  logic                    req,
  input  logic                    req_write,
  input  logic [11:0]             req_addr,
  input  logic [31:0]             req_wdata,
  input  logic [3:0]              req_wstrb,
  output logic                    ack,
  output logic [31:0]             ack_rdata,
  output logic [1:0]              ack_resp,
  output logic                    busy,
  output logic                    up,

  output params_t                 params,
  output logic                    init_active,
  output logic [7:0]              init_row,

  output logic [BANKS-1:0]        table_valid,
  output logic                    table_write,
  output logic [FLOW_W-1:0]       table_flow,
  output logic [7:0]              table_mask,
  output logic [127:0]            table_wdata,
  input  logic [BANKS-1:0]        table_done,
  input  logic [BANKS-1:0][127:0] table_rdata,
  output logic                    sender_table_valid,
  input  logic                    sender_table_done,
  input  logic [63:0]             sender_table_rdata,

  input  logic                    ev_i2e_accepted,
  input  logic [BANKS-1:0]        ev_pass,
  input  logic [BANKS-1:0]        ev_defer,
  input  logic                    ev_xon_sent,
  input  logic                    ev_e2i_accepted,
  input  logic                    ev_ce_marked,
  input  logic                    ev_cnp_consumed,
  input  logic                    ev_cnp_passed,
  input  logic                    ev_becn_received,
  input  logic                    ev_cnp_sent,
  input  logic                    ev_cnp_suppressed,
  input  logic                    ev_becn_dropped,
  input  logic                    ev_becn_unwritten,
  input  logic                    ev_sweep_period
);

  localparam logic [31:0] BLOCK_ID = 32'h4343_5001;
  localparam logic [1:0]  OKAY     = 2'b00;
  localparam logic [1:0]  SLVERR   = 2'b10;
  localparam int          PARAMS   = 12;
  localparam int          COUNTERS = 14;

  // Parameters from 0x010, in address order
  localparam int PARAM_WIDTH [PARAMS] = '{18, 18, 18, 18, 16, 4, 4, 20, 23, 23, 21, 24};

  localparam logic [31:0] PARAM_DEFAULT [PARAMS] = '{
    32'd200000,
    32'd500,
    32'd200,
    32'd2000,
    32'd65535,
    32'd8,
    32'd5,
    32'd163840,
    32'd65536,
    32'd0,
    32'd53125,
    32'h00_FFFF
  };

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    TABLE_WAIT,
    RESPOND
  } access_state_t;

  // --------------------------------------------------------------------------
  // Init sequencer
  // --------------------------------------------------------------------------

  logic init_q;
  logic up_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_q   <= 1'b1;
      init_row <= '0;
      up_q     <= 1'b0;
    end else if (init_q) begin
      init_row <= init_row + 8'd1;
      if (init_row == 8'hFF) begin
        init_q <= 1'b0;
        up_q   <= 1'b1;
      end
    end
  end

  // Gate with the reset so that the AXI side sees the core down from the
  // first reset cycle, before the registers take the reset.
  assign init_active = init_q & ~rst;
  assign up          = up_q & ~rst;

  // --------------------------------------------------------------------------
  // Request capture
  // --------------------------------------------------------------------------

  // The core acts only on a rising req, so a request held over a core reset
  // or dropped by an AXI reset is never replayed.
  access_state_t state;
  access_state_t state_next;
  logic          req_prev;
  logic          start;
  logic          capture_clk;
  logic          access_write;
  logic [11:0]   access_addr;
  logic [31:0]   access_wdata;
  logic [3:0]    access_wstrb;
  logic [31:0]   strobe_mask;

  always_ff @(posedge clk) begin
    req_prev <= req;
  end

  assign start = req & ~req_prev & up & (state == IDLE);

  ccp_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (start | rst),
    .test_enable (scan_en),
    .gclk        (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_write <= req_write;
    access_addr  <= req_addr;
    access_wdata <= req_wdata;
    access_wstrb <= req_wstrb;
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      strobe_mask[8*i +: 8] = {8{access_wstrb[i]}};
    end
  end

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  logic       hit_id;
  logic       hit_status;
  logic       hit_param;
  logic       hit_counter;
  logic       hit_table_ctrl;
  logic       hit_table_data;
  logic       mapped;
  logic [3:0] param_index;
  logic [3:0] counter_index;
  logic [1:0] data_index;

  assign param_index    = access_addr[5:2] - 4'd4;
  assign counter_index  = access_addr[5:2];
  assign data_index     = access_addr[3:2];

  assign hit_id         = access_addr == 12'h000;
  assign hit_status     = access_addr == 12'h004;
  assign hit_param      = (access_addr[11:6] == 6'h00) & (access_addr[5:4] != 2'd0)
                        & (access_addr[1:0] == 2'd0);
  assign hit_counter    = (access_addr[11:6] == 6'h04) & (access_addr[5:2] < 4'(COUNTERS))
                        & (access_addr[1:0] == 2'd0);
  assign hit_table_ctrl = access_addr == 12'h200;
  assign hit_table_data = (access_addr[11:4] == 8'h21) & (access_addr[1:0] == 2'd0);
  assign mapped         = hit_id | hit_status | hit_param | hit_counter
                        | hit_table_ctrl | hit_table_data;

  logic do_write;

  assign do_write = (state == EXECUTE) & access_write;

  // --------------------------------------------------------------------------
  // Parameters
  // --------------------------------------------------------------------------

  logic [31:0] param_value [PARAMS];

  for (genvar i = 0; i < PARAMS; i++) begin : g_param
    localparam logic [31:0] WIDTH_MASK = 32'((64'd1 << PARAM_WIDTH[i]) - 64'd1);

    logic        load;
    logic        param_clk;
    logic [31:0] value;

    assign load = do_write & hit_param & (param_index == 4'(i));

    ccp_clock_gate u_gate (
      .clk         (clk),
      .enable      (load | rst),
      .test_enable (scan_en),
      .gclk        (param_clk)
    );

    always_ff @(posedge param_clk) begin
      if (rst) begin
        value <= PARAM_DEFAULT[i];
      end else begin
        value <= ((value & ~strobe_mask) | (access_wdata & strobe_mask)) & WIDTH_MASK;
      end
    end

    assign param_value[i] = value;
  end

  assign params.max_rate       = param_value[0][17:0];
  assign params.min_rate       = param_value[1][17:0];
  assign params.rate_ai        = param_value[2][17:0];
  assign params.rate_hai       = param_value[3][17:0];
  assign params.alpha_init     = param_value[4][15:0];
  assign params.alpha_shift    = param_value[5][3:0];
  assign params.recovery_steps = param_value[6][3:0];
  assign params.byte_threshold = param_value[7][19:0];
  assign params.bucket_size    = param_value[8][22:0];
  assign params.xon_threshold  = param_value[9][22:0];
  assign params.cnp_interval   = param_value[10][20:0];
  assign params.cnp_header     = param_value[11][23:0];

  // --------------------------------------------------------------------------
  // Event counters
  // --------------------------------------------------------------------------

  logic [31:0] counter     [COUNTERS];
  logic [3:0]  increment   [COUNTERS];
  logic [3:0]  increment_q [COUNTERS];

  always_comb begin
    increment[0]  = 4'(ev_i2e_accepted);
    increment[1]  = '0;
    increment[2]  = '0;
    for (int b = 0; b < BANKS; b++) begin
      increment[1] = increment[1] + 4'(ev_pass[b]);
      increment[2] = increment[2] + 4'(ev_defer[b]);
    end
    increment[3]  = 4'(ev_xon_sent);
    increment[4]  = 4'(ev_e2i_accepted);
    increment[5]  = 4'(ev_ce_marked);
    increment[6]  = 4'(ev_cnp_consumed);
    increment[7]  = 4'(ev_cnp_passed);
    increment[8]  = 4'(ev_becn_received);
    increment[9]  = 4'(ev_cnp_sent);
    increment[10] = 4'(ev_cnp_suppressed);
    increment[11] = 4'(ev_becn_dropped);
    increment[12] = 4'(ev_becn_unwritten);
    increment[13] = 4'(ev_sweep_period);
  end

  // Events are registered before the adders, because several of them come
  // straight from a port handshake. Each is counted one cycle late.
  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (rst) begin
        increment_q[i] <= '0;
      end else begin
        increment_q[i] <= increment[i];
      end
    end
  end

  // A written counter takes the written value plus the registered events
  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (rst) begin
        counter[i] <= '0;
      end else if (do_write && hit_counter && counter_index == 4'(i)) begin
        counter[i] <= ((counter[i] & ~strobe_mask) | (access_wdata & strobe_mask)) + 32'(increment_q[i]);
      end else begin
        counter[i] <= counter[i] + 32'(increment_q[i]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Table access
  // --------------------------------------------------------------------------

  logic [30:0]      table_ctrl;
  logic             table_ctrl_clk;
  logic             table_start;
  logic             table_target;
  logic [BANKS-1:0] table_bank;
  logic             table_finish;
  logic [30:0]      table_ctrl_written;

  assign table_ctrl_written = (table_ctrl & ~strobe_mask[30:0]) | (access_wdata[30:0] & strobe_mask[30:0]);
  assign table_start        = do_write & hit_table_ctrl & (access_wstrb != 4'd0);

  ccp_clock_gate u_table_ctrl_gate (
    .clk         (clk),
    .enable      ((do_write & hit_table_ctrl) | rst),
    .test_enable (scan_en),
    .gclk        (table_ctrl_clk)
  );

  always_ff @(posedge table_ctrl_clk) begin
    if (rst) begin
      table_ctrl <= '0;
    end else begin
      table_ctrl <= table_ctrl_written;
    end
  end

  assign table_flow   = table_ctrl[FLOW_W-1:0];
  assign table_target = table_ctrl[12];
  assign table_write  = table_ctrl[13];
  assign table_mask   = table_ctrl[23:16];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      table_bank[b] = (int'(flow_macro(table_flow)) % BANKS) == b;
    end
  end

  // One cycle op pulse after TABLE_CTRL is written
  logic table_issue;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_issue <= 1'b0;
    end else begin
      table_issue <= table_start;
    end
  end

  assign table_valid        = (table_issue & ~table_target) ? table_bank : '0;
  assign sender_table_valid = table_issue & table_target;

  logic [127:0] bank_rdata;
  logic [127:0] finish_rdata;

  always_comb begin
    bank_rdata = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (table_bank[b]) begin
        bank_rdata = table_rdata[b];
      end
    end
  end

  assign table_finish = (state == TABLE_WAIT)
                      & (table_target ? sender_table_done : |(table_done & table_bank));
  assign finish_rdata = table_target ? {64'd0, sender_table_rdata} : bank_rdata;

  // --------------------------------------------------------------------------
  // Table data
  // --------------------------------------------------------------------------

  logic [31:0] table_data [4];

  for (genvar i = 0; i < 4; i++) begin : g_table_data
    logic        load_axi;
    logic        load_read;
    logic        data_clk;
    logic [31:0] value;

    assign load_axi  = do_write & hit_table_data & (data_index == 2'(i));
    assign load_read = table_finish & ~table_write;

    ccp_clock_gate u_gate (
      .clk         (clk),
      .enable      (load_axi | load_read | rst),
      .test_enable (scan_en),
      .gclk        (data_clk)
    );

    always_ff @(posedge data_clk) begin
      if (rst) begin
        value <= '0;
      end else if (load_read) begin
        value <= finish_rdata[32*i +: 32];
      end else begin
        value <= (value & ~strobe_mask) | (access_wdata & strobe_mask);
      end
    end

    assign table_data[i] = value;
  end

  assign table_wdata = {table_data[3], table_data[2], table_data[1], table_data[0]};

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (hit_id) begin
      read_value = BLOCK_ID;
    end
    if (hit_status) begin
      read_value = {24'd0, 4'(BANKS), 2'd0, state == TABLE_WAIT, up_q};
    end
    if (hit_param) begin
      read_value = param_value[param_index];
    end
    if (hit_counter) begin
      read_value = counter[counter_index];
    end
    if (hit_table_ctrl) begin
      read_value = {state == TABLE_WAIT, table_ctrl};
    end
    if (hit_table_data) begin
      read_value = table_data[data_index];
    end
  end

  // The counter read port is addressed by four bits and holds fourteen
  // entries. Every other read of the counters and their increments uses a
  // loop index below COUNTERS.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!hit_counter || counter_index < 4'(COUNTERS));
    end
  end

  // --------------------------------------------------------------------------
  // Access state and response
  // --------------------------------------------------------------------------

  logic response_load;
  logic response_clk;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start) begin
          state_next = EXECUTE;
        end
      end
      EXECUTE: begin
        state_next = table_start ? TABLE_WAIT : RESPOND;
      end
      TABLE_WAIT: begin
        if (table_finish) begin
          state_next = RESPOND;
        end
      end
      default: begin
        if (!req) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  assign response_load = ((state == EXECUTE) & ~table_start) | table_finish;

  ccp_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_load | rst),
    .test_enable (scan_en),
    .gclk        (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (rst) begin
      ack_rdata <= '0;
      ack_resp  <= OKAY;
    end else if (table_finish) begin
      ack_rdata <= '0;
      ack_resp  <= OKAY;
    end else begin
      ack_rdata <= (mapped && !access_write) ? read_value : '0;
      ack_resp  <= mapped ? OKAY : SLVERR;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      ack   <= 1'b0;
      busy  <= 1'b0;
    end else begin
      state <= state_next;
      ack   <= state_next == RESPOND;
      busy  <= state_next != IDLE;
    end
  end

endmodule
