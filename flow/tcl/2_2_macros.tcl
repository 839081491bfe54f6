# ============================================================================
# 2_2_macros.tcl : macro row on the north edge and port pins
# ============================================================================

set input_db 2_1_floorplan.odb
source [file dirname [info script]]/setup.tcl

set core  [$block getCoreArea]
set die   [$block getDieArea]

proc um {value} {
  expr {double($value) / [$::block getDbUnitsPerMicron]}
}

proc dbu {value} {
  expr {round($value * [$::block getDbUnitsPerMicron])}
}

# ----------------------------------------------------------------------------
# Macros by name
# ----------------------------------------------------------------------------
# Flow-state macro m of bank b and entry j is m = b + BANKS * j. The sender
# macros S0 to S3 belong to the CNP generator.
set flow_macros   {}
set sender_macros {}
set banks         {}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set path [string map {\\ ""} [$inst getName]]
  if {[regexp {g_bank\[(\d+)\]\.u_bank\..*(?:u_sram_|g_sram\[)(\d+)} $path -> bank entry]} {
    lappend flow_macros [list $bank $entry $inst]
    if {$bank ni $banks} {
      lappend banks $bank
    }
  } elseif {[regexp {u_cnp_gen\..*u_sram_(\d+)} $path -> entry]} {
    lappend sender_macros [list $entry $inst]
  } else {
    error "macro $path belongs to no bank and not to the CNP generator"
  }
}

set bank_count [llength $banks]
if {[llength $flow_macros] != 8 || [llength $sender_macros] != 4} {
  error "found [llength $flow_macros] flow-state and [llength $sender_macros] sender macros, expected 8 and 4"
}

# West to east: the sender pairs, then the flow-state macros by bank, so
# each bank's macros share a channel (at BANKS = 2 a bank spans two pairs).
set row {}
foreach entry [lsort -integer -index 0 $sender_macros] {
  lappend row [list S[lindex $entry 0] [lindex $entry 1]]
}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $flow_macros]] {
  lassign $entry bank index inst
  lappend row [list F[expr {$bank + $bank_count * $index}] $inst]
}

# ----------------------------------------------------------------------------
# Macro row
# ----------------------------------------------------------------------------
# Six face-to-face pairs fill the core width exactly. The fakeram pins are
# on its west edge, so the west macro of each pair is mirrored (MY) to face
# its pins east into the channel, and neighbouring pairs abut with their
# pinless sides. The row is flush with the north edge, where the floorplan
# height puts every macro pin on an M4 track.
set master         [$db findMaster fakeram_256x128]
set macro_width    [um [$master getWidth]]
set macro_height   [um [$master getHeight]]
set core_width     [um [$core dx]]
set channel        [expr {($core_width - 12 * $macro_width) / 6}]
set row_y          [expr {[um [$core yMax]] - $macro_height}]

puts [format "macros: BANKS = %d, channel %.3f um" $bank_count $channel]

set x [um [$core xMin]]
foreach {west east} $row {
  lassign $west west_name west_inst
  lassign $east east_name east_inst
  set east_x [expr {$x + $macro_width + $channel}]

  place_macro -macro_name [$west_inst getName] -location [list $x $row_y] -orientation MY -exact
  place_macro -macro_name [$east_inst getName] -location [list $east_x $row_y] -orientation R0 -exact
  puts [format "macros: %-3s %-48s MY at %.3f" $west_name [$west_inst getName] $x]
  puts [format "macros: %-3s %-48s R0 at %.3f" $east_name [$east_inst getName] $east_x]

  # Channel: the pin stubs and the bank's address and data registers go
  # here, and later about five hold buffers per macro input, so global
  # placement may fill only half of it.
  create_blockage -region [list [expr {$x + $macro_width}] $row_y $east_x [um [$core yMax]]] -max_density 50

  set x [expr {$east_x + $macro_width}]
}

# FIRM is the database's name for FIXED.
foreach entry $row {
  [lindex $entry 1] setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Ports stay in the south band below the macro row, west and east pins on
# M4 and south pins on M5. place_pin reports the centre of every pin that it
# draws in from the die edge, which PPL-0070 repeats for each port.
suppress_message PPL 70

set band_low  [um [$core yMin]]
set band_high [expr {$row_y - 2.16}]

proc track_pattern {layer_name axis} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer_name]]
  if {$axis eq "y"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  list $origin $step
}

proc place_edge_pins {names edge layer first tracks} {
  set axis [expr {$edge eq "south" ? "x" : "y"}]
  lassign [track_pattern $layer $axis] origin step
  set position [expr {$origin + round(([dbu $first] - $origin) / double($step)) * $step}]
  set start $position
  foreach name $names {
    switch $edge {
      west  { set location [list 0 [um $position]] }
      east  { set location [list [um [$::die xMax]] [um $position]] }
      south { set location [list [um $position] 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary -placed_status
    incr position [expr {$tracks * $step}]
  }
  list [um $start] [um [expr {$position - $tracks * $step}]]
}

# Pins of one edge are spread over the band on as many tracks each as fit.
proc place_band_pins {names edge layer low high} {
  set step   [um [lindex [track_pattern $layer y] 1]]
  set tracks [expr {int(($high - $low) / ([llength $names] * $step))}]
  if {$tracks < 2} {
    error "[llength $names] $edge pins do not fit between $low and $high um"
  }
  set first [expr {($low + $high - ([llength $names] - 1) * $tracks * $step) / 2}]
  lassign [place_edge_pins $names $edge $layer $first $tracks] start end
  puts [format "pins: %-5s %3d on %s, %d tracks apart, y %.3f to %.3f" $edge [llength $names] $layer $tracks $start $end]
}

proc ports {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  lsort -dictionary $names
}

# West: descriptors in at the bottom for E2I along the south band, the CNP
# bus at the top under the sender macros.
place_band_pins [concat [ports eth_rx_desc_*] [ports eth_verdict_*] [ports eth_xon_*] [ports eth_cnp_*]] \
  west M4 $band_low $band_high

# East: the E2I output queue below the I2E intake.
place_band_pins [concat [ports ib_tx_desc_*] [ports ib_rx_desc_*]] east M4 $band_low $band_high

# South: both clocks at the centre between the resets and test controls,
# the AXI write channels west of them and the read channels east, on every
# fourth track.
set south_ports [concat \
  [ports s_axil_aw*] [ports s_axil_w*] [ports s_axil_b*] \
  scan_en rst_core_n clk_core clk_axi rst_axi_n test_mode \
  [ports s_axil_ar*] [ports s_axil_r*]]
set pitch  [expr {4 * [um [lindex [track_pattern M5 x] 1]]}]
set centre [expr {([um [$core xMin]] + [um [$core xMax]]) / 2}]
set first  [expr {$centre - ([lsearch $south_ports clk_core] + 0.5) * $pitch}]
lassign [place_edge_pins $south_ports south M5 $first 4] low high
puts [format "pins: south %3d on M5, 4 tracks apart, x %.3f to %.3f" [llength $south_ports] $low $high]

# Scan ports in pairs, four between the west core edge and the centre
# group and four between it and the east core edge.
set west_room [expr {($low - [um [$core xMin]]) / 4}]
set east_room [expr {([um [$core xMax]] - $high) / 4}]
for {set chain 0} {$chain < 8} {incr chain} {
  if {$chain < 4} {
    set x [expr {[um [$core xMin]] + ($chain + 0.5) * $west_room}]
  } else {
    set x [expr {$high + ($chain - 3.5) * $east_room}]
  }
  place_edge_pins [list "scan_in\[$chain\]" "scan_out\[$chain\]"] south M5 $x 4
}

write_db $build/2_2_macros.odb
