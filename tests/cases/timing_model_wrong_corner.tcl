# ============================================================================
# timing_model_wrong_corner.tcl : FF view checked against SS timing
# ============================================================================

set view_path [file join [file dirname $view_path] ccp_slice_ff.lib]
puts "case: $view_path read in place of the SS view"
