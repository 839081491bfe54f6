# ============================================================================
# design_figures.tcl : SLVT share, utilization and clock tree figures
# ============================================================================

# Limits
set slvt_limit_pct   32.0
set port_spread_pct  5.0
set port_spread_ps   30.0
set macro_lead_ps    30.0
set clocks           {clk_core clk_axi}

set database build/ccp_slice/final.odb
if {[info exists ::env(FIGURES_DB)]} {
  set database $::env(FIGURES_DB)
}
if {![info exists ::env(FIGURES_CORNER)] || $::env(FIGURES_CORNER) ni {ss ff}} {
  puts "figures: FAIL, FIGURES_CORNER must name one corner, ss or ff"
  exit 1
}
set figures_corner $::env(FIGURES_CORNER)
set report_path [file join [file dirname $database] reports design_figures_$figures_corner.txt]
if {[info exists ::env(FIGURES_REPORT)]} {
  set report_path $::env(FIGURES_REPORT)
}
set sdc flow/constraints/ccp_slice_func.sdc
if {[info exists ::env(SDC)]} {
  set sdc $::env(SDC)
}

set failed 0
set lines  {}

proc figure {name value {limit ""} {verdict ""}} {
  set line [format "%-52s %18s %14s  %s" $name $value $limit $verdict]
  puts "figures: $line"
  lappend ::lines $line
  if {$verdict eq "FAIL"} {
    incr ::failed
  }
}

proc note {text} {
  puts "figures: note, $text"
  lappend ::lines "note: $text"
}

proc section {title} {
  puts "figures: $title"
  lappend ::lines "" $title
}

# ----------------------------------------------------------------------------
# Views of one corner
# ----------------------------------------------------------------------------
# setup.tcl reads both corners into one timer, whose pin arrivals are then
# the later or earlier of the two. Only this session's corner is read, so
# every clock figure below belongs to it.
rename define_corners define_kit_corners
rename read_liberty read_kit_liberty
proc define_corners {args} {
  define_kit_corners $::figures_corner
}
proc read_liberty {option liberty_corner path} {
  if {$liberty_corner eq $::figures_corner} {
    read_kit_liberty $option $liberty_corner $path
  }
}

set ::env(BUILD) [file dirname $database]
if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
set input_db [file tail $database]
source [file dirname [file normalize [info script]]]/../flow/tcl/setup.tcl

rename define_corners {}
rename read_liberty {}
rename define_kit_corners define_corners
rename read_kit_liberty read_liberty

puts "figures: database $database, corner $figures_corner"
if {[info exists ::env(FIGURES_PATCH)]} {
  puts "figures: applying $::env(FIGURES_PATCH)"
  source $::env(FIGURES_PATCH)
}
source $flow_tcl/rules.tcl

# ----------------------------------------------------------------------------
# Cells and utilization
# ----------------------------------------------------------------------------
set core      [$block getCoreArea]
set dbu       [expr {double([$block getDbUnitsPerMicron])}]
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]

set cells 0
set slvt 0
set taps 0
set fillers 0
set macros 0
set unplaced 0
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
  if {[$master getType] eq "CORE_SPACER"} {
    incr fillers
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set used_area [expr {$used_area + $area}]
  if {[$master isBlock]} {
    incr macros
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
  } else {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}

section "cells"
set slvt_pct [expr {$cells > 0 ? 100.0 * $slvt / $cells : 0.0}]
figure "standard cells, taps and fill left out" $cells
figure "SLVT cells" $slvt
figure "SLVT share" [format "%.2f%%" $slvt_pct] [format "<= %.0f%%" $slvt_limit_pct] \
  [expr {$cells > 0 && $slvt_pct <= $slvt_limit_pct ? "pass" : "FAIL"}]
figure "taps" $taps
figure "fill and decap cells" $fillers
figure "macros" $macros
figure "placed instances, fill left out" [expr {$cells + $taps + $macros - $unplaced}]
figure "unplaced instances" $unplaced "0" [expr {$unplaced == 0 ? "pass" : "FAIL"}]
figure "core area" [format "%.1f um2" $core_area]
figure "utilization, cells, taps and macros" [format "%.2f%%" [expr {100.0 * $used_area / $core_area}]]

# ----------------------------------------------------------------------------
# Clock tree structure
# ----------------------------------------------------------------------------
# Each tree from its port through buffers, inverters and clock gates. The
# tree counts as built when the port net drives no register and the tree
# holds clock buffers.
section "clock trees"
set built 1
set clock_buffers 0
foreach clock $clocks {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    figure "$clock port" "missing" "" FAIL
    set built 0
    continue
  }
  set root   [$bterm getNet]
  set nets   [list $root]
  set seen   {}
  set buffers 0
  set gates  0
  set on_root 0
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[rules_is_register $master]} {
        if {$net eq $root} {
          incr on_root
        }
        continue
      }
      if {[string match ICG* [$master getName]]} {
        incr gates
      } else {
        incr buffers
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  incr clock_buffers $buffers
  figure "$clock clock buffers and inverters" $buffers
  figure "$clock clock gates" $gates
  if {$buffers == 0 || $on_root > 0} {
    figure "$clock tree" "ideal" "built" FAIL
    figure "$clock registers on the port net" $on_root
    set built 0
  } else {
    figure "$clock tree" "built" "built" pass
  }
}
figure "clock buffers and inverters" $clock_buffers

# repair_timing names its hold buffers hold1, hold2 and so on.
set hold_buffers 0
foreach inst [$block getInsts] {
  if {[regexp {(^|/)hold\d+$} [$inst getName]]} {
    incr hold_buffers
  }
}
figure "hold buffers" $hold_buffers

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
# Arrival of a register's clock pin, midway between its early and late
# arrival, in ps.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Flip-flops and macros on the rising edge of one clock, each a dictionary
# from instance name to the arrival at its clock pin.
proc register_arrivals {clock} {
  set flops  {}
  set macros {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
      dict set macros [get_full_name $inst] [list $inst [get_full_name $pin] [arrival $pin]]
    } else {
      dict set flops [get_full_name $inst] [arrival $pin]
    }
  }
  list $flops $macros
}

# Instances of the pins found in arrivals.
proc registers_of {pins arrivals} {
  set names {}
  foreach pin $pins {
    set name [get_full_name [$pin instance]]
    if {[dict exists $arrivals $name]} {
      dict set names $name 1
    }
  }
  dict keys $names
}

proc arrivals_of {names arrivals} {
  set values {}
  foreach name $names {
    lappend values [dict get $arrivals $name]
  }
  return $values
}

proc endpoints {args} {
  set pins {}
  foreach path_end [find_timing_paths {*}$args -path_delay max -group_path_count 1000000 \
                      -endpoint_path_count 1] {
    lappend pins [$path_end pin]
  }
  return $pins
}

if {!$built} {
  section "clock figures at $figures_corner"
  figure "clock figures" "not measured" "" FAIL
  note "the clocks are ideal in this database, so no clock figure is measured"
} else {
  set ::clock_tree_built 1
  read_sdc $sdc
  # A routed database is read with its extracted parasitics. Without them
  # the placement estimate stands in, with the clock wires on M6 as the tree
  # stages assume; it read macro clocks about 95 ps late at FF on run 3's
  # routed database, against the extracted parasitics.
  if {[info exists ::env(FIGURES_SPEF)]} {
    if {![file exists $::env(FIGURES_SPEF)]} {
      puts "figures: FAIL, no parasitics at $::env(FIGURES_SPEF)"
      exit 1
    }
    read_spef $::env(FIGURES_SPEF)
    note "parasitics from $::env(FIGURES_SPEF)"
  } else {
    set_wire_rc -clock -layer M6
    estimate_parasitics -placement
    note "parasitics estimated from placement, clock wires on M6"
  }
  set_propagated_clock [all_clocks]

  section "clock figures at $figures_corner"
  set unmeasured 0
  set all_flops  {}
  set all_macros {}
  foreach clock $clocks {
    lassign [register_arrivals $clock] arrivals macro_arrivals
    set all_macros [dict merge $all_macros $macro_arrivals]
    set all_flops  [dict merge $all_flops $arrivals]
    set missing  [llength [lsearch -all -exact [dict values $arrivals] ""]]
    set falling  [llength [all_registers -fall_clock $clock -edge_triggered -clock_pins]]
    if {[dict size $arrivals] == 0 || $missing > 0 || $falling > 0} {
      figure "$clock flip-flops without an arrival" $missing "0" FAIL
      figure "$clock registers on the falling edge" $falling "0" FAIL
      incr unmeasured
      continue
    }
    set values [dict values $arrivals]
    set first  [tcl::mathfunc::min {*}$values]
    set last   [tcl::mathfunc::max {*}$values]
    dict set clock_arrivals $clock $arrivals
    dict set clock_means $clock [mean $values]
    figure "$clock flip-flops" [dict size $arrivals]
    figure "$clock insertion delay min/mean/max ps" \
      [format "%.1f/%.1f/%.1f" $first [mean $values] $last]
    figure "$clock skew ps" [format "%.1f" [expr {$last - $first}]]
  }

  # Crossing registers
  if {$unmeasured == 0} {
    set axi_arrivals  [dict get $clock_arrivals clk_axi]
    set core_arrivals [dict get $clock_arrivals clk_core]
    set to_core   [endpoints -from [get_clocks clk_axi] -to [get_clocks clk_core]]
    set to_axi    [endpoints -from [get_clocks clk_core] -to [get_clocks clk_axi]]
    set core_side [registers_of [concat $to_core [get_fanin -to $to_axi -startpoints_only -flat]] $core_arrivals]
    set axi_side  [registers_of [concat $to_axi [get_fanin -to $to_core -startpoints_only -flat]] $axi_arrivals]
    figure "crossing flip-flops clk_core/clk_axi" "[llength $core_side]/[llength $axi_side]"
    if {[llength $core_side] == 0 || [llength $axi_side] == 0} {
      figure "clk_axi against clk_core at crossings ps" "not measured" "" FAIL
    } else {
      figure "clk_axi against clk_core at crossings ps" [format "%+.1f" \
        [expr {[mean [arrivals_of $axi_side $axi_arrivals]] - [mean [arrivals_of $core_side $core_arrivals]]}]]
    }

    # Port registers
    # A port register is one on a timed path from an input or to an output.
    # The limit is the wider of the two that the sign-off limits give, and a
    # note is printed when the spread passes the narrower.
    set from_inputs  [endpoints -from [all_inputs -no_clocks]]
    set to_outputs   [get_fanin -to [all_outputs] -startpoints_only -flat]
    foreach clock $clocks {
      set arrivals [dict get $clock_arrivals $clock]
      set names    [registers_of [concat $from_inputs $to_outputs] $arrivals]
      set period   [get_property [get_clocks $clock] period]
      set wide     [expr {max($port_spread_pct / 100.0 * $period, $port_spread_ps)}]
      set narrow   [expr {min($port_spread_pct / 100.0 * $period, $port_spread_ps)}]
      if {[llength $names] == 0} {
        figure "$clock port registers" 0 "" FAIL
        continue
      }
      set spread 0.0
      foreach value [arrivals_of $names $arrivals] {
        set spread [expr {max($spread, abs($value - [dict get $clock_means $clock]))}]
      }
      figure "$clock port registers" [llength $names]
      figure "$clock port register spread ps" [format "%.1f" $spread] [format "<= %.1f" $wide] \
        [expr {$spread <= $wide ? "pass" : "FAIL"}]
      if {$spread > $narrow} {
        note [format "%s spread is above %.1f ps, the narrower reading of the limit" $clock $narrow]
      }
    }
  }

  # Macro clock lead
  # Each macro's clock against the earliest flip-flop that launches into its
  # inputs. The lead is a hold target at FF and is only printed at SS.
  section "macro clock lead at $figures_corner"
  set macro_count 0
  dict for {name macro} $all_macros {
    lassign $macro inst clock_pin macro_arrival
    incr macro_count
    set label  [regsub {\.u_macro$} [string map {\\ ""} $name] ""]
    set inputs {}
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[get_full_name $pin] ne $clock_pin} {
        lappend inputs $pin
      }
    }

    # The timer crashes on a fan-in of no pins.
    set launch {}
    if {[llength $inputs] > 0} {
      set launch [registers_of [get_fanin -to $inputs -startpoints_only -flat] $all_flops]
    }
    if {[llength $launch] == 0 || $macro_arrival eq ""} {
      figure "$label clock/flop/lead ps" "not measured" "" FAIL
      continue
    }
    set first_flop [lindex $launch 0]
    foreach flop $launch {
      if {[dict get $all_flops $flop] < [dict get $all_flops $first_flop]} {
        set first_flop $flop
      }
    }
    set earliest [dict get $all_flops $first_flop]
    set lead     [expr {$earliest - $macro_arrival}]
    set value    [format "%.1f/%.1f/%.1f" $macro_arrival $earliest $lead]
    if {$figures_corner eq "ff"} {
      figure "$label clock/flop/lead ps" $value [format "lead >= %.0f" $macro_lead_ps] \
        [expr {$lead >= $macro_lead_ps ? "pass" : "FAIL"}]
      if {$lead < $macro_lead_ps} {
        note "earliest flip-flop in front of $label is [string map {\\ ""} $first_flop]"
      }
    } else {
      figure "$label clock/flop/lead ps" $value
    }
  }
  set unclocked [expr {$macros - $macro_count}]
  figure "macros without a clock arrival" $unclocked "0" [expr {$unclocked == 0 ? "pass" : "FAIL"}]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
file mkdir [file dirname $report_path]
set report [open $report_path w]
puts $report "database $database"
puts $report "corner   $figures_corner"
if {[info exists ::env(FIGURES_PATCH)]} {
  puts $report "patch    $::env(FIGURES_PATCH)"
}
puts $report [join $lines \n]
puts $report ""
puts $report [expr {$failed > 0 ? "$failed figures missed or not measured" : "every target met"}]
close $report

if {$failed > 0} {
  puts "figures: FAIL, $failed figures missed or not measured, report in $report_path"
  exit 1
}
puts "figures: every target met at $figures_corner, report in $report_path"
