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
# Leaf drivers
# ----------------------------------------------------------------------------
# In run 5 the leaf buffers of the clock gates' branches stood at one end of
# their clusters: the worst clock pin at TT (78.4 ps against 60 ps) hung on a
# leaf of 18 registers spread over 41 um, driven from its east end. Each
# buffer that drives registers moves to the centroid of its loads, and the
# detailed placement of the repair stage legalizes it.
set leaf_moves 0
set leaf_distance 0.0
set dbu [$block getDbUnitsPerMicron]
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

