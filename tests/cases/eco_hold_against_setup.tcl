# ============================================================================
# eco_hold_against_setup.tcl : a hold need that no edit can meet
# ============================================================================

# The endpoint of the worst setup path at SS must see its data no earlier
# than 100 ps after the next clock edge, so its hold repair and its setup
# margin cannot both be met. The patch is applied in every round, and the
# stage must stop, naming the endpoint, in the first round that finds no
# edit or after the last round. The path search does not list such an
# endpoint, so the stage must name it from the worst slack.
set path     [lindex [find_timing_paths -path_delay max -corner ss -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0]
set endpoint [$path pin]
set period   [get_property [get_clocks clk_core] period]

set_min_delay [expr {$period + 100}] -to $endpoint
puts [format "case: minimum delay of %.0f ps to %s, hold at FF %+.1f ps" \
  [expr {$period + 100}] [get_full_name $endpoint] [sta::worst_slack -corner ff -min]]
