# ============================================================================
# 3_2_scan_stitch.tcl : eight scan chains ordered by placement
# ============================================================================

set input_db 3_1_gplace.odb
source [file dirname [info script]]/setup.tcl

set chain_count 8

# The clock port that reaches a clock pin through buffers, inverters and
# clock gates, or "" for none.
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
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set net NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
        break
      }
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Scan flip-flops by clock
# ----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set root [clock_root [$inst findITerm CLK]]
    if {$root ni {clk_core clk_axi}} {
      error "[$inst getName] is clocked from '$root', not from clk_core or clk_axi"
    }
    set box [$inst getBBox]
    dict lappend flops $root [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

# clk_axi flops get chains of their own, in proportion to their number and
# at least one, so no chain mixes the two clocks.
set core_count [llength [dict get $flops clk_core]]
set axi_count  [llength [dict get $flops clk_axi]]
set axi_chains [expr {max(1, round($chain_count * double($axi_count) / ($core_count + $axi_count)))}]
set chains_of  [dict create clk_core [expr {$chain_count - $axi_chains}] clk_axi $axi_chains]

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------
# The flops of a clock are cut into vertical strips of equal count, one a
# chain. A chain runs up and down through columns about 5 um wide, an even
# number of them, so it starts and ends at the south edge near its ports.
set chains {}
dict for {clock members} $flops {
  set strips  [dict get $chains_of $clock]
  set members [lsort -integer -index 1 $members]
  set size    [expr {int(ceil(double([llength $members]) / $strips))}]
  for {set strip 0} {$strip < $strips} {incr strip} {
    set part    [lrange $members [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]]
    set width   [expr {[lindex $part end 1] - [lindex $part 0 1]}]
    set columns [expr {max(2, 2 * round($width / 10000.0))}]
    set column_size [expr {int(ceil(double([llength $part]) / $columns))}]
    set order   {}
    for {set column 0} {$column < $columns} {incr column} {
      set cells [lrange $part [expr {$column * $column_size}] [expr {($column + 1) * $column_size - 1}]]
      if {$column % 2 == 0} {
        lappend order {*}[lsort -integer -index 2 $cells]
      } else {
        lappend order {*}[lsort -integer -decreasing -index 2 $cells]
      }
    }
    set centre 0
    foreach cell $order {
      incr centre [lindex $cell 1]
    }
    lappend chains [list [expr {$centre / [llength $order]}] $clock $order]
  }
}

# Chains and port pairs are matched west to east.
set ports {}
for {set index 0} {$index < $chain_count} {incr index} {
  set box [[lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0] getBBox]
  lappend ports [list $index [$box xMin]]
}
set ports  [lsort -integer -index 1 $ports]
set chains [lsort -integer -index 0 $chains]

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# Each flop's QN drives the next SI, so the chains invert at every stage.
set list_file [open $build/scan_chains.txt w]
puts $list_file "# chain clock flops, then the flops from scan_in to scan_out"

foreach port $ports chain $chains {
  set index [lindex $port 0]
  lassign $chain centre clock order

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net     [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }

  puts $list_file "chain $index $clock [llength $order]"
  foreach cell $order {
    set inst [lindex $cell 0]
    set si   [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net  [[$inst findITerm QN] getNet]
    puts $list_file [$inst getName]
  }

  # scan_out leaves its tie cell for the last QN of the chain.
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tie_net  [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
  }

  puts [format "scan: chain %d on %-8s %5d flops" $index $clock [llength $order]]
}
close $list_file

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
# Scan twins and port buffers came after the grid, so every supply pin is
# joined again and any that stays open stops the flow.
global_connect
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
puts "supplies: $open_supplies unconnected supply pins"
if {$open_supplies > 0} {
  error "$open_supplies supply pins are on no net"
}

write_db $build/3_2_scan_stitch.odb
