# ============================================================================
# corners_trunk_short.tcl : Short of two trunk nets inside a check window
# ============================================================================

# One tile of four check windows over the first XON queue's clock gates,
# to keep the case short. The die is 183.6 um high.
proc trunk_drops_edges {low high origin window} {
  if {$high == 183600} {
    return {43890 59850}
  }
  return {59850 75810}
}

# An M6 piece of one trunk net across another's wire, 0.9 um from the
# nearest window edge, drawn before the check reads the design.
rename trunk_drops_corners trunk_drops_corners_as_built
proc trunk_drops_corners {args} {
  set block   [ord::get_db_block]
  set net     [$block findNet {clknet_0_u_verdict_merge.g_xon\[0\].g_entry\[3\].gclk}]
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath [[ord::get_db_tech] findLayer M6] ROUTED
  $encoder addPoint 64800 46992
  $encoder addPoint 65000 46992
  $encoder end
  trunk_drops_corners_as_built {*}$args
}
