# ============================================================================
# figures_slvt_share.tcl : LVT cells swapped to SLVT up to a 40% share
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

set cells {}
set slvt  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  lappend cells $inst
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}

set target  [expr {int(0.40 * [llength $cells]) + 1}]
set swapped 0
foreach inst $cells {
  if {$slvt >= $target} {
    break
  }
  set name [[$inst getMaster] getName]
  if {![string match *_L $name]} {
    continue
  }
  set twin [$db findMaster [string range $name 0 end-1]SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr slvt
    incr swapped
  }
}
puts "case: $swapped cells swapped to SLVT, $slvt of [llength $cells] now SLVT"
