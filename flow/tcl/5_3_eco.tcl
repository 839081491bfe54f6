# ============================================================================
# 5_3_eco.tcl : threshold-voltage ECO on the routed database
# ============================================================================
# Setup misses get faster cells, hold misses at FF slower ones and slew
# misses a faster driver. Every swap keeps the cell's footprint and pins, so
# no wire moves and the database needs no new routing.

set input_db 5_2_route.odb
source [file dirname [info script]]/setup.tcl

set ::clock_tree_built 1
source $::env(SDC)
file mkdir $build/reports

# ----------------------------------------------------------------------------
# Timing on the routed wires
# ----------------------------------------------------------------------------
# The routed wires are extracted with the kit's rules, one model for both
# corners. Extraction reorders the wires in the database, and in run 5 the
# GDS merge then lost 9 of their shapes, so the swaps are applied to a
# fresh copy of the routed database, which is what the stage writes. The
# stage changes nothing when setup is met.
proc eco_extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::build/5_3_eco.spef
  read_spef $::build/5_3_eco.spef
  file delete $::build/5_3_eco.spef
}

proc eco_report {label path} {
  set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
  set tns   [expr {1e12 * [sta::total_negative_slack_cmd max]}]
  set hold  [expr {1e12 * [sta::worst_slack_cmd min]}]
  puts [format "eco: %s, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label $setup $tns $hold]
  report_checks -corner ss -path_delay max -group_path_count 5 -format full_clock_expanded > $path
  report_checks -corner ff -path_delay min -group_path_count 5 -format full_clock_expanded >> $path
  return $setup
}

eco_extract
if {[info exists ::env(ECO_PATCH)]} {
  puts "eco: applying $::env(ECO_PATCH)"
  source $::env(ECO_PATCH)
}
eco_report "extracted" $build/reports/5_3_eco_before.rpt

# ----------------------------------------------------------------------------
# Threshold-voltage swaps
# ----------------------------------------------------------------------------
# Setup is repaired by moving the logic cells of each failing path one
# threshold voltage faster (RVT to LVT, LVT to SLVT). The kit's flavours
# share footprint and pins, so no wire moves. In run 5 a repair that also
# resized cells and added a hold buffer made the detailed router run away
# on the 128 changed nets (1.8 million violations at 70% of its first pass,
# 37.7 GB), and the resizer's own swap-only repair crashed (signal 11).
# A round whose swaps make hold worse than before is taken back.
proc eco_faster_master {master} {
  if {![regexp {^(.*)_(R|L)$} [$master getName] -> base flavour]} {
    return NULL
  }
  [ord::get_db] findMaster ${base}_[expr {$flavour eq "R" ? "L" : "SL"}]
}

proc eco_drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# The master of every cell before the ECO, to count what it changed.
set before_masters [dict create]
foreach inst [$block getInsts] {
  dict set before_masters [$inst getName] [[$inst getMaster] getName]
}

# Setup is repaired to 2 ps over the limit: sign-off read setup 0.05 ps
# under this stage in run 12c.
set eco_setup_margin 2.0
set hold_before [expr {1e12 * [sta::worst_slack_cmd min]}]
set swapped 0
for {set round 0} {$round < 10 && 1e12 * [sta::worst_slack_cmd max] < $eco_setup_margin} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
               -slack_max [sta::time_sta_ui [expr {$eco_setup_margin * 1e-12}]] -corner ss]
  if {[llength $paths] == 0} {
    break
  }
  set swaps {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      set name [$inst getName]
      if {[dict exists $swaps $name] || [[$inst getMaster] isSequential] || [eco_drives_clock $inst]} {
        continue
      }
      set faster [eco_faster_master [$inst getMaster]]
      if {$faster ne "NULL"} {
        dict set swaps $name [list $inst [$inst getMaster] $faster]
      }
    }
  }
  if {[dict size $swaps] == 0} {
    break
  }
  dict for {name swap} $swaps {
    lassign $swap inst slower faster
    $inst swapMaster $faster
  }
  set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
  if {$hold < min(0.0, $hold_before)} {
    dict for {name swap} $swaps {
      lassign $swap inst slower faster
      $inst swapMaster $slower
    }
    puts [format "eco: round %d taken back, hold WNS %.1f ps" $round $hold]
    break
  }
  incr swapped [dict size $swaps]
  puts [format "eco: round %d, %d failing endpoints, %d cells swapped, setup WNS %.1f ps" \
    $round [llength $paths] [dict size $swaps] [expr {1e12 * [sta::worst_slack_cmd max]}]]
}
puts "eco: $swapped cells swapped to a faster threshold voltage"

# ----------------------------------------------------------------------------
# Hold swaps
# ----------------------------------------------------------------------------
# Hold is repaired by moving the cells of each path that misses hold at FF,
# the launching register included, one threshold voltage slower (SLVT to
# LVT, LVT to RVT). In run 12 hold had 20 ps on global routes, and the
# routed clock of one bank slot's branch came 19 ps later than estimated,
# which left one scan hop at -2.5 ps here and -1.2 ps at sign-off. A swap is
# kept only if setup at SS stays at or above the lesser of 1 ps and its
# value before the swap (sign-off read setup 0.05 ps under this stage in
# run 12c), and the stage's worst hold slack does not fall.
set eco_hold_margin 3.0
set eco_setup_floor 1e-12
proc eco_slower_master {master} {
  if {![regexp {^(.*)_(SL|L)$} [$master getName] -> base flavour]} {
    return NULL
  }
  [ord::get_db] findMaster ${base}_[expr {$flavour eq "SL" ? "L" : "R"}]
}

proc eco_drives_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

set slowed 0
set tried {}
for {set round 0} {$round < 10} {incr round} {
  set paths [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
               -slack_max [sta::time_sta_ui [expr {$eco_hold_margin * 1e-12}]] -corner ff]
  if {[llength $paths] == 0} {
    break
  }
  # The paths are read in full before any swap: a swap updates the timing
  # graph, and a path found before it is not read after it.
  set candidates {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      set name [$inst getName]
      if {[dict exists $tried $name] || [eco_drives_clock_net $inst]} {
        continue
      }
      dict set tried $name 1
      lappend candidates $inst
    }
  }
  set kept 0
  foreach inst $candidates {
    set master [$inst getMaster]
    set slower [eco_slower_master $master]
    if {$slower eq "NULL"} {
      continue
    }
    set setup_was [sta::worst_slack_cmd max]
    set hold_was  [sta::worst_slack_cmd min]
    $inst swapMaster $slower
    if {[sta::worst_slack_cmd max] < min($eco_setup_floor, $setup_was) || [sta::worst_slack_cmd min] < $hold_was} {
      $inst swapMaster $master
      continue
    }
    puts "eco: [$inst getName] [$master getName] to [$slower getName] for hold"
    incr kept
  }
  incr slowed $kept
  puts [format "eco: hold round %d, %d endpoints under %.1f ps at FF, %d cells slowed, hold WNS %.1f ps, setup WNS %.1f ps" \
    $round [llength $paths] $eco_hold_margin $kept \
    [expr {1e12 * [sta::worst_slack_cmd min]}] [expr {1e12 * [sta::worst_slack_cmd max]}]]
  if {$kept == 0} {
    break
  }
}
puts "eco: $slowed cells swapped to a slower threshold voltage for hold"

# ----------------------------------------------------------------------------
# Slew swaps
# ----------------------------------------------------------------------------
# A driver whose net misses the slew limit on the routed wires moves one
# threshold voltage faster, kept only if hold and setup do not fall below
# the lesser of 0 and their values before. A net whose wire alone breaks
# the limit is left for design repair on global routes; the stage reports
# what stays.
# The pins over the limit, read from the checker's report: a line of the
# report that is neither a header nor a violation stops the stage.
proc eco_slew_violators {} {
  set path $::build/reports/5_3_eco_slew.rpt
  report_check_types -max_slew -violators > $path
  set pins [dict create]
  set in [open $path]
  foreach line [split [read $in] \n] {
    if {[regexp {^\s*$|^max slew$|^Pin\s+Limit\s+Slew\s+Slack$|^-+$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)$} $line -> name]} {
      close $in
      error "eco: line not read in the slew report: $line"
    }
    dict set pins $name 1
  }
  close $in
  return [dict keys $pins]
}

set quickened 0
foreach name [eco_slew_violators] {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "eco: slew report names $name, which is not a pin"
  }
  set net [sta::sta_to_db_net [$pin net]]
  if {$net eq "NULL"} {
    continue
  }
  set driver [$net getFirstDriverInst]
  if {$driver eq "NULL" || [dict exists $tried [$driver getName]] || [eco_drives_clock_net $driver]} {
    continue
  }
  dict set tried [$driver getName] 1
  set master [$driver getMaster]
  set faster [eco_faster_master $master]
  if {$faster eq "NULL"} {
    continue
  }
  set setup_was [sta::worst_slack_cmd max]
  set hold_was  [sta::worst_slack_cmd min]
  $driver swapMaster $faster
  if {[sta::worst_slack_cmd max] < min(0.0, $setup_was) || [sta::worst_slack_cmd min] < min(0.0, $hold_was)} {
    $driver swapMaster $master
    continue
  }
  puts "eco: [$driver getName] [$master getName] to [$faster getName] for slew"
  incr quickened
}
puts "eco: $quickened net drivers swapped to a faster threshold voltage for slew"
set slew_left [llength [eco_slew_violators]]
puts "eco: $slew_left pins over the slew limit after the swaps"

# The wires are unchanged, so the extracted parasitics still hold.
eco_report "after the swaps" $build/reports/5_3_eco_after.rpt

# ----------------------------------------------------------------------------
# Margins after the swaps
# ----------------------------------------------------------------------------
# The stage stops before it writes its database while an endpoint is still
# under its margin, setup at SS or hold at FF. A checkout with another
# netlist ended here at hold -1.6 ps, slowed only 3 cells, and went on to
# sign-off, which read hold +0.16 ps at FF and setup +2.2 ps at SS.
set misses 0
foreach {check delay corner margin} [list setup max ss $eco_setup_margin hold min ff $eco_hold_margin] {
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 \
                  -endpoint_path_count 1 -slack_max [sta::time_sta_ui [expr {$margin * 1e-12}]]] {
    set slack [expr {1e12 * [$path slack]}]
    if {$slack >= $margin} {
      continue
    }
    puts [format "eco: %s at %s under %.1f ps, %s, slack %+.1f ps" \
      $check $corner $margin [get_full_name [$path pin]] $slack]
    incr misses
  }
}
if {$misses > 0} {
  error "eco: $misses endpoints under their margins after the swaps, no database written"
}
puts [format "eco: every endpoint at or over %.1f ps of setup at SS and %.1f ps of hold at FF" \
  $eco_setup_margin $eco_hold_margin]

# ----------------------------------------------------------------------------
# Routed database with the swaps
# ----------------------------------------------------------------------------
set routed [odb::dbDatabase_create]
odb::read_db $routed $build/$input_db
set routed_block [[$routed getChip] getBlock]
set applied 0
foreach inst [$block getInsts] {
  set copy [$routed_block findInst [$inst getName]]
  if {$copy eq "NULL"} {
    error "eco: [$inst getName] is missing from the routed database"
  }
  set master [[$inst getMaster] getName]
  if {[[$copy getMaster] getName] ne $master} {
    $copy swapMaster [$routed findMaster $master]
    incr applied
  }
}
set changed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne [dict get $before_masters [$inst getName]]} {
    incr changed
  }
}
if {$applied != $changed} {
  error "eco: $applied swaps applied to the routed database, $changed cells changed"
}
odb::write_db $routed $build/5_3_eco.odb
puts "eco: $applied swaps written to the routed database"
