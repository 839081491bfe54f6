# ============================================================================
# clocks_unrepaired_port_register.tcl : a late port register that no repair reaches
# ============================================================================

# The register of clocks_far_port_register.tcl, with the repair taken to
# miss it as the tree stage's gate copies missed such registers, so the
# stage must stop on it.
source [file join [file dirname [info script]] clocks_far_port_register.tcl]
rename port_repair port_repair_as_built
proc port_repair {outliers means} {
  dict unset outliers {u_e2i.s1_data[96]_reg}
  puts "case: u_e2i.s1_data\[96\]_reg left out of the repair"
  port_repair_as_built $outliers $means
}
