// ============================================================================
// ccp_axil_slave.sv : AXI4-Lite protocol and request to the core
// ============================================================================

module ccp_axil_slave (
  input  logic        clk,
  input  logic        rst,

  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic [2:0]  s_axil_awprot,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  input  logic [2:0]  s_axil_arprot,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  output logic        req,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic [1:0]  ack_resp,
  input  logic        busy,
  input  logic        up
);

  localparam logic [1:0] SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    ACCEPT_WRITE,
    ACCEPT_READ,
    WAIT,
    WRITE_RESPONSE,
    READ_RESPONSE
  } slave_state_t;

  slave_state_t state;
  slave_state_t state_next;

  // --------------------------------------------------------------------------
  // Address and data handshakes
  // --------------------------------------------------------------------------

  // Readies are registered and held for one cycle, in which the AXI rules
  // keep the valids high. They are also gated by up and the reset, so that
  // nothing is accepted once either domain is down.
  logic free;
  logic write_waiting;
  logic accept_write;
  logic accept_read;

  assign free          = up & ~ack & ~busy & ~rst;
  assign write_waiting = s_axil_awvalid | s_axil_wvalid;

  assign s_axil_awready = (state == ACCEPT_WRITE) & free;
  assign s_axil_wready  = (state == ACCEPT_WRITE) & free;
  assign s_axil_arready = (state == ACCEPT_READ) & free;

  assign accept_write = s_axil_awready & s_axil_awvalid & s_axil_wvalid;
  assign accept_read  = s_axil_arready & s_axil_arvalid;

  // --------------------------------------------------------------------------
  // Request to the core
  // --------------------------------------------------------------------------

  logic answer;

  always_ff @(posedge clk) begin
    if (accept_write || accept_read) begin
      req_write <= accept_write;
      req_addr  <= accept_write ? s_axil_awaddr : s_axil_araddr;
      req_wdata <= s_axil_wdata;
      req_wstrb <= s_axil_wstrb;
    end
  end

  // A fall of up while req is high means a core reset cut the access off
  assign answer = (state == WAIT) & (ack | ~up);

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (free && s_axil_awvalid && s_axil_wvalid) begin
          state_next = ACCEPT_WRITE;
        end else if (free && !write_waiting && s_axil_arvalid) begin
          state_next = ACCEPT_READ;
        end
      end
      ACCEPT_WRITE: begin
        state_next = accept_write ? WAIT : IDLE;
      end
      ACCEPT_READ: begin
        state_next = accept_read ? WAIT : IDLE;
      end
      WAIT: begin
        if (answer) begin
          state_next = req_write ? WRITE_RESPONSE : READ_RESPONSE;
        end
      end
      WRITE_RESPONSE: begin
        if (s_axil_bready) begin
          state_next = IDLE;
        end
      end
      default: begin
        if (s_axil_rready) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      req   <= 1'b0;
    end else begin
      state <= state_next;
      req   <= (state_next == WAIT);
    end
  end

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------

  logic [31:0] response_data;
  logic [1:0]  response_code;

  always_ff @(posedge clk) begin
    if (rst) begin
      response_data <= '0;
      response_code <= '0;
    end else if (answer && ack) begin
      response_data <= ack_rdata;
      response_code <= ack_resp;
    end else if (answer) begin
      response_data <= '0;
      response_code <= SLVERR;
    end
  end

  assign s_axil_bvalid = (state == WRITE_RESPONSE) & ~rst;
  assign s_axil_bresp  = response_code;
  assign s_axil_rvalid = (state == READ_RESPONSE) & ~rst;
  assign s_axil_rdata  = response_data;
  assign s_axil_rresp  = response_code;

endmodule
