# ============================================================================
# 5_3_eco_route.tcl : routed ECO round, detailed route of changed nets
# ============================================================================

set build    $::env(BUILD)
set round    $::env(ECO_ROUND)
set flow_tcl [file dirname [file normalize [info script]]]
source $flow_tcl/rules.tcl
source $flow_tcl/trunk_drops.tcl
set_thread_count $::env(THREADS)

read_db $build/5_3_eco_edit_$round.odb
set block [ord::get_db_block]

# bad input of a test case, applied in memory
if {[info exists ::env(ECO_ROUTE_PATCH)]} {
  puts "eco: applying $::env(ECO_ROUTE_PATCH)"
  source $::env(ECO_ROUTE_PATCH)
}

# ----------------------------------------------------------------------------
# Trunk wires held
# ----------------------------------------------------------------------------
# The router rips up a routed clock trunk where a neighbour needs room and
# then stops (DRT-1231), as in the full pass of the route stage. Each
# trunk net is therefore special for this session, with a copy of its
# wiring as special wiring, which the router keeps clear of and leaves
# alone. The wiring itself is detached, since the router deletes a special
# net's wiring, and attached again after the route.
#
# Every other net stays free, so that the router can move the neighbours
# of a changed net. With them all held as well, 16 to 45 violations,
# mostly shorts on M2, stayed through 55 passes on the trial block, and
# the router's memory rose from 5.5 to 9.5 GB.
set held {}
foreach net [trunk_drops_nets $block] {
  if {[$net getWire] eq "NULL"} {
    error "eco: the clock trunk net [$net getName] has no wiring"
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
  set wire [$net getWire]
  $wire detach
  $net setSpecial
  lappend held [list $net $wire]
}
puts "eco: round $round, [llength $held] clock trunk nets held as special wiring"

# Each net's wiring before the route, as its layers and points in order,
# to count the nets that the router changed.
proc eco_wire_mark {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set mark {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      lappend mark [$decoder getPoint]
    } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      lappend mark [[$decoder getLayer] getName]
    }
  }
  return $mark
}

set handle [open $build/reports/5_3_eco_nets_$round.txt]
set changed {}
foreach name [split [string trim [read $handle]] \n] {
  dict set changed $name 1
}
close $handle

set marks {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $changed [$net getName]]} {
    if {[$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] >= 2} {
      error "eco: [$net getName] has no wiring before the route"
    }
    dict set marks [$net getName] [eco_wire_mark $net]
  }
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
set drc_report $build/reports/5_3_eco_drc_$round.rpt
file delete $drc_report
set_routing_layers -signal M2-M7
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1

# The stage stops on any violation that the router leaves.
set violations [detailed_route_num_drvs]
set markers    [trunk_drops_read_markers $drc_report]
foreach marker $markers {
  puts "eco: violation after detailed route, [trunk_drops_marker_line $marker]"
}
if {$violations > 0 || [llength $markers] > 0} {
  error "eco: round $round ended detailed route with $violations violations, [llength $markers] in $drc_report"
}

# ----------------------------------------------------------------------------
# Trunk wires back
# ----------------------------------------------------------------------------
foreach entry $held {
  lassign $entry net wire
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  if {[$net getWire] ne "NULL"} {
    error "eco: the router routed the held trunk net [$net getName]"
  }
  $wire attach $net
}

# ----------------------------------------------------------------------------
# Nets routed
# ----------------------------------------------------------------------------
dict for {name value} $changed {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] >= 2} {
    error "eco: $name has no wiring after detailed route"
  }
}
set moved {}
dict for {name mark} $marks {
  if {[eco_wire_mark [$block findNet $name]] ne $mark} {
    lappend moved $name
  }
}
set handle [open $build/reports/5_3_eco_rerouted_$round.txt w]
puts $handle [join [concat [dict keys $changed] $moved] \n]
close $handle
puts [format "eco: round %d, 0 violations after detailed route, %d changed nets routed, %d neighbours rerouted" \
  $round [dict size $changed] [llength $moved]]

write_db $build/5_3_eco_routed_$round.odb
