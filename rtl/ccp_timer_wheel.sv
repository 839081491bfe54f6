// ============================================================================
// ccp_timer_wheel.sv : sweep and scrub schedule, time counter
// ============================================================================

module ccp_timer_wheel
  import ccp_pkg::*;
#(
  parameter int BANKS = 4
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         up,

  output logic [BANKS-1:0]             sweep_valid,
  output logic [BANKS-1:0][FLOW_W-1:0] sweep_flow,

  output logic                         scrub_valid,
  output logic [9:0]                   scrub_word,

  output logic [TIME_W-1:0]            now,
  output logic                         ev_period
);

  localparam int MPB       = 8 / BANKS;
  localparam int BANK_W    = $clog2(BANKS);
  localparam int MACRO_W   = MPB > 1 ? $clog2(MPB) : 1;
  localparam int SLOT_LAST = 2 * FLOWS - 2;

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  // Both counters read 0 in the first cycle with up high
  logic [12:0] wheel;

  always_ff @(posedge clk) begin
    if (rst || !up) begin
      wheel <= '0;
      now   <= '0;
    end else begin
      wheel <= wheel == 13'(WHEEL_CYCLES - 1) ? '0 : wheel + 1'b1;
      now   <= now + 1'b1;
    end
  end

  assign ev_period = up && wheel == 13'(WHEEL_CYCLES - 1);

  // ---------------------------------------------------------------------------
  // Sweep slots
  // ---------------------------------------------------------------------------

  // Bank b sweeps its k-th row at wheel = 2 x BANKS x k + 2 x b. The k-th
  // row is row k / MPB of the bank's macro k % MPB.
  logic                  sweep_slot;
  logic [BANK_W-1:0]     slot_bank;
  logic [11-BANK_W-1:0]  slot_index;
  logic [7:0]            slot_row;
  logic [MACRO_W-1:0]    slot_macro;

  assign sweep_slot = up && wheel <= 13'(SLOT_LAST) && !wheel[0];
  assign slot_bank  = wheel[BANK_W:1];
  assign slot_index = wheel[11:BANK_W+1];
  assign slot_row   = 8'(slot_index / MPB);
  assign slot_macro = MACRO_W'(slot_index % MPB);

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      sweep_valid[b] = sweep_slot && slot_bank == BANK_W'(b);
      sweep_flow[b]  = row_flow(3'(b + BANKS * 32'(slot_macro)), slot_row);
    end
  end

  // ---------------------------------------------------------------------------
  // Scrub slots
  // ---------------------------------------------------------------------------

  assign scrub_valid = up && now[5:0] == 6'd32;
  assign scrub_word  = now[15:6];

endmodule
