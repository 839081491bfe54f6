# ============================================================================
# trunks_boxed_pad.tcl : trunk pad boxed in by two other nets' pads
# ============================================================================

# Only the trunk nets of the first XON queue's clock gates are routed, to
# keep the case short.
set window {61000 44500 69000 48500}

rename trunk_drops_pillared trunk_drops_pillared_as_built
proc trunk_drops_pillared {block} {
  lassign $::window x1 y1 x2 y2
  set kept {}
  dict for {name net} [trunk_drops_pillared_as_built $block] {
    set inside [expr {[llength [$net getBTerms]] == 0}]
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      if {[$box xMin] < $x1 || [$box xMax] > $x2 || [$box yMin] < $y1 || [$box yMax] > $y2} {
        set inside 0
      }
    }
    if {$inside} {
      dict set kept $name $net
    }
  }
  return $kept
}

# Two pillar cells move so that their pads stand 48 nm on each side of the
# A pad of clkbuf_1_1__f_..g_entry[0] (x 67.851, y 46.864 um), on its M6
# track. The M7 track in that pad is reserved. Each pad keeps the
# planner's clearance to the others, but the planner would not leave the
# middle pad without a way up, so the cells move after planning.
proc move_pillar {name dx dy} {
  set inst [[ord::get_db_block] findInst $name]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
  $inst setPlacementStatus FIRM
}
move_pillar {clkbuf_0_u_verdict_merge.g_xon\[0\].g_entry\[1\].gclk} 2636 0
move_pillar {clkbuf_1_1__f_u_verdict_merge.g_xon\[0\].g_entry\[3\].gclk} 2602 832
