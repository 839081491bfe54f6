# ============================================================================
# clocks_slow_clock_pin.tcl : one slot register 150 um from its clock driver
# ============================================================================

# g_bank[0].u_bank.g_slot[0].row[0] is moved 150 um from its place, as a
# gate copy serving registers far apart drove them over a long wire in run
# 17. It is not a port register, so the port repair leaves it, and its
# clock pin's slew must stop the stage.
set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set register [$block findInst {g_bank\[0\].u_bank.g_slot\[0\].row\[0\]_reg}]
if {$register eq "NULL"} {
  error "case: no register g_bank\[0\].u_bank.g_slot\[0\].row\[0\]_reg"
}
set die [$block getDieArea]
lassign [$register getLocation] x y
if {$x - [$die xMin] > 150 * $dbu} {
  set x [expr {$x - 150 * $dbu}]
} else {
  set x [expr {$x + 150 * $dbu}]
}
$register setLocation $x $y
set driver [[[[$register findITerm CLK] getNet] getFirstOutput] getInst]
lassign [$driver getLocation] driver_x driver_y
puts [format "case: g_bank\[0\].u_bank.g_slot\[0\].row\[0\]_reg moved to %.1f %.1f um, %.1f um from its clock driver %s" \
  [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
  [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}] [$driver getName]]
