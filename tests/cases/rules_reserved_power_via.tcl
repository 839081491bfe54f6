# ============================================================================
# rules_reserved_power_via.tcl : VDD M6 to M7 via on a reserved M7 track
# ============================================================================

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set core  [$block getCoreArea]

# The grid's own M6 to M7 via, put on the first reserved M7 track east of
# the core's west edge.
set via NULL
foreach candidate [$block getVias] {
  if {[string match via6_7* [$candidate getName]]} {
    set via $candidate
    break
  }
}
if {$via eq "NULL"} {
  error "the power grid has no M6 to M7 via"
}
foreach centre [rules_reserved_tracks M7] {
  if {$centre > [$core xMin]} {
    break
  }
}
set y [expr {[$core yMin] + 20000}]

set net   [$block findNet VDD]
set swire [odb::dbSWire_create $net ROUTED]
odb::dbSBox_create $swire $via $centre $y STRIPE
puts "case: [$via getName] of VDD at x $centre on a reserved M7 track"
