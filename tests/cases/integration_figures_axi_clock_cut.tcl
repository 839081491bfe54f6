# ============================================================================
# integration_figures_axi_clock_cut.tcl : clk_axi port cut from its tree
# ============================================================================

set block [ord::get_db_block]
set port  [$block findBTerm clk_axi]
puts "case: clk_axi cut from [[$port getNet] getName]"
$port disconnect
