# ============================================================================
# 2_3_rules_taps.tcl : reserved tracks, rows around macros and taps
# ============================================================================

set input_db 2_2_macros.odb
source [file dirname [info script]]/setup.tcl
source $flow_tcl/rules.tcl

# ----------------------------------------------------------------------------
# Product rules
# ----------------------------------------------------------------------------
rules_reserve_tracks
rules_record_clock_layers

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
# Rows stop 1.08 um (20 sites) short of a macro's pin side and 2.16 um
# (8 rows) below the macro row. Every row segment gets a tap at each end,
# and taps every 25 um in between, so no cell is more than 12.5 um from one.
set tap_master  TAPCELL_ASAP7_75t_L
set tap_spacing 25

tapcell \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -distance       $tap_spacing \
  -halo_width_x   1.08 \
  -halo_width_y   2.16

# A row segment too short for the tap inserter keeps no tap: give each such
# segment one at its centre.
set taps_by_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    dict lappend taps_by_row [[$inst getBBox] yMin] [[$inst getBBox] xMin]
  }
}

set master [$db findMaster $tap_master]
set added  0
foreach row [$block getRows] {
  set box [$row getBBox]
  set taps {}
  if {[dict exists $taps_by_row [$box yMin]]} {
    set taps [dict get $taps_by_row [$box yMin]]
  }
  set covered 0
  foreach x $taps {
    if {$x >= [$box xMin] && $x < [$box xMax]} {
      set covered 1
    }
  }
  if {$covered} {
    continue
  }
  set site   [[$row getSite] getWidth]
  set centre [expr {[$box xMin] + (([$box dx] / 2) / $site) * $site}]
  set inst   [odb::dbInst_create $block $master "TAP_[$row getName]"]
  $inst setOrient [$row getOrient]
  $inst setLocation $centre [$box yMin]
  $inst setPlacementStatus FIRM
  incr added
}
puts "taps: $added row segments needed a tap of their own"

write_db $build/2_3_rules_taps.odb
