# ============================================================================
# 5_2_route.tcl : detailed route on M2 to M7
# ============================================================================

set input_db 5_1_grt.odb
source [file dirname [info script]]/setup.tcl

# The layers are set up with the views (M2 to M7). The reserved M6 and M7
# tracks are routing obstructions since the floorplan.
file mkdir $build/reports
detailed_route \
  -output_drc           $build/reports/5_2_route_drc.rpt \
  -droute_end_iter      64 \
  -verbose              1

set violations [detailed_route_num_drvs]
puts "route: $violations violations after detailed route"

write_db $build/5_2_route.odb
