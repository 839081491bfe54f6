# ============================================================================
# 5_3_eco.tcl : threshold-voltage ECO on the routed database
# ============================================================================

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
if {[eco_report "extracted" $build/reports/5_3_eco_before.rpt] >= 0.0} {
  puts "eco: setup met on the routed wires, nothing changed"
  file copy -force $build/$input_db $build/5_3_eco.odb
  exit
}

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

set hold_before [expr {1e12 * [sta::worst_slack_cmd min]}]
set swapped 0
for {set round 0} {$round < 10} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
               -slack_max 0.0 -corner ss]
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

# The wires are unchanged, so the extracted parasitics still hold.
eco_report "after the swaps" $build/reports/5_3_eco_after.rpt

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
if {$applied != $swapped} {
  error "eco: $applied swaps applied to the routed database, $swapped made"
}
odb::write_db $routed $build/5_3_eco.odb
puts "eco: $applied swaps written to the routed database"
