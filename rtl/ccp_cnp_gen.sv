// ============================================================================
// ccp_cnp_gen.sv : sender table, CNP interval check and CNP headers
// ============================================================================

module ccp_cnp_gen
  import ccp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  up,
  input  params_t               params,

  input  logic                  init_active,
  input  logic [7:0]            init_row,

  input  logic                  becn_valid,
  input  logic [FLOW_W-1:0]     becn_flow,
  input  logic [TIME_W-1:0]     becn_time,

  input  logic                  scrub_valid,
  input  logic [9:0]            scrub_word,
  input  logic [TIME_W-1:0]     now,

  input  logic                  table_valid,
  input  logic                  table_write,
  input  logic [FLOW_W-1:0]     table_flow,
  input  logic [63:0]           table_wdata,
  output logic                  table_done,
  output logic [63:0]           table_rdata,

  output logic                  eth_cnp_valid,
  input  logic                  eth_cnp_ready,
  output logic [255:0]          eth_cnp_data,

  output logic                  ev_cnp_sent,
  output logic                  ev_cnp_suppressed,
  output logic                  ev_becn_dropped,
  output logic                  ev_becn_unwritten
);

  localparam int          REQUEST_DEPTH = 8;
  localparam int          CNP_DEPTH     = 4;
  localparam int          CREDITS       = CNP_DEPTH + 1;
  localparam logic [7:0]  CNP_OPCODE    = 8'h81;

  localparam logic [1:0]  REQ_BECN      = 2'd0;
  localparam logic [1:0]  REQ_TABLE     = 2'd1;
  localparam logic [1:0]  REQ_SCRUB     = 2'd2;

  typedef struct packed {
    logic [1:0]        kind;
    logic [FLOW_W-1:0] flow;
    logic [TIME_W-1:0] stamp;
  } request_t;

  typedef struct packed {
    logic [FLOW_W-1:0] flow;
    logic [7:0]        tclass;
    logic [15:0]       pkey;
    logic [15:0]       ah;
    logic [23:0]       dqp;
  } header_t;

  // Word of a flow: macro flow[2:1], row flow[10:3]
  function automatic logic [9:0] word_of(input logic [FLOW_W-1:0] flow);
    word_of = flow[FLOW_W-1:1];
  endfunction

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------

  // A BECN holds a credit until it resolves without a header, or until its
  // header is taken at the port. The request queue has room for a request of
  // every credit, one TABLE op and one scrub, so a BECN is dropped only for
  // want of a credit.
  logic [2:0] credits_used;
  logic [3:0] request_count;
  logic       becn_take;
  logic       release_resolved;
  logic       release_taken;

  assign becn_take       = becn_valid & up & (credits_used < 3'(CREDITS));
  assign ev_becn_dropped = becn_valid & ~becn_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      credits_used <= '0;
    end else begin
      credits_used <= credits_used
                    + 3'(becn_take)
                    - 3'(release_resolved)
                    - 3'(release_taken);
    end
  end

  // --------------------------------------------------------------------------
  // Request queue
  // --------------------------------------------------------------------------

  // Arrivals of one cycle are queued in the order BECN, TABLE, scrub. An
  // empty queue is bypassed into the issue stage.
  request_t   arrival       [3];
  logic [2:0] arrival_valid;
  logic [1:0] arrival_count;

  always_comb begin
    request_t becn_request;
    request_t table_request;
    request_t scrub_request;

    becn_request  = '{kind: REQ_BECN,  flow: becn_flow,          stamp: becn_time};
    table_request = '{kind: REQ_TABLE, flow: table_flow,         stamp: '0};
    scrub_request = '{kind: REQ_SCRUB, flow: {scrub_word, 1'b0}, stamp: now};

    arrival       = '{default: '0};
    arrival_valid = '0;
    arrival_count = '0;
    if (becn_take) begin
      arrival[arrival_count]       = becn_request;
      arrival_valid[arrival_count] = 1'b1;
      arrival_count                = arrival_count + 2'd1;
    end
    if (table_valid) begin
      arrival[arrival_count]       = table_request;
      arrival_valid[arrival_count] = 1'b1;
      arrival_count                = arrival_count + 2'd1;
    end
    if (scrub_valid) begin
      arrival[arrival_count]       = scrub_request;
      arrival_valid[arrival_count] = 1'b1;
      arrival_count                = arrival_count + 2'd1;
    end
  end

  request_t   request_entry [REQUEST_DEPTH];
  logic [2:0] request_head;
  logic       s1_valid;
  logic       s1_advance;
  logic       s1_load;
  logic       bypass;
  request_t   s1_next;
  logic [7:0] entry_write;
  request_t   entry_data    [REQUEST_DEPTH];

  assign s1_load = (~s1_valid | s1_advance) & ((request_count != 4'd0) | arrival_valid[0]);
  assign bypass  = s1_load & (request_count == 4'd0);
  assign s1_next = bypass ? arrival[0] : request_entry[request_head];

  always_comb begin
    logic [2:0] slot;

    slot        = '0;
    entry_write = '0;
    entry_data  = '{default: '0};
    for (int k = 0; k < 3; k++) begin
      if (arrival_valid[k] && !(bypass && k == 0)) begin
        slot              = request_head + 3'(request_count) + 3'(k) - 3'(bypass);
        entry_write[slot] = 1'b1;
        entry_data[slot]  = arrival[k];
      end
    end
  end

  for (genvar i = 0; i < REQUEST_DEPTH; i++) begin : g_entry
    logic     entry_clk;
    request_t value;

    ccp_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[i] | rst),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= entry_data[i];
    end

    assign request_entry[i] = value;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_head  <= '0;
      request_count <= '0;
    end else begin
      request_head  <= request_head + 3'(s1_load && !bypass);
      request_count <= request_count + 4'(arrival_count) - 4'(s1_load);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (request_count + 4'(arrival_count) - 4'(s1_load) <= 4'(REQUEST_DEPTH));
    end
  end

  // --------------------------------------------------------------------------
  // Pipeline registers
  // --------------------------------------------------------------------------

  request_t     s1_request;
  logic         s2_valid;
  request_t     s2_request;
  logic         s2_from_s4;
  logic         s2_from_written;
  logic         s3_valid;
  request_t     s3_request;
  logic [127:0] s3_word;
  logic         s4_valid;
  request_t     s4_request;
  logic [127:0] s4_word;
  logic         s4_write;
  logic         s4_send;
  logic         s4_suppressed;
  logic         s4_unwritten;
  logic [127:0] written_word;

  // --------------------------------------------------------------------------
  // S1 issue
  // --------------------------------------------------------------------------

  // An op on the word of the op in S2 waits one cycle, so that its row comes
  // from the S4 result register. A read waits while S4 or the init writes
  // its macro.
  logic hit_s2;
  logic hit_s3;
  logic hit_s4;
  logic s1_read;
  logic write_conflict;

  assign hit_s2         = s2_valid & (word_of(s2_request.flow) == word_of(s1_request.flow));
  assign hit_s3         = s3_valid & (word_of(s3_request.flow) == word_of(s1_request.flow));
  assign hit_s4         = s4_valid & (word_of(s4_request.flow) == word_of(s1_request.flow));
  assign s1_read        = ~hit_s3 & ~hit_s4;
  assign write_conflict = s4_valid & s4_write & (s4_request.flow[2:1] == s1_request.flow[2:1]);
  assign s1_advance     = s1_valid & ~hit_s2 & ~(s1_read & (write_conflict | init_active));

  always_ff @(posedge clk) begin
    if (s1_load) begin
      s1_request <= s1_next;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_advance) begin
      s2_request      <= s1_request;
      s2_from_s4      <= hit_s3;
      s2_from_written <= hit_s4 & ~hit_s3;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s1_valid <= s1_load | (s1_valid & ~s1_advance);
      s2_valid <= s1_advance;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Sender macros
  // --------------------------------------------------------------------------

  logic [3:0]        macro_ce;
  logic [3:0]        macro_we;
  logic [3:0][7:0]   macro_addr;
  logic [127:0]      macro_wdata;
  logic [3:0][127:0] macro_rdata;
  logic [127:0]      init_word;

  // Both entries of a word invalid and expired
  always_comb begin
    sender_entry_t blank;

    blank         = '0;
    blank.expired = 1'b1;
    init_word     = {blank, blank};
  end

  always_comb begin
    macro_wdata = init_active ? init_word : s4_word;
    for (int m = 0; m < 4; m++) begin
      if (init_active) begin
        macro_ce[m]   = 1'b1;
        macro_we[m]   = 1'b1;
        macro_addr[m] = init_row;
      end else if (s4_valid && s4_write && s4_request.flow[2:1] == 2'(m)) begin
        macro_ce[m]   = 1'b1;
        macro_we[m]   = 1'b1;
        macro_addr[m] = s4_request.flow[10:3];
      end else begin
        macro_ce[m]   = s1_advance & s1_read & (s1_request.flow[2:1] == 2'(m));
        macro_we[m]   = 1'b0;
        macro_addr[m] = s1_request.flow[10:3];
      end
    end
  end

  ccp_sram_256x128 u_sram_0 (
    .clk   (clk),
    .ce    (macro_ce[0]),
    .we    (macro_we[0]),
    .addr  (macro_addr[0]),
    .wdata (macro_wdata),
    .rdata (macro_rdata[0])
  );

  ccp_sram_256x128 u_sram_1 (
    .clk   (clk),
    .ce    (macro_ce[1]),
    .we    (macro_we[1]),
    .addr  (macro_addr[1]),
    .wdata (macro_wdata),
    .rdata (macro_rdata[1])
  );

  ccp_sram_256x128 u_sram_2 (
    .clk   (clk),
    .ce    (macro_ce[2]),
    .we    (macro_we[2]),
    .addr  (macro_addr[2]),
    .wdata (macro_wdata),
    .rdata (macro_rdata[2])
  );

  ccp_sram_256x128 u_sram_3 (
    .clk   (clk),
    .ce    (macro_ce[3]),
    .we    (macro_we[3]),
    .addr  (macro_addr[3]),
    .wdata (macro_wdata),
    .rdata (macro_rdata[3])
  );

  // --------------------------------------------------------------------------
  // S2 read and row register
  // --------------------------------------------------------------------------

  logic s3_clk;

  ccp_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid | rst),
    .test_enable (scan_en),
    .gclk        (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_request <= s2_request;
    if (s2_from_s4) begin
      s3_word <= s4_word;
    end else if (s2_from_written) begin
      s3_word <= written_word;
    end else begin
      s3_word <= macro_rdata[s2_request.flow[2:1]];
    end
  end

  // --------------------------------------------------------------------------
  // S3 interval check and merge
  // --------------------------------------------------------------------------

  sender_entry_t [1:0] s3_entries;
  sender_entry_t       s3_entry;
  sender_entry_t       s3_table_entry;
  logic [127:0]        s3_result;
  logic                s3_write;
  logic                s3_send;
  logic                s3_suppressed;
  logic                s3_unwritten;
  logic [TIME_W-1:0]   becn_elapsed;
  logic                becn_due;

  assign s3_entries     = s3_word;
  assign s3_entry       = s3_entries[s3_request.flow[0]];
  assign s3_table_entry = table_wdata;
  assign becn_elapsed   = s3_request.stamp - s3_entry.time_stamp;
  assign becn_due       = s3_entry.expired | (becn_elapsed >= TIME_W'(params.cnp_interval));

  always_comb begin
    sender_entry_t [1:0] merged;
    sender_entry_t       entry;
    logic [TIME_W-1:0]   elapsed;

    merged        = s3_entries;
    entry         = s3_entry;
    elapsed       = '0;
    s3_write      = 1'b0;
    s3_send       = 1'b0;
    s3_suppressed = 1'b0;
    s3_unwritten  = 1'b0;

    case (s3_request.kind)
      REQ_BECN: begin
        s3_unwritten  = ~entry.valid;
        s3_send       = entry.valid & becn_due;
        s3_suppressed = entry.valid & ~becn_due;
        if (s3_send) begin
          entry.time_stamp = s3_request.stamp;
          entry.expired    = 1'b0;
          s3_write         = 1'b1;
        end
        merged[s3_request.flow[0]] = entry;
      end

      REQ_TABLE: begin
        if (table_write) begin
          entry.dqp   = s3_table_entry.dqp;
          entry.ah    = s3_table_entry.ah;
          entry.valid = s3_table_entry.valid;
          s3_write    = 1'b1;
        end
        merged[s3_request.flow[0]] = entry;
      end

      // The scrub carries its queue-entry time, which no later BECN precedes.
      // It marks invalid entries too, so that a time that wraps while its
      // entry is invalid is already expired when the entry is made valid.
      default: begin
        for (int h = 0; h < 2; h++) begin
          elapsed = s3_request.stamp - merged[h].time_stamp;
          if (!merged[h].expired
              && elapsed >= TIME_W'(params.cnp_interval)) begin
            merged[h].expired = 1'b1;
            s3_write          = 1'b1;
          end
        end
      end
    endcase

    s3_result = merged;
  end

  // --------------------------------------------------------------------------
  // S4 result, write-back and events
  // --------------------------------------------------------------------------

  logic s4_clk;
  logic written_clk;

  ccp_clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (s3_valid | rst),
    .test_enable (scan_en),
    .gclk        (s4_clk)
  );

  ccp_clock_gate u_written_gate (
    .clk         (clk),
    .enable      (s4_valid | rst),
    .test_enable (scan_en),
    .gclk        (written_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_request    <= s3_request;
    s4_word       <= s3_result;
    s4_write      <= s3_write;
    s4_send       <= s3_send;
    s4_suppressed <= s3_suppressed;
    s4_unwritten  <= s3_unwritten;
  end

  always_ff @(posedge written_clk) begin
    written_word <= s4_word;
  end

  logic          s4_becn;
  sender_entry_t s4_entry;

  assign s4_becn           = s4_valid & (s4_request.kind == REQ_BECN);
  assign s4_entry          = s4_request.flow[0] ? s4_word[127:64] : s4_word[63:0];
  assign release_resolved  = s4_becn & ~s4_send;
  assign ev_cnp_sent       = s4_becn & s4_send;
  assign ev_cnp_suppressed = s4_becn & s4_suppressed;
  assign ev_becn_unwritten = s4_becn & s4_unwritten;
  assign table_done        = s4_valid & (s4_request.kind == REQ_TABLE);
  assign table_rdata       = s4_entry;

  // --------------------------------------------------------------------------
  // CNP queue and output register
  // --------------------------------------------------------------------------

  header_t s4_header;
  header_t cnp_head;
  header_t out_header;
  logic    cnp_empty;
  logic    out_valid;
  logic    out_load;
  logic    out_clk;

  assign s4_header = '{flow:   s4_request.flow,
                       tclass: params.cnp_header[23:16],
                       pkey:   params.cnp_header[15:0],
                       ah:     s4_entry.ah,
                       dqp:    s4_entry.dqp};

  ccp_fifo #(
    .WIDTH ($bits(header_t)),
    .DEPTH (CNP_DEPTH)
  ) u_cnp_queue (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (ev_cnp_sent),
    .push_data (s4_header),
    .pop       (out_load),
    .pop_data  (cnp_head),
    .count     (),
    .empty     (cnp_empty),
    .full      ()
  );

  assign out_load      = ~cnp_empty & (~out_valid | eth_cnp_ready);
  assign release_taken = eth_cnp_valid & eth_cnp_ready;

  ccp_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load | rst),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_header <= cnp_head;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= out_load | (out_valid & ~eth_cnp_ready);
    end
  end

  assign eth_cnp_valid = out_valid & ~rst;
  assign eth_cnp_data  = {173'd0,
                          out_header.flow,
                          out_header.tclass,
                          out_header.pkey,
                          CNP_OPCODE,
                          out_header.ah,
                          out_header.dqp};

endmodule
