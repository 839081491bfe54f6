# ============================================================================
# 5_3_eco_tiles.tcl : the router's check limited to given boxes
# ============================================================================
# The routed ECO checks only the tiles near the nets that it rerouted. These
# are the route stage's trunk_drops_tiles and trunk_drops_corners from
# trunk_drops.tcl with one more argument, boxes {x1 y1 x2 y2} in database
# units: only the tiles that meet one of them are checked, and without
# boxes every tile is, as in the route stage. They are kept in this file,
# sourced after trunk_drops.tcl, so that the route stage's own inputs stay
# as they are and a routed database is not made again for the ECO's sake.

# Markers of the die, tile by tile, written to one report in the router's
# format. Returns the markers and the window grid {x0 width y0 height}.
# Given boxes {x1 y1 x2 y2} in database units, only the tiles that meet
# one of them are checked.
proc trunk_drops_tiles {report {boxes {}}} {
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
  set checked 0
  set start [clock seconds]
  foreach {y1} [lrange $ys 0 end-1] {y2} [lrange $ys 1 end] {
    foreach {x1} [lrange $xs 0 end-1] {x2} [lrange $xs 1 end] {
      incr index
      set wanted [expr {[llength $boxes] == 0}]
      foreach wanted_box $boxes {
        lassign $wanted_box bx1 by1 bx2 by2
        if {$bx1 <= $x2 && $bx2 >= $x1 && $by1 <= $y2 && $by2 >= $y1} {
          set wanted 1
          break
        }
      }
      if {!$wanted} {
        continue
      }
      incr checked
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
  set counted [expr {$checked == $tiles ? $tiles : "$checked of $tiles"}]
  puts "trunk drops: router's check in $counted tiles, [llength $found] markers, [expr {[clock seconds] - $start}] s, peak [trunk_drops_peak] MB"
  return [list $found $grid]
}

# ----------------------------------------------------------------------------
# Marker classes
# ----------------------------------------------------------------------------
# Kind of one source of a marker. The router names a net by net:, and any
# other owner by its own prefix.


# Finds and mends the corner pairs; returns the number of markers that
# were not mended and the region of those that were. Boxes limit the
# check as in trunk_drops_tiles.
proc trunk_drops_corners {report classes {boxes {}}} {
  set block  [ord::get_db_block]
  set trunks {}
  foreach net [trunk_drops_nets $block] {
    dict set trunks [$net getName] $net
  }
  lassign [trunk_drops_tiles $report $boxes] markers grid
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

# The tiles that meet the boxes, checked again after the corner repair,
# against the markers that the first check of the same tiles wrote to
# $before. A marker inside a window, or one at a window edge that the
# first check did not find, stops the stage.
proc eco_corners_again {before report boxes} {
  set block [ord::get_db_block]
  set known {}
  foreach marker [trunk_drops_read_markers $before] {
    dict set known [lrange $marker 0 6] 1
  }
  set reach [expr {$::trunk_drops_edge_reach * [$block getDbUnitsPerMicron] / 1000}]
  lassign [trunk_drops_tiles $report $boxes] markers grid
  set left 0
  foreach marker $markers {
    set inside [expr {[trunk_drops_edge_distance $marker $grid] > $reach}]
    if {$inside || ![dict exists $known [lrange $marker 0 6]]} {
      puts "trunk drops: marker after the repair: [lrange $marker 0 6]"
      incr left
    }
  }
  if {$left > 0} {
    error "trunk drops: the corner repair left $left markers in $report"
  }
  puts "trunk drops: [llength $markers] markers again, each at a window edge and found by the first check"
}
