# ============================================================================
# rules_unpadded_flop.tcl : one flip-flop moved against its east neighbour
# ============================================================================

set block [ord::get_db_block]

set by_row {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  dict lappend by_row [[$inst getBBox] yMin] [list [[$inst getBBox] xMin] $inst]
}

# The first flip-flop with a cell of any kind east of it in its row.
set moved ""
dict for {y cells} $by_row {
  set cells [lsort -integer -index 0 $cells]
  for {set index 0} {$index < [llength $cells] - 1 && $moved eq ""} {incr index} {
    set flop [lindex $cells $index 1]
    if {![[$flop getMaster] isSequential] || [[$flop getMaster] isBlock]} {
      continue
    }
    set neighbour [lindex $cells [expr {$index + 1}] 1]
    set x [expr {[[$neighbour getBBox] xMin] - [[$flop getMaster] getWidth]}]
    $flop setLocation $x $y
    set moved "[$flop getName] against [$neighbour getName]"
  }
  if {$moved ne ""} {
    break
  }
}
if {$moved eq ""} {
  error "no flip-flop with an east neighbour"
}
puts "case: moved $moved"
