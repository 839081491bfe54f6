# ============================================================================
# 5_3_eco.tcl : last setup and hold repair on the routed database
# ============================================================================

set input_db 5_2_route.odb
source [file dirname [info script]]/setup.tcl
source $flow_tcl/rules.tcl

set ::clock_tree_built 1
source $::env(SDC)
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
file mkdir $build/reports

# ----------------------------------------------------------------------------
# Timing on the routed wires
# ----------------------------------------------------------------------------
# The routed wires are extracted with the kit's rules, one model for both
# corners. The stage changes nothing when both setup and hold are met.
proc eco_extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::build/5_3_eco.spef
  read_spef $::build/5_3_eco.spef
  file delete $::build/5_3_eco.spef
}

proc eco_slacks {} {
  list [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
    [expr {1e12 * [sta::worst_slack_cmd min]}]
}

eco_extract
lassign [eco_slacks] setup_before tns_before hold_before
puts [format "eco: extracted, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  $setup_before $tns_before $hold_before]
report_checks -corner ss -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $build/reports/5_3_eco_before.rpt
report_checks -corner ff -path_delay min -group_path_count 5 -format full_clock_expanded \
  >> $build/reports/5_3_eco_before.rpt

if {$setup_before >= 0.0 && $hold_before >= 0.0} {
  puts "eco: timing met on the routed wires, nothing changed"
  write_db $build/5_3_eco.odb
  exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Every net's pins, every cell's master and place are kept, so that the nets
# that the repair touches can be found afterwards.
proc net_pins {net} {
  set names [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  lsort [concat $names [lmap bterm [$net getBTerms] {$bterm getName}]]
}
proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}
set cells_before {}
set placed_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed_before $inst
  }
}

# Setup is repaired by sizing and threshold-voltage swaps only: rebuffering
# stops (RSZ-0074) on nets that the router has already routed.
global_route -start_incremental
repair_timing -setup -setup_margin 5 -max_passes 50 -skip_buffering -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin 5 -max_buffer_percent 2

# Only new and resized cells move: the rest is locked while the placer
# legalizes them.
foreach inst $placed_before {
  if {[cell_state $inst] eq [dict get $cells_before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
rules_pad
detailed_placement
check_placement
foreach inst $placed_before {
  $inst setPlacementStatus PLACED
}

# A net whose pins changed, or one of whose cells changed master, place or
# orientation, loses its wires, so that the router routes it again.
set touched {}
foreach net [$block getNets] {
  set name    [$net getName]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $cells_before [$inst getName]] || [dict get $cells_before [$inst getName]] ne [cell_state $inst]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    lappend touched $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "eco: [llength $touched] nets to route again"

# On the routed database the incremental router reports congestion
# (GRT-0116) that the detailed router then resolves, so it is allowed here
# and the report is kept.
global_route -end_incremental -allow_congestion \
  -congestion_report_file $build/reports/5_3_eco_congestion.rpt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# The router can stop with DRT-1231 on a pin of a net that the repair did
# not touch. That net then loses its wires too, and the router runs again.
for {set attempt 0} {$attempt < 4} {incr attempt} {
  if {![catch {detailed_route -output_drc $build/reports/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
    break
  }
  puts "eco: detailed route stopped: $message"
  set nets {}
  foreach pin [regexp -all -inline {\S+/\S+} $message] {
    set iterm [$block findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  if {[llength $nets] == 0} {
    error "eco: detailed route stopped and no net was named: $message"
  }
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [llength $nets] more nets to route again"
}
puts "eco: [detailed_route_num_drvs] violations after detailed route"

eco_extract
lassign [eco_slacks] setup_after tns_after hold_after
puts [format "eco: after repair, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  $setup_after $tns_after $hold_after]
report_checks -corner ss -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $build/reports/5_3_eco_after.rpt
report_checks -corner ff -path_delay min -group_path_count 5 -format full_clock_expanded \
  >> $build/reports/5_3_eco_after.rpt

write_db $build/5_3_eco.odb
