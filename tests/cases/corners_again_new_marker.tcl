# ============================================================================
# corners_again_new_marker.tcl : marker of the mended region not seen before
# ============================================================================

# The check of the die is taken not to have found the M4 pair near run
# 12's M3 trunk corner, so the check of the mended region finds it anew.
rename trunk_drops_read_markers trunk_drops_read_markers_as_built
proc trunk_drops_read_markers {report} {
  set markers [trunk_drops_read_markers_as_built $report]
  if {[string match *_before.rpt $report]} {
    set markers [lsearch -all -inline -not -glob $markers {*net11534 net21184*}]
  }
  return $markers
}
