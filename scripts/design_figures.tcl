# ============================================================================
# design_figures.tcl : SLVT share, utilization, clock tree and hold buffer figures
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
# every clock figure below belongs to it. The files of both corners are
# kept, so that the typical views can be found beside them.
set kit_liberty {}
rename define_corners define_kit_corners
rename read_liberty read_kit_liberty
proc define_corners {args} {
  define_kit_corners $::figures_corner
}
proc read_liberty {option liberty_corner path} {
  dict lappend ::kit_liberty $liberty_corner $path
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

  # --------------------------------------------------------------------------
  # Clock sinks and branches
  # --------------------------------------------------------------------------
  # Every register and macro with its clock, the clock gate above it (or the
  # clock's ungated branch) and the leaf net at its clock pin, by instance.
  set sinks {}
  set gates {}
  foreach clock $clocks {
    set queue   [list [[$block findBTerm $clock] getNet] "$clock ungated"]
    set visited {}
    while {[llength $queue] > 0} {
      set queue [lassign $queue net branch]
      if {[dict exists $visited [$net getId]]} {
        continue
      }
      dict set visited [$net getId] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[rules_is_register $master]} {
          set kind [expr {[$master isBlock] ? "macro" : "flop"}]
          dict set sinks [$inst getName] [list $clock $branch $net $kind]
          continue
        }
        set below $branch
        if {[string match ICG* [$master getName]]} {
          set below [$inst getName]
          dict set gates $below [list $clock $branch]
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet] $below
          }
        }
      }
    }
  }

  set sink_arrival {}
  set sink_pin     {}
  foreach clock $clocks {
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set name [[sta::sta_to_db_inst [$pin instance]] getName]
      dict set sink_arrival $name [arrival $pin]
      dict set sink_pin $name $pin
    }
  }
  set gate_arrival {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
    foreach pin [get_pins -of_objects $cell] {
      if {[$pin port_name] eq "CLK"} {
        dict set gate_arrival [[sta::sta_to_db_inst $cell] getName] [arrival $pin]
      }
    }
  }

  set untraced 0
  dict for {name sink} $sinks {
    if {![dict exists $sink_arrival $name] || [dict get $sink_arrival $name] eq ""} {
      incr untraced
    }
  }
  dict for {name value} $sink_arrival {
    if {![dict exists $sinks $name]} {
      incr untraced
    }
  }
  dict for {name gate} $gates {
    if {![dict exists $gate_arrival $name] || [dict get $gate_arrival $name] eq ""} {
      incr untraced
    }
  }

  proc plain_name {name} {
    string map {\\ ""} $name
  }

  proc row {pattern args} {
    set line [format $pattern {*}$args]
    puts "figures: $line"
    lappend ::lines $line
  }

  # Nearest-rank percentiles of a list of values
  proc percentiles {values} {
    set sorted [lsort -real $values]
    set last   [expr {[llength $sorted] - 1}]
    set result {}
    foreach percent {0 1 10 50 90 99 100} {
      lappend result [lindex $sorted [expr {int(round($percent / 100.0 * $last))}]]
    }
    return $result
  }

  # --------------------------------------------------------------------------
  # Insertion delay at the sinks
  # --------------------------------------------------------------------------
  section "clock insertion at the sinks at $figures_corner"
  if {$untraced > 0} {
    figure "clock sinks or gates not traced" $untraced "" FAIL
  }
  foreach clock $clocks {
    set values {}
    set macro_values {}
    set earliest ""
    set latest ""
    dict for {name sink} $sinks {
      lassign $sink sink_clock branch net kind
      set value [dict get $sink_arrival $name]
      if {$sink_clock ne $clock || $value eq ""} {
        continue
      }
      lappend values $value
      if {$kind eq "macro"} {
        lappend macro_values $value
      }
      if {$earliest eq "" || $value < [dict get $sink_arrival $earliest]} {
        set earliest $name
      }
      if {$latest eq "" || $value > [dict get $sink_arrival $latest]} {
        set latest $name
      }
    }
    if {[llength $values] == 0} {
      figure "$clock sinks" "not measured" "" FAIL
      continue
    }
    figure "$clock sinks, flip-flops and macros" [llength $values]
    figure "$clock sink insertion delay min/mean/max ps" [format "%.1f/%.1f/%.1f" \
      [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
    if {[llength $macro_values] > 0} {
      figure "$clock macro clock pins min/mean/max ps" [format "%.1f/%.1f/%.1f" \
        [tcl::mathfunc::min {*}$macro_values] [mean $macro_values] [tcl::mathfunc::max {*}$macro_values]]
    }
    note [format "%s earliest sink %s at %.1f ps, latest %s at %.1f ps" $clock \
      [plain_name $earliest] [dict get $sink_arrival $earliest] [plain_name $latest] [dict get $sink_arrival $latest]]
  }

  # --------------------------------------------------------------------------
  # Clock gate branches
  # --------------------------------------------------------------------------
  # The sinks that each gate clocks directly, and those of each clock's
  # ungated branch, in order of their mean arrival.
  section "clock gate branches at $figures_corner"
  set branch_values {}
  dict for {name sink} $sinks {
    lassign $sink clock branch
    dict lappend branch_values $branch [dict get $sink_arrival $name]
  }
  set branch_rows {}
  foreach branch [concat [lmap clock $clocks {string cat "$clock ungated"}] [dict keys $gates]] {
    if {[dict exists $gates $branch]} {
      set clock [lindex [dict get $gates $branch] 0]
      set gate  [format "%.1f" [dict get $gate_arrival $branch]]
    } else {
      set clock [lindex $branch 0]
      set gate  "-"
    }
    if {![dict exists $branch_values $branch]} {
      lappend branch_rows [list $branch $clock 0 $gate "" "" ""]
      continue
    }
    set values [dict get $branch_values $branch]
    lappend branch_rows [list $branch $clock [llength $values] $gate \
      [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
  }
  row "%-52s %-8s %6s %8s %8s %8s %8s" branch clock sinks gate min mean max
  foreach branch_row [lsort -real -index 5 [lsearch -all -inline -not -index 2 $branch_rows 0]] {
    lassign $branch_row branch clock count gate first middle last
    row "%-52s %-8s %6d %8s %8.1f %8.1f %8.1f" [plain_name $branch] $clock $count $gate $first $middle $last
  }
  foreach branch_row [lsearch -all -inline -index 2 $branch_rows 0] {
    lassign $branch_row branch clock count gate
    row "%-52s %-8s %6d %8s %8s %8s %8s" [plain_name $branch] $clock 0 $gate - - -
  }
  foreach clock $clocks {
    set means {}
    foreach branch_row $branch_rows {
      if {[lindex $branch_row 1] eq $clock && [lindex $branch_row 2] > 0} {
        lappend means [lindex $branch_row 5]
      }
    }
    figure "$clock branches with sinks" [llength $means]
    if {[llength $means] == 0} {
      continue
    }
    figure "$clock branch means min/max ps" [format "%.1f/%.1f" \
      [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
  }

  # --------------------------------------------------------------------------
  # Local skew
  # --------------------------------------------------------------------------
  # Capture minus launch clock arrival on the worst path of each register,
  # macro and clock gate endpoint, setup at SS and hold at FF. A macro's own
  # paths are taken from a second search, since few of them are the worst
  # of their endpoint. Scan hops come from the chain list, because shift
  # paths are not timed in this mode.
  if {$figures_corner eq "ss"} {
    set check setup
    set path_delay max
    set harm -1
  } else {
    set check hold
    set path_delay min
    set harm 1
  }
  section "local skew at $figures_corner, $check paths"

  set pair_classes {
    "flop to flop, one branch"
    "flop to flop, two branches"
    "across clocks"
    "to macro"
    "from macro"
    "to clock gate"
    "scan hop"
  }
  set pairs    {}
  set unpaired 0
  set scan_slack {}
  set macro_cells [lmap name [dict keys $sinks] {
    if {[lindex [dict get $sinks $name] 3] ne "macro"} continue
    [dict get $sink_pin $name] instance
  }]
  set worst_ends {}
  foreach search {all macros} {
    set options [list -path_delay $path_delay -group_path_count 1000000 -endpoint_path_count 1]
    if {$search eq "macros"} {
      lappend options -from $macro_cells
    }
    foreach path_end [find_timing_paths {*}$options] {
      set end_pin   [$path_end pin]
      set start_pin [[[$path_end path] start_path] pin]
      if {[$end_pin is_top_level_port] || [$start_pin is_top_level_port]} {
        continue
      }
      set capture [[sta::sta_to_db_inst [$end_pin instance]] getName]
      set launch  [[sta::sta_to_db_inst [$start_pin instance]] getName]
      set slack   [expr {[$path_end slack] * 1e12}]
      if {[$end_pin port_name] eq "SI"} {
        dict set scan_slack $capture $slack
        continue
      }
      if {![dict exists $sinks $launch]} {
        incr unpaired
        continue
      }
      lassign [dict get $sinks $launch] launch_clock launch_branch - launch_kind
      if {($launch_kind eq "macro") != ($search eq "macros")} {
        continue
      }
      if {[dict exists $gate_arrival $capture]} {
        set class [expr {$launch_kind eq "macro" ? "from macro" : "to clock gate"}]
        set capture_arrival [dict get $gate_arrival $capture]
      } elseif {[dict exists $sinks $capture]} {
        lassign [dict get $sinks $capture] capture_clock capture_branch - capture_kind
        set capture_arrival [dict get $sink_arrival $capture]
        if {$launch_kind eq "macro"} {
          set class "from macro"
        } elseif {$capture_kind eq "macro"} {
          set class "to macro"
        } elseif {$capture_clock ne $launch_clock} {
          set class "across clocks"
        } elseif {$capture_branch eq $launch_branch} {
          set class "flop to flop, one branch"
        } else {
          set class "flop to flop, two branches"
        }
      } else {
        incr unpaired
        continue
      }
      # One entry for each endpoint, the worst where it lies in two groups
      set key "$search [get_full_name $end_pin]"
      if {[dict exists $worst_ends $key] && [lindex [dict get $worst_ends $key] 4] <= $slack} {
        continue
      }
      set skew [expr {$capture_arrival - [dict get $sink_arrival $launch]}]
      dict set worst_ends $key [list $class $skew $launch $capture $slack]
    }
  }
  dict for {key pair} $worst_ends {
    dict lappend pairs [lindex $pair 0] [lrange $pair 1 end]
  }

  # Scan hops from the chain list, each from a flip-flop to the next one
  set chains_path [file join [file dirname $database] scan_chains.txt]
  if {[info exists ::env(FIGURES_CHAINS)]} {
    set chains_path $::env(FIGURES_CHAINS)
  }
  set chain_faults 0
  set chain_count  0
  set scan_hops    {}
  if {![file exists $chains_path]} {
    figure "scan chain list" "missing" "" FAIL
    note "no chain list at $chains_path"
  } else {
    set chain_file [open $chains_path]
    set chain_lines [split [read $chain_file] \n]
    close $chain_file
    set chain_members {}
    set chain_lengths {}
    foreach line $chain_lines {
      set line [string trim $line]
      if {$line eq "" || [string index $line 0] eq "#"} {
        continue
      }
      if {[lindex $line 0] eq "chain"} {
        incr chain_count
        lappend chain_lengths [lindex $line 3]
        lappend chain_members {}
        continue
      }
      if {$chain_count == 0} {
        incr chain_faults
        continue
      }
      lset chain_members end [concat [lindex $chain_members end] [list $line]]
    }
    foreach members $chain_members length $chain_lengths {
      if {[llength $members] != $length} {
        incr chain_faults
      }
      set previous ""
      foreach flop $members {
        if {![dict exists $sink_arrival $flop] || [dict get $sink_arrival $flop] eq ""} {
          incr chain_faults
          set previous ""
          continue
        }
        if {$previous ne ""} {
          set slack [expr {[dict exists $scan_slack $flop] ? [dict get $scan_slack $flop] : ""}]
          set skew  [expr {[dict get $sink_arrival $flop] - [dict get $sink_arrival $previous]}]
          lappend scan_hops [list $previous $flop]
          dict lappend pairs "scan hop" [list $skew $previous $flop $slack]
        }
        set previous $flop
      }
    }
    if {$chain_count == 0 || $chain_faults > 0} {
      figure "scan chain list" "$chain_faults faults" "" FAIL
      note "$chains_path does not match the database"
    }
  }

  if {$unpaired > 0} {
    figure "endpoints without a known launch or capture" $unpaired "" FAIL
  }
  if {[dict size $pairs] == 0} {
    figure "local skew" "not measured" "" FAIL
  }
  row "%-28s %7s %7s %7s %7s %7s %7s %7s %7s" "pair class, ps" pairs min 1% 10% 50% 90% 99% max
  foreach class $pair_classes {
    if {![dict exists $pairs $class]} {
      row "%-28s %7s" $class none
      continue
    }
    set skews [lmap pair [dict get $pairs $class] {lindex $pair 0}]
    row "%-28s %7d %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f" $class [llength $skews] {*}[percentiles $skews]
  }

  # The five pairs of registers whose skew takes most from this check, and
  # for scan hops the five latest captures, which only hold cares about.
  section "worst pairs at $figures_corner, capture minus launch"
  foreach class $pair_classes {
    if {![dict exists $pairs $class]} {
      continue
    }
    set direction [expr {$class eq "scan hop" ? 1 : $harm}]
    set ranked [lsort -real -index 0 [dict get $pairs $class]]
    if {$direction > 0} {
      set ranked [lreverse $ranked]
    }
    set shown {}
    foreach pair $ranked {
      lassign $pair skew launch capture slack
      if {[dict size $shown] == 5 || [dict exists $shown "$launch $capture"]} {
        continue
      }
      dict set shown "$launch $capture" 1
      set slack [expr {$slack eq "" ? "-" : [format "%.1f" $slack]}]
      row "%-28s skew %+7.1f slack %7s  %s -> %s" $class $skew $slack [plain_name $launch] [plain_name $capture]
    }
  }

  # --------------------------------------------------------------------------
  # Hold buffers by cause
  # --------------------------------------------------------------------------
  # Each hold buffer is traced forward through the logic to the pins that
  # end its paths, and is marked when an input port lies in front of it.
  section "hold buffers by cause"
  set causes {
    scan   "scan hop, ends at SI"
    macro  "macro input"
    input  "starts at an input port"
    output "ends at an output port"
    data   "flip-flop D"
    enable "clock gate enable"
    other  "other register pin"
  }
  set bit 1
  foreach {cause text} $causes {
    set ::cause_bit($cause) $bit
    set bit [expr {$bit * 2}]
  }

  # Causes at the ends of the paths through one instance, memoized
  set ::reach {}
  proc reach {inst} {
    set id [$inst getId]
    if {[dict exists $::reach $id]} {
      return [dict get $::reach $id]
    }
    dict set ::reach $id 0
    set bits 0
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      set net [$output getNet]
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          set bits [expr {$bits | $::cause_bit(output)}]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set sink   [$iterm getInst]
        set master [$sink getMaster]
        set pin    [[$iterm getMTerm] getName]
        if {[$master isBlock]} {
          set cause macro
        } elseif {[string match ICG* [$master getName]]} {
          set cause [expr {$pin eq "CLK" ? "other" : "enable"}]
        } elseif {[$master isSequential]} {
          set cause [expr {$pin eq "SI" ? "scan" : $pin eq "D" ? "data" : "other"}]
        } else {
          set bits [expr {$bits | [reach $sink]}]
          continue
        }
        set bits [expr {$bits | $::cause_bit($cause)}]
      }
    }
    dict set ::reach $id $bits
    return $bits
  }

  # Logic in the fan-out of the input ports, clocks aside
  set from_inputs {}
  set queue {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni $clocks && [$bterm getNet] ne "NULL"} {
      lappend queue [$bterm getNet]
    }
  }
  set visited {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $visited [$net getId]]} {
      continue
    }
    dict set visited [$net getId] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [rules_is_register [$inst getMaster]] \
            || [string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      dict set from_inputs [$inst getId] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }

  set first_cause {}
  set any_cause   {}
  set mixtures    {}
  set unreached   0
  set traced      0
  foreach inst [$block getInsts] {
    if {![regexp {(^|/)hold\d+$} [$inst getName]]} {
      continue
    }
    incr traced
    # A buffer must end somewhere, whatever lies in front of it
    set bits [reach $inst]
    if {$bits == 0} {
      incr unreached
      continue
    }
    if {[dict exists $from_inputs [$inst getId]]} {
      set bits [expr {$bits | $::cause_bit(input)}]
    }
    set names {}
    foreach {cause text} $causes {
      if {$bits & $::cause_bit($cause)} {
        lappend names $cause
        dict incr any_cause $cause
      }
    }
    dict incr first_cause [lindex $names 0]
    dict incr mixtures [join $names " + "]
  }
  figure "hold buffers traced" $traced
  if {$unreached > 0} {
    figure "hold buffers that reach no endpoint" $unreached "" FAIL
  }
  note "each buffer counts once under the first cause of this list that it meets"
  row "%-28s %10s %12s" cause counted "on its paths"
  foreach {cause text} $causes {
    set counted [expr {[dict exists $first_cause $cause] ? [dict get $first_cause $cause] : 0}]
    set met     [expr {[dict exists $any_cause $cause] ? [dict get $any_cause $cause] : 0}]
    row "%-28s %10d %12d" $text $counted $met
  }
  row "%-28s %10d" total [tcl::mathop::+ 0 {*}[dict values $first_cause]]
  row "%-40s %10s" "causes met together" buffers
  foreach {names count} [lsort -integer -decreasing -stride 2 -index 1 $mixtures] {
    row "%-40s %10d" $names $count
  }

  # Hold buffers in the single-input chain in front of an input pin
  proc chain_hold_buffers {iterm} {
    set count 0
    set net [$iterm getNet]
    for {set step 0} {$step < 200 && $net ne "NULL"} {incr step} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst   [$driver getInst]
      set master [$inst getMaster]
      set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
      if {[llength $inputs] != 1 || [$master isSequential] || [$master isBlock]} {
        break
      }
      if {[regexp {(^|/)hold\d+$} [$inst getName]]} {
        incr count
      }
      set net [[lindex $inputs 0] getNet]
    }
    return $count
  }

  # Scan hops and macro inputs by the hold buffers in front of them
  set hop_groups {}
  foreach hop $scan_hops {
    lassign $hop previous flop
    set count [chain_hold_buffers [[$block findInst $flop] findITerm SI]]
    set skew  [expr {[dict get $sink_arrival $flop] - [dict get $sink_arrival $previous]}]
    dict lappend hop_groups [expr {min($count, 6)}] $skew
  }
  set pin_groups {}
  dict for {name sink} $sinks {
    if {[lindex $sink 3] ne "macro"} {
      continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
        dict incr pin_groups [expr {min([chain_hold_buffers $iterm], 12)}]
      }
    }
  }
  row "%-28s %10s %14s" "hold buffers in front" "scan hops" "hop skew ps"
  foreach count [lsort -integer [dict keys $hop_groups]] {
    set skews [dict get $hop_groups $count]
    row "%-28s %10d %14.1f" [expr {$count == 6 ? "6 or more" : $count}] [llength $skews] [mean $skews]
  }
  row "%-28s %10s" "hold buffers in front" "macro pins"
  foreach count [lsort -integer [dict keys $pin_groups]] {
    row "%-28s %10d" [expr {$count == 12 ? "12 or more" : $count}] [dict get $pin_groups $count]
  }

  # --------------------------------------------------------------------------
  # Clock-pin slew at TT
  # --------------------------------------------------------------------------
  # The typical views are added as a second scene once every figure of this
  # corner is taken, because pin arrivals are then read over both scenes.
  # It runs in the SS session only.
  set slew_mark_ps 60.0
  section "clock-pin slew at tt"
  if {$figures_corner ne "ss"} {
    note "clock-pin slew at TT is read in the SS session"
  } elseif {![info exists ::env(FIGURES_SPEF)]} {
    figure "clock-pin slew at TT" "not measured" "" FAIL
    note "the typical corner is read with extracted parasitics only"
  } else {
    set typical_spef [file join [file dirname $::env(FIGURES_SPEF)] TT.spef]
    if {[info exists ::env(FIGURES_TT_SPEF)]} {
      set typical_spef $::env(FIGURES_TT_SPEF)
    }
    set typical_liberty {}
    set missing_views 0
    foreach path [dict get $kit_liberty ss] {
      set typical [string map {_SS_ _TT_} $path]
      if {$typical eq $path} {
        continue
      }
      if {![file exists $typical]} {
        incr missing_views
      }
      lappend typical_liberty $typical
    }
    if {![file exists $typical_spef] || $missing_views > 0} {
      figure "clock-pin slew at TT" "not measured" "" FAIL
      note "typical parasitics at $typical_spef or $missing_views typical views missing"
    } else {
      note "parasitics at TT from $typical_spef"
      read_spef -name tt $typical_spef
      # The scene starts from the loaded views, and each typical view read
      # for it then takes the place of its SS twin. The macro keeps its one
      # typical view.
      define_scene tt -liberty [lmap library [get_libs *] {get_name $library}] -spef tt
      suppress_message STA 1111
      foreach path $typical_liberty {
        read_liberty -corner tt $path
      }
      unsuppress_message STA 1111
      set typical [sta::get_scenes tt]

      proc typical_slew {pin scene} {
        set worst ""
        foreach edge {rise fall} {
          set value [[lindex [$pin vertices] 0] slew_scenes_string $edge $scene max 0 3]
          if {![string is double -strict $value]} {
            return ""
          }
          if {$worst eq "" || $value > $worst} {
            set worst $value
          }
        }
        return $worst
      }

      # Routed length of a net from its wire's segments, in um
      proc wire_length {net dbu} {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
          return 0.0
        }
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set total 0
        set last  ""
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
          if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            set point [$decoder getPoint]
            if {$last ne ""} {
              set total [expr {$total + abs([lindex $point 0] - [lindex $last 0]) \
                                      + abs([lindex $point 1] - [lindex $last 1])}]
            }
            set last $point
          } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                                  $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set last ""
          }
        }
        return [expr {$total / $dbu}]
      }

      set unmeasured 0
      set flop_slews {}
      set macro_slews {}
      set over {}
      dict for {name sink} $sinks {
        lassign $sink clock branch net kind
        set slew [typical_slew [dict get $sink_pin $name] $typical]
        if {$slew eq ""} {
          incr unmeasured
          continue
        }
        lappend ${kind}_slews $slew
        if {$slew > $slew_mark_ps} {
          dict lappend over [$net getName] [list $slew $name]
        }
      }
      set over_flops [llength [lmap slew $flop_slews {expr {$slew > $slew_mark_ps ? 1 : [continue]}}]]
      set over_macros [llength [lmap slew $macro_slews {expr {$slew > $slew_mark_ps ? 1 : [continue]}}]]
      if {$unmeasured > 0 || [llength $flop_slews] == 0} {
        figure "clock pins without a slew at TT" $unmeasured "" FAIL
      } else {
        figure "flip-flop clock pins" [llength $flop_slews]
        figure "flip-flop clock-pin slew max ps" [format "%.1f" [tcl::mathfunc::max {*}$flop_slews]]
        figure "flip-flop clock pins over [format %.0f $slew_mark_ps] ps" $over_flops
      }
      if {[llength $macro_slews] > 0} {
        figure "macro clock-pin slew max ps" [format "%.1f" [tcl::mathfunc::max {*}$macro_slews]]
        figure "macro clock pins over [format %.0f $slew_mark_ps] ps" $over_macros
      }

      # Leaf nets, all of them and those with a pin over the mark
      set leaf_nets {}
      dict for {name sink} $sinks {
        set net [lindex $sink 2]
        dict set leaf_nets [$net getName] $net
      }
      set lengths {}
      set fanouts {}
      set net_rows {}
      dict for {net_name net} $leaf_nets {
        set length [wire_length $net $dbu]
        set fanout [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
        lappend lengths $length
        lappend fanouts $fanout
        if {![dict exists $over $net_name]} {
          continue
        }
        set pins [lsort -real -decreasing -index 0 [dict get $over $net_name]]
        set driver [$net getFirstOutput]
        set cell   [expr {$driver eq "NULL" ? "-" : [[[$driver getInst] getMaster] getName]}]
        set sink_pin_of_net [dict get $sink_pin [lindex $pins 0 1]]
        set driver_input ""
        foreach pin [get_pins -of_objects [get_cells -of_objects [get_pins -of_objects [$sink_pin_of_net net] -filter "direction == output"]]] {
          if {[$pin port_name] in {A CLK}} {
            set driver_input [typical_slew $pin $typical]
          }
        }
        lappend net_rows [list [lindex $pins 0 0] [llength $pins] $fanout $length \
          $cell $driver_input [lindex [dict get $sinks [lindex $pins 0 1]] 1] $net_name]
      }
      figure "leaf nets" [dict size $leaf_nets]
      lassign [percentiles $lengths] shortest - - middle ninety - longest
      figure "leaf net length min/median/90%/max um" [format "%.1f/%.1f/%.1f/%.1f" \
        $shortest $middle $ninety $longest]
      figure "leaf net fanout min/mean/max" [format "%d/%.1f/%d" \
        [tcl::mathfunc::min {*}$fanouts] [mean $fanouts] [tcl::mathfunc::max {*}$fanouts]]
      figure "leaf nets with a pin over [format %.0f $slew_mark_ps] ps" [llength $net_rows]

      set branch_over {}
      dict for {net_name pins} $over {
        foreach pin $pins {
          dict incr branch_over [lindex [dict get $sinks [lindex $pin 1]] 1]
        }
      }
      row "%-52s %10s" "branch" "pins over"
      foreach {branch count} [lsort -integer -decreasing -stride 2 -index 1 $branch_over] {
        row "%-52s %10d" [plain_name $branch] $count
      }

      row "%7s %5s %6s %8s %-22s %8s  %s" "slew ps" over fanout "length" "driver" "input ps" "leaf net, branch"
      foreach net_row [lrange [lsort -real -decreasing -index 0 $net_rows] 0 39] {
        lassign $net_row slew count fanout length cell input branch net_name
        row "%7.1f %5d %6d %8.1f %-22s %8s  %s, %s" $slew $count $fanout $length $cell \
          [expr {$input eq "" ? "-" : [format "%.1f" $input]}] [plain_name $net_name] [plain_name $branch]
      }
    }
  }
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
