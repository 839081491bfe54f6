# ============================================================================
# 5_2_route.tcl : detailed route on M2 to M7, trunk drops first
# ============================================================================

set build    $::env(BUILD)
set flow_tcl [file dirname [file normalize [info script]]]
source $flow_tcl/rules.tcl
source $flow_tcl/trunk_drops.tcl
file mkdir $build/reports

# ----------------------------------------------------------------------------
# Pillar masters
# ----------------------------------------------------------------------------
# The router reaches a cell's M1 pin only by jogs on M2 to M5. Each planned
# trunk pin is given to it as a pad on M6 over the pin's stack instead, and
# the stacks are drawn into the wiring once every net is routed.
trunk_drops_make_pillars $build/5_1_grt.odb $build/5_2_pillars.odb

# ----------------------------------------------------------------------------
# Trunk pass and full pass
# ----------------------------------------------------------------------------
# The router keeps its settings for the rest of a session, so each pass
# runs in a session of its own.
foreach pass {5_2_trunks 5_2_detail} {
  exec openroad -no_init -exit $flow_tcl/$pass.tcl >@ stdout 2>@ stderr
}

# ----------------------------------------------------------------------------
# Masters back, stacks drawn, corners mended
# ----------------------------------------------------------------------------
trunk_drops_restore $build/5_2_detail.odb $build/5_2_restored.odb
file delete $build/reports/5_2_corners_region.txt
exec openroad -no_init -exit $flow_tcl/5_2_corners.tcl >@ stdout 2>@ stderr

# The mended region is checked again on the written database.
set handle [open $build/reports/5_2_corners_region.txt]
set region [string trim [read $handle]]
close $handle
if {$region ne ""} {
  set_thread_count $::env(THREADS)
  read_db $build/5_2_route.odb
  if {[info exists ::env(CORNERS_PATCH)]} {
    source $::env(CORNERS_PATCH)
  }
  puts "route: [trunk_drops_corners_again $region $build/reports/5_2_corners_before.rpt $build/reports/5_2_corners_after.rpt] markers of the router's check in the mended region"
}
