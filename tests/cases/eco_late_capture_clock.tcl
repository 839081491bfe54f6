# ============================================================================
# eco_late_capture_clock.tcl : one leaf's routed clock late in every round
# ============================================================================

# The leaf buffer in front of the register that ends the worst hold path at
# FF has its late cell delay doubled, so that every register on its net
# captures about 18 ps later at FF. The patch is applied again in every
# round, to the leaf of the worst endpoint of that round, and the round
# after the last only measures, so hold stays under the margin there and
# the stage must stop. On the trial block of the routed ECO record the
# buffers of each round mended the leaf that it was given, and the stage
# stopped after the last round on four scan hops at -9.0 to -4.2 ps with
# repair_timing's hold buffers (8c70383), and on six at -7.6 to -1.5 ps
# with the stage's own (e204b1e, section 6 of that record). The
# patch changes neither the netlist nor the masters.
set path     [lindex [find_timing_paths -path_delay min -corner ff -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0]
set endpoint [$path pin]
set register [sta::sta_to_db_inst [$endpoint instance]]
set leaf     [[[[$register findITerm CLK] getNet] getFirstOutput] getInst]
set before   [expr {1e12 * [$path slack]}]

set_timing_derate -late 2.0 -cell_delay [get_cells [$leaf getName]]
puts [format "case: leaf %s of %s derated by 2, hold at FF from %+.1f to %+.1f ps" \
  [$leaf getName] [get_full_name $endpoint] $before \
  [expr {1e12 * [sta::worst_slack_cmd min]}]]
