# ============================================================================
# 5_3_eco_check.tcl : routed ECO round, router's check near rerouted nets
# ============================================================================

set build    $::env(BUILD)
set round    $::env(ECO_ROUND)
set flow_tcl [file dirname [file normalize [info script]]]
source $flow_tcl/rules.tcl
source $flow_tcl/trunk_drops.tcl
source $flow_tcl/5_3_eco_tiles.tcl
set_thread_count $::env(THREADS)

set region_file $build/reports/5_3_eco_corners_region_$round.txt
set before      $build/reports/5_3_eco_corners_$round.rpt

# ----------------------------------------------------------------------------
# Mended region again
# ----------------------------------------------------------------------------
# The router's check keeps the design that it read first, so the tiles
# that it checked are checked again on the written database in a session
# of its own, with the same windows, so that a marker at a window edge
# must be one that the first check found. The route stage's form of this
# check, one box over the mended region, compares that box with tiles
# that did not cover it: on run 17 the region spanned most of the die, and
# 130 markers, every one within 50 nm of a window edge, stopped the stage
# for being outside the 33 tiles checked before.
set boxes_file $build/reports/5_3_eco_boxes_$round.txt
if {[info exists ::env(ECO_RECHECK)]} {
  read_db $build/5_3_eco_round_$round.odb
  # bad input of a test case, applied in memory
  if {[info exists ::env(ECO_CHECK_PATCH)]} {
    puts "eco: applying $::env(ECO_CHECK_PATCH)"
    source $::env(ECO_CHECK_PATCH)
  }
  set handle [open $boxes_file]
  set boxes [string trim [read $handle]]
  close $handle
  eco_corners_again $before $build/reports/5_3_eco_corners_after_$round.rpt $boxes
  puts "eco: round $round, 0 new markers of the router's check in the tiles checked before"
  exit
}

# ----------------------------------------------------------------------------
# Corner spacing to the trunk wires
# ----------------------------------------------------------------------------
# The trunk wires were special wiring in the route, where the router keeps
# side and end spacing to them but not corner spacing. Its check runs on
# the tiles that hold a rerouted net, with the trunks ordinary nets again,
# and a corner pair is mended as in the route stage. Any other marker
# inside a window of the check stops the stage.
read_db $build/5_3_eco_routed_$round.odb
set block [ord::get_db_block]

set handle [open $build/reports/5_3_eco_rerouted_$round.txt]
set names  [split [string trim [read $handle]] \n]
close $handle

set boxes {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "eco: the rerouted net $name has no wiring"
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set xs {}
  set ys {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      lappend xs $x
      lappend ys $y
    }
  }
  lappend boxes [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                      [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

set handle [open $boxes_file w]
puts $handle $boxes
close $handle
lassign [trunk_drops_corners $before $build/reports/5_3_eco_corners_classes_$round.txt $boxes] unmended region
puts "eco: round $round, $unmended markers of the router's check near the rerouted nets not mended, all at a window edge"
write_db $build/5_3_eco_round_$round.odb
set handle [open $region_file w]
puts $handle $region
close $handle
