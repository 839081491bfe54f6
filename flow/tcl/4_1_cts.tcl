# ============================================================================
# 4_1_cts.tcl : clock trees of clk_core and clk_axi
# ============================================================================

set input_db 3_4_dplace.odb
source [file dirname [info script]]/setup.tcl

read_sdc $::env(SDC)

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# The macros leave the tree while it is built, or the builder gives them a
# tree of their own balanced to the registers. They are hung back on the
# register tree below, ahead of the registers that drive them.
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    dict set macro_pins [$inst getName] [$iterm getNet]
    $iterm disconnect
  }
}
puts "cts: [dict size $macro_pins] macro clock pins taken off the tree"

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# The trunks will run on M6 and M7, so the tree is estimated with their RC.
set_wire_rc -clock -layer M6

set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
clock_tree_synthesis \
  -buf_list                     $clock_buffers \
  -root_buf                     BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable \
  -sink_clustering_size         16 \
  -sink_clustering_max_diameter 40 \
  -repair_clock_nets

# ----------------------------------------------------------------------------
# Clock gates with distant registers
# ----------------------------------------------------------------------------
# In run 11 the placer pulled two of the E2I intake registers 90 um east of
# the other 124 behind their clock gate, toward the logic they feed. The
# tree builder hung them on a leaf of that gate's branch, whose 90 um wire
# then needed two repair buffers, and they were clocked 51 ps after the
# mean of the port registers (at most 47.1 ps). Where at most four of a
# gate's registers lie more than 50 um from the centroid of them all, they
# move to copies of the gate, one for each group of them within 20 um of
# the group's first, placed at the group's centroid. Each copy drives its
# group directly and is clocked from the net in front of the nearest
# ungated leaf buffer, one buffer ahead of the registers around it. The
# clock stage then balances the copies like any other gate. The copies are
# made after the trees are built, so that the builder's clusters stay as
# they were. Wider spreads, as in the banks' slot gates, are left to the
# tree.
#
# In run 17 one copy served four registers in two pairs 80 um apart, from
# their common centroid between them. Its ICGx1 drove about 130 um of wire,
# and sign-off read 145.9 ps of clock-pin slew at TT against 60 ps.
source $flow_tcl/clock.tcl
set dbu             [$block getDbUnitsPerMicron]
set gate_reach      50.0
set gate_stragglers 4
set copy_reach      20.0

set leaf_drivers {}
foreach net [clock_ungated_nets clk_core] {
  foreach iterm [$net getITerms] {
    set load [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$load isSequential] && ![string match ICG* [$load getName]]} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
          lappend leaf_drivers [$driver getInst]
        }
      }
      break
    }
  }
}

set gate_copies 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]] || [regexp {_far[0-9]*$} [$inst getName]]} {
    continue
  }
  set sinks {}
  set tree  {}
  set queue [list [[$inst findITerm GCLK] getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[string match BUF* [[$load getMaster] getName]]} {
        lappend tree $load
        lappend queue [[$load findITerm Y] getNet]
      } else {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
      }
    }
  }
  if {[llength $sinks] < 2} {
    continue
  }
  set cx [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / double([llength $sinks])}]
  set cy [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / double([llength $sinks])}]
  set far {}
  foreach sink $sinks {
    lassign $sink iterm x y
    if {hypot($x - $cx, $y - $cy) / $dbu > $gate_reach} {
      lappend far $sink
    }
  }
  if {[llength $far] == 0 || [llength $far] > $gate_stragglers} {
    continue
  }

  set groups {}
  set rest   $far
  while {[llength $rest] > 0} {
    set rest   [lassign $rest first]
    set group  [list $first]
    set others {}
    foreach sink $rest {
      set distance [expr {double(abs([lindex $sink 1] - [lindex $first 1]) + abs([lindex $sink 2] - [lindex $first 2])) / $dbu}]
      if {$distance <= $copy_reach} {
        lappend group $sink
      } else {
        lappend others $sink
      }
    }
    set rest $others
    lappend groups $group
  }

  set copies {}
  foreach group $groups {
    set fx [expr {int([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group])}]
    set fy [expr {int([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group])}]
    set nearest ""
    set distance 0
    foreach leaf $leaf_drivers {
      lassign [$leaf getLocation] lx ly
      set d [expr {abs($lx - $fx) + abs($ly - $fy)}]
      if {$nearest eq "" || $d < $distance} {
        set nearest  $leaf
        set distance $d
      }
    }
    if {$nearest eq ""} {
      continue
    }

    set suffix [expr {[llength $copies] == 0 ? "_far" : "_far[llength $copies]"}]
    set copy   [odb::dbInst_create $block $master "[$inst getName]$suffix"]
    $copy setLocation [expr {$fx - [$master getWidth] / 2}] [expr {$fy - [$master getHeight] / 2}]
    $copy setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin ni {CLK GCLK} && [$iterm getNet] ne "NULL"} {
        [$copy findITerm $pin] connect [$iterm getNet]
      }
    }
    [$copy findITerm CLK] connect [[$nearest findITerm A] getNet]
    set branch [odb::dbNet_create $block "[[[$inst findITerm GCLK] getNet] getName]$suffix"]
    $branch setSigType CLOCK
    [$copy findITerm GCLK] connect $branch
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $branch
    }
    lappend copies [list [llength $group] [$nearest getName]]
  }
  if {[llength $copies] == 0} {
    continue
  }

  # tree buffers left without loads
  set removed 0
  foreach buffer [lreverse $tree] {
    set output [[$buffer findITerm Y] getNet]
    if {$output eq "NULL" || [llength [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] == 0} {
      odb::dbInst_destroy $buffer
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
    }
  }
  incr gate_copies [llength $copies]
  puts [format "cts: %s copied for %d of %d registers beyond %.0f um, %d copies (%s), %d tree buffers taken out" \
          [$inst getName] [llength $far] [llength $sinks] $gate_reach [llength $copies] \
          [join [lmap copy $copies {format "%d registers clocked from the input of %s" {*}$copy}] ", "] $removed]
}
puts "cts: $gate_copies copies of clock gates made"

# ----------------------------------------------------------------------------
# Leaf drivers
# ----------------------------------------------------------------------------
# In run 5 the leaf buffers of the clock gates' branches stood at one end of
# their clusters: the worst clock pin at TT (78.4 ps against 60 ps) hung on a
# leaf of 18 registers spread over 41 um, driven from its east end. Each
# buffer that drives registers moves to the centroid of its loads, and the
# detailed placement of the repair stage legalizes it.
set leaf_moves 0
set leaf_distance 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]] || [$inst getPlacementStatus] ni {PLACED}} {
    continue
  }
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set net [$output getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set xs {}
  set ys {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [[$iterm getInst] getMaster]
    if {[$load isSequential] && ![string match ICG* [$load getName]]} {
      incr registers
    }
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {$registers == 0 || [llength $xs] < 2} {
    continue
  }
  set cx [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs]) - [$master getWidth] / 2}]
  set cy [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys]) - [$master getHeight] / 2}]
  lassign [$inst getLocation] x y
  set distance [expr {double(abs($cx - $x) + abs($cy - $y)) / $dbu}]
  if {$distance > 5.0} {
    $inst setLocation $cx $cy
    incr leaf_moves
    set leaf_distance [expr {$leaf_distance + $distance}]
  }
}
puts [format "cts: %d leaf buffers moved to their loads' centroid, %.1f um on average" \
  $leaf_moves [expr {$leaf_moves ? $leaf_distance / $leaf_moves : 0.0}]]

# The tree builder leaves some leaf nets of the clock gates' branches 115
# to 185 um long (run 3), whose registers follow the data path: one of them
# broke the 60 ps clock slew limit at TT. Each clock net longer than 70 um
# gets buffers.
repair_clock_nets -max_wire_length 70

write_db $build/4_1_cts.odb

