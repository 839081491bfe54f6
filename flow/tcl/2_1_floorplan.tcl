# ============================================================================
# 2_1_floorplan.tcl : core outline, rows and tracks from the netlist
# ============================================================================

set input_db ""
source [file dirname [info script]]/setup.tcl

read_verilog $::env(NETLIST)
link_design ccp_slice
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Area of the netlist
# ----------------------------------------------------------------------------
# Scan swap replaces nearly every flip-flop by its SDFH twin, and a twin of
# a flop with a Q output also needs an inverter. Both are counted here for
# every flip-flop.
set dbu2         [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set cell_area    0.0
set macro_area   0.0
set scan_area    0.0
set macro_count  0
set flop_count   0

proc master_area {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu2}
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    incr macro_count
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^DFFHQN?x(\d)_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
    if {[string match DFFHQx* $name]} {
      set scan_area [expr {$scan_area + [master_area [$db findMaster INVx2_ASAP7_75t_$flavour]]}]
    }
    incr flop_count
  }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Timing repair, taps and the later hold buffers are allowed 10% of the
# netlist's cell area on top of the scan twins. The core is 3:2 at 56% with
# that area, rounded to 8 rows (2.16 um) in height, which puts the macro
# pins of a row flush with the north edge on M4 tracks, and to whole sites
# in width.
set utilization   0.56
set repair_margin 0.10
set dbu           [expr {double([$block getDbUnitsPerMicron])}]
set site          [[lindex [$db getLibs] 0] findSite asap7sc7p5t]
set site_width    [expr {[$site getWidth] / $dbu}]
set row_height    [expr {[$site getHeight] / $dbu}]

set placed_area   [expr {$cell_area * (1 + $repair_margin) + $scan_area + $macro_area}]
set core_area     [expr {$placed_area / $utilization}]
set height_step   [expr {8 * $row_height}]
set core_height   [expr {round(sqrt($core_area / 1.5) / $height_step) * $height_step}]
set core_width    [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
puts [format "floorplan: the netlist as read would give a core of %.3f x %.3f um" $core_width $core_height]

# The outline is fixed with the frozen RTL: the core that the rule above
# gave for it in run 3. A later RTL change keeps it, and the planned
# utilization below follows the netlist.
set core_width    270.432
set core_height   179.280

# The die keeps 8 rows (40 sites) around the core for the pins.
set margin        [expr {8 * $row_height}]
set die_width     [expr {$core_width + 2 * $margin}]
set die_height    [expr {$core_height + 2 * $margin}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site      asap7sc7p5t

source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
set planned [expr {100.0 * $placed_area / ($core_width * $core_height)}]
odb::dbDoubleProperty_create $block planned_utilization_pct $planned

puts [format "floorplan: %d macros  %.1f um2" $macro_count $macro_area]
puts [format "floorplan: %d cells  %.1f um2, %d flip-flops, scan twins +%.1f um2" \
  [expr {[llength [$block getInsts]] - $macro_count}] $cell_area $flop_count $scan_area]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" \
  $core_width $core_height $die_width $die_height]
puts [format "floorplan: utilization %.1f%% planned, %.1f%% of the netlist as read" \
  $planned [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

write_db $build/2_1_floorplan.odb
