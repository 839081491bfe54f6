# ============================================================================
# 3_4_dplace.tcl : legalization with padding and placed timing
# ============================================================================

set input_db 3_3_repair.odb
source [file dirname [info script]]/setup.tcl
source $flow_tcl/rules.tcl

read_sdc $::env(SDC)

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
rules_pad
detailed_placement
optimize_mirroring
check_placement -verbose
puts "placed: check_placement clean"

# ----------------------------------------------------------------------------
# Placed timing at SS
# ----------------------------------------------------------------------------
# The constraints carry the 5% derates, so these figures include OCV.
estimate_parasitics -placement

set report $build/reports/3_place_timing.rpt
file mkdir [file dirname $report]
report_checks -corner ss -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_wns -max >> $report
report_tns -max >> $report

# The timer's own figures are in seconds.
set unpadded [rules_count_unpadded]
set wns      [expr {1e12 * min(0, [sta::worst_slack_cmd max])}]
set tns      [expr {1e12 * [sta::total_negative_slack_cmd max]}]
puts [format "placed: %d instances, WNS %.1f ps, TNS %.1f ps at SS, %d unpadded cells" \
  [llength [$block getInsts]] $wns $tns $unpadded]
if {$unpadded > 0} {
  error "$unpadded flip-flops or pin-dense cells lack their padding"
}

write_db $build/3_4_dplace.odb
