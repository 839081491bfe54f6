# ============================================================================
# eco_again_new_marker.tcl : a window-edge marker that the first check missed
# ============================================================================

# The routed ECO's second check of its tiles (ECO_RECHECK, applied with
# ECO_CHECK_PATCH) reads the first check's report without its first
# marker, as if that check had not found it. The second check then finds
# it anew at a window edge and must stop the stage.
rename trunk_drops_read_markers trunk_drops_read_markers_as_built
proc trunk_drops_read_markers {report} {
  set markers [trunk_drops_read_markers_as_built $report]
  if {[string match *5_3_eco_corners_\[0-9\].rpt $report]} {
    set index [lsearch -not -index 0 $markers {Corner Spacing}]
    puts "case: [lrange [lindex $markers $index] 0 6] left out of $report"
    set markers [lreplace $markers $index $index]
  }
  return $markers
}
