# ============================================================================
# 5_3_fill.tcl : filler cells, supplies and the final database
# ============================================================================

set input_db 5_2_route.odb
source [file dirname [info script]]/setup.tcl

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement

write_db  $build/5_3_fill.odb
write_def $build/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $build/final.v
