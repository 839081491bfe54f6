# ============================================================================
# synth_uncut_sources.tcl : source paths left as the checkpoint gives them
# ============================================================================

set checkpoint_file [open $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil r]
set checkpoint [read $checkpoint_file]
close $checkpoint_file
