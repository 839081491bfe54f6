# ============================================================================
# 5_2_corners.tcl : corner spacing between regular nets and trunk wires
# ============================================================================

set build    $::env(BUILD)
set flow_tcl [file dirname [file normalize [info script]]]
source $flow_tcl/rules.tcl
source $flow_tcl/trunk_drops.tcl
set_thread_count $::env(THREADS)

# bad input of a test case, applied in memory
if {[info exists ::env(CORNERS_PATCH)]} {
  source $::env(CORNERS_PATCH)
}

# The router's check runs on the restored database, with the stacks drawn
# and the trunk nets ordinary nets again (trunk drops, corner spacing). It
# runs in tiles to bound its memory.
read_db $build/5_2_restored.odb
lassign [trunk_drops_corners $build/reports/5_2_corners_before.rpt $build/reports/5_2_corners_classes.txt] unmended region
puts "route: $unmended markers of the router's check not mended"
write_db $build/5_2_route.odb
set handle [open $build/reports/5_2_corners_region.txt w]
puts $handle $region
close $handle
