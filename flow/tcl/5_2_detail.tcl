# ============================================================================
# 5_2_detail.tcl : detailed route of every net
# ============================================================================

set build    $::env(BUILD)
set flow_tcl [file dirname [file normalize [info script]]]
source $flow_tcl/rules.tcl
source $flow_tcl/trunk_drops.tcl
set_thread_count $::env(THREADS)

# The trunk wires of the pass before are held as they are. The reserved
# M6 and M7 tracks are routing obstructions since the floorplan.
read_db $build/5_2_trunks.odb
trunk_drops_hold
set_routing_layers -signal M2-M7
detailed_route \
  -output_drc           $build/reports/5_2_route_drc.rpt \
  -droute_end_iter      64 \
  -verbose              1

puts "route: [detailed_route_num_drvs] violations after detailed route"
write_db $build/5_2_detail.odb
