// ============================================================================
// ccp_axil_slave.sv : AXI4-Lite protocol and request to the core
// ============================================================================

module ccp_axil_slave (
  input  logic        clk,
  input  logic        rst,

  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  // Protection is ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  s_axil_awprot,
  /* verilator lint_on UNUSEDSIGNAL */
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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  s_axil_arprot,
  /* verilator lint_on UNUSEDSIGNAL */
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
  input  logic        up,
  input  logic        core_reset
);

  localparam logic [1:0] SLVERR = 2'b10;

  // --------------------------------------------------------------------------
  // Core levels on clk_axi
  // --------------------------------------------------------------------------

  // No reset, so that the first cycle after an AXI reset already sees the
  // core finishing an access that was handed over before the reset.
  // core_reset is the core's synchronized reset pin, which leads the core
  // reset by two clk_core edges, so core_halted is high at every clk_axi edge
  // from the first after the core reset begins until core_up has fallen.
  logic core_up;
  logic core_halted;
  logic core_busy;
  logic core_ack;
  logic core_free;

  always_ff @(posedge clk) begin
    core_up     <= up;
    core_halted <= core_reset;
    core_busy   <= busy;
    core_ack    <= ack;
  end

  assign core_free = core_up & ~core_busy & ~core_ack;

  // --------------------------------------------------------------------------
  // Address and data handshakes
  // --------------------------------------------------------------------------

  // A ready is offered for one cycle after the valids were seen, and the
  // AXI rules keep those valids high until it is taken. The offer is gated
  // by the captured up once more and by the core reset ahead of it, so
  // nothing is taken in a cycle in which the core is seen down or in reset,
  // and by the AXI reset like every boundary ready.
  logic write_ready;
  logic read_ready;
  logic write_response;
  logic read_response;
  logic idle;
  logic offer_write;
  logic offer_read;
  logic accept_write;
  logic accept_read;

  assign idle        = ~write_ready & ~read_ready & ~req & ~write_response & ~read_response;
  assign offer_write = idle & core_free & s_axil_awvalid & s_axil_wvalid;
  assign offer_read  = idle & core_free & s_axil_arvalid & ~s_axil_awvalid & ~s_axil_wvalid;

  assign s_axil_awready = write_ready & core_up & ~core_halted & ~rst;
  assign s_axil_wready  = write_ready & core_up & ~core_halted & ~rst;
  assign s_axil_arready = read_ready & core_up & ~core_halted & ~rst;

  assign accept_write = s_axil_awready & s_axil_awvalid & s_axil_wvalid;
  assign accept_read  = s_axil_arready & s_axil_arvalid;

  // --------------------------------------------------------------------------
  // Request to the core
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (accept_write || accept_read) begin
      req_write <= accept_write;
      req_addr  <= accept_write ? s_axil_awaddr : s_axil_araddr;
      req_wdata <= s_axil_wdata;
      req_wstrb <= s_axil_wstrb;
    end
  end

  // The core seen down while req is high means a core reset cut the access
  logic answer;

  assign answer = req & (core_ack | ~core_up);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ready    <= 1'b0;
      read_ready     <= 1'b0;
      req            <= 1'b0;
      write_response <= 1'b0;
      read_response  <= 1'b0;
    end else begin
      write_ready    <= offer_write;
      read_ready     <= offer_read;
      req            <= accept_write | accept_read | (req & ~answer);
      write_response <= (answer & req_write) | (write_response & ~s_axil_bready);
      read_response  <= (answer & ~req_write) | (read_response & ~s_axil_rready);
    end
  end

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------

  // The response is sampled at the same edge as ack, and kept once ack has
  // been seen, because a core reset can clear it before the answer.
  logic [31:0] response_data;
  logic [1:0]  response_code;

  always_ff @(posedge clk) begin
    if (rst) begin
      response_data <= '0;
      response_code <= '0;
    end else if (req && !core_ack && !core_up) begin
      response_data <= '0;
      response_code <= SLVERR;
    end else if (req && !core_ack) begin
      response_data <= ack_rdata;
      response_code <= ack_resp;
    end
  end

  assign s_axil_bvalid = write_response & ~rst;
  assign s_axil_bresp  = response_code;
  assign s_axil_rvalid = read_response & ~rst;
  assign s_axil_rdata  = response_data;
  assign s_axil_rresp  = response_code;

endmodule
