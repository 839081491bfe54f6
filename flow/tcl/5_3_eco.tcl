# ============================================================================
# 5_3_eco.tcl : setup, hold and slew repair on the routed database
# ============================================================================

set build    $::env(BUILD)
set flow_tcl [file dirname [file normalize [info script]]]

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------
# Each round extracts its input and decides its edits in one session,
# applies them to a fresh copy of that input in a second, and routes the
# changed nets in a third. Extraction rewrites the wiring of every routed
# net in its session, and in run 5 a router that ran in the same session
# ran away (1.8 million violations at 70% of its first pass, 37.7 GB),
# so no session both extracts and routes. The router's check then runs
# near the rerouted nets. A round that finds every endpoint within its
# margins ends the stage on its input, and the round after the last only
# measures, and stops the stage while an endpoint is under its margin.
set rounds 3
set input  5_2_route.odb

proc eco_session {script round input {extra {}}} {
  set ::env(ECO_ROUND) $round
  set ::env(ECO_INPUT) $input
  foreach {name value} $extra {
    set ::env($name) $value
  }
  set start [clock seconds]
  set log $::build/logs/5_3_eco_[file rootname $script]_$round.log
  file mkdir [file dirname $log]
  try {
    exec openroad -no_init -exit $::flow_tcl/$script |& tee $log >@ stdout 2>@ stderr
  } finally {
    foreach {name value} $extra {
      unset ::env($name)
    }
  }
  puts "eco: round $round, [file rootname $script] took [expr {[clock seconds] - $start}] s"
}

for {set round 0} {$round <= $rounds} {incr round} {
  eco_session 5_3_eco_analysis.tcl $round $input [list ECO_LAST [expr {$round == $rounds}]]
  if {![file exists $build/5_3_eco_edits_$round.txt]} {
    break
  }
  # A list left by an earlier run in this build folder would give the
  # first edit session nets to route again that this route never named.
  set access $build/5_3_eco_access_$round.txt
  file delete $access
  eco_session 5_3_eco_edit.tcl $round $input
  set handle [open $build/reports/5_3_eco_nets_$round.txt]
  set nets   [string trim [read $handle]]
  close $handle
  if {$nets eq ""} {
    set input 5_3_eco_edit_$round.odb
    continue
  }

  # The router can stop with DRT-1231 on a pin without access point on a
  # net that the edits did not touch. That net then loses its wiring too,
  # in the edit session again, and the route is tried again, ten times
  # at most. Run 16's routed database stopped it on SE pins of scan
  # flip-flops, one new pin in each try; clearing every pin's preferred
  # access point in the route session did not help (the first pin again).
  for {set try 1} {1} {incr try} {
    if {![catch {eco_session 5_3_eco_route.tcl $round $input} message]} {
      break
    }
    set handle [open $build/logs/5_3_eco_5_3_eco_route_$round.log]
    set pins [regexp -all -inline {\[ERROR DRT-1231\] Pin (\S+) does not have access point} [read $handle]]
    close $handle
    if {$try >= 10 || [llength $pins] == 0} {
      error $message
    }
    set handle [open $access a]
    foreach {match pin} $pins {
      puts $handle $pin
      puts "eco: round $round, route try $try stopped on DRT-1231 at $pin"
    }
    close $handle
    eco_session 5_3_eco_edit.tcl $round $input
  }
  eco_session 5_3_eco_check.tcl $round $input
  set handle [open $build/reports/5_3_eco_corners_region_$round.txt]
  set region [string trim [read $handle]]
  close $handle
  if {$region ne ""} {
    eco_session 5_3_eco_check.tcl $round $input [list ECO_RECHECK 1]
  }
  set input 5_3_eco_round_$round.odb
}

file copy -force $build/$input $build/5_3_eco.odb
puts "eco: $round rounds of edits, $input written as 5_3_eco.odb"
