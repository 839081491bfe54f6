// ============================================================================
// ccp_pkg.sv : shared types and field positions of ccp_slice
// ============================================================================

package ccp_pkg;

  // Op kinds
  localparam logic [1:0] OP_TOKEN = 2'd0;
  localparam logic [1:0] OP_CUT   = 2'd1;
  localparam logic [1:0] OP_SWEEP = 2'd2;
  localparam logic [1:0] OP_TABLE = 2'd3;

  // Sizes
  localparam int FLOWS        = 2048;
  localparam int FLOW_W       = 11;
  localparam int LEN_W        = 14;
  localparam int SEQ_W        = 5;
  localparam int TIME_W       = 22;
  localparam int WHEEL_CYCLES = 4250;

  // Flow row
  typedef struct packed {
    logic [1:0]  reserved;
    logic [19:0] release_credit;
    logic        cnp_seen;
    logic        deferred;
    logic [3:0]  byte_stage;
    logic [3:0]  timer_stage;
    logic [19:0] byte_count;
    logic [23:0] tokens;
    logic [15:0] alpha;
    logic [17:0] rate_target;
    logic [17:0] rate_current;
  } flow_row_t;

  // TABLE write mask bits
  localparam int MASK_RATE_CURRENT = 0;
  localparam int MASK_RATE_TARGET  = 1;
  localparam int MASK_ALPHA        = 2;
  localparam int MASK_TOKENS       = 3;
  localparam int MASK_BYTE_COUNT   = 4;
  localparam int MASK_STAGES       = 5;
  localparam int MASK_CNP_SEEN     = 6;
  localparam int MASK_CREDIT       = 7;

  // Sender entry
  typedef struct packed {
    logic [21:0] time_stamp;
    logic        expired;
    logic        valid;
    logic [15:0] ah;
    logic [23:0] dqp;
  } sender_entry_t;

  // Parameter registers
  typedef struct packed {
    logic [17:0] max_rate;
    logic [17:0] min_rate;
    logic [17:0] rate_ai;
    logic [17:0] rate_hai;
    logic [15:0] alpha_init;
    logic [3:0]  alpha_shift;
    logic [3:0]  recovery_steps;
    logic [19:0] byte_threshold;
    logic [22:0] bucket_size;
    logic [22:0] xon_threshold;
    logic [20:0] cnp_interval;
    logic [23:0] cnp_header;
  } params_t;

  // Flow-state macro of a flow
  function automatic logic [2:0] flow_macro(input logic [FLOW_W-1:0] flow);
    flow_macro = flow[2:0] ^ flow[5:3] ^ flow[8:6];
  endfunction

  // Flow of a macro row
  function automatic logic [FLOW_W-1:0] row_flow(input logic [2:0] macro, input logic [7:0] row);
    row_flow = {row, macro ^ row[2:0] ^ row[5:3]};
  endfunction

endpackage
