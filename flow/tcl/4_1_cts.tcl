# ============================================================================
# 4_1_cts.tcl : clock trees of clk_core and clk_axi
# ============================================================================

set input_db 3_4_dplace.odb
source [file dirname [info script]]/setup.tcl

read_sdc $::env(SDC)

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# The macros leave the tree while it is built, or the builder gives them a
# tree of their own balanced to the registers. They are hung back on the
# register tree below, ahead of the registers that drive them.
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    dict set macro_pins [$inst getName] [$iterm getNet]
    $iterm disconnect
  }
}
puts "cts: [dict size $macro_pins] macro clock pins taken off the tree"

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# The trunks will run on M6 and M7, so the tree is estimated with their RC.
set_wire_rc -clock -layer M6

set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
clock_tree_synthesis \
  -buf_list                     $clock_buffers \
  -root_buf                     BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable \
  -sink_clustering_size         16 \
  -sink_clustering_max_diameter 40 \
  -repair_clock_nets

# The tree builder leaves some leaf nets of the clock gates' branches 115
# to 185 um long (run 3), whose registers follow the data path: one of them
# broke the 60 ps clock slew limit at TT. Each clock net longer than 70 um
# gets buffers.
repair_clock_nets -max_wire_length 70

write_db $build/4_1_cts.odb

