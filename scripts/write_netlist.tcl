# ============================================================================
# write_netlist.tcl : Verilog netlist written from a layout database
# ============================================================================

read_db $::env(NETLIST_DB)

if {[info exists ::env(NETLIST_PATCH)] && $::env(NETLIST_PATCH) ne ""} {
  puts "netlist: applying $::env(NETLIST_PATCH)"
  source $::env(NETLIST_PATCH)
}

# Taps, fillers and decaps have no signal pins and no model.
set block    [ord::get_db_block]
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNATIE} || [string match DECAP* [$master getName]]} {
    lappend physical [$master getName]
  }
}
set physical [lsort -unique $physical]

write_verilog -remove_cells $physical $::env(NETLIST_VERILOG)
puts "netlist: [llength [$block getInsts]] instances, [llength $physical] physical cell types left out, $::env(NETLIST_VERILOG)"
