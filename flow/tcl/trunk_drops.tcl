# ============================================================================
# trunk_drops.tcl : straight via stacks under clock trunk pins
# ============================================================================

# Sourced after rules.tcl, whose register test, padding and reserved-track
# period it uses.

set trunk_drops_roots {clk_core clk_axi}

# ----------------------------------------------------------------------------
# Stack vias
# ----------------------------------------------------------------------------
# Boxes in nm about the via centre: bottom metal, cut, top metal. The pads
# are drawn longer than the kit's vias along each layer's direction, so
# that a bare stack meets the minimum area of every layer (M2 and M3
# 666 nm2, M4 and M5 2000 nm2, M6 2188 nm2) without a patch wire.
set trunk_drops_vias {
  TRUNK_V12  M1 {-9 -11 9 11}     V1 {-9 -9 9 9}      M2 {-19 -9 19 9}
  TRUNK_V23  M2 {-19 -9 19 9}     V2 {-9 -9 9 9}      M3 {-9 -19 9 19}
  TRUNK_V34  M3 {-9 -19 9 19}     V3 {-9 -12 9 12}    M4 {-42 -12 42 12}
  TRUNK_V45  M4 {-42 -12 42 12}   V4 {-12 -12 12 12}  M5 {-12 -42 12 42}
  TRUNK_V56  M5 {-12 -42 12 42}   V5 {-12 -16 12 16}  M6 {-35 -16 35 16}
}

# Clearance of a stack shape to other shapes: side, end of line, the
# layer's direction, and the width from which a neighbour is wide metal,
# which needs 72 nm (the M5 power straps), and the corner spacing of two
# shapes that face each other diagonally. Two stacks of one net keep the
# same clearance, since the deck spaces a net's own shapes as well: in run
# 7 two loads of one trunk net 54 nm apart broke V4 and V5 spacing.
set trunk_drops_clearance {
  V1  {27 27 H 999 0}
  V2  {33 33 H 999 0}
  V3  {33 33 H 999 0}
  V4  {33 33 H 999 0}
  V5  {33 33 H 999 0}
  M2  {18 32 H 999 20}
  M3  {18 32 V 999 20}
  M4  {25 48 H 25  40}
  M5  {25 48 V 25  40}
  M6  {32 48 H 33  40}
  M7  {32 48 V 33  40}
}

# Reach of the cell moves in each pass: sites along the row, rows up and
# down. A cell still without a spot looks further in the next pass.
set trunk_drops_reach {{20 3} {40 6} {80 9}}

# Bin size of the clearance search, in database units.
set trunk_drops_bin 2000

# Reach of a pad's way up along its M6 track, in database units: three M7
# pitches from the pad centre.
set trunk_drops_access_reach 192

proc trunk_drops_via_defs {block} {
  set tech [[$block getDb] getTech]
  set vias {}
  foreach {name bottom bottom_box cut cut_box top top_box} $::trunk_drops_vias {
    set via [$block findVia $name]
    if {$via eq "NULL"} {
      set via [odb::dbVia_create $block $name]
      foreach {layer box} [list $bottom $bottom_box $cut $cut_box $top $top_box] {
        odb::dbBox_create $via [$tech findLayer $layer] {*}$box
      }
    }
    dict set vias $bottom $via
  }
  return $vias
}

# Shapes of a stack from its bottom layer up to the M6 pad, in die units.
proc trunk_drops_stack {x y bottom} {
  set shapes {}
  set started 0
  foreach {name low low_box cut cut_box high high_box} $::trunk_drops_vias {
    if {$low eq $bottom} {
      set started 1
    }
    if {!$started} {
      continue
    }
    foreach {layer box} [list $low $low_box $cut $cut_box $high $high_box] {
      lassign $box x1 y1 x2 y2
      dict set shapes "$layer $box" [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    }
  }
  dict values $shapes
}

# ----------------------------------------------------------------------------
# Trunk nets and cells
# ----------------------------------------------------------------------------
proc trunk_drops_nets {block} {
  set nets {}
  foreach name $::trunk_drops_roots {
    lappend nets [[$block findBTerm $name] getNet]
  }
  set seen   {}
  set trunks {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set trunk 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[rules_is_register [$inst getMaster]]} {
        set trunk 0
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
    if {$trunk} {
      lappend trunks $net
    }
  }
  return $trunks
}

# Cells in a fixed order, each with its terminals on trunk nets, and the
# trunk ports.
proc trunk_drops_cells {block} {
  set cells {}
  set ports {}
  foreach net [trunk_drops_nets $block] {
    foreach iterm [$net getITerms] {
      dict lappend cells [[$iterm getInst] getName] $iterm
    }
    lappend ports {*}[$net getBTerms]
  }
  list $cells $ports
}

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
proc trunk_drops_to_die {inst x1 y1 x2 y2} {
  set box    [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient in {MY R180}} {
    lassign [list [expr {[$box getDX] - $x2}] [expr {[$box getDX] - $x1}]] x1 x2
  }
  if {$orient in {MX R180}} {
    lassign [list [expr {[$box getDY] - $y2}] [expr {[$box getDY] - $y1}]] y1 y2
  }
  list [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}] [expr {[$box xMin] + $x2}] [expr {[$box yMin] + $y2}]
}

proc trunk_drops_to_master {inst x1 y1 x2 y2} {
  set box    [$inst getBBox]
  set orient [$inst getOrient]
  set x1 [expr {$x1 - [$box xMin]}]
  set x2 [expr {$x2 - [$box xMin]}]
  set y1 [expr {$y1 - [$box yMin]}]
  set y2 [expr {$y2 - [$box yMin]}]
  if {$orient in {MY R180}} {
    lassign [list [expr {[$box getDX] - $x2}] [expr {[$box getDX] - $x1}]] x1 x2
  }
  if {$orient in {MX R180}} {
    lassign [list [expr {[$box getDY] - $y2}] [expr {[$box getDY] - $y1}]] y1 y2
  }
  list $x1 $y1 $x2 $y2
}

proc trunk_drops_pin_boxes {iterm} {
  set inst  [$iterm getInst]
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes [list [[$box getTechLayer] getName] \
        {*}[trunk_drops_to_die $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
  return $boxes
}

# M6 track origin, pitch and the reserved tracks, whose positions the pads
# must leave free, then the M7 track origin and pitch.
proc trunk_drops_m6_tracks {block} {
  set tech  [[$block getDb] getTech]
  set layer [$tech findLayer M6]
  lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count step
  set reserved {}
  for {set index 0} {$index < $count} {incr index $::rules_reserved_every} {
    dict set reserved [expr {$origin + $index * $step}] 1
  }
  lassign [[$block findTrackGrid [$tech findLayer M7]] getGridPatternX 0] m7_origin m7_count m7_step
  list $origin $step $reserved $m7_origin $m7_step
}

# ----------------------------------------------------------------------------
# Clearance search
# ----------------------------------------------------------------------------
# Shapes that a stack must keep clear of, binned by layer and square. A
# shape owned by the stack's own net is passed over except on V1 and M2,
# where a pin's own cuts and M2 would merge with the pad into a shape that
# is not a rectangle. trunk_drops_clear passes over the stack's own net
# for the owner kinds in passed, NET unless given.
proc trunk_drops_add {box owner} {
  lassign $box layer x1 y1 x2 y2
  set keys {}
  for {set i [expr {$x1 / $::trunk_drops_bin}]} {$i <= $x2 / $::trunk_drops_bin} {incr i} {
    for {set j [expr {$y1 / $::trunk_drops_bin}]} {$j <= $y2 / $::trunk_drops_bin} {incr j} {
      lappend ::trunk_drops_bins($layer,$i,$j) [list $box $owner]
      lappend keys $layer,$i,$j
    }
  }
  return $keys
}

proc trunk_drops_take_back {keys} {
  foreach key [lreverse $keys] {
    set ::trunk_drops_bins($key) [lrange $::trunk_drops_bins($key) 0 end-1]
  }
}

proc trunk_drops_conflict {shape other} {
  lassign $shape layer x1 y1 x2 y2
  lassign $other other_layer ox1 oy1 ox2 oy2
  lassign [dict get $::trunk_drops_clearance $layer] side tip direction wide corner
  if {min($ox2 - $ox1, $oy2 - $oy1) >= $wide} {
    set side 72
    set tip  [expr {max($tip, 72)}]
  }
  if {$direction eq "H"} {
    lassign [list $tip $side] gap_x gap_y
  } else {
    lassign [list $side $tip] gap_x gap_y
  }
  if {$x1 - $gap_x < $ox2 && $ox1 - $gap_x < $x2 && $y1 - $gap_y < $oy2 && $oy1 - $gap_y < $y2} {
    return 1
  }

  # In run 7, pads on neighbouring M6 tracks 38 nm apart broke corner spacing.
  set dx [expr {max($ox1 - $x2, $x1 - $ox2)}]
  set dy [expr {max($oy1 - $y2, $y1 - $oy2)}]
  expr {$dx >= 0 && $dy >= 0 && $dx < $corner && $dy < $corner}
}

proc trunk_drops_clear {shapes net_name {ignore {}} {passed NET}} {
  foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2
    if {![dict exists $::trunk_drops_clearance $layer]} {
      continue
    }
    for {set i [expr {($x1 - 72) / $::trunk_drops_bin}]} {$i <= ($x2 + 72) / $::trunk_drops_bin} {incr i} {
      for {set j [expr {($y1 - 72) / $::trunk_drops_bin}]} {$j <= ($y2 + 72) / $::trunk_drops_bin} {incr j} {
        if {![info exists ::trunk_drops_bins($layer,$i,$j)]} {
          continue
        }
        foreach item $::trunk_drops_bins($layer,$i,$j) {
          lassign $item box owner
          lassign $owner kind owner_net owner_inst
          if {$kind in $passed && $owner_net eq $net_name && $layer ni {V1 M2}} {
            continue
          }
          if {$owner_inst ne "" && [dict exists $ignore $owner_inst]} {
            continue
          }
          if {[trunk_drops_conflict $shape $box]} {
            return 0
          }
        }
      }
    }
  }
  return 1
}

# The router leaves a pad by a V6 via on a free M7 track, in the pad or at
# the end of a short M6 run along the pad's track. Other nets' pads at the
# bare end spacing on both sides can leave it none, and the trunk pass
# then ends on a Short through a neighbour's pad (the case
# trunks_boxed_pad.tcl). A pad has a way up when a via on an M7 track
# within reach, with the run from the pad, keeps clear of every other
# net's shape.
proc trunk_drops_access {x y net tracks ignore} {
  lassign [lrange $tracks 3 4] m7_origin m7_step
  set reach $::trunk_drops_access_reach
  set first [expr {$m7_origin + $m7_step * int(ceil(double($x - $reach - $m7_origin) / $m7_step))}]
  for {set track $first} {$track <= $x + $reach} {incr track $m7_step} {
    set run [list M6 [expr {min($x - 35, $track - 27)}] [expr {$y - 16}] [expr {max($x + 35, $track + 27)}] [expr {$y + 16}]]
    set via [list M7 [expr {$track - 16}] [expr {$y - 27}] [expr {$track + 16}] [expr {$y + 27}]]
    if {[trunk_drops_clear [list $run $via] $net $ignore {NET STACK}]} {
      return 1
    }
  }
  return 0
}

# Whether a pad just added to the bins, and every other net's pad on its
# own track and the tracks next to it, still has a way up.
proc trunk_drops_open {x y net tracks ignore} {
  if {![trunk_drops_access $x $y $net $tracks $ignore]} {
    return 0
  }
  set near [expr {$::trunk_drops_access_reach + 200}]
  set pads {}
  for {set i [expr {($x - $near) / $::trunk_drops_bin}]} {$i <= ($x + $near) / $::trunk_drops_bin} {incr i} {
    for {set j [expr {($y - 64) / $::trunk_drops_bin}]} {$j <= ($y + 64) / $::trunk_drops_bin} {incr j} {
      if {![info exists ::trunk_drops_bins(M6,$i,$j)]} {
        continue
      }
      foreach item $::trunk_drops_bins(M6,$i,$j) {
        lassign $item box owner
        lassign $box layer x1 y1 x2 y2
        lassign $owner kind owner_net
        set px [expr {($x1 + $x2) / 2}]
        set py [expr {($y1 + $y2) / 2}]
        if {$kind eq "STACK" && $owner_net ne $net && abs($px - $x) <= $near && abs($py - $y) <= 64} {
          dict set pads [list $px $py] $owner_net
        }
      }
    }
  }
  dict for {pad owner_net} $pads {
    if {![trunk_drops_access {*}$pad $owner_net $tracks $ignore]} {
      return 0
    }
  }
  return 1
}

# Pin and obstruction shapes of a cell on V1 to M6, pins owned by their net.
proc trunk_drops_cell_shapes {inst} {
  set master [$inst getMaster]
  set name   [$master getName]
  if {![info exists ::trunk_drops_masters($name)]} {
    set shapes {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] in {V1 M2 M3 M4 M5 M6}} {
            lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    foreach box [$master getObstructions] {
      if {[[$box getTechLayer] getName] in {V1 M2 M3 M4 M5 M6}} {
        lappend shapes [list {} [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set ::trunk_drops_masters($name) $shapes
  }
  set result {}
  foreach shape $::trunk_drops_masters($name) {
    lassign $shape mterm layer x1 y1 x2 y2
    set owner [list CELL {} [$inst getName]]
    if {$mterm ne "" && [[$inst findITerm $mterm] getNet] ne "NULL"} {
      set owner [list NET [[[$inst findITerm $mterm] getNet] getName] [$inst getName]]
    }
    lappend result [list [list $layer {*}[trunk_drops_to_die $inst $x1 $y1 $x2 $y2]] $owner]
  }
  return $result
}

# Power wires and vias, routing obstructions, ports, and the cells within
# two bins of a trunk cell. M7 is kept for the pads' ways up.
proc trunk_drops_obstacles {block cells} {
  array unset ::trunk_drops_bins
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          lassign [$sbox getViaXY] x y
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          foreach box [$via getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer in {M2 M3 M4 M5 M6 M7}} {
              trunk_drops_add [list $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]] {POWER {} {}}
            }
          }
        } elseif {[[$sbox getTechLayer] getName] in {M2 M3 M4 M5 M6 M7}} {
          trunk_drops_add [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] {POWER {} {}}
        }
      }
    }
  }

  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] in {M2 M3 M4 M5 M6 M7}} {
      trunk_drops_add [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {BLOCKAGE {} {}}
    }
  }

  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] in {M2 M3 M4 M5 M6}} {
          trunk_drops_add [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [list NET [[$bterm getNet] getName] {}]
        }
      }
    }
  }

  set near {}
  dict for {name iterms} $cells {
    set box [[[lindex $iterms 0] getInst] getBBox]
    for {set i [expr {[$box xMin] / $::trunk_drops_bin - 2}]} {$i <= [$box xMax] / $::trunk_drops_bin + 2} {incr i} {
      for {set j [expr {[$box yMin] / $::trunk_drops_bin - 2}]} {$j <= [$box yMax] / $::trunk_drops_bin + 2} {incr j} {
        dict set near $i,$j 1
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {![dict exists $near [expr {[$box xMin] / $::trunk_drops_bin}],[expr {[$box yMin] / $::trunk_drops_bin}]]} {
      continue
    }
    foreach item [trunk_drops_cell_shapes $inst] {
      trunk_drops_add {*}$item
    }
  }
}

# ----------------------------------------------------------------------------
# Stack positions
# ----------------------------------------------------------------------------
# A stack stands on an M1 bar 18 nm wide or on an M2 pin, with its M6 pad
# on a free M6 track. M3 and M5 tracks never share an x, nor M2 and M4 a
# y, so the pads below M6 are off the track grid, and the router keeps its
# own wires clear of them. The M2 pad keeps 43 nm from the row edges,
# where the M2 rails run.
proc trunk_drops_candidates {iterm tracks} {
  lassign $tracks origin step reserved
  set row [[$iterm getInst] getBBox]
  set candidates {}
  foreach box [trunk_drops_pin_boxes $iterm] {
    lassign $box layer x1 y1 x2 y2
    if {$layer eq "M1" && $x2 - $x1 == 18 && $y2 - $y1 >= 40} {
      set xs   [list [expr {($x1 + $x2) / 2}]]
      set low  [expr {max($y1 + 11, [$row yMin] + 43)}]
      set high [expr {min($y2 - 11, [$row yMax] - 43)}]
    } elseif {$layer eq "M2" && $y2 - $y1 == 18} {
      set xs {}
      for {set x [expr {$x1 + 19}]} {$x <= $x2 - 19} {incr x 9} {
        lappend xs $x
      }
      set low  [expr {($y1 + $y2) / 2}]
      set high $low
    } else {
      continue
    }
    set centre_x [expr {($x1 + $x2) / 2.0}]
    set centre_y [expr {($y1 + $y2) / 2.0}]
    for {set y [expr {$origin + $step * int(ceil(double($low - $origin) / $step))}]} {$y <= $high} {incr y $step} {
      if {[dict exists $reserved $y]} {
        continue
      }
      foreach x $xs {
        lappend candidates [list [expr {abs($y - $centre_y) + abs($x - $centre_x)}] $x $y $layer]
      }
    }
  }
  lsort -real -index 0 $candidates
}

# A port on M5 takes V5 from a free M6 track, its M5 pad overlapping the pin.
proc trunk_drops_port_candidates {block bterm tracks} {
  lassign $tracks origin step reserved
  set die [$block getDieArea]
  set candidates {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M5"} {
        continue
      }
      set x    [expr {([$box xMin] + [$box xMax]) / 2}]
      set low  [expr {max([$box yMin] - 42, [$die yMin] + 42)}]
      set high [expr {min([$box yMax] + 42, [$die yMax] - 42)}]
      for {set y [expr {$origin + $step * int(ceil(double($low - $origin) / $step))}]} {$y <= $high} {incr y $step} {
        if {![dict exists $reserved $y]} {
          lappend candidates [list $x $y]
        }
      }
    }
  }
  return $candidates
}

# Stacks for every trunk terminal of one cell, kept in the bins; nothing
# when one terminal has none. A clear stack that would leave its own pad
# or a neighbour's without a way up gives way to the next candidate, on
# another track or at another place along the pin.
proc trunk_drops_place_cell {iterms tracks {ignore {}}} {
  set stacks {}
  set keys   {}
  foreach iterm $iterms {
    set net    [[$iterm getNet] getName]
    set chosen {}
    foreach candidate [trunk_drops_candidates $iterm $tracks] {
      lassign $candidate score x y bottom
      set shapes {}
      foreach shape [trunk_drops_stack $x $y $bottom] {
        # A stack on an M2 pin merges with it.
        if {$bottom ne "M2" || [lindex $shape 0] ne "M2"} {
          lappend shapes $shape
        }
      }
      if {![trunk_drops_clear $shapes $net $ignore]} {
        continue
      }
      set added {}
      foreach shape $shapes {
        lappend added {*}[trunk_drops_add $shape [list STACK $net {}]]
      }
      if {[trunk_drops_open $x $y $net $tracks $ignore]} {
        set chosen [list $x $y $bottom]
        lappend keys {*}$added
        break
      }
      trunk_drops_take_back $added
      incr ::trunk_drops_given_up
    }
    if {$chosen eq ""} {
      trunk_drops_take_back $keys
      return {}
    }
    lappend stacks [list $iterm {*}$chosen]
  }
  return $stacks
}

proc trunk_drops_plan {block} {
  set ::trunk_drops_given_up 0
  lassign [trunk_drops_cells $block] cells ports
  trunk_drops_obstacles $block $cells
  set tracks [trunk_drops_m6_tracks $block]
  set plan   {}
  set missed {}
  dict for {name iterms} $cells {
    set stacks [trunk_drops_place_cell $iterms $tracks]
    if {$stacks ne ""} {
      lappend plan {*}$stacks
      continue
    }
    # Terminal by terminal, so that one bad pin keeps the others' stacks.
    foreach iterm $iterms {
      set stacks [trunk_drops_place_cell [list $iterm] $tracks]
      if {$stacks eq ""} {
        lappend missed "$name/[[$iterm getMTerm] getName]"
      } else {
        lappend plan {*}$stacks
      }
    }
  }
  foreach bterm $ports {
    set net    [[$bterm getNet] getName]
    set chosen {}
    foreach candidate [trunk_drops_port_candidates $block $bterm $tracks] {
      lassign $candidate x y
      if {![trunk_drops_clear [trunk_drops_stack $x $y M5] $net]} {
        continue
      }
      set added {}
      foreach shape [trunk_drops_stack $x $y M5] {
        lappend added {*}[trunk_drops_add $shape [list STACK $net {}]]
      }
      if {[trunk_drops_open $x $y $net $tracks {}]} {
        set chosen [list $bterm $x $y M5]
        break
      }
      trunk_drops_take_back $added
      incr ::trunk_drops_given_up
    }
    if {$chosen eq ""} {
      lappend missed [$bterm getName]
      continue
    }
    lappend plan $chosen
  }
  list $plan $missed
}

# ----------------------------------------------------------------------------
# Cell moves, before global route
# ----------------------------------------------------------------------------
# Legalization pads both neighbours, so two padded cells stand two sites
# apart. Returns whether inst fits at x y and, when placed over movable
# cells (forced), the cells that legalization will push aside.
proc trunk_drops_fits {rows cells inst x y forced trunk} {
  set master [$inst getMaster]
  set width  [$master getWidth]
  set inside 0
  if {[dict exists $rows $y]} {
    foreach segment [dict get $rows $y] {
      lassign $segment row_min row_max orient site
      if {$x >= $row_min && $x + $width <= $row_max} {
        set inside 1
        break
      }
    }
  }
  if {!$inside} {
    return {0 {}}
  }
  if {![dict exists $cells $y]} {
    return {1 {}}
  }
  set padded  [expr {[lsearch -exact $::trunk_drops_padded [$master getName]] >= 0}]
  set pushed {}
  foreach cell [dict get $cells $y] {
    lassign $cell x1 x2 other name fixed
    if {$name eq [$inst getName]} {
      continue
    }
    set gap [expr {($padded + $other) * $site}]
    if {$x - $gap < $x2 && $x1 < $x + $width + $gap} {
      if {!$forced || $fixed || [dict exists $trunk $name]} {
        return {0 {}}
      }
      dict set pushed $name 1
    }
  }
  list 1 $pushed
}

# A trunk cell with a terminal that has no clear stack moves to the
# nearest spot within reach where all its terminals have one: a free spot
# first, else one whose movable neighbours legalization will push aside.
# Trunk cells are then FIRM, so that later legalization keeps them, and
# the stacks are planned again after each pass.
proc trunk_drops_place {} {
  set block [ord::get_db_block]
  set ::trunk_drops_padded [rules_padded_masters]
  rules_pad
  for {set pass 1} {$pass <= [llength $::trunk_drops_reach]} {incr pass} {
    lassign [trunk_drops_cells $block] trunk_cells ports
    dict for {name iterms} $trunk_cells {
      [[lindex $iterms 0] getInst] setPlacementStatus PLACED
    }
    trunk_drops_obstacles $block $trunk_cells
    set tracks [trunk_drops_m6_tracks $block]

    # row segments and cells by row
    set rows {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
    }
    set row_height [[[lindex [$block getRows] 0] getBBox] dy]
    set cells {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      set box    [$inst getBBox]
      set padded [expr {[lsearch -exact $::trunk_drops_padded [$master getName]] >= 0}]
      set fixed  [expr {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} || [$master getType] eq "CORE_WELLTAP"}]
      dict lappend cells [$box yMin] [list [$box xMin] [$box xMax] $padded [$inst getName] $fixed]
    }

    # moves, nearest first
    lassign [lindex $::trunk_drops_reach [expr {$pass - 1}]] reach_sites reach_rows
    set moves {}
    for {set dy -$reach_rows} {$dy <= $reach_rows} {incr dy} {
      for {set dx -$reach_sites} {$dx <= $reach_sites} {incr dx} {
        if {$dx != 0 || $dy != 0} {
          lappend moves [list [expr {abs($dx) + 4 * abs($dy)}] $dx $dy]
        }
      }
    }
    set moves [lsort -integer -index 0 $moves]

    # cells without a clear stack
    set moved  0
    set forced 0
    set stuck  {}
    dict for {name iterms} $trunk_cells {
      if {[trunk_drops_place_cell $iterms $tracks] ne ""} {
        continue
      }
      set inst   [[lindex $iterms 0] getInst]
      set x0     [[$inst getBBox] xMin]
      set y0     [[$inst getBBox] yMin]
      set orient [$inst getOrient]
      set site   [lindex [dict get $rows $y0] 0 3]
      set done   0
      foreach occupied {0 1} {
        foreach move $moves {
          lassign $move cost dx dy
          set x [expr {$x0 + $dx * $site}]
          set y [expr {$y0 + $dy * $row_height}]
          lassign [trunk_drops_fits $rows $cells $inst $x $y $occupied $trunk_cells] fits pushed
          if {!$fits} {
            continue
          }
          $inst setOrient [lindex [dict get $rows $y] 0 2]
          $inst setLocation $x $y
          set keys {}
          foreach item [trunk_drops_cell_shapes $inst] {
            lappend keys {*}[trunk_drops_add {*}$item]
          }
          if {[trunk_drops_place_cell $iterms $tracks $pushed] ne ""} {
            dict lappend cells $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] 1 $name 1]
            incr moved
            incr forced $occupied
            set done 1
            break
          }
          trunk_drops_take_back $keys
          $inst setOrient $orient
          $inst setLocation $x0 $y0
        }
        if {$done} {
          break
        }
      }
      if {!$done} {
        lappend stuck $name
      }
    }
    dict for {name iterms} $trunk_cells {
      [[lindex $iterms 0] getInst] setPlacementStatus FIRM
    }
    puts "trunk drops: pass $pass, $moved trunk cells moved ($forced into occupied spots), [llength $stuck] without a spot"

    # legalization and a fresh plan
    detailed_placement
    lassign [trunk_drops_plan $block] plan missed
    puts "trunk drops: [llength $plan] stacks planned, [llength $missed] terminals without one $missed"
    if {[llength $missed] == 0} {
      break
    }
  }
  check_placement
  llength $missed
}

# ----------------------------------------------------------------------------
# Pillar masters, between global and detailed route
# ----------------------------------------------------------------------------
# The router reaches an M1 pin only by jogs, since its vias sit on track
# crossings. Each cell with planned stacks therefore gets a master of its
# own whose trunk pins are just the M6 pads, with the stacks and the old
# pin shapes as obstructions, so that the router connects on M6 and keeps
# every other net clear of the stacks. A trunk port gets a temporary M6
# pin in place of its M5 one. The router's guides of the trunk nets are
# moved to M6 and M7, where it would otherwise drop to M4 and M5 near the
# pins. This is done in a database of its own, because swapping a master
# that has no Liberty view into the timer's database crashes it.
proc trunk_drops_make_pillars {input output} {
  set db    [odb::dbDatabase_create]
  odb::read_db $db $input
  set block [[$db getChip] getBlock]
  set tech  [$db getTech]
  lassign [trunk_drops_plan $block] plan missed
  trunk_drops_via_defs $block
  set lib [odb::dbLib_create $db trunk_drop_pillars $tech ,]

  set by_cell {}
  foreach entry $plan {
    lassign $entry term x y bottom
    if {[string match *dbBTerm $term]} {
      trunk_drops_port_pillar $block $term $x $y
    } else {
      dict set by_cell [[$term getInst] getName] [[$term getMTerm] getName] [list $x $y $bottom]
    }
  }

  # Cells of one master with their stacks at the same place in the
  # master share a pillar master.
  set pillars {}
  dict for {name stacks} $by_cell {
    set inst   [$block findInst $name]
    set master [$inst getMaster]
    set key    [list [$master getName]]
    dict for {mterm_name stack} $stacks {
      lassign $stack x y bottom
      lappend key $mterm_name {*}[lrange [trunk_drops_to_master $inst $x $y $x $y] 0 1] $bottom
    }
    if {![dict exists $pillars $key]} {
      dict set pillars $key [trunk_drops_pillar $lib $inst $stacks "[$master getName]_PILLAR[expr {[dict size $pillars] + 1}]"]
    }
    odb::dbStringProperty_create $inst trunk_drops [list [$master getName] $stacks]
    $inst swapMaster [dict get $pillars $key]
  }

  set lifted [trunk_drops_lift_guides $block]
  odb::write_db $db $output
  odb::dbDatabase_destroy $db
  puts "trunk drops: [llength $plan] stacks on [dict size $by_cell] cells of [dict size $pillars] pillar masters, $lifted guides lifted,\
        $::trunk_drops_given_up clear stacks given up for a pad's way up, [llength $missed] terminals without a stack $missed"
  llength $missed
}

proc trunk_drops_pillar {lib inst stacks name} {
  set tech   [[$lib getDb] getTech]
  set master [$inst getMaster]
  set pillar [odb::dbMaster_create $lib $name]
  $pillar setWidth  [$master getWidth]
  $pillar setHeight [$master getHeight]
  $pillar setType   [$master getType]
  $pillar setSite   [$master getSite]
  $pillar setSymmetryX
  $pillar setSymmetryY
  foreach box [$master getObstructions] {
    odb::dbBox_create $pillar [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  foreach mterm [$master getMTerms] {
    set mpin    [odb::dbMPin_create [odb::dbMTerm_create $pillar [$mterm getName] [$mterm getIoType] [$mterm getSigType] [$mterm getShape]]]
    set stacked [dict exists $stacks [$mterm getName]]
    foreach source [$mterm getMPins] {
      foreach box [$source getGeometry] {
        odb::dbBox_create [expr {$stacked ? $pillar : $mpin}] [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
    if {!$stacked} {
      continue
    }
    foreach shape [trunk_drops_stack {*}[dict get $stacks [$mterm getName]]] {
      lassign $shape layer x1 y1 x2 y2
      odb::dbBox_create [expr {$layer eq "M6" ? $mpin : $pillar}] [$tech findLayer $layer] \
        {*}[trunk_drops_to_master $inst $x1 $y1 $x2 $y2]
    }
  }
  $pillar setFrozen
  return $pillar
}

proc trunk_drops_port_pillar {block bterm x y} {
  set saved {}
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lappend saved [list [$bpin getPlacementStatus] $boxes]
    odb::dbBPin_destroy $bpin
  }
  odb::dbStringProperty_create $bterm trunk_drops [list $saved $x $y]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[[$block getDb] getTech] findLayer M6] \
    [expr {$x - 35}] [expr {$y - 16}] [expr {$x + 35}] [expr {$y + 16}]
  $bpin setPlacementStatus PLACED
}

# Guides below M6 of the trunk nets go to M6 (wider than tall), M7 (taller
# than wide) or both.
proc trunk_drops_lift_guides {block} {
  set tech   [[$block getDb] getTech]
  set lifted 0
  foreach net [trunk_drops_nets $block] {
    set kept {}
    set low  {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[[$guide getLayer] getRoutingLevel] >= 6} {
        dict set kept "[[$guide getLayer] getName] $key" 1
      } else {
        lappend low $key
        odb::dbGuide_destroy $guide
      }
    }
    foreach key $low {
      lassign $key x1 y1 x2 y2
      set layers {}
      if {$x2 - $x1 >= $y2 - $y1} {
        lappend layers M6
      }
      if {$y2 - $y1 >= $x2 - $x1} {
        lappend layers M7
      }
      foreach name $layers {
        if {[dict exists $kept "$name $key"]} {
          continue
        }
        dict set kept "$name $key" 1
        set layer [$tech findLayer $name]
        set rect  [odb::Rect]
        $rect init $x1 $y1 $x2 $y2
        odb::dbGuide_create $net $layer $layer $rect 0
        incr lifted
      }
    }
  }
  return $lifted
}

# ----------------------------------------------------------------------------
# Trunk pass of the detailed router
# ----------------------------------------------------------------------------
# The trunk nets whose terminals all stand on pillars are routed first and
# alone, on M6 and M7 only: the other signal nets are special for this
# pass and their guides are held aside. detailed_route keeps its settings
# for the session, so the full pass must run in a session of its own.
proc trunk_drops_pillared {block} {
  set trunks {}
  foreach net [trunk_drops_nets $block] {
    set pillared 1
    foreach iterm [$net getITerms] {
      set property [odb::dbStringProperty_find [$iterm getInst] trunk_drops]
      if {$property eq "NULL" || ![dict exists [lindex [$property getValue] 1] [[$iterm getMTerm] getName]]} {
        set pillared 0
      }
    }
    foreach bterm [$net getBTerms] {
      if {[odb::dbStringProperty_find $bterm trunk_drops] eq "NULL"} {
        set pillared 0
      }
    }
    if {$pillared} {
      dict set trunks [$net getName] $net
    }
  }
  return $trunks
}

proc trunk_drops_route_trunks {report} {
  set block  [ord::get_db_block]
  set trunks [trunk_drops_pillared $block]

  set others {}
  set guides {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [dict exists $trunks [$net getName]]} {
      continue
    }
    $net setSpecial
    lappend others $net
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list $net [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
      odb::dbGuide_destroy $guide
    }
  }

  set lowest  [$block getMinRoutingLayer]
  set highest [$block getMaxRoutingLayer]
  set_routing_layers -signal M6-M7
  detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
  set violations [detailed_route_num_drvs]

  $block setMinRoutingLayer $lowest
  $block setMaxRoutingLayer $highest
  foreach net $others {
    $net clearSpecial
  }
  foreach guide $guides {
    lassign $guide net layer via_layer x1 y1 x2 y2 congested
    set rect [odb::Rect]
    $rect init $x1 $y1 $x2 $y2
    odb::dbGuide_create $net $layer $via_layer $rect $congested
  }
  puts "trunk drops: [dict size $trunks] trunk nets routed on M6 and M7, $violations violations"
  return $violations
}

# The full pass holds the trunk wiring as special wiring, which it neither
# checks nor repairs, so a violation left by the trunk pass would reach
# sign-off. Each one in the pass's report is printed, and any stops the
# stage before the trunk database is written.
proc trunk_drops_trunks_clean {violations report} {
  set markers [trunk_drops_read_markers $report]
  foreach marker $markers {
    puts "trunk drops: violation of the trunk pass, [trunk_drops_marker_line $marker]"
  }
  if {$violations > 0 || [llength $markers] > 0} {
    error "trunk drops: the trunk pass ended with $violations violations, [llength $markers] in $report"
  }
}

# ----------------------------------------------------------------------------
# Trunk wires held through the full pass
# ----------------------------------------------------------------------------
# The full pass rips up a routed trunk net where a neighbour needs room,
# and then stops (DRT-1231), because it made no access points for the pins
# of nets that were routed already. Each routed trunk net is therefore
# special for the full pass, with a copy of its wiring as special wiring,
# which the router keeps clear of and leaves alone. The wiring itself is
# detached from the net, because the router deletes a special net's
# wiring, and is attached again afterwards. The guides go, since the
# router reads the guides of special nets too.
proc trunk_drops_hold {} {
  set block [ord::get_db_block]
  set held  0
  dict for {name net} [trunk_drops_pillared $block] {
    if {[$net getWire] eq "NULL"} {
      error "trunk drops: $name has no wiring after the trunk pass"
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $piece]} {
        set shape [odb::dbWirePathShape_shape_get $piece]
        if {[$shape isVia]} {
          set point [odb::dbWirePathShape_point_get $piece]
          set via   [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach iterm [$net getITerms] {
      $iterm clearPrefAccessPoints
    }
    set wire [$net getWire]
    $wire detach
    $net setSpecial
    odb::dbIntProperty_create $net trunk_drops_held [$wire getId]
    incr held
  }
  puts "trunk drops: $held routed trunk nets held as special wiring"
  return $held
}

# ----------------------------------------------------------------------------
# Original masters and ports back, after detailed route
# ----------------------------------------------------------------------------
# Each stack is written into its net's wiring as a branch from the
# router's M6 point on the pad, so that extraction sees one connected net.
# A stack written as a path of its own was extracted as an open.
proc trunk_drops_restore {input output} {
  set db    [odb::dbDatabase_create]
  odb::read_db $db $input
  set block [[$db getChip] getBlock]
  set tech  [$db getTech]
  set vias  [trunk_drops_via_defs $block]
  set stacks 0

  foreach net [$block getNets] {
    set property [odb::dbIntProperty_find $net trunk_drops_held]
    if {$property eq "NULL"} {
      continue
    }
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      error "trunk drops: the full pass routed the held net [$net getName]"
    }
    set wire [odb::dbWire_getWire $block [$property getValue]]
    if {$wire eq "NULL" || [$wire getNet] ne "NULL"} {
      error "trunk drops: the held wiring of [$net getName] is gone"
    }
    $wire attach $net
    odb::dbProperty_destroy $property
  }

  foreach inst [$block getInsts] {
    set property [odb::dbStringProperty_find $inst trunk_drops]
    if {$property eq "NULL"} {
      continue
    }
    lassign [$property getValue] master_name cell_stacks
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
    $inst swapMaster [$db findMaster $master_name]
    odb::dbProperty_destroy $property
    dict for {mterm_name stack} $cell_stacks {
      trunk_drops_write_stack $vias [[$inst findITerm $mterm_name] getNet] {*}$stack
      incr stacks
    }
  }

  foreach bterm [$block getBTerms] {
    set property [odb::dbStringProperty_find $bterm trunk_drops]
    if {$property eq "NULL"} {
      continue
    }
    lassign [$property getValue] saved x y
    odb::dbProperty_destroy $property
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    foreach pin $saved {
      lassign $pin status boxes
      set bpin [odb::dbBPin_create $bterm]
      foreach box $boxes {
        lassign $box layer x1 y1 x2 y2
        odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
      }
      $bpin setPlacementStatus $status
    }
    trunk_drops_write_stack $vias [$bterm getNet] $x $y M5
    incr stacks
  }

  set lib [$db findLib trunk_drop_pillars]
  foreach pillar [$lib getMasters] {
    odb::dbMaster_destroy $pillar
  }
  odb::dbLib_destroy $lib
  odb::write_db $db $output
  odb::dbDatabase_destroy $db
  puts "trunk drops: $stacks stacks written"
  return $stacks
}

proc trunk_drops_write_stack {vias net x y bottom} {
  if {[$net getWire] eq "NULL"} {
    error "trunk drops: [$net getName] has no wiring to its stack at $x $y"
  }

  # router's M6 point on the pad
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set best  {}
  set layer ""
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                        $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set layer [[$decoder getLayer] getName]
    }
    if {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT] && $layer eq "M6"} {
      lassign [$decoder getPoint] px py
      if {$py == $y && abs($px - $x) <= 35 && ($best eq "" || abs($px - $x) < abs([lindex $best 1] - $x))} {
        set best [list [$decoder getJunctionId] $px]
      }
    }
  }
  if {$best eq ""} {
    error "trunk drops: no M6 wire of [$net getName] reaches its stack at $x $y"
  }

  # stack down from that point
  lassign $best junction px
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath $junction ROUTED
  if {$px != $x} {
    $encoder addPoint $x $y
  }
  foreach layer {M5 M4 M3 M2 M1} {
    $encoder addVia [dict get $vias $layer]
    if {$layer eq $bottom} {
      break
    }
  }
  $encoder end
}

# ----------------------------------------------------------------------------
# Corner spacing to the trunk wires
# ----------------------------------------------------------------------------
# In the full pass the trunk wires are special wiring. The router keeps
# side and end spacing to them, but not corner spacing: in run 9 an M6
# line end of a regular net stood 18 nm across and 32 nm below the corner
# of a trunk wire on the next track (Corner Spacing, 40 nm), and the
# router counted 0 violations. On the restored database, where the trunk
# nets are ordinary nets again, the router's own check finds each such
# pair; the regular net's line end is then drawn on along its track until
# it lies under the trunk shape, so that the two run side by side at the
# track spacing and face each other corner to corner no more.

# Markers of the router's check in a box, as {type {net ...} layer x1 y1
# x2 y2 text} in database units, where text is the marker's own lines of
# the report. A line that is not understood stops the stage.
proc trunk_drops_markers {box report} {
  set block [ord::get_db_block]
  file delete $report
  drt::check_drc -box $box -output_file $report -marker_name trunk_drops
  set markers [trunk_drops_read_markers $report]
  set category [$block findMarkerCategory trunk_drops]
  if {$category ne "NULL" && [$category getMarkerCount] != [llength $markers]} {
    error "trunk drops: $report lists [llength $markers] markers, the router [$category getMarkerCount]"
  }
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
  return $markers
}

# Markers of a report in the router's format, as
# {type sources layer x1 y1 x2 y2 text}.
proc trunk_drops_read_markers {report} {
  set dbu     [[ord::get_db_block] getDbUnitsPerMicron]
  set markers {}
  set type    ""
  set srcs    {}
  set text    {}
  set handle  [open $report]
  while {[gets $handle line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set srcs {}
      set text [list $line]
    } elseif {[regexp {^\s+srcs: (.*)$} $line -> list]} {
      lappend text $line
      set srcs {}
      foreach src [split [string trim $list] " "] {
        if {[regexp {^net:(.*)$} $src -> name]} {
          lappend srcs $name
        } else {
          lappend srcs "other:$src"
        }
      }
    } elseif {[regexp {^\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
                 $line -> x1 y1 x2 y2 layer]} {
      lappend text $line
      lappend markers [list $type $srcs $layer \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}] [join $text "\n"]]
    } elseif {[string trim $line] ne ""} {
      close $handle
      error "trunk drops: line not understood in $report: $line"
    }
  }
  close $handle
  return $markers
}

# One marker as rule, layer, centre in um, box in database units and
# sources.
proc trunk_drops_marker_line {marker} {
  lassign $marker type srcs layer x1 y1 x2 y2
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  format "%s on %s at %.3f,%.3f um (%d %d %d %d): %s" $type $layer \
    [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {($y1 + $y2) / 2.0 / $dbu}] $x1 $y1 $x2 $y2 [join $srcs " "]
}

# A net's shapes on one layer, wires and via pads, as {x1 y1 x2 y2}.
proc trunk_drops_net_shapes {net layer} {
  set boxes {}
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [odb::dbWirePathShape_shape_get $piece]
      if {[$shape isVia]} {
        set point [odb::dbWirePathShape_point_get $piece]
        set via   [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} {
            lappend boxes [list [expr {[$point getX] + [$box xMin]}] [expr {[$point getY] + [$box yMin]}] \
                                [expr {[$point getX] + [$box xMax]}] [expr {[$point getY] + [$box yMax]}]]
          }
        }
      } elseif {[[$shape getTechLayer] getName] eq $layer} {
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $boxes
}

# A net's wire points on one layer, as {junction x y}.
proc trunk_drops_net_points {net layer} {
  set points  {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set current ""
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                        $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set current [[$decoder getLayer] getName]
    }
    if {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT] && $current eq $layer} {
      lappend points [list [$decoder getJunctionId] {*}[lrange [$decoder getPoint] 0 1]]
    }
  }
  return $points
}

proc trunk_drops_nearest {boxes x y} {
  set best {}
  set distance 0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set d [expr {hypot(max($x1 - $x, 0, $x - $x2), max($y1 - $y, 0, $y - $y2))}]
    if {$best eq "" || $d < $distance} {
      set best $box
      set distance $d
    }
  }
  return $best
}

# The net's metal along one track, as the interval {a1 a2} that holds the
# shape nearest to the point (x y): a wire and the via pads on it are one
# piece. Boxes are given as {along1 across1 along2 across2}.
proc trunk_drops_piece {boxes x y} {
  set near [trunk_drops_nearest $boxes $x $y]
  if {$near eq ""} {
    return {}
  }
  lassign $near a1 c1 a2 c2
  set track [expr {($c1 + $c2) / 2}]
  set grown 1
  while {$grown} {
    set grown 0
    foreach box $boxes {
      lassign $box b1 d1 b2 d2
      if {$d1 <= $track && $d2 >= $track && $b1 <= $a2 && $b2 >= $a1 && ($b1 < $a1 || $b2 > $a2)} {
        set a1 [expr {min($a1, $b1)}]
        set a2 [expr {max($a2, $b2)}]
        set grown 1
      }
    }
  }
  return [list $a1 $a2 $track]
}

# Reach of a layer's end-of-line keep-out, forward and to the side, in
# database units. The end-to-end spacing counts forward as well.
proc trunk_drops_keepout {layer} {
  set forward 0
  set side    0
  foreach rule [$layer getTechLayerEolKeepOutRules] {
    set forward [expr {max($forward, [$rule getForwardExt])}]
    set side    [expr {max($side, [$rule getSideExt])}]
  }
  foreach rule [$layer getTechLayerSpacingEolRules] {
    if {[$rule isEndToEndValid]} {
      set forward [expr {max($forward, [$rule getEndToEndSpace])}]
    }
  }
  return [list $forward $side]
}

# Corners of other nets' shapes on one layer, as positions along it, that
# lie inside the band {c1 c2} across it and strictly between a1 and a2
# along it. The regular net and the trunk are left out.
proc trunk_drops_corners_ahead {regular trunk layer horizontal band a1 a2} {
  set block [ord::get_db_block]
  lassign $band c1 c2
  if {$horizontal} {
    lassign [list $a1 $c1 $a2 $c2] zx1 zy1 zx2 zy2
  } else {
    lassign [list $c1 $a1 $c2 $a2] zx1 zy1 zx2 zy2
  }
  set corners {}
  foreach net [$block getNets] {
    if {$net eq $regular || $net eq $trunk} {
      continue
    }
    set boxes {}
    if {[$net getWire] ne "NULL"} {
      set boxes [trunk_drops_net_shapes $net [$layer getName]]
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox getTechLayer] eq $layer} {
          lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {$x1 >= $zx2 || $x2 <= $zx1 || $y1 >= $zy2 || $y2 <= $zy1} {
        continue
      }
      foreach position [expr {$horizontal ? [list $x1 $x2] : [list $y1 $y2]}] {
        if {$position > $a1 && $position < $a2} {
          lappend corners $position
        }
      }
    }
  }
  return $corners
}

# Draws the regular net's line end on under the trunk shape. Returns 1 if
# it did, 0 if the pair is not a line end beside a trunk corner or another
# net's corner ahead leaves no room.
proc trunk_drops_corner_extend {regular trunk layer_name mx my} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set width [$layer getWidth]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  # a = along the layer's direction, c = across it
  set flip {{boxes} {lmap box $boxes { lassign $box x1 y1 x2 y2; list $y1 $x1 $y2 $x2 }}}
  set own   [trunk_drops_net_shapes $regular $layer_name]
  set other [trunk_drops_net_shapes $trunk $layer_name]
  if {$horizontal} {
    set ma $mx
    set mc $my
  } else {
    set own   [apply $flip $own]
    set other [apply $flip $other]
    set ma $my
    set mc $mx
  }
  lassign [trunk_drops_piece $own $ma $mc] a1 a2 track
  lassign [trunk_drops_piece $other $ma $mc] b1 b2
  if {$a1 eq "" || $b1 eq ""} {
    return 0
  }
  set ends  {}
  foreach point [trunk_drops_net_points $regular $layer_name] {
    lassign $point junction px py
    if {!$horizontal} {
      lassign [list $py $px] px py
    }
    if {abs($py - $track) <= $width / 2 && $px >= $a1 && $px <= $a2} {
      lappend ends [list $px $junction]
    }
  }
  if {[llength $ends] == 0} {
    return 0
  }
  set ends [lsort -integer -index 0 $ends]
  lassign [trunk_drops_keepout $layer] keep side
  set band  [list [expr {$track - $width / 2 - $side}] [expr {$track + $width / 2 + $side}]]
  if {$a2 <= $b1 && $b2 - $b1 >= 2 * $width} {
    # line end below the trunk corner: on to half a width past it, but
    # short of the keep-out of any other net's corner ahead
    lassign [lindex $ends end] from junction
    set to    [expr {$b1 + $width / 2}]
    set least [expr {$b1 - $width / 2 + 1}]
    set ahead [trunk_drops_corners_ahead $regular $trunk $layer $horizontal $band $a2 [expr {$to + $width / 2 + $keep}]]
    if {$ahead ne ""} {
      set to [expr {min($to, [tcl::mathfunc::min {*}$ahead] - $keep - $width / 2)}]
    }
    if {$to < $least} {
      puts "trunk drops: [$regular getName] not drawn on $layer_name: another net's corner at [lsort -integer $ahead] on track $track"
      return 0
    }
  } elseif {$a1 >= $b2 && $b2 - $b1 >= 2 * $width} {
    lassign [lindex $ends 0] from junction
    set to    [expr {$b2 - $width / 2}]
    set least [expr {$b2 + $width / 2 - 1}]
    set ahead [trunk_drops_corners_ahead $regular $trunk $layer $horizontal $band [expr {$to - $width / 2 - $keep}] $a1]
    if {$ahead ne ""} {
      set to [expr {max($to, [tcl::mathfunc::max {*}$ahead] + $keep + $width / 2)}]
    }
    if {$to > $least} {
      puts "trunk drops: [$regular getName] not drawn on $layer_name: another net's corner at [lsort -integer $ahead] on track $track"
      return 0
    }
  } else {
    return 0
  }
  set encoder [odb::dbWireEncoder]
  $encoder append [$regular getWire]
  $encoder newPath $junction ROUTED
  if {$horizontal} {
    $encoder addPoint $to $track
  } else {
    $encoder addPoint $track $to
  }
  $encoder end
  puts "trunk drops: [$regular getName] drawn on $layer_name from $from to $to on track $track, beside [$trunk getName]"
  return 1
}

# ----------------------------------------------------------------------------
# Router's check in tiles
# ----------------------------------------------------------------------------
# The router's check builds its work for the whole box at once: on run 10's
# restored database a 30 um square of logic peaked at 6.2 GB, a 60 um
# square at 13.8 GB and the whole die at 36 GB. The die is therefore
# checked in tiles of 6 by 6 check windows, each grown by one window on
# every side, so that a box is at most 8 windows (31.9 um) across and the
# session peaks at about 7.3 GB.
#
# The check works in windows of 7 by 7 gcells, counted from the gcell of
# the box's lower-left corner, and the markers it reports near a window
# edge depend on where the edges lie: on run 10's restored database 912 of
# 913 markers lay within 42 nm of an edge, and a box whose windows started
# two gcells higher found 45 of the 109 markers that the check over the
# die finds in it. Tiles and halos are therefore whole windows counted
# from the gcell grid's origin, so that the tiles together report what a
# check over the die reports. A marker belongs to the tile that holds its
# lower-left corner and is dropped from every other.
set trunk_drops_window       7
set trunk_drops_tile_windows 6
set trunk_drops_edge_reach   50

# Peak resident memory of this session, in MB.
proc trunk_drops_peak {} {
  set handle [open /proc/self/status]
  set status [read $handle]
  close $handle
  if {![regexp {VmHWM:\s+(\d+) kB} $status -> peak]} {
    error "trunk drops: no VmHWM in /proc/self/status"
  }
  return [expr {$peak / 1024}]
}

# Origin and size of the check's windows along one axis, from the gcell
# grid lines.
proc trunk_drops_window_grid {lines} {
  if {[llength $lines] < 2} {
    error "trunk drops: no gcell grid for the router's check"
  }
  set step [expr {[lindex $lines 1] - [lindex $lines 0]}]
  return [list [lindex $lines 0] [expr {$step * $::trunk_drops_window}]]
}

# Tile edges along one axis, whole tiles of windows from the grid's
# origin, the last one cut at the die edge.
proc trunk_drops_edges {low high origin window} {
  set size  [expr {$window * $::trunk_drops_tile_windows}]
  set edges [list $low]
  for {set edge [expr {$origin + $size}]} {$edge < $high} {incr edge $size} {
    if {$edge > $low} {
      lappend edges $edge
    }
  }
  lappend edges $high
  return $edges
}

# Distance from a marker to the nearest window edge, in database units.
proc trunk_drops_edge_distance {marker grid} {
  lassign $marker type srcs layer x1 y1 x2 y2
  lassign $grid xo xw yo yw
  set nearest {}
  foreach {a1 a2 origin window} [list $x1 $x2 $xo $xw $y1 $y2 $yo $yw] {
    set below [expr {$origin + ($a1 - $origin) / $window * $window}]
    foreach edge [list $below [expr {$below + $window}]] {
      if {$edge >= $a1 && $edge <= $a2} {
        lappend nearest 0
      } else {
        lappend nearest [expr {min(abs($a1 - $edge), abs($a2 - $edge))}]
      }
    }
  }
  return [tcl::mathfunc::min {*}$nearest]
}

# Markers of the die, tile by tile, written to one report in the router's
# format. Returns the markers and the window grid {x0 width y0 height}.
proc trunk_drops_tiles {report} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set cells [$block getGCellGrid]
  if {$cells eq "NULL"} {
    error "trunk drops: no gcell grid for the router's check"
  }
  set grid  [concat [trunk_drops_window_grid [$cells getGridX]] [trunk_drops_window_grid [$cells getGridY]]]
  lassign $grid xo xw yo yw
  set xs    [trunk_drops_edges [$die xMin] [$die xMax] $xo $xw]
  set ys    [trunk_drops_edges [$die yMin] [$die yMax] $yo $yw]
  set tiles [expr {([llength $xs] - 1) * ([llength $ys] - 1)}]
  set found {}
  set index 0
  set start [clock seconds]
  foreach {y1} [lrange $ys 0 end-1] {y2} [lrange $ys 1 end] {
    foreach {x1} [lrange $xs 0 end-1] {x2} [lrange $xs 1 end] {
      incr index
      set box [list [expr {max($x1 - $xw, [$die xMin])}] [expr {max($y1 - $yw, [$die yMin])}] \
                    [expr {min($x2 + $xw, [$die xMax])}] [expr {min($y2 + $yw, [$die yMax])}]]
      set begin [clock seconds]
      set markers [trunk_drops_markers $box $report.tile]
      set kept 0
      foreach marker $markers {
        lassign $marker type srcs layer mx1 my1
        set mx1 [expr {min(max($mx1, [$die xMin]), [$die xMax])}]
        set my1 [expr {min(max($my1, [$die yMin]), [$die yMax])}]
        if {$mx1 >= $x1 && ($mx1 < $x2 || $x2 == [$die xMax]) && $my1 >= $y1 && ($my1 < $y2 || $y2 == [$die yMax])} {
          lappend found $marker
          incr kept
        }
      }
      puts [format "trunk drops: tile %2d of %d (%s): %4d markers, %4d its own, %3d s, peak %5d MB" \
              $index $tiles $box [llength $markers] $kept [expr {[clock seconds] - $begin}] [trunk_drops_peak]]
    }
  }
  file delete $report.tile

  set handle [open $report w]
  foreach marker $found {
    puts $handle [lindex $marker 7]
  }
  close $handle
  puts "trunk drops: router's check in $tiles tiles, [llength $found] markers, [expr {[clock seconds] - $start}] s, peak [trunk_drops_peak] MB"
  return [list $found $grid]
}

# ----------------------------------------------------------------------------
# Marker classes
# ----------------------------------------------------------------------------
# Kind of one source of a marker. The router names a net by net:, and any
# other owner by its own prefix.
proc trunk_drops_kind {block trunks src} {
  if {[dict exists $trunks $src]} {
    return trunk
  }
  if {![string match other:* $src]} {
    set net [$block findNet $src]
    if {$net eq "NULL"} {
      error "trunk drops: marker source $src is no net of the design"
    }
    switch [$net getSigType] {
      CLOCK   { return clock }
      POWER   -
      GROUND  { return supply }
      default { return [expr {[$net isSpecial] ? "supply" : "signal"}] }
    }
  }
  if {![regexp {^other:(inst|iterm|bterm|obstruction):(.*)$} $src -> prefix name]} {
    error "trunk drops: marker source not understood: $src"
  }
  switch $prefix {
    inst {
      set inst [$block findInst $name]
      return [expr {$inst ne "NULL" && [[$inst getMaster] isBlock] ? "macro" : "cell"}]
    }
    iterm {
      set iterm [$block findITerm $name]
      return [expr {$iterm ne "NULL" && [[[$iterm getInst] getMaster] isBlock] ? "macro pin" : "cell pin"}]
    }
    bterm       { return port }
    obstruction { return obstruction }
  }
}

# One row per rule, layer, kinds of source and place, with up to three
# marker centres in um. A marker with one source is between shapes of one
# net, or between a net and a shape that the router gives no owner. The
# place is "edge" for a marker within the reach of a window edge of the
# check, and "inside" for any other.
proc trunk_drops_classes {markers grid trunks report} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set reach [expr {$::trunk_drops_edge_reach * $dbu / 1000}]
  set rows  {}
  foreach marker $markers {
    lassign $marker type srcs layer x1 y1 x2 y2
    set kinds [lsort [lmap src $srcs {trunk_drops_kind $block $trunks $src}]]
    if {[llength $kinds] == 0} {
      set kinds {none}
    }
    set place [expr {[trunk_drops_edge_distance $marker $grid] <= $reach ? "edge" : "inside"}]
    set key [list $type $layer [join $kinds ", "] $place]
    dict lappend rows $key [format "%.3f,%.3f" [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {($y1 + $y2) / 2.0 / $dbu}]]
  }

  set handle [open $report w]
  set line   [format "%-22s %-5s %-22s %-6s %5s  %s" Rule Layer Sources Place Count "Sample centres (um)"]
  puts $handle $line
  puts $handle [string repeat - [string length $line]]
  set total 0
  set places {edge 0 inside 0}
  foreach key [lsort -index 0 [lsort -index 1 [lsort -index 2 [lsort -index 3 [dict keys $rows]]]]] {
    set centres [dict get $rows $key]
    incr total [llength $centres]
    dict incr places [lindex $key 3] [llength $centres]
    puts $handle [format "%-22s %-5s %-22s %-6s %5d  %s" {*}$key [llength $centres] [lrange $centres 0 2]]
  }
  puts $handle [string repeat - [string length $line]]
  puts $handle [format "%-59s %5d" Total $total]
  close $handle
  if {$total != [llength $markers]} {
    error "trunk drops: $report counts $total markers of [llength $markers]"
  }

  set rules {}
  dict for {key centres} $rows {
    lassign $key type layer kinds place
    dict incr rules "$type $layer" [llength $centres]
  }
  foreach key [lsort [dict keys $rules]] {
    puts [format "trunk drops: class %-28s %4d" $key [dict get $rules $key]]
  }
  puts "trunk drops: [dict size $rows] classes of [llength $markers] markers in $report,\
        [dict get $places edge] at a window edge of the check, [dict get $places inside] inside"
  return [dict size $rows]
}

# Finds and mends the corner pairs; returns the number of markers that
# were not mended and the region of those that were.
proc trunk_drops_corners {report classes} {
  set block  [ord::get_db_block]
  set trunks {}
  foreach net [trunk_drops_nets $block] {
    dict set trunks [$net getName] $net
  }
  lassign [trunk_drops_tiles $report] markers grid
  trunk_drops_classes $markers $grid $trunks $classes
  puts "trunk drops: [llength $markers] markers of the router's check on the restored database"
  set reach   [expr {$::trunk_drops_edge_reach * [$block getDbUnitsPerMicron] / 1000}]
  set region   {}
  set fixed    0
  set unmended {}
  set inner    {}
  foreach marker $markers {
    lassign $marker type srcs layer x1 y1 x2 y2
    set inside [expr {[trunk_drops_edge_distance $marker $grid] > $reach}]
    set own   {}
    set other {}
    foreach name $srcs {
      if {[dict exists $trunks $name]} {
        lappend other $name
      } else {
        lappend own $name
      }
    }
    set mended 0
    if {[llength $other] > 0} {
      puts "trunk drops: marker $type on $layer at $x1 $y1 $x2 $y2 [expr {$inside ? "inside" : "at a window edge"}]: $srcs"
    }

    # Only a pair inside a window is mended. A marker at a window edge is
    # the check's own (the class table), and in run 12 one on M3 stood
    # unchanged after its line end had been drawn past the trunk's corner.
    if {$inside && $type eq "Corner Spacing" && [llength $own] == 1 && [llength $other] == 1 \
          && ![string match other:* [lindex $own 0]]} {
      set mended [trunk_drops_corner_extend [$block findNet [lindex $own 0]] [dict get $trunks [lindex $other 0]] \
                    $layer [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
    }
    if {!$mended} {
      lappend unmended $marker
      if {$inside} {
        lappend inner $marker
      }
      continue
    }
    incr fixed
    set near [list [expr {$x1 - 2000}] [expr {$y1 - 2000}] [expr {$x2 + 2000}] [expr {$y2 + 2000}]]
    if {$region eq ""} {
      set region $near
    } else {
      set region [list [expr {min([lindex $region 0], [lindex $near 0])}] [expr {min([lindex $region 1], [lindex $near 1])}] \
                       [expr {max([lindex $region 2], [lindex $near 2])}] [expr {max([lindex $region 3], [lindex $near 3])}]]
    }
  }
  # The router's check keeps the design that it read first, so the mended
  # region is checked again in a session of its own (5_2_route.tcl).
  puts "trunk drops: $fixed of [llength $markers] markers mended"

  # Only the markers at a window edge are the check's own. Any other is a
  # fault of the layout, whatever its rule, and stops the stage when it
  # is not mended.
  foreach marker $inner {
    puts "trunk drops: marker inside a window not mended, [trunk_drops_marker_line $marker]"
  }
  if {[llength $inner] > 0} {
    error "trunk drops: [llength $inner] markers of the router's check inside a window not mended"
  }
  return [list [llength $unmended] $region]
}

# Markers in the mended region, on the written database. Only markers that
# the check found there before the repair, at a window edge, may stand.
proc trunk_drops_corners_again {region before report} {
  # grown to whole windows of the check, as the tiles are
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set cells [$block getGCellGrid]
  if {$cells eq "NULL"} {
    error "trunk drops: no gcell grid for the router's check"
  }
  lassign [concat [trunk_drops_window_grid [$cells getGridX]] [trunk_drops_window_grid [$cells getGridY]]] xo xw yo yw
  lassign $region x1 y1 x2 y2
  set region [list [expr {max($xo + ($x1 - $xo) / $xw * $xw, [$die xMin])}] \
                   [expr {max($yo + ($y1 - $yo) / $yw * $yw, [$die yMin])}] \
                   [expr {min($xo + ($x2 - $xo + $xw - 1) / $xw * $xw, [$die xMax])}] \
                   [expr {min($yo + ($y2 - $yo + $yw - 1) / $yw * $yw, [$die yMax])}]]
  set known {}
  foreach marker [trunk_drops_read_markers $before] {
    dict set known [lrange $marker 0 6] 1
  }
  set reach [expr {$::trunk_drops_edge_reach * [$block getDbUnitsPerMicron] / 1000}]
  set grid  [list $xo $xw $yo $yw]
  set left  0
  foreach marker [trunk_drops_markers $region $report] {
    set inside [expr {[trunk_drops_edge_distance $marker $grid] > $reach}]
    if {$inside || ![dict exists $known [lrange $marker 0 6]]} {
      puts "trunk drops: marker after the repair: [lrange $marker 0 6]"
      incr left
    } else {
      puts "trunk drops: window-edge marker as before the repair: [lrange $marker 0 6]"
    }
  }

  # A repair that leaves a marker stops the stage. In run 11 a drawn line
  # end met another net's 32 nm ahead, and sign-off failed on it.
  if {$left > 0} {
    error "trunk drops: the corner repair left $left markers in $report"
  }
  return 0
}
