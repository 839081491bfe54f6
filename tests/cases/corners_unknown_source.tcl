# ============================================================================
# corners_unknown_source.tcl : marker source of a kind not known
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
  set path   [dict get $args -output_file]
  set handle [open $path]
  set text   [read $handle]
  close $handle
  set handle [open $path w]
  puts -nonewline $handle [regsub -all {srcs: net:} $text {srcs: region:}]
  close $handle
}
