# ============================================================================
# 3_3_repair.tcl : port buffers, design repair and setup repair at SS
# ============================================================================

set input_db 3_2_scan_stitch.odb
source [file dirname [info script]]/setup.tcl

read_sdc $::env(SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# buffer_ports skips inputs under case analysis, so scan_en and test_mode
# get theirs by hand.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

foreach port {scan_en test_mode} {
  set net [[$block findBTerm $port] getNet]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# scan_en and test_mode are constants under case analysis in both modes, so
# repair would leave their nets, which reach every scan flop and clock gate,
# on one buffer. They are repaired with the case analysis lifted.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Repair runs for about 10 minutes at this size and stops at 300 passes,
# since what it leaves is in the RTL's critical paths and later stages
# repair again with real clocks.
estimate_parasitics -placement
repair_timing -setup -max_iterations 300

report_design_area
report_wns
report_tns

write_db $build/3_3_repair.odb
