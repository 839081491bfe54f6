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

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# Sign-off holds the clock of every register on a port path within 5% of
# the period, or 30 ps if that is wider, of the mean arrival over its
# clock's flip-flops, at every corner: 47.1 ps on clk_core and 94.1 ps on
# clk_axi. The gate copies of the tree stage go by distance from a gate's
# centroid, at most four registers to a gate, and miss a register left far
# from its leaf. In run 14 the E2I S3 gate had 14 registers beyond 50 um
# and got no copy, and s3_data[12] hung 166 um from its leaf behind three
# repair buffers, 94 ps after the mean, while in a checkout with another
# netlist the port register u_e2i.s1_data[96] came 65.3 ps after it at
# sign-off. Port registers are therefore measured and repaired here by
# their arrival.
#
# On run 14 sign-off's extraction read each port register, against its
# mean, from 17.7 ps earlier to 1.3 ps later than this stage's placement
# parasitics (the latest 37.2 against 53.0 ps), so the stage holds the late
# side 4 ps and the early side 20 ps inside the limit.
set port_clocks       {clk_core clk_axi}
set port_corners      {ss ff}
set port_spread_pct   5.0
set port_spread_floor 30.0
set port_late_margin  4.0
set port_early_margin 20.0
set port_share_reach  20.0
set port_share_count  4
set port_buffer       BUFx4f_ASAP7_75t_L
set port_rounds       5

set port_limits {}
foreach clock $port_clocks {
  set period [get_property [get_clocks $clock] period]
  dict set port_limits $clock [expr {max($port_spread_pct / 100.0 * $period, $port_spread_floor)}]
}
set port_names [clock_port_registers]

# Usage: port_outliers ROWS. The registers outside the stage's limits, each
# at its worst corner: a dict from name to {pin deviation clock corner}.
proc port_outliers {rows} {
  set outliers {}
  set excess   {}
  foreach row $rows {
    lassign $row clock corner name pin deviation mean
    set limit [dict get $::port_limits $clock]
    if {$deviation > 0} {
      set over [expr {$deviation - ($limit - $::port_late_margin)}]
    } else {
      set over [expr {-$deviation - ($limit - $::port_early_margin)}]
    }
    if {$over > 0 && (![dict exists $excess $name] || $over > [dict get $excess $name])} {
      dict set excess $name $over
      dict set outliers $name [list $pin $deviation $clock $corner]
    }
  }
  return $outliers
}

# One line for each clock and corner
proc port_summary {round rows outliers} {
  foreach clock $::port_clocks {
    set limit [dict get $::port_limits $clock]
    foreach corner $::port_corners {
      set deviations {}
      foreach row $rows {
        if {[lindex $row 0] eq $clock && [lindex $row 1] eq $corner} {
          lappend deviations [lindex $row 4]
          set mean [lindex $row 5]
        }
      }
      set outside 0
      dict for {name entry} $outliers {
        if {[lindex $entry 2] eq $clock && [lindex $entry 3] eq $corner} {
          incr outside
        }
      }
      puts [format "cts: round %d, %d %s port registers at %s from %+.1f to %+.1f ps about the mean of %.1f ps, limits %+.1f and %+.1f ps, %d outside" \
        $round [llength $deviations] $clock $corner [tcl::mathfunc::min {*}$deviations] \
        [tcl::mathfunc::max {*}$deviations] $mean [expr {$::port_early_margin - $limit}] \
        [expr {$limit - $::port_late_margin}] $outside]
    }
  }
}

# A late register moves to a clock driver of its own, placed at it and fed
# from the net in front of the nearest ungated leaf buffer: a copy of its
# gate, shared by up to four late registers of the gate within 20 um, or a
# buffer where it has no gate. A gate with more than four late registers
# whose branch mean is itself over half a delay step late is late as a
# whole, and its own clock pin moves one buffer up the tree. On a branch
# whose mean is not late, the late registers are a group left far from the
# rest, and they get copies as above: moving such a gate up made the
# branch early, and its delay step then took the move back. A gate moved
# up before whose registers are still late gets copies for them likewise:
# on run 17's placement with the gate copies of the tree stage split by
# group, the E2I S1 gate moved up in every round, its delay step put each
# move back, and 13 of its registers stayed 67 ps late after five rounds.
# Any other driver whose registers are still late in the next round moves
# one buffer up. Every driver so made or moved is then delayed, like an early
# gate, toward the mean at SS. An early register gets buffers in front of
# its clock pin, about 16 ps each at SS.
set port_drivers {}
set port_index   0

proc port_repair {outliers means} {
  set block  [ord::get_db_block]
  set edited {}
  set late   {}
  foreach clock $::port_clocks {
    dict for {gate pins} [clock_gate_groups $clock] {
      foreach pin $pins {
        set gate_of([get_full_name $pin]) $gate
        dict lappend members $gate $pin
      }
    }
  }

  dict for {name entry} $outliers {
    lassign $entry pin deviation clock corner
    set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm [$pin port_name]]
    lassign [$iterm getAvgXY] found x y
    if {$deviation < 0} {
      set count [expr {max(1, int(floor(-$deviation / $::gate_step + 0.5)))}]
      for {set stage 0} {$stage < $count} {incr stage} {
        clock_insert_buffer [$iterm getNet] [list $pin] $::port_buffer port_delay_$::port_index $x $y
        incr ::port_index
      }
      puts [format "cts: %s %+.1f ps at %s, %d buffers in front of its clock pin" $name $deviation $corner $count]
      continue
    }
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    if {[dict exists $::port_drivers [$driver getName]]} {
      dict set edited [$driver getName] 1
      continue
    }
    dict lappend late [list $clock $gate_of([get_full_name $pin])] [list $name $pin $iterm $x $y $deviation $corner]
  }

  # Drivers made before, still late
  foreach driver_name [dict keys $edited] {
    lassign [dict get $::port_drivers $driver_name] clock_pin pins
    if {[clock_move_up [[$block findInst $driver_name] findITerm $clock_pin]]} {
      puts "cts: $driver_name moved one buffer up the tree"
    } else {
      dict unset edited $driver_name
    }
  }

  dict for {key registers} $late {
    lassign $key clock gate
    set branch_late 0.0
    if {$gate ne "ROOT"} {
      set branch_late [expr {[clock_mean_arrival [dict get $members $gate] ss] - [dict get $means $clock]}]
    }
    if {$gate ne "ROOT" && [llength $registers] > $::port_share_count && $branch_late > $::gate_step / 2 \
          && ![dict exists $::port_drivers $gate]} {
      set inst [$block findInst $gate]
      if {[clock_move_up [$inst findITerm CLK]]} {
        dict set ::port_drivers $gate [list CLK [dict get $members $gate] $clock]
        dict set edited $gate 1
        puts [format "cts: %s moved one buffer up the tree for %d late port registers, the latest %+.1f ps at %s" \
          $gate [llength $registers] [tcl::mathfunc::max {*}[lmap register $registers {lindex $register 5}]] \
          [lindex $registers 0 6]]
      }
      continue
    }
    while {[llength $registers] > 0} {
      set registers [lassign $registers first]
      set share [list $first]
      set rest {}
      foreach register $registers {
        set distance [expr {(abs([lindex $register 3] - [lindex $first 3]) + abs([lindex $register 4] - [lindex $first 4])) \
                              / double([$block getDbUnitsPerMicron])}]
        if {$distance <= $::port_share_reach && [llength $share] < $::port_share_count} {
          lappend share $register
        } else {
          lappend rest $register
        }
      }
      set registers $rest
      set x [expr {int([tcl::mathop::+ {*}[lmap register $share {lindex $register 3}]] / [llength $share])}]
      set y [expr {int([tcl::mathop::+ {*}[lmap register $share {lindex $register 4}]] / [llength $share])}]
      # A removed leaf buffer can take its input net with it, so the
      # sources are read again for every new driver.
      set source [clock_nearest_source [clock_leaf_sources $clock] $x $y]
      if {$source eq ""} {
        error "no ungated $clock leaf buffer to clock [lindex $first 0] from"
      }
      if {$gate eq "ROOT"} {
        set name port_clock_$::port_index
        set old  [lmap register $share {[lindex $register 2] getNet}]
        clock_insert_buffer $source [lmap register $share {lindex $register 1}] $::port_buffer $name $x $y
        foreach net $old {
          clock_remove_unloaded $net
        }
        dict set ::port_drivers $name [list A [lmap register $share {lindex $register 1}] $clock]
        set what "a buffer of their own"
      } else {
        set name   "${gate}_port$::port_index"
        set origin [$block findInst $gate]
        set master [$origin getMaster]
        set copy   [odb::dbInst_create $block $master $name]
        $copy setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $copy setPlacementStatus PLACED
        foreach pin [$origin getITerms] {
          if {[[$pin getMTerm] getName] ni {CLK GCLK} && [$pin getNet] ne "NULL"} {
            [$copy findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
          }
        }
        [$copy findITerm CLK] connect $source
        set branch [odb::dbNet_create $block ${name}_gclk]
        $branch setSigType CLOCK
        [$copy findITerm GCLK] connect $branch
        foreach register $share {
          set iterm [lindex $register 2]
          set old   [$iterm getNet]
          $iterm disconnect
          $iterm connect $branch
          clock_remove_unloaded $old
        }
        dict set ::port_drivers $name [list CLK [lmap register $share {lindex $register 1}] $clock]
        set what "a copy of $gate"
      }
      dict set edited $name 1
      incr ::port_index
      puts [format "cts: %s given %s, %+.1f ps at %s, clocked from %s" \
        [join [lmap register $share {lindex $register 0}] ", "] $what [lindex $first 5] [lindex $first 6] [$source getName]]
    }
  }

  # Delay toward the mean
  estimate_parasitics -placement
  set delays 0
  foreach driver_name [dict keys $edited] {
    lassign [dict get $::port_drivers $driver_name] clock_pin pins clock
    set count  [expr {int(floor(([dict get $means $clock] - [clock_mean_arrival $pins ss]) / $::gate_step + 0.5))}]
    set inst   [$block findInst $driver_name]
    lassign [$inst getLocation] x y
    for {set stage 0} {$stage < $count} {incr stage} {
      set net [[$inst findITerm $clock_pin] getNet]
      clock_insert_buffer $net [list [get_pins [$inst getName]/$clock_pin]] $::port_buffer port_delay_$::port_index $x $y
      incr ::port_index
      incr delays
    }
  }
  puts "cts: $delays buffers in front of the port registers' new or moved drivers"
}

if {[info exists ::env(CLOCKS_PATCH)]} {
  puts "cts: applying $::env(CLOCKS_PATCH)"
  source $::env(CLOCKS_PATCH)
}
for {set round 0} {1} {incr round} {
  estimate_parasitics -placement
  set rows     [clock_port_spread $port_clocks $port_corners $port_names]
  set outliers [port_outliers $rows]
  port_summary $round $rows $outliers
  if {[dict size $outliers] == 0 || $round == $port_rounds} {
    break
  }
  set means {}
  foreach row $rows {
    if {[lindex $row 1] eq "ss"} {
      dict set means [lindex $row 0] [lindex $row 5]
    }
  }
  port_repair $outliers $means
  rules_pad
  detailed_placement
  check_placement -verbose
}
if {[dict size $outliers] > 0} {
  dict for {name entry} $outliers {
    lassign $entry pin deviation clock corner
    puts [format "cts: port register %s %+.1f ps from the %s mean at %s, limit %.1f ps here" \
      $name $deviation $clock $corner [expr {[dict get $port_limits $clock] - ($deviation > 0 ? $port_late_margin : $port_early_margin)}]]
  }
  error "cts: [dict size $outliers] port registers outside the spread after $port_rounds rounds of repair"
}

estimate_parasitics -placement
report_clock_latency
report_wns
report_tns
puts [format "cts: setup WNS %.1f ps, hold WNS %.1f ps" \
  [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]

# ----------------------------------------------------------------------------
# Clock pin slew
# ----------------------------------------------------------------------------
# Sign-off holds the slew at every register's clock pin, macros left out,
# to 60 ps at TT. In run 17 it read 145.9 ps there on the four registers
# of one gate copy, which this stage's placement estimate read at 274 ps
# at SS, while no other register pin read over 58 ps here. Sign-off read
# SS 1.25 to 1.5 times TT on the same pins, so the stage stops on any
# register clock pin over 70 ps at SS.
set pin_slew_limit 70.0
set pin_slews      {}
foreach pin [all_registers -clock_pins] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    continue
  }
  lappend pin_slews [list [get_property $pin slew_max] $pin]
}
if {[llength $pin_slews] == 0} {
  error "cts: no register clock pin to read the slew of"
}
set pin_slews [lsort -real -decreasing -index 0 $pin_slews]
set slow_pins [lmap row $pin_slews {expr {[lindex $row 0] > $pin_slew_limit ? $row : [break]}}]
lassign [lindex $pin_slews 0] worst_slew worst_pin
puts [format "cts: clock pin slew on the placement estimate, worst %.1f ps at %s, limit %.1f ps, %d of %d register pins over" \
  $worst_slew [get_full_name $worst_pin] $pin_slew_limit [llength $slow_pins] [llength $pin_slews]]
if {[llength $slow_pins] > 0} {
  foreach row $slow_pins {
    lassign $row slew pin
    set net [[[sta::sta_to_db_inst [$pin instance]] findITerm [$pin port_name]] getNet]
    puts [format "cts: clock pin %s %.1f ps, net %s driven by %s" \
      [get_full_name $pin] $slew [$net getName] [[[$net getFirstOutput] getInst] getName]]
  }
  error "cts: [llength $slow_pins] register clock pins over $pin_slew_limit ps of slew"
}

write_db $build/4_2_clocks.odb
