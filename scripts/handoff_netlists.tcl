# ============================================================================
# handoff_netlists.tcl : logical and physical netlists of the slice
# ============================================================================

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]

# Physical-only masters
set physical {}
set physical_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNATIE ENDCAP} || [string match DECAP* [$master getName]]} {
    dict incr physical [$master getName]
    incr physical_count
  }
}

# The physical netlist keeps every instance with its supply pins, since
# fill and taps connect to nothing else.
write_verilog -remove_cells [dict keys $physical] $::env(HANDOFF_LOGICAL)
write_verilog -include_pwr_gnd $::env(HANDOFF_PHYSICAL)

set total [llength [$block getInsts]]
puts "netlists: [expr {$total - $physical_count}] instances in $::env(HANDOFF_LOGICAL)"
puts "netlists: $total instances in $::env(HANDOFF_PHYSICAL), of which $physical_count physical-only:"
dict for {name count} $physical {
  puts [format "netlists:   %-28s %8d" $name $count]
}
