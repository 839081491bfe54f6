# ============================================================================
# clocks_far_port_register.tcl : one E2I intake register 150 um from its leaf
# ============================================================================

# u_e2i.s1_data[96] is moved 150 um east of its place, as a placement of
# another netlist can pull one register of a gate's branch toward the logic
# it feeds. Its leaf buffer stays with the other intake registers, so its
# clock comes late over the long leaf wire. The stage must repair it and
# pass.
set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set register [$block findInst {u_e2i.s1_data\[96\]_reg}]
if {$register eq "NULL"} {
  error "case: no register u_e2i.s1_data\[96\]_reg"
}
lassign [$register getLocation] x y
set x [expr {$x + 150 * $dbu}]
$register setLocation $x $y
set leaf [[[[$register findITerm CLK] getNet] getFirstOutput] getInst]
lassign [$leaf getLocation] leaf_x leaf_y
puts [format "case: u_e2i.s1_data\[96\]_reg moved to %.1f %.1f um, %.1f um from its leaf %s" \
  [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
  [expr {double(abs($x - $leaf_x) + abs($y - $leaf_y)) / $dbu}] [$leaf getName]]
