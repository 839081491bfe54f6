# ============================================================================
# rules_reserved_track_wire.tcl : signal wire along a reserved M6 track
# ============================================================================

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set core  [$block getCoreArea]

# The first reserved M6 track above the core's lower edge, 5 um long.
foreach centre [rules_reserved_tracks M6] {
  if {$centre > [$core yMin]} {
    break
  }
}
set x [expr {[$core xMin] + 20000}]

set net     [odb::dbNet_create $block rules_case_wire]
set wire    [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M6] ROUTED
$encoder addPoint $x $centre
$encoder addPoint [expr {$x + 5000}] $centre
$encoder end
puts "case: M6 wire on the reserved track at y $centre"
