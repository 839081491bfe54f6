# ============================================================================
# 4_3_repair.tcl : setup and hold repair with the clock trees built
# ============================================================================

set input_db 4_2_clocks.odb
source [file dirname [info script]]/setup.tcl
source $flow_tcl/rules.tcl

set ::clock_tree_built 1
source $::env(SDC)
set_wire_rc -clock -layer M6
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Timing repair may swap the threshold voltage of clock buffers and gates on
# the clock side of a gating check, which moves every register below them.
# In run 16 it took eight buffers in front of the I2E descriptor gate to
# SLVT and clocked bank 0's S4 registers 34 ps earlier (setup -36.2 ps
# after this stage, against -4.4 ps on the same tree left alone). The clock
# stage owns the tree, so every buffer and inverter that drives a clock net
# is held here. Clock gates stay free, because design repair must be able
# to buffer their enables, which a held cell forbids (RSZ-3006).
set clock_cells {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      $inst setDoNotTouch 1
      lappend clock_cells $inst
      break
    }
  }
}

# Setup is repaired with 20 ps kept for the change from placement to
# global-route parasitics, which cost run 3 about 45 ps. Hold is repaired
# at SS and FF together, with 15 ps kept over the 8 ps of uncertainty: run
# 3 kept 10 ps and missed by 2.7 ps at sign-off.
repair_design
repair_timing -setup -setup_margin 20 -max_passes 100
repair_timing -hold -hold_margin 15 -max_buffer_percent 15
foreach inst $clock_cells {
  $inst setDoNotTouch 0
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
rules_pad
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
set report $build/reports/4_cts_timing.rpt
file mkdir [file dirname $report]
report_checks -corner ss -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_checks -corner ff -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
report_clock_skew >> $report

set hold_buffers 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
puts [format "cts: %d instances, %d hold buffers, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  [llength [$block getInsts]] $hold_buffers \
  [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
  [expr {1e12 * [sta::worst_slack_cmd min]}]]

write_db $build/4_3_repair.odb
