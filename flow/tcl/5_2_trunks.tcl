# ============================================================================
# 5_2_trunks.tcl : clock trunk nets alone on M6 and M7
# ============================================================================

set build    $::env(BUILD)
set flow_tcl [file dirname [file normalize [info script]]]
source $flow_tcl/rules.tcl
source $flow_tcl/trunk_drops.tcl
set_thread_count $::env(THREADS)

# The pillar masters have no Liberty view, and the router needs none.
read_db $build/5_2_pillars.odb

# bad input of a test case, applied in memory
if {[info exists ::env(TRUNKS_PATCH)]} {
  source $::env(TRUNKS_PATCH)
}

set violations [trunk_drops_route_trunks $build/reports/5_2_trunks_drc.rpt]
trunk_drops_trunks_clean $violations $build/reports/5_2_trunks_drc.rpt
write_db $build/5_2_trunks.odb
