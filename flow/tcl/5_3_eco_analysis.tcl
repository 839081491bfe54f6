# ============================================================================
# 5_3_eco_analysis.tcl : routed ECO round, timing and edits
# ============================================================================

set round    $::env(ECO_ROUND)
set input_db $::env(ECO_INPUT)
set last     [expr {[info exists ::env(ECO_LAST)] && $::env(ECO_LAST)}]
source [file dirname [info script]]/setup.tcl

set ::clock_tree_built 1
source $::env(SDC)
file mkdir $build/reports

# Setup is kept 2 ps over the limit at SS, since sign-off read setup 0.05
# ps under this stage in run 12c, and hold 3 ps at FF.
set eco_setup_margin 2.0
set eco_hold_margin  3.0

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules, which sign-off reads at every
# corner, so one SPEF is read into each corner. Read without -corner in a
# two-corner session, FF was under-annotated (hold +1.8 ps against +3.91
# ps in run 6). Extraction rewrites the wiring of this session's copy,
# which is never written.
set spef $build/5_3_eco_$round.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef -corner ss $spef
read_spef -corner ff $spef

# bad input of a test case, applied in memory
if {[info exists ::env(ECO_PATCH)]} {
  puts "eco: applying $::env(ECO_PATCH)"
  source $::env(ECO_PATCH)
}

proc eco_slacks {} {
  list [sta::worst_slack -corner ss -max] [sta::total_negative_slack -corner ss -max] \
    [sta::worst_slack -corner ff -min] [sta::worst_slack -corner ss -min]
}

proc eco_report {label} {
  lassign [eco_slacks] setup tns hold_ff hold_ss
  puts [format "eco: round %d, %s, setup WNS %.1f ps, TNS %.1f ps at SS, hold WNS %.1f ps at FF, %.1f ps at SS, %d pins over the slew limit" \
    $::round $label $setup $tns $hold_ff $hold_ss [llength [eco_slew_violators]]]
}

# The pins over the slew limit at any corner, read from the checker's
# report: a line of the report that is neither a header nor a violation
# stops the stage.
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

# Endpoints under their margins, as {check corner pin slack}. The path
# search leaves out an endpoint whose check is a path delay exception
# (set_min_delay), which the worst slack counts, so the worst endpoint is
# added whenever the search did not list it.
proc eco_misses {} {
  set misses {}
  foreach {check delay corner margin} [list setup max ss $::eco_setup_margin hold min ff $::eco_hold_margin] {
    set listed {}
    foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 \
                    -endpoint_path_count 1 -slack_max $margin] {
      set slack [expr {1e12 * [$path slack]}]
      if {$slack < $margin} {
        lappend listed [list $check $corner [get_full_name [$path pin]] $slack]
      }
    }
    set worst [sta::worst_slack -corner $corner -$delay]
    if {$worst < $margin && ([llength $listed] == 0 || $worst < [tcl::mathfunc::min {*}[lmap miss $listed {lindex $miss 3}]] - 0.01)} {
      lappend listed [list $check $corner [get_full_name [[sta::worst_slack_vertex $delay] pin]] $worst]
    }
    lappend misses {*}$listed
  }
  return $misses
}

set report $build/reports/5_3_eco_$round.rpt
report_checks -corner ss -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_checks -corner ff -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
eco_report "extracted"
set misses [eco_misses]
set slew   [eco_slew_violators]
puts "eco: round $round, [llength $misses] endpoints under their margins, [llength $slew] pins over the slew limit"
# The round's input as extracted, which a round without edits leaves as
# it is (see the edit list below).
set extracted_misses $misses
set extracted_slew   $slew

# ----------------------------------------------------------------------------
# Margin stop
# ----------------------------------------------------------------------------
# A clean round ends the stage on its input database. The last round
# only measures, and stops the stage while an endpoint is under its
# margin. A checkout with another netlist ended at hold -1.6 ps here and
# went on to sign-off, which read hold +0.16 ps at FF.
set edits_file $build/5_3_eco_edits_$round.txt
file delete $edits_file
if {[llength $misses] == 0 && [llength $slew] == 0} {
  puts [format "eco: every endpoint at or over %.1f ps of setup at SS and %.1f ps of hold at FF, no pin over the slew limit" \
    $eco_setup_margin $eco_hold_margin]
  file delete $spef
  exit
}
proc eco_stop {misses slew reason} {
  foreach miss $misses {
    lassign $miss check corner pin slack
    set margin [expr {$check eq "setup" ? $::eco_setup_margin : $::eco_hold_margin}]
    puts [format "eco: %s at %s under %.1f ps, %s, slack %+.1f ps" $check $corner $margin $pin $slack]
  }
  foreach pin $slew {
    puts "eco: $pin over the slew limit"
  }
  file delete $::spef
  error "eco: [llength $misses] endpoints under their margins and [llength $slew] pins over the slew limit $reason"
}
if {$last} {
  eco_stop $misses $slew "after the last round"
}

# ----------------------------------------------------------------------------
# Netlist before the edits
# ----------------------------------------------------------------------------
# Every cell's master and every net's pins, so that the edits
# can be listed afterwards.
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "port:[$bterm getName]"
  }
  lsort $pins
}

set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}
set nets_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [eco_net_pins $net]
  }
}

# ----------------------------------------------------------------------------
# Threshold-voltage swaps
# ----------------------------------------------------------------------------
# The kit's flavours share footprint and pins, so a swap moves no wire and
# the extracted parasitics still hold. Setup misses get faster cells, hold
# misses at FF slower ones and slew misses a faster driver.
proc eco_faster_master {master} {
  if {![regexp {^(.*)_(R|L)$} [$master getName] -> base flavour]} {
    return NULL
  }
  [ord::get_db] findMaster ${base}_[expr {$flavour eq "R" ? "L" : "SL"}]
}

proc eco_slower_master {master} {
  if {![regexp {^(.*)_(SL|L)$} [$master getName] -> base flavour]} {
    return NULL
  }
  [ord::get_db] findMaster ${base}_[expr {$flavour eq "SL" ? "L" : "R"}]
}

proc eco_drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc eco_drives_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Setup: the logic cells of each failing path move one flavour faster. A
# round whose swaps make hold worse than before is taken back.
set hold_before [sta::worst_slack -min]
set swapped 0
for {set pass 0} {$pass < 10 && [sta::worst_slack -corner ss -max] < $eco_setup_margin} {incr pass} {
  set paths [find_timing_paths -path_delay max -corner ss -group_path_count 1000 -endpoint_path_count 1 \
               -slack_max $eco_setup_margin]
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
  set hold [sta::worst_slack -min]
  if {$hold < min(0.0, $hold_before)} {
    dict for {name swap} $swaps {
      lassign $swap inst slower faster
      $inst swapMaster $slower
    }
    puts [format "eco: setup swaps of pass %d taken back, hold WNS %.1f ps" $pass $hold]
    break
  }
  incr swapped [dict size $swaps]
  puts [format "eco: setup pass %d, %d failing endpoints, %d cells swapped, setup WNS %.1f ps" \
    $pass [llength $paths] [dict size $swaps] [sta::worst_slack -corner ss -max]]
}
puts "eco: $swapped cells swapped to a faster threshold voltage for setup"

# Setup: what the swaps leave goes to other drive strengths of the same
# function and flavour, on the cells that drive each failing path at SS.
# A resized cell keeps its nets' extracted parasitics, whose pins move
# only within its new outline, so each trial is timed on this session's
# extraction. Each cell tries the kit's sizes of at least its width, four
# at most, and takes the one that gives its path's endpoint the most
# setup slack at SS, if that gains 0.1 ps or more, the worst setup slack
# and total negative slack at SS do not fall, and the worst hold slack
# stays at or over the lesser of the hold margin and its value before.
# The next round's extraction judges each resize on its new wires.
set eco_sizes {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(.+)x[0-9]+f?_ASAP7_75t_(R|L|SL)$} [$master getName] -> base flavour]} {
      dict lappend eco_sizes ${base}_$flavour $master
    }
  }
}
proc eco_signal_mterms {master} {
  set names {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend names [$mterm getName]
    }
  }
  lsort $names
}
proc eco_larger_masters {master} {
  if {![regexp {^(.+)x[0-9]+f?_ASAP7_75t_(R|L|SL)$} [$master getName] -> base flavour]} {
    return {}
  }
  set pins [eco_signal_mterms $master]
  set larger {}
  foreach other [dict get $::eco_sizes ${base}_$flavour] {
    if {$other ne $master && [$other getWidth] >= [$master getWidth] && [eco_signal_mterms $other] eq $pins} {
      lappend larger [list [$other getWidth] [$other getName] $other]
    }
  }
  lmap entry [lrange [lsort -integer -index 0 [lsort -index 1 $larger]] 0 3] {lindex $entry 2}
}
proc eco_endpoint_setup {pin} {
  set paths [find_timing_paths -to $pin -path_delay max -corner ss -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return 1e9
  }
  expr {1e12 * [[lindex $paths 0] slack]}
}
set resized 0
set sized {}
for {set pass 0} {$pass < 5 && [sta::worst_slack -corner ss -max] < $eco_setup_margin} {incr pass} {
  # The paths are read in full before any resize, since a resize updates
  # the timing graph.
  set plan {}
  foreach path [find_timing_paths -path_delay max -corner ss -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max $eco_setup_margin] {
    set drivers {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      set name [$inst getName]
      if {[dict exists $sized $name] || [[$inst getMaster] isSequential] || [eco_drives_clock $inst]} {
        continue
      }
      dict set sized $name 1
      lappend drivers $name
    }
    if {[llength $drivers] > 0} {
      lappend plan [get_full_name [$path pin]] $drivers
    }
  }
  set kept 0
  foreach {endpoint drivers} $plan {
    set pin [sta::find_pin $endpoint]
    foreach name $drivers {
      set inst   [$block findInst $name]
      set master [$inst getMaster]
      set larger [eco_larger_masters $master]
      if {[llength $larger] == 0} {
        continue
      }
      set wns_was   [sta::worst_slack -corner ss -max]
      set tns_was   [sta::total_negative_slack -corner ss -max]
      set hold_was  [sta::worst_slack -min]
      set best       $master
      set best_slack [expr {[eco_endpoint_setup $pin] + 0.1}]
      foreach other $larger {
        $inst swapMaster $other
        set slack [eco_endpoint_setup $pin]
        if {$slack >= $best_slack} {
          set best       $other
          set best_slack $slack
        }
      }
      $inst swapMaster $best
      if {$best eq $master} {
        continue
      }
      if {[sta::worst_slack -corner ss -max] < min($wns_was, $eco_setup_margin) - 0.01
          || [sta::total_negative_slack -corner ss -max] < $tns_was - 0.01
          || [sta::worst_slack -min] < min($eco_hold_margin, $hold_was)} {
        $inst swapMaster $master
        continue
      }
      incr kept
    }
  }
  incr resized $kept
  puts [format "eco: setup size pass %d, %d failing endpoints, %d cells resized, setup WNS %.1f ps" \
    $pass [expr {[llength $plan] / 2}] $kept [sta::worst_slack -corner ss -max]]
  if {$kept == 0} {
    break
  }
}
puts "eco: $resized cells resized for setup"

# Hold: the cells of each path under the margin at FF, the launching
# register included, move one flavour slower. A swap is kept only if setup
# stays at or above the lesser of 1 ps and its value before, and the worst
# hold slack does not fall. The paths are read in full before any swap,
# since a swap updates the timing graph.
set setup_floor 1.0
set slowed 0
set tried {}
for {set pass 0} {$pass < 10} {incr pass} {
  set paths [find_timing_paths -path_delay min -corner ff -group_path_count 1000 -endpoint_path_count 1 \
               -slack_max $eco_hold_margin]
  if {[llength $paths] == 0} {
    break
  }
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
    set setup_was [sta::worst_slack -max]
    set hold_was  [sta::worst_slack -min]
    $inst swapMaster $slower
    if {[sta::worst_slack -max] < min($setup_floor, $setup_was) || [sta::worst_slack -min] < $hold_was} {
      $inst swapMaster $master
      continue
    }
    incr kept
  }
  incr slowed $kept
  puts [format "eco: hold pass %d, %d endpoints under %.1f ps at FF, %d cells slowed, hold WNS %.1f ps" \
    $pass [llength $paths] $eco_hold_margin $kept [sta::worst_slack -corner ff -min]]
  if {$kept == 0} {
    break
  }
}
puts "eco: $slowed cells swapped to a slower threshold voltage for hold"

# Slew: the driver of a net over the limit moves one flavour faster, kept
# only if hold and setup do not fall below the lesser of 0 and their
# values before.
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
  set setup_was [sta::worst_slack -max]
  set hold_was  [sta::worst_slack -min]
  $driver swapMaster $faster
  if {[sta::worst_slack -max] < min(0.0, $setup_was) || [sta::worst_slack -min] < min(0.0, $hold_was)} {
    $driver swapMaster $master
    continue
  }
  incr quickened
}
puts "eco: $quickened net drivers swapped to a faster threshold voltage for slew"
eco_report "after the swaps"

# ----------------------------------------------------------------------------
# Repair with new and resized cells
# ----------------------------------------------------------------------------
# Hold misses and slew that the swaps leave get new cells. The resizer
# stops with signal 11 in the global router's pin-grid lookup on a routed
# database, so this session's copy loses every wire and guide first. The
# placement estimate then serves the nets that the repairs make or change,
# and the extracted parasitics are read again over it for every other
# net, which must give the timing of the extraction.
#
# Hold misses are read on the extraction before any repair command runs.
# The resizer's repairs estimate every net from placement again, over the
# extraction: on run 16's routed database repair_timing -hold read the
# scan hop into u_verdict_merge.g_rob[21].flow[5]_reg/SI at -1.9 ps at its
# start and at +8.0 ps at its end without any edit, and made none. Hold is
# therefore mended here by a delay cell in front of each endpoint, chosen
# on this session's timing of that endpoint alone, and only slew goes to
# the resizer. Setup does not: the placement estimate reads the nets that
# its repair changes faster than their routes, and in run 24 its repair
# after the swaps of round 0 read +2.7 ps of setup at SS, with 6 nets
# given new pins, where the extraction of round 1 read -23.2 ps against
# -16.3 ps before it. The next round's extraction judges every edit.
set misses [eco_misses]
set slew   [eco_slew_violators]
set hold_left  [lsearch -all -inline -index 0 $misses hold]
if {[llength $hold_left] > 0 || [llength $slew] > 0} {
  set before [eco_slacks]
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
  }
  estimate_parasitics -placement
  read_spef -corner ss $spef
  read_spef -corner ff $spef
  foreach value $before value_now [eco_slacks] {
    if {abs($value - $value_now) > 0.05} {
      error "eco: timing without wires ($value_now ps) is not that of the extraction ($value ps)"
    }
  }

  # Hold: the kit's hold buffers from the least delay up, in front of the
  # endpoint's pin and at that pin. The first that brings the endpoint
  # 1 ps over the margin at FF, with its setup at SS still at or over the
  # setup margin, stays. Where even the largest is short, it stays if setup
  # allows, and the next round adds another. Where setup allows none, the
  # endpoint gets none, and the round that finds no edit names it.
  set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
  proc eco_pin_slack {pin delay corner} {
    set paths [find_timing_paths -to $pin -path_delay $delay -corner $corner -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      return 1e9
    }
    expr {1e12 * [[lindex $paths 0] slack]}
  }
  # A buffer that setup does not allow is taken back in the database: the
  # endpoint's pin goes back to the buffer's input net, and the buffer and
  # its output net are destroyed.
  proc eco_take_back {buffer inst pin_name} {
    set input  [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    set iterm  [$inst findITerm $pin_name]
    $iterm disconnect
    odb::dbInst_destroy $buffer
    $iterm connect $input
    odb::dbNet_destroy $output
  }
  set inserted 0
  set index 0
  foreach miss $hold_left {
    lassign $miss check corner name slack
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "eco: hold miss at $name, which is not a pin"
    }
    if {[$pin is_top_level_port]} {
      puts [format "eco: %s, hold %+.1f ps at FF, an output port, which gets no hold buffer here" $name $slack]
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set pin_name [string range $name [expr {[string last / $name] + 1}] end]
    set box [[$inst findITerm $pin_name] getBBox]
    set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                       [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set buffer_name eco_hold_${round}_$index
    incr index
    set kept ""
    foreach cell $hold_cells {
      if {$kept eq ""} {
        insert_buffer -buffer_cell $cell -load_pins $pin -location $location \
          -buffer_name $buffer_name -net_name ${buffer_name}_net
        set buffer [[[$inst findITerm $pin_name] getNet] getFirstDriverInst]
        if {$buffer eq "NULL" || [[$buffer getMaster] getName] ne $cell} {
          error "eco: insert_buffer made no $cell in front of $name"
        }
      } else {
        $buffer swapMaster [[ord::get_db] findMaster $cell]
      }
      set hold_now  [eco_pin_slack $pin min ff]
      set setup_now [eco_pin_slack $pin max ss]
      if {$setup_now < $eco_setup_margin} {
        break
      }
      set kept $cell
      if {$hold_now >= $eco_hold_margin + 1.0} {
        break
      }
    }
    if {$kept eq ""} {
      eco_take_back $buffer $inst $pin_name
      puts [format "eco: %s, hold %+.1f ps at FF, no hold buffer leaves setup at %.1f ps" $name $slack $eco_setup_margin]
      continue
    }
    $buffer swapMaster [[ord::get_db] findMaster $kept]
    incr inserted
    puts [format "eco: %s, hold %+.1f ps at FF, %s in front, %+.1f ps on this session's timing, setup %+.1f ps at SS" \
      $name $slack $kept [eco_pin_slack $pin min ff] [eco_pin_slack $pin max ss]]
  }
  puts "eco: $inserted hold buffers inserted for [llength $hold_left] endpoints under $eco_hold_margin ps at FF"

  if {[llength $slew] > 0} {
    # Design repair runs with scan_en and test_mode free of their case
    # analysis, which would hold the scan enable's tree constant (run 13).
    # The slew limit is the Liberty's, read at every corner on the extracted
    # wires, as sign-off reads it.
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -slew_margin 5 -cap_margin 5
    set_case_analysis 0 [get_ports {scan_en test_mode}]

    # On the trial block design repair found the scan enable net of 45 loads
    # over the limit at FF (339 ps against 320) and left it as it was. The
    # loads still over the limit therefore get a buffer of their own at
    # their centre.
    set slew_buffer BUFx8_ASAP7_75t_L
    set loads {}
    foreach name [eco_slew_violators] {
      set pin [sta::find_pin $name]
      if {[sta::pin_direction $pin] eq "input"} {
        dict lappend loads [get_full_name [$pin net]] $pin
      }
    }
    dict for {net_name pins} $loads {
      set xs {}
      set ys {}
      foreach pin $pins {
        lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
      set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
      set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
      insert_buffer -buffer_cell $slew_buffer -load_pins $pins -buffer_name eco_slew_${round}_ \
        -net_name eco_slew_${round}_ -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      puts "eco: one buffer in front of [llength $pins] loads of $net_name over the slew limit"
    }
  }
  eco_report "after repair, placement estimate for changed nets"
}

# ----------------------------------------------------------------------------
# Edit list
# ----------------------------------------------------------------------------
# One line per edit: a master change, a new cell with its master and
# place, a removed cell, and the full pin list of each net whose pins
# changed. The edit session applies them to a fresh routed database.
set handle [open $edits_file w]
set counts {master 0 insert 0 remove 0 net 0}
set cells_after {}
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  dict set cells_after $name 1
  if {![dict exists $cells_before $name]} {
    lassign [$inst getLocation] x y
    puts $handle [list insert $name $master $x $y [$inst getOrient]]
    dict incr counts insert
  } elseif {[dict get $cells_before $name] ne $master} {
    puts $handle [list master $name $master]
    dict incr counts master
  }
}
dict for {name master} $cells_before {
  if {![dict exists $cells_after $name]} {
    puts $handle [list remove $name]
    dict incr counts remove
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set pins [eco_net_pins $net]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    puts $handle [list net $name {*}$pins]
    dict incr counts net
  }
}
close $handle
puts [format "eco: round %d edits, %d masters changed, %d cells inserted, %d removed, %d nets with new pins" \
  $round [dict get $counts master] [dict get $counts insert] [dict get $counts remove] [dict get $counts net]]
# A round without edits leaves its input as it was, so the stop names what
# the extraction of that input read. This session's timing no longer is
# the extraction's there: a hold buffer taken back and the resizer's
# trials that it undid leave their nets without the extracted parasitics.
if {[dict get $counts master] + [dict get $counts insert] + [dict get $counts remove] == 0} {
  file delete $edits_file
  set session_misses [eco_misses]
  set session_slew   [eco_slew_violators]
  puts "eco: round $round, this session's timing after its trials reads [llength $session_misses] endpoints under their margins and [llength $session_slew] pins over the slew limit"
  eco_stop $extracted_misses $extracted_slew "on the extraction in round $round, which found no edit"
}
file delete $spef
