# ============================================================================
# 4_2_clocks.tcl : macro clocks and clk_axi balance
# ============================================================================

set input_db 4_1_cts.odb
source [file dirname [info script]]/setup.tcl
source $flow_tcl/rules.tcl
source $flow_tcl/clock.tcl

set ::clock_tree_built 1
source $::env(SDC)
set_wire_rc -clock -layer M6
estimate_parasitics -placement

# Macro pins whose clock the tree stage took off.
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_pins [$inst getName] NULL
  }
}

# ----------------------------------------------------------------------------
# Clock gate branches
# ----------------------------------------------------------------------------
# The tree builder balances the clock gates' branches against the ungated
# registers only coarsely. In run 3 the registers of one branch arrived
# from 337 to 405 ps at SS and the gates' clock pins from 185 to 336 ps, so
# a gate's enable lost up to 200 ps of its cycle. Buffers in front of a
# gate's clock pin move its whole branch later, up to the mean arrival of
# the ungated registers, and give its enable that time back. A branch that
# arrives later than that keeps its place.
set gate_buffer BUFx4f_ASAP7_75t_L
set gate_step   16.0
set groups      [clock_gate_groups clk_core]
set ungated     [dict get $groups ROOT]
set gate_target [clock_mean_arrival $ungated ss]
set gate_index  0
puts [format "cts: %d clock gates, %d ungated registers at %.1f ps mean at SS" \
  [expr {[dict size $groups] - 1}] [llength $ungated] $gate_target]
for {set round 0} {$round < 3} {incr round} {
  # Every branch is measured before any edit, so that the timer updates
  # once a round.
  set added 0
  set means {}
  dict for {gate pins} $groups {
    if {$gate ne "ROOT" && [llength $pins] > 0} {
      dict set means $gate [clock_mean_arrival $pins ss]
    }
  }
  dict for {gate mean} $means {
    set count [expr {int(floor(($gate_target - $mean) / $gate_step + 0.5))}]
    if {$count <= 0} {
      continue
    }
    set inst [$block findInst $gate]
    lassign [$inst getLocation] x y
    for {set stage 0} {$stage < $count} {incr stage} {
      set net [[$inst findITerm CLK] getNet]
      clock_insert_buffer $net [list [get_pins $gate/CLK]] $gate_buffer gate_delay_$gate_index $x $y
      incr gate_index
    }
    incr added $count
  }
  puts [format "cts: round %d, branch means %.1f to %.1f ps at SS, %d buffers added" \
    $round [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] $added]
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
}
puts "cts: $gate_index buffers in front of clock gates"

# ----------------------------------------------------------------------------
# Macro clocks
# ----------------------------------------------------------------------------
# Each macro input needs about 58 ps of hold at FF against 26 to 43 ps of
# flop clock-to-output, so each macro clock must lead the registers that
# drive it by at least 30 ps at FF. The lead roughly doubles at SS, where it
# is lost from setup into the macro. Placement parasitics read the lead up
# to 3 ps longer than run 3's extracted ones, which gave 29.8 ps for two
# macros that this stage had read at 33 ps, so it aims at 48 ps and moves a
# buffer whose lead reads under 36 ps.
set macro_lead_min    36.0
set macro_lead_target 48.0
set macro_buffer      BUFx4f_ASAP7_75t_L

# The macros' own clock is ungated, so only nets of clk_core ahead of the
# clock gates can feed them. Arrival at FF is read at each net's driver.
set sources {}
foreach net [clock_ungated_nets clk_core] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin     [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set arrival [clock_arrival $pin ff]
      if {$arrival ne ""} {
        lappend sources [list $net $arrival [$iterm getInst]]
      }
    }
  }
}
puts "cts: [llength $sources] ungated clk_core nets to choose from"
set source_arrivals {}
foreach entry $sources {
  dict set source_arrivals [[lindex $entry 0] getName] [lindex $entry 1]
}

# Earliest register ahead of each macro, read before any edit so that the
# timer updates once.
set earliest_arrivals {}
foreach macro_name [dict keys $macro_pins] {
  set inputs [clock_macro_input_pins [$block findInst $macro_name]]
  dict set earliest_arrivals $macro_name [tcl::mathfunc::min {*}[lmap pin $inputs {clock_arrival $pin ff}]]
}

# Nearest source net that arrives up to 12 ps before the wanted time or 4 ps
# after it. Failing that, the latest one that arrives before it.
proc macro_clock_source {sources wanted x y} {
  set best ""
  set best_distance 1e18
  set latest ""
  set latest_arrival -1e18
  foreach entry $sources {
    lassign $entry net arrival driver
    if {$arrival <= $wanted && $arrival > $latest_arrival} {
      set latest $net
      set latest_arrival $arrival
    }
    if {$arrival < $wanted - 12.0 || $arrival > $wanted + 4.0} {
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    return $latest
  }
  return $best
}

# The first choice allows 45 ps for the buffer, its wire and the macro's
# 25 fF clock pin, and 10 ps more, so that most leads come out long. Each
# later round reads every lead before any edit. A short lead moves the
# buffer's input to an earlier net. A long one gets buffers in series on
# the macro's own clock net, which change no other macro's clock: in run 5
# moving inputs alone did not settle in four rounds, since each buffer
# stands at its macro and its input wire loads the net that it leaves.
set buffers {}
set index 0
dict for {macro_name earliest} $earliest_arrivals {
  set clock_pin [[$block findInst $macro_name] findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set wanted [expr {$earliest - $macro_lead_target - 55.0}]
  set source [macro_clock_source $sources $wanted $pin_x $pin_y]
  if {$source eq ""} {
    error "no ungated clk_core net arrives near [format %.1f $wanted] ps at FF for $macro_name"
  }
  set buffer [clock_insert_buffer $source [get_pins $macro_name/clk] $macro_buffer macro_clock_buffer_$index $pin_x $pin_y]
  dict set buffers $macro_name [list $buffer $source]
  incr index
}

set macro_lead_max [expr {$macro_lead_target + 12.0}]
set series_step    10.0
set series_index   0

proc macro_leads {buffers earliest_arrivals} {
  set leads {}
  dict for {macro_name entry} $buffers {
    set arrival [clock_arrival [get_pins $macro_name/clk] ff]
    dict set leads $macro_name [expr {[dict get $earliest_arrivals $macro_name] - $arrival}]
  }
  return $leads
}

estimate_parasitics -placement
for {set round 0} {$round < 8} {incr round} {
  set leads [macro_leads $buffers $earliest_arrivals]
  set edits 0
  dict for {macro_name lead} $leads {
    lassign [dict get $buffers $macro_name] buffer source
    puts [format "cts: round %d, %s lead %.1f ps at FF from %s" $round $macro_name $lead [$source getName]]
    if {$lead < $macro_lead_min} {
      set source_arrival [dict get $source_arrivals [$source getName]]
      set wanted [expr {$source_arrival + $lead - $macro_lead_target}]
      lassign [$buffer getLocation] x y
      set next [macro_clock_source $sources $wanted $x $y]
      if {$next eq "" || $next eq $source} {
        continue
      }
      disconnect_pin [$source getName] [$buffer getName]/A
      connect_pin [$next getName] [$buffer getName]/A
      dict set buffers $macro_name [list $buffer $next]
      incr edits
    } elseif {$lead > $macro_lead_max} {
      set count [expr {max(1, int(floor(($lead - $macro_lead_target) / $series_step)))}]
      lassign [[[$block findInst $macro_name] findITerm clk] getAvgXY] found x y
      for {set stage 0} {$stage < $count} {incr stage} {
        set net [[[$block findInst $macro_name] findITerm clk] getNet]
        clock_insert_buffer $net [list [get_pins $macro_name/clk]] $macro_buffer macro_clock_delay_$series_index $x $y
        incr series_index
      }
      incr edits
    }
  }
  if {$edits == 0} {
    break
  }
  estimate_parasitics -placement
}
set leads [macro_leads $buffers $earliest_arrivals]
puts [format "cts: macro clock leads %.1f to %.1f ps at FF, %d buffers in series" \
  [tcl::mathfunc::min {*}[dict values $leads]] [tcl::mathfunc::max {*}[dict values $leads]] $series_index]

# ----------------------------------------------------------------------------
# clk_axi balance
# ----------------------------------------------------------------------------
# The clk_axi tree is much smaller than the clk_core tree, so buffers at its
# root bring its crossing registers to the mean arrival of clk_core's.
estimate_parasitics -placement
set axi_pins  [clock_crossing_pins clk_axi clk_core]
set core_pins [clock_crossing_pins clk_core clk_axi]
puts "cts: [llength $axi_pins] clk_axi and [llength $core_pins] clk_core crossing registers"

set balance_buffer BUFx4f_ASAP7_75t_L

# Usage: balance_buffers COUNT FIRST. Each new buffer drives everything that
# the root drove, and stands at the first load's place.
proc balance_buffers {count first} {
  set root [[[ord::get_db_block] findBTerm clk_axi] getNet]
  for {set stage $first} {$stage < $first + $count} {incr stage} {
    set loads [get_pins -of_objects [get_nets [$root getName]] -filter "direction == input"]
    lassign [[[lindex [$root getITerms] 0] getInst] getLocation] x y
    clock_insert_buffer $root $loads $::balance_buffer clk_axi_balance_$stage $x $y
  }
  estimate_parasitics -placement
  expr {[clock_mean_arrival $::core_pins ss] - [clock_mean_arrival $::axi_pins ss]}
}

# One buffer first, to measure its delay, then the rest at once, then one
# at a time while the gap stays above half a buffer.
set gap_before [expr {[clock_mean_arrival $core_pins ss] - [clock_mean_arrival $axi_pins ss]}]
set gap        [balance_buffers 1 0]
set step       [expr {$gap_before - $gap}]
set count      1
puts [format "cts: clk_axi %.1f ps ahead of clk_core at SS, %.1f ps a balance buffer" $gap_before $step]
set more [expr {int(floor($gap / $step))}]
if {$more > 0} {
  set gap [balance_buffers $more $count]
  incr count $more
}
while {$gap > $step / 2} {
  set gap [balance_buffers 1 $count]
  incr count
}
puts [format "cts: clk_axi %.1f ps ahead of clk_core at SS after %d balance buffers" $gap $count]

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
rules_pad
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_latency
report_wns
report_tns
puts [format "cts: setup WNS %.1f ps, hold WNS %.1f ps" \
  [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]

write_db $build/4_2_clocks.odb
