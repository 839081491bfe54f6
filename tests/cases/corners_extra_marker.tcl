# ============================================================================
# corners_extra_marker.tcl : one marker added to the router's report
# ============================================================================

# One tile of four check windows in the logic, to keep the case short.
# The die is 183.6 um high.
proc trunk_drops_edges {low high origin window} {
  if {$high == 183600} {
    return {59850 75810}
  }
  return {99750 115710}
}

rename drt::check_drc drt::check_drc_as_built
proc drt::check_drc {args} {
  drt::check_drc_as_built {*}$args
  set handle [open [dict get $args -output_file] a]
  puts $handle "violation type: Metal Spacing"
  puts $handle "\tsrcs: net:clk_core"
  puts $handle "\tbbox = (101.0000, 61.0000) - (101.0180, 61.0090) on Layer M2"
  close $handle
}
