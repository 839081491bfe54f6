# ============================================================================
# 3_1_gplace.tcl : timing-driven global placement
# ============================================================================

set input_db 2_5_scan_swap.odb
source [file dirname [info script]]/setup.tcl
source $flow_tcl/rules.tcl

read_sdc $::env(SDC)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Cells fill about a quarter of the rows, so a target density of 60% keeps
# each unit together while leaving room for padding and repair.
rules_pad
global_placement -timing_driven -density 0.60

# The detailed placer treats a partial blockage as a full one, so the
# channel blockages become soft once global placement has used them.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    $blockage setSoft
  }
}

estimate_parasitics -placement
report_wns
report_tns

write_db $build/3_1_gplace.odb
