# ============================================================================
# rules_low_trunk_segment.tcl : M3 segment added to the clk_core root net
# ============================================================================

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set net   [[$block findBTerm clk_core] getNet]

# The root net is a trunk net only once the tree is built.
foreach iterm [$net getITerms] {
  if {[[[$iterm getInst] getMaster] isSequential]} {
    error "[$net getName] drives registers, so it is no trunk net"
  }
}

set pin [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set x   [expr {([$pin xMin] + [$pin xMax]) / 2}]
set y   [$pin yMax]

set wire [$net getWire]
set encoder [odb::dbWireEncoder]
if {$wire eq "NULL"} {
  set wire [odb::dbWire_create $net]
  $encoder begin $wire
} else {
  $encoder append $wire
}
$encoder newPath [$tech findLayer M3] ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + 2000}]
$encoder end
puts "case: M3 segment added to [$net getName]"
