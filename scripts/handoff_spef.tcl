# ============================================================================
# handoff_spef.tcl : extracted parasitics of the routed slice
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

read_db $::env(HANDOFF_DB)

# The kit has one set of extraction rules, which serves every corner. The
# cut resistances come from the database's technology.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
puts "spef: [llength [[ord::get_db_block] getNets]] nets extracted into $::env(HANDOFF_SPEF)"
