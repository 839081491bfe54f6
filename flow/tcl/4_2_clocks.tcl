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
# Macro clocks
# ----------------------------------------------------------------------------
# Each macro input needs about 58 ps of hold at FF against 26 to 43 ps of
# flop clock-to-output, so each macro clock must lead the registers that
# drive it by at least 30 ps at FF. The lead roughly doubles at SS, where it
# is lost from setup into the macro, so it aims at 45 ps.
set macro_lead_min    32.0
set macro_lead_target 45.0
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
# 25 fF clock pin. Each later round measures the lead and moves the input of
# a buffer whose lead is short to an earlier net, so the rounds converge.
set buffers {}
set index 0
dict for {macro_name earliest} $earliest_arrivals {
  set clock_pin [[$block findInst $macro_name] findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set wanted [expr {$earliest - $macro_lead_target - 45.0}]
  set source [macro_clock_source $sources $wanted $pin_x $pin_y]
  if {$source eq ""} {
    error "no ungated clk_core net arrives near [format %.1f $wanted] ps at FF for $macro_name"
  }
  set buffer [clock_insert_buffer $source [get_pins $macro_name/clk] $macro_buffer macro_clock_buffer_$index $pin_x $pin_y]
  dict set buffers $macro_name [list $buffer $source]
  incr index
}

estimate_parasitics -placement
for {set round 0} {$round < 4} {incr round} {
  set moved 0
  dict for {macro_name entry} $buffers {
    lassign $entry buffer source
    set earliest [dict get $earliest_arrivals $macro_name]
    set lead     [expr {$earliest - [clock_arrival [get_pins $macro_name/clk] ff]}]
    puts [format "cts: %s lead %.1f ps at FF from %s" $macro_name $lead [$source getName]]
    if {$lead >= $macro_lead_min} {
      continue
    }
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
    incr moved
  }
  if {$moved == 0} {
    break
  }
  estimate_parasitics -placement
}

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
