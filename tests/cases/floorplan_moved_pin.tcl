# ============================================================================
# floorplan_moved_pin.tcl : eth_rx_desc_valid moved to the east edge
# ============================================================================

set block [ord::get_db_block]
set east  [expr {double([[$block getDieArea] xMax]) / [$block getDbUnitsPerMicron]}]
place_pin -pin_name eth_rx_desc_valid -layer M4 -location [list $east 40.0] \
  -force_to_die_boundary -placed_status
