# ============================================================================
# ccp_slice_shift.sdc : scan shift mode constraints of ccp_slice
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk_core -period 5000 -waveform {0 2500} [get_ports clk_core]
create_clock -name clk_axi  -period 5000 -waveform {0 2500} [get_ports clk_axi]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan shift is on. Test mode bypasses the reset synchronizers, so each reset
# pin acts as a synchronous input of its own clock.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The macros have a typical view only, so their delays carry a 10% derate,
# and their setup and hold times grow by 10% (an early check derate above 1
# lengthens the hold requirement).
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# clk_core ports
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

set core_inputs  [get_ports -filter "direction == input"  {eth_* ib_* scan_en test_mode scan_in[*] rst_core_n}]
set core_outputs [get_ports -filter "direction == output" {eth_* ib_* scan_out[*]}]

set_input_delay  {*}$core -max 2000 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs

# ----------------------------------------------------------------------------
# clk_axi ports
# ----------------------------------------------------------------------------
set axi [at_mean_arrival clk_axi]

set axi_inputs  [get_ports -filter "direction == input"  {s_axil_* rst_axi_n}]
set axi_outputs [get_ports -filter "direction == output" s_axil_*]

set_input_delay  {*}$axi -max 2000 $axi_inputs
set_input_delay  {*}$axi -min 0    $axi_inputs
set_output_delay {*}$axi -max 2000 $axi_outputs
set_output_delay {*}$axi -min 0    $axi_outputs
