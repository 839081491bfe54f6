# ============================================================================
# 5_4_fill.tcl : filler cells, supplies and the final database
# ============================================================================

set input_db 5_3_eco.odb
source [file dirname [info script]]/setup.tcl

# The filler placer fills next to each cell with the fillers of its own
# threshold-voltage implant, so every flavour of the kit is offered.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

write_db  $build/5_4_fill.odb
write_def $build/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $build/final.v
