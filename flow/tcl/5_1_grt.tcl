# ============================================================================
# 5_1_grt.tcl : global route with clock nets on M6 and M7
# ============================================================================

set input_db 4_3_repair.odb
source [file dirname [info script]]/setup.tcl

set ::clock_tree_built 1
source $::env(SDC)

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# The router keeps every net of the clock network, leaves included, in the
# clock layer range, so the trunks stay on M6 and M7 and the leaves drop to
# their registers by via stacks. The reserved tracks are blockages already,
# so M6 and M7 take a smaller adjustment than the layers below.
source $flow_tcl/rules.tcl
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10

# The tree's double-spacing rule crowds M6 and M7 over the write buffers,
# where the router had to drop it net by net, so it is taken off the clock
# nets ahead of routing.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "grt: non-default rule taken off $ndr_nets clock nets"

# ----------------------------------------------------------------------------
# Trunk drops
# ----------------------------------------------------------------------------
# Each trunk pin gets a planned straight via stack from an M6 track, and a
# trunk cell without a clear stack moves to a spot that has one. The
# stacks are drawn in the route stage. The plan is made again after the
# repairs below, whose new cells can stand in a planned stack's way.
source $flow_tcl/trunk_drops.tcl
source $flow_tcl/clock.tcl
puts "grt: [trunk_drops_place] trunk pins without a stack before global route"

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
file mkdir $build/reports
global_route \
  -congestion_iterations   30 \
  -congestion_report_file  $build/reports/5_1_congestion.rpt \
  -allow_congestion \
  -verbose

# ----------------------------------------------------------------------------
# Hold repair on global routes
# ----------------------------------------------------------------------------
# Setup and hold move by tens of ps from placement to routed parasitics,
# so both are repaired again here, with the changed nets routed
# incrementally. Hold keeps 20 ps: run 3 kept 10 ps here, read +5.6 ps on
# global routes and -2.7 ps at sign-off.
estimate_parasitics -global_routing
puts [format "grt: before repair, setup WNS %.1f ps, hold WNS %.1f ps" \
  [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]

global_route -start_incremental

# ----------------------------------------------------------------------------
# Early port registers
# ----------------------------------------------------------------------------
# The spread of the port registers' clock arrivals about the mean of all
# registers is held to 5% of the period (47.1 ps on clk_core). In run 7
# u_e2i.u_out.out_valid_reg, on the ungated register tree, arrived 48.0 ps
# ahead of that mean at SS after the trunk moves had raised the mean by
# 3 ps. A port register more than 38 ps ahead of the mean gets a buffer
# of its own in front of its clock pin, about 16 ps at SS.
# The buffers are added by the resizer inside the incremental global
# route, which routes their nets with the repairs' changes. A buffer made
# by the timer's netlist commands there stopped design repair (EST-0104).
set port_lead_limit 38.0
set port_buffer     BUFx4f_ASAP7_75t_L
set port_registers  {}
foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
                    -group_path_count 1000000 -endpoint_path_count 1] {
  dict set port_registers [get_full_name [[$path_end pin] instance]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  dict set port_registers [get_full_name [$pin instance]] 1
}
set clock_pins [all_registers -rise_clock clk_core -edge_triggered -clock_pins]
set flop_pins  {}
foreach pin $clock_pins {
  if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    lappend flop_pins $pin
  }
}
set core_mean  [clock_mean_arrival $flop_pins ss]
set port_index 0
foreach pin $flop_pins {
  set name [get_full_name [$pin instance]]
  if {![dict exists $port_registers $name]} {
    continue
  }
  set arrival [clock_arrival $pin ss]
  if {$arrival eq "" || $core_mean - $arrival <= $port_lead_limit} {
    continue
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell $port_buffer -load_pins [list $pin] \
    -buffer_name port_clock_delay_$port_index -net_name port_clock_delay_${port_index}_out \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  [[$inst findITerm CLK] getNet] setSigType CLOCK
  puts [format "grt: %s %.1f ps ahead of the clk_core mean at SS, one buffer added" $name [expr {$core_mean - $arrival}]]
  incr port_index
}
puts [format "grt: %d port registers of %d delayed, clk_core mean %.1f ps at SS" \
  $port_index [dict size $port_registers] $core_mean]

# ----------------------------------------------------------------------------
# Repairs
# ----------------------------------------------------------------------------
# Global routes read slew 25 to 45% under extraction: in run 5 one
# BUFx10 net of 69 loads over 79 um read 212 ps with placement parasitics,
# 307 ps on global routes and 405 ps extracted, against 320 ps. Design
# repair keeps 30% of the slew limit and 10% of the capacitance limit here.
# The clock network is held through the repairs, as in 4_3_repair.tcl.
set clock_cells {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      $inst setDoNotTouch 1
      lappend clock_cells $inst
      break
    }
  }
}
# Setup repair removes no buffer here. In run 22 its first move, on a
# buffer chain that drove a bank's op-queue select, stopped the incremental
# global route with GRT-0228 (an edge usage of 65535, below zero), at 7 and
# at 14 threads alike. Without buffer removal the same database repaired
# from -89.0 to -6.6 ps.
repair_design -slew_margin 30 -cap_margin 10
repair_timing -setup -setup_margin 5 -max_passes 50 -skip_buffer_removal
repair_timing -hold -hold_margin 20 -max_buffer_percent 5
# Timing repair resizes and swaps the loads of nets that design repair has
# already judged, and keeps no slew margin of its own. In run 12 the BUFx8
# net of 80 loads in the register port's counters read 273 ps here after
# both repairs, past the 224 ps that the margin above allows, and 330 ps
# against 320 extracted at FF. Design repair then runs once more; on run 12's global routes it
# found 3 slew misses on 2 nets, that net among them (75 ps after), and
# left setup and hold unchanged. The scan_en and test_mode nets are
# constants under case analysis, which design repair skips, and only the
# placement repair had judged them, on placement parasitics: in run 13 a
# BUFx24 net of 64 loads, 63 of them SE pins, read 290 ps here and 323 ps
# against 320 extracted at FF. This repair runs with the case analysis
# lifted; on run 13's global routes it found 20 slew misses on 19 nets and
# took those pins to 130 ps, with setup and hold unchanged.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 30 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
foreach inst $clock_cells {
  $inst setDoNotTouch 0
}
puts "grt: [trunk_drops_place] trunk pins without a stack after repair"
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_incremental.rpt

# ----------------------------------------------------------------------------
# Timing on global routes
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
set report $build/reports/5_1_grt_timing.rpt
report_checks -corner ss -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_checks -corner ff -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
puts [format "grt: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
  [expr {1e12 * [sta::worst_slack_cmd min]}]]

write_db $build/5_1_grt.odb
