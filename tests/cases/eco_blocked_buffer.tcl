# ============================================================================
# eco_blocked_buffer.tcl : a new cell that the router cannot reach
# ============================================================================

# The first cell that the round inserts is covered on M2 and M3 by
# routing obstructions, so that no wire can reach its pins on M1 and the
# router cannot route its nets. The stage must stop in the route session
# and write no database of the round.
set handle [open $build/5_3_eco_edits_$round.txt]
set edits  [split [read $handle] \n]
close $handle
set name [lindex [lsearch -inline -index 0 $edits insert] 1]
set inst [$block findInst $name]
set box  [$inst getBBox]
foreach layer {M2 M3} {
  odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $layer] \
    [expr {[$box xMin] - 100}] [expr {[$box yMin] - 100}] [expr {[$box xMax] + 100}] [expr {[$box yMax] + 100}]
}
puts "case: $name covered on M2 and M3 at [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
