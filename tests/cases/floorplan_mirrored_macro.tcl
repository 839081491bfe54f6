# ============================================================================
# floorplan_mirrored_macro.tcl : S1 mirrored in place, pins away from S0
# ============================================================================

foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {u_cnp_gen\..*u_sram_1\.} [$inst getName]]} {
    set box [$inst getBBox]
    set x   [$box xMin]
    set y   [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
}
