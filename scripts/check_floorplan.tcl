# ============================================================================
# check_floorplan.tcl : placed database against floorplan and scan targets
# ============================================================================

# Targets and tolerances. The planned figure is the floorplan's, after
# rounding the outline to rows and sites. The placed figure includes scan,
# repair and taps, which the floorplan allows 10% of the netlist's cells.
set utilization_target   56.0
set planned_tolerance    0.5
set placed_tolerance     3.0
set aspect_target        1.5
set aspect_tolerance     0.02
set halo_x               1.08
set halo_y               2.16
set clock_offset_limit   1.0
set chain_count          8

read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_PATCH)]} {
  puts "check: applying $::env(CHECK_PATCH)"
  source $::env(CHECK_PATCH)
}

set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set dbu    [expr {double([$block getDbUnitsPerMicron])}]
set core   [$block getCoreArea]
set die    [$block getDieArea]
set failed 0

proc check {ok message} {
  if {$ok} {
    puts "check: pass  $message"
  } else {
    puts "check: FAIL  $message"
    incr ::failed
  }
}

proc um {value} {
  expr {$value / $::dbu}
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
set core_area  [expr {double([$core dx]) * [$core dy]}]
set used_area  0.0
set macros     {}
set cells      {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used_area [expr {$used_area + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set placed  [expr {100.0 * $used_area / $core_area}]
set planned [[odb::dbDoubleProperty_find $block planned_utilization_pct] getValue]
set aspect  [expr {double([$core dx]) / [$core dy]}]

check [expr {abs($planned - $utilization_target) <= $planned_tolerance}] \
  [format "utilization at the floorplan %.2f%%, target %.0f%% +/- %.1f" $planned $utilization_target $planned_tolerance]
check [expr {abs($placed - $utilization_target) <= $placed_tolerance}] \
  [format "utilization as placed %.2f%%, target %.0f%% +/- %.1f" $placed $utilization_target $placed_tolerance]
check [expr {abs($aspect - $aspect_target) <= $aspect_tolerance * $aspect_target}] \
  [format "core %.3f x %.3f um, aspect %.3f" [um [$core dx]] [um [$core dy]] $aspect]

# ----------------------------------------------------------------------------
# Macro row
# ----------------------------------------------------------------------------
# The expected row, west to east: S0 to S3, then the flow-state macros by
# bank and entry, in pairs whose west macro is mirrored.
set flow_macros   {}
set sender_macros {}
set banks         {}
foreach inst $macros {
  set path [string map {\\ ""} [$inst getName]]
  if {[regexp {g_bank\[(\d+)\]\.u_bank\..*(?:u_sram_|g_sram\[)(\d+)} $path -> bank entry]} {
    lappend flow_macros [list $bank $entry $inst]
    if {$bank ni $banks} {
      lappend banks $bank
    }
  } elseif {[regexp {u_cnp_gen\..*u_sram_(\d+)} $path -> entry]} {
    lappend sender_macros [list $entry $inst]
  }
}
check [expr {[llength $flow_macros] == 8 && [llength $sender_macros] == 4 && [llength $macros] == 12}] \
  "[llength $flow_macros] flow-state and [llength $sender_macros] sender macros of [llength $macros]"

set row {}
foreach entry [lsort -integer -index 0 $sender_macros] {
  lappend row [lindex $entry 1]
}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $flow_macros]] {
  lappend row [lindex $entry 2]
}

if {[llength $row] == 12} {
  set width   [[[lindex $row 0] getMaster] getWidth]
  set channel [expr {([$core dx] - 12 * $width) / 6.0}]
  set grid    [$tech getManufacturingGrid]
  set m4_grid [$block findTrackGrid [$tech findLayer M4]]
  lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_step
  puts [format "check: channel %.3f um, BANKS = %d" [um $channel] [llength $banks]]

  for {set index 0} {$index < 12} {incr index} {
    set inst   [lindex $row $index]
    set box    [$inst getBBox]
    set pair   [expr {$index / 2}]
    set x      [expr {[$core xMin] + $pair * (2 * $width + $channel) + ($index % 2) * ($width + $channel)}]
    set orient [expr {$index % 2 == 0 ? "MY" : "R0"}]
    set name   [string map {\\ ""} [$inst getName]]

    check [expr {abs([$box xMin] - $x) <= 1 && [$box yMax] == [$core yMax]}] \
      [format "%s at x %.3f, top %.3f, expected x %.3f flush with %.3f" \
        $name [um [$box xMin]] [um [$box yMax]] [um $x] [um [$core yMax]]]
    check [expr {[$inst getOrient] eq $orient}] "$name orientation [$inst getOrient], expected $orient"
    check [expr {[$inst getPlacementStatus] eq "FIRM"}] "$name is [$inst getPlacementStatus]"

    lassign [$inst getOrigin] origin_x origin_y
    check [expr {$origin_x % $grid == 0 && $origin_y % $grid == 0}] "$name on the manufacturing grid"

    set clock_pin [[$inst findITerm clk] getBBox]
    set centre_y  [expr {([$clock_pin yMin] + [$clock_pin yMax]) / 2}]
    check [expr {($centre_y - $m4_origin) % $m4_step == 0}] "$name pins on M4 tracks"
  }

  # Pinless sides abut, pin sides face a channel.
  for {set index 1} {$index < 11} {incr index 2} {
    set east_edge [[[lindex $row $index] getBBox] xMax]
    set next_edge [[[lindex $row [expr {$index + 1}]] getBBox] xMin]
    check [expr {$east_edge == $next_edge}] "macros [expr {$index}] and [expr {$index + 1}] abut"
  }
  for {set index 0} {$index < 12} {incr index 2} {
    set gap [expr {[[[lindex $row [expr {$index + 1}]] getBBox] xMin] - [[[lindex $row $index] getBBox] xMax]}]
    check [expr {abs($gap - $channel) <= 1}] [format "channel %d is %.3f um" [expr {$index / 2}] [um $gap]]
  }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# Global placement leaves cells off the site grid and inside keep-outs
# until legalization, so the keep-outs are judged on a legalized database
# only, and the check says when it was not.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set off_grid   0
foreach cell $cells {
  if {([[$cell getBBox] xMin] - [$core xMin]) % $site_width != 0} {
    incr off_grid
  }
}
set legalized [expr {$off_grid == 0}]

set row_bottom [$core yMax]
set intruders  0
set halo_x_dbu [expr {round($halo_x * $dbu)}]
set halo_y_dbu [expr {round($halo_y * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set row_bottom [expr {min($row_bottom, [$box yMin])}]
  set x1 [expr {[$box xMin] - $halo_x_dbu}]
  set x2 [expr {[$box xMax] + $halo_x_dbu}]
  set y1 [expr {[$box yMin] - $halo_y_dbu}]
  set y2 [$box yMax]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $x1 && [$cell_box xMin] < $x2 && [$cell_box yMax] > $y1 && [$cell_box yMin] < $y2} {
      incr intruders
    }
  }
}
if {$legalized} {
  check [expr {$intruders == 0}] "$intruders cells inside the macro keep-outs ($halo_x um beside, $halo_y um below)"
} else {
  puts "check: skip  keep-outs not judged: $off_grid cells are off the site grid, so the database is not legalized"
}

set channel_blockages 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [[$blockage getBBox] yMin] == $row_bottom} {
    incr channel_blockages
  }
}
check [expr {$channel_blockages == 6}] "$channel_blockages partial blockages over the channels"

source [file dirname [file normalize [info script]]]/../flow/tcl/rules.tcl
set reserved 0
foreach layer_name $rules_reserved_layers {
  incr reserved [llength [rules_reserved_tracks $layer_name]]
}
set obstructions 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] in $rules_reserved_layers} {
    incr obstructions
  }
}
check [expr {$obstructions == $reserved}] "$obstructions obstructions for $reserved reserved M6 and M7 tracks"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set misplaced {}
set clock_offsets {}
set core_centre [expr {([$core xMin] + [$core xMax]) / 2.0}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob $name {
    eth_*   { set edge west;  set layer M4 }
    ib_*    { set edge east;  set layer M4 }
    default { set edge south; set layer M5 }
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    lappend misplaced "$name has [llength $bpins] pins"
    continue
  }
  foreach box [[lindex $bpins 0] getBoxes] {
    set box_layer [[$box getTechLayer] getName]
    if {[$box xMin] == [$die xMin]} {
      set box_edge west
    } elseif {[$box xMax] == [$die xMax]} {
      set box_edge east
    } elseif {[$box yMin] == [$die yMin]} {
      set box_edge south
    } else {
      set box_edge inside
    }
    if {$box_edge ne $edge || $box_layer ne $layer} {
      lappend misplaced "$name on the $box_edge edge on $box_layer"
    } elseif {$edge ne "south" && [$box yMax] > $row_bottom} {
      lappend misplaced "$name above the south band"
    }
    if {$name in {clk_core clk_axi}} {
      lappend clock_offsets [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $core_centre)}]
    }
  }
}
check [expr {[llength $misplaced] == 0}] \
  "every port on its edge and layer, west and east below the macro row [join [lrange $misplaced 0 9] {, }]"

set on_upper 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] in {M6 M7}} {
        incr on_upper
      }
    }
  }
}
check [expr {$on_upper == 0}] "$on_upper pins on M6 or M7"
check [expr {[llength $clock_offsets] == 2 && [um [tcl::mathfunc::max {*}$clock_offsets]] <= $clock_offset_limit}] \
  "clock pins within $clock_offset_limit um of the south centre"

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
set lowest  [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
check [expr {[$block getMinRoutingLayer] >= 1 && $highest eq "M7"}] "signals routed on $lowest to $highest"
set trunk [odb::dbStringProperty_find $block clock_trunk_layers]
check [expr {$trunk ne "NULL" && [$trunk getValue] eq "M6 M7"}] "clock trunk layers recorded as M6 M7"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# The clock port behind a clock pin, through buffers, inverters and clock
# gates.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next CLK
    if {![string match ICG* [[$inst getMaster] getName]]} {
      set next ""
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          set next [[$input getMTerm] getName]
          break
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net [[$inst findITerm $next] getNet]
  }
  return ""
}

# What drives a net through buffers: a port name or an instance's QN.
proc scan_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm A] getNet]
        break
      }
      return "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return ""
}

set chains {}
set current ""
set chain_file [file join [file dirname $::env(CHECK_DB)] scan_chains.txt]
set handle [open $chain_file]
foreach line [split [read $handle] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> index clock count]} {
    set current $index
    dict set chains $index [dict create clock $clock count $count flops {}]
  } else {
    dict with chains $current {
      lappend flops $line
    }
  }
}
close $handle

check [expr {[lsort -integer [dict keys $chains]] eq {0 1 2 3 4 5 6 7}}] "chains [lsort -integer [dict keys $chains]]"

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

set listed {}
set repeated 0
dict for {index chain} $chains {
  set clock  [dict get $chain clock]
  set flops  [dict get $chain flops]
  set faults {}
  set expected "scan_in\[$index\]"
  foreach name $flops {
    if {[dict exists $listed $name]} {
      incr repeated
    }
    dict set listed $name 1
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
      lappend faults "$name is no scan flip-flop"
      continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {$root ne $clock} {
      lappend faults "$name on $root"
    }
    set source [scan_source [[$inst findITerm SI] getNet]]
    if {$source ne $expected} {
      lappend faults "$name SI from $source, not $expected"
    }
    set expected "$name/QN"
  }
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set source [scan_source [$scan_out getNet]]
  if {$source ne $expected} {
    lappend faults "scan_out\[$index\] from $source, not $expected"
  }
  check [expr {[llength $faults] == 0 && [llength $flops] == [dict get $chain count]}] \
    "chain $index on $clock, [llength $flops] flops, stitched in order [join [lrange $faults 0 4] {, }]"
}

check [expr {[dict size $listed] == $scan_flops && $repeated == 0}] \
  "[dict size $listed] of $scan_flops scan flip-flops in the chains, $repeated twice"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failed > 0} {
  puts "check: $failed checks failed"
  exit 1
}
puts "check: every floorplan and scan target met"
