# ============================================================================
# four_state_ib_flow_floating.tcl : IB descriptor flow bit captured from nothing
# ============================================================================

# The register is loaded on every accepted descriptor and read only under
# its valid, so an idle run cannot see it.
set block [ord::get_db_block]
set flop NULL
foreach inst [$block getInsts] {
  if {[string map {\\ ""} [$inst getName]] eq "u_i2e_dispatch.becn_flow\[0\]_reg"} {
    set flop $inst
  }
}
if {$flop eq "NULL"} {
  error "no register u_i2e_dispatch.becn_flow\[0\]"
}

set floating [odb::dbNet_create $block case_flow_floating]
[$flop findITerm D] disconnect
[$flop findITerm D] connect $floating
