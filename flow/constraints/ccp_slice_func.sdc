# ============================================================================
# ccp_slice_func.sdc : functional mode constraints of ccp_slice
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk_core -period 941.17 -waveform {0 470.585} [get_ports clk_core]

# clk_axi is clk_core divided by two outside the slice, with rising edges
# aligned at the pins, so the two clocks are timed together. Its period is
# exactly twice the core period, because the timer pairs the edges of two
# clocks only over a common period.
create_clock -name clk_axi -period 1882.34 -waveform {0 941.17} [get_ports clk_axi]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan shift is off and the reset synchronizers are in use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# West edge, Ethernet side
set west_inputs  [get_ports -filter "direction == input"  eth_*]
set west_outputs [get_ports -filter "direction == output" eth_*]

set_input_delay  {*}$core -max 375 $west_inputs
set_input_delay  {*}$core -min 0   $west_inputs
set_output_delay {*}$core -max 375 $west_outputs
set_output_delay {*}$core -min 0   $west_outputs

# East edge, IB side
set east_inputs  [get_ports -filter "direction == input"  ib_*]
set east_outputs [get_ports -filter "direction == output" ib_*]

set_input_delay  {*}$core -max 470 $east_inputs
set_input_delay  {*}$core -min 0   $east_inputs
set_output_delay {*}$core -max 470 $east_outputs
set_output_delay {*}$core -min 0   $east_outputs

# Test ports
set test_inputs  [get_ports {scan_en test_mode scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]

set_input_delay  {*}$core -max 375 $test_inputs
set_input_delay  {*}$core -min 0   $test_inputs
set_output_delay {*}$core -max 375 $test_outputs
set_output_delay {*}$core -min 0   $test_outputs

# ----------------------------------------------------------------------------
# clk_axi ports
# ----------------------------------------------------------------------------
set axi [at_mean_arrival clk_axi]

# South edge, AXI4-Lite
set south_inputs  [get_ports -filter "direction == input"  s_axil_*]
set south_outputs [get_ports -filter "direction == output" s_axil_*]

set_input_delay  {*}$axi -max 850 $south_inputs
set_input_delay  {*}$axi -min 0   $south_inputs
set_output_delay {*}$axi -max 850 $south_outputs
set_output_delay {*}$axi -min 0   $south_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Both reset pins are asynchronous and reach only the first stage of their
# reset synchronizers. The wire to that stage is bounded by one clk_core
# period without clock latency, and the hold check is dropped because the
# synchronizer resolves any arrival.
set_max_delay -ignore_clock_latency 941.17 -from [get_ports {rst_core_n rst_axi_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_axi_n}]
