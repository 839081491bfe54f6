// ============================================================================
// ccp_tb_pkg.sv : testbench reference arithmetic and register map
// ============================================================================

package ccp_tb_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int FLOWS         = 2048;
  localparam int PERIOD        = 4250;
  localparam int SWEEP_SPAN    = 4096;
  localparam int TOKENS_MIN    = -(1 << 23);
  localparam int FIELD20_MAX   = (1 << 20) - 1;
  localparam int QUANTUM_BYTES = 8192;
  localparam int TIME_MOD      = 1 << 22;
  localparam int ID_VALUE      = 32'h43435001;
  localparam int CNP_OPCODE    = 8'h81;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] A_ID             = 12'h000;
  localparam logic [11:0] A_STATUS         = 12'h004;
  localparam logic [11:0] A_MAX_RATE       = 12'h010;
  localparam logic [11:0] A_MIN_RATE       = 12'h014;
  localparam logic [11:0] A_RATE_AI        = 12'h018;
  localparam logic [11:0] A_RATE_HAI       = 12'h01C;
  localparam logic [11:0] A_ALPHA_INIT     = 12'h020;
  localparam logic [11:0] A_ALPHA_SHIFT    = 12'h024;
  localparam logic [11:0] A_RECOVERY_STEPS = 12'h028;
  localparam logic [11:0] A_BYTE_THRESHOLD = 12'h02C;
  localparam logic [11:0] A_BUCKET_SIZE    = 12'h030;
  localparam logic [11:0] A_XON_THRESHOLD  = 12'h034;
  localparam logic [11:0] A_CNP_INTERVAL   = 12'h038;
  localparam logic [11:0] A_CNP_HEADER     = 12'h03C;
  localparam logic [11:0] A_COUNTERS       = 12'h100;
  localparam logic [11:0] A_TABLE_CTRL     = 12'h200;
  localparam logic [11:0] A_TABLE_DATA0    = 12'h210;
  localparam logic [11:0] A_TABLE_DATA1    = 12'h214;

  localparam int PARAMS = 12;

  localparam int PARAM_WIDTH   [PARAMS] = '{18, 18, 18, 18, 16, 4, 4, 20, 23, 23, 21, 24};
  localparam int PARAM_DEFAULT [PARAMS] = '{200000, 500, 200, 2000, 65535, 8, 5, 163840,
                                            65536, 0, 53125, 32'h00FFFF};

  // Counter indices, in address order from A_COUNTERS
  localparam int C_I2E_ACCEPTED   = 0;
  localparam int C_I2E_PASSED     = 1;
  localparam int C_I2E_DEFERRED   = 2;
  localparam int C_XON_SENT       = 3;
  localparam int C_E2I_ACCEPTED   = 4;
  localparam int C_E2I_CE_MARKED  = 5;
  localparam int C_CNP_CONSUMED   = 6;
  localparam int C_CNP_PASSED     = 7;
  localparam int C_BECN_RECEIVED  = 8;
  localparam int C_CNP_SENT       = 9;
  localparam int C_CNP_SUPPRESSED = 10;
  localparam int C_BECN_DROPPED   = 11;
  localparam int C_BECN_UNWRITTEN = 12;
  localparam int C_SWEEP_PERIODS  = 13;
  localparam int COUNTERS         = 14;

  function automatic logic [11:0] param_addr(int index);
    return 12'h010 + 12'(4 * index);
  endfunction

  function automatic logic [11:0] counter_addr(int index);
    return A_COUNTERS + 12'(4 * index);
  endfunction

  function automatic logic [31:0] width_mask(int width);
    return (width >= 32) ? 32'hFFFF_FFFF : ((32'd1 << width) - 32'd1);
  endfunction

  // ==========================================================================
  // Parameters and state
  // ==========================================================================

  typedef struct {
    int max_rate;
    int min_rate;
    int rate_ai;
    int rate_hai;
    int alpha_init;
    int alpha_shift;
    int recovery_steps;
    int byte_threshold;
    int bucket_size;
    int xon_threshold;
    int cnp_interval;
    int cnp_header;
  } param_t;

  typedef struct {
    int rate_current;
    int rate_target;
    int alpha;
    int tokens;
    int byte_count;
    int timer_stage;
    int byte_stage;
    bit deferred;
    bit cnp_seen;
    int release_credit;
  } row_t;

  typedef struct {
    bit valid;
    int dqp;
    int ah;
    bit has_time;
    int time_stamp;
    longint sent_edge;
  } sender_t;

  function automatic param_t default_params();
    param_t p;
    p.max_rate       = PARAM_DEFAULT[0];
    p.min_rate       = PARAM_DEFAULT[1];
    p.rate_ai        = PARAM_DEFAULT[2];
    p.rate_hai       = PARAM_DEFAULT[3];
    p.alpha_init     = PARAM_DEFAULT[4];
    p.alpha_shift    = PARAM_DEFAULT[5];
    p.recovery_steps = PARAM_DEFAULT[6];
    p.byte_threshold = PARAM_DEFAULT[7];
    p.bucket_size    = PARAM_DEFAULT[8];
    p.xon_threshold  = PARAM_DEFAULT[9];
    p.cnp_interval   = PARAM_DEFAULT[10];
    p.cnp_header     = PARAM_DEFAULT[11];
    return p;
  endfunction

  function automatic int get_param(param_t p, int index);
    case (index)
      0:       return p.max_rate;
      1:       return p.min_rate;
      2:       return p.rate_ai;
      3:       return p.rate_hai;
      4:       return p.alpha_init;
      5:       return p.alpha_shift;
      6:       return p.recovery_steps;
      7:       return p.byte_threshold;
      8:       return p.bucket_size;
      9:       return p.xon_threshold;
      10:      return p.cnp_interval;
      default: return p.cnp_header;
    endcase
  endfunction

  function automatic param_t set_param(param_t p, int index, int value);
    case (index)
      0:       p.max_rate       = value;
      1:       p.min_rate       = value;
      2:       p.rate_ai        = value;
      3:       p.rate_hai       = value;
      4:       p.alpha_init     = value;
      5:       p.alpha_shift    = value;
      6:       p.recovery_steps = value;
      7:       p.byte_threshold = value;
      8:       p.bucket_size    = value;
      9:       p.xon_threshold  = value;
      10:      p.cnp_interval   = value;
      default: p.cnp_header     = value;
    endcase
    return p;
  endfunction

  function automatic row_t default_row(param_t p);
    row_t r;
    r.rate_current   = p.max_rate;
    r.rate_target    = p.max_rate;
    r.alpha          = p.alpha_init;
    r.tokens         = p.bucket_size;
    r.byte_count     = 0;
    r.timer_stage    = 0;
    r.byte_stage     = 0;
    r.deferred       = 0;
    r.cnp_seen       = 0;
    r.release_credit = 0;
    return r;
  endfunction

  // ==========================================================================
  // Row layout
  // ==========================================================================

  function automatic logic [127:0] pack_row(row_t r);
    logic [127:0] d;
    d = '0;
    d[17:0]    = r.rate_current[17:0];
    d[35:18]   = r.rate_target[17:0];
    d[51:36]   = r.alpha[15:0];
    d[75:52]   = r.tokens[23:0];
    d[95:76]   = r.byte_count[19:0];
    d[99:96]   = r.timer_stage[3:0];
    d[103:100] = r.byte_stage[3:0];
    d[104]     = r.deferred;
    d[105]     = r.cnp_seen;
    d[125:106] = r.release_credit[19:0];
    return d;
  endfunction

  // TABLE write: fields named by the mask, values as given, never the deferred flag
  function automatic row_t table_merge(row_t r, logic [127:0] d, logic [7:0] mask);
    if (mask[0]) r.rate_current = int'(d[17:0]);
    if (mask[1]) r.rate_target  = int'(d[35:18]);
    if (mask[2]) r.alpha        = int'(d[51:36]);
    if (mask[3]) r.tokens       = int'(signed'(d[75:52]));
    if (mask[4]) r.byte_count   = int'(d[95:76]);
    if (mask[5]) begin
      r.timer_stage = int'(d[99:96]);
      r.byte_stage  = int'(d[103:100]);
    end
    if (mask[6]) r.cnp_seen       = d[105];
    if (mask[7]) r.release_credit = int'(d[125:106]);
    return r;
  endfunction

  // Row bits that a TABLE read is checked on, less flag and credit when unknown
  function automatic logic [127:0] row_compare_mask(bit credit_unknown);
    logic [127:0] m;
    m = '1;
    if (credit_unknown) begin
      m[104]     = 1'b0;
      m[125:106] = '0;
    end
    return m;
  endfunction

  // ==========================================================================
  // DCQCN ops
  // ==========================================================================

  function automatic int clamp_rate(int x, param_t p);
    if (x < p.min_rate) return p.min_rate;
    if (x > p.max_rate) return p.max_rate;
    return x;
  endfunction

  function automatic int min_int(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int max_int(int a, int b);
    return (a > b) ? a : b;
  endfunction

  function automatic row_t token_op(row_t r, int length, output bit pass);
    longint debited;
    pass       = !r.deferred && (r.tokens >= length);
    debited    = longint'(r.tokens) - longint'(length);
    r.tokens   = (debited < TOKENS_MIN) ? TOKENS_MIN : int'(debited);
    r.deferred = r.deferred || !pass;
    r.byte_count = min_int(r.byte_count + (length + 63) / 64, FIELD20_MAX);
    return r;
  endfunction

  function automatic row_t cut_op(row_t r, param_t p);
    longint product;
    int     cut;
    product        = longint'(r.rate_current) * longint'(r.alpha);
    cut            = int'(product >> 17);
    r.rate_target  = clamp_rate(r.rate_current, p);
    r.rate_current = clamp_rate(r.rate_current - cut, p);
    r.alpha        = r.alpha + ((65535 - r.alpha) >> p.alpha_shift);
    r.timer_stage  = 0;
    r.byte_stage   = 0;
    r.byte_count   = 0;
    r.cnp_seen     = 1;
    return r;
  endfunction

  // quantum is 0 when no XON is sent; slot_free says whether the XON slot is free
  function automatic row_t sweep_op(row_t r, param_t p, bit slot_free,
                                    output int quantum, output int refilled,
                                    output int wanted);
    int tokens_new;
    int high;
    int low;
    int target_new;
    int credit;
    int q;

    tokens_new = int'((longint'(r.tokens) + longint'(r.rate_current) > longint'(p.bucket_size))
                      ? longint'(p.bucket_size) : longint'(r.tokens) + longint'(r.rate_current));
    refilled   = max_int(tokens_new - r.tokens, 0);

    // Alpha, stages and rates
    if (r.cnp_seen) begin
      r.cnp_seen = 0;
    end else begin
      r.alpha       = r.alpha - (r.alpha >> p.alpha_shift);
      r.timer_stage = min_int(r.timer_stage + 1, 15);
      if (r.byte_count >= p.byte_threshold) begin
        r.byte_stage = min_int(r.byte_stage + 1, 15);
        r.byte_count = 0;
      end
      high = max_int(r.timer_stage, r.byte_stage);
      low  = min_int(r.timer_stage, r.byte_stage);
      if (high < p.recovery_steps)
        target_new = r.rate_target;
      else if (low < p.recovery_steps)
        target_new = clamp_rate(r.rate_target + p.rate_ai, p);
      else
        target_new = clamp_rate(r.rate_target + p.rate_hai, p);
      r.rate_current = clamp_rate((target_new + r.rate_current) >> 1, p);
      r.rate_target  = target_new;
    end

    // XON on the deferred flag and the release credit
    quantum = 0;
    wanted  = 0;
    if (!r.deferred) begin
      r.release_credit = 0;
    end else begin
      credit = min_int(r.release_credit + refilled, FIELD20_MAX);
      if (tokens_new >= min_int(p.xon_threshold, p.bucket_size))
        q = 31;
      else
        q = min_int(credit >> 13, 30);
      wanted = q;
      if (q > 0 && slot_free) begin
        quantum = q;
        if (q == 31) begin
          r.deferred       = 0;
          r.release_credit = 0;
        end else begin
          r.release_credit = credit - q * QUANTUM_BYTES;
        end
      end else begin
        r.release_credit = credit;
      end
    end
    r.tokens = tokens_new;
    return r;
  endfunction

  function automatic bit rows_equal(row_t a, row_t b);
    return pack_row(a) == pack_row(b);
  endfunction

  // ==========================================================================
  // Mapping and sweep schedule
  // ==========================================================================

  function automatic int flow_macro(int flow);
    return (flow ^ (flow >> 3) ^ (flow >> 6)) & 7;
  endfunction

  function automatic int flow_bank(int flow, int banks);
    return flow_macro(flow) % banks;
  endfunction

  // Wheel cycle, 0 to 4094, at which a flow's SWEEP is presented
  function automatic int sweep_slot(int flow, int banks);
    int macro_index;
    int row;
    int bank;
    int k;
    macro_index = flow_macro(flow);
    row         = flow >> 3;
    bank        = macro_index % banks;
    k           = row * (8 / banks) + macro_index / banks;
    return 2 * banks * k + 2 * bank;
  endfunction

  // Flow swept at a wheel cycle, or -1
  function automatic int slot_flow(int slot, int banks);
    int n;
    int bank;
    int k;
    int macro_index;
    int row;
    if (slot >= SWEEP_SPAN || (slot % 2) != 0) return -1;
    n    = slot / 2;
    bank = n % banks;
    k    = n / banks;
    if (k >= FLOWS / banks) return -1;
    macro_index = bank + banks * (k % (8 / banks));
    row         = k / (8 / banks);
    return (row << 3) | ((macro_index ^ row ^ (row >> 3)) & 7);
  endfunction

  // ==========================================================================
  // Port layouts
  // ==========================================================================

  function automatic logic [127:0] ib_desc(int flow, bit becn, bit fecn, int length, int tag,
                                           logic [79:0] filler);
    logic [127:0] d;
    d          = '0;
    d[10:0]    = flow[10:0];
    d[11]      = becn;
    d[12]      = fecn;
    d[29:16]   = length[13:0];
    d[47:32]   = tag[15:0];
    d[127:48]  = filler;
    d[15:13]   = filler[2:0];
    d[31:30]   = filler[4:3];
    return d;
  endfunction

  function automatic logic [127:0] eth_desc(int flow, bit limited, bit ce, bit cnp,
                                            logic [113:0] header);
    logic [127:0] d;
    d          = '0;
    d[10:0]    = flow[10:0];
    d[11]      = limited;
    d[12]      = ce;
    d[13]      = cnp;
    d[15:14]   = header[113:112];
    d[127:16]  = header[111:0];
    return d;
  endfunction

  function automatic logic [127:0] edit_desc(logic [127:0] d);
    logic [127:0] e;
    e        = d;
    e[14]    = d[12];
    e[15]    = 1'b0;
    return e;
  endfunction

  function automatic logic [31:0] verdict_word(int flow, bit defer, int tag);
    return {tag[15:0], 4'b0, defer, flow[10:0]};
  endfunction

  function automatic logic [15:0] xon_word(int flow, int quantum);
    return {quantum[4:0], flow[10:0]};
  endfunction

  function automatic logic [255:0] cnp_word(int flow, int dqp, int ah, int header);
    logic [255:0] c;
    c         = '0;
    c[23:0]   = dqp[23:0];
    c[39:24]  = ah[15:0];
    c[47:40]  = CNP_OPCODE[7:0];
    c[63:48]  = header[15:0];
    c[71:64]  = header[23:16];
    c[82:72]  = flow[10:0];
    return c;
  endfunction

  function automatic logic [63:0] sender_word(int dqp, int ah, bit valid, bit expired, int time_stamp);
    return {time_stamp[21:0], expired, valid, ah[15:0], dqp[23:0]};
  endfunction

endpackage
