# ============================================================================
# four_state_core_reset_cut.tcl : core reset synchronizer input tied inactive
# ============================================================================

set block [ord::get_db_block]
set first NULL
foreach inst [$block getInsts] {
  if {[string map {\\ ""} [$inst getName]] eq "u_rst_core.u_sync.first_reg"} {
    set first $inst
  }
}
if {$first eq "NULL"} {
  error "no first stage of the core reset synchronizer"
}

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] case_reset_tie]
set low [odb::dbNet_create $block case_reset_low]
[$tie findITerm L] connect $low
[$first findITerm D] disconnect
[$first findITerm D] connect $low
