# ============================================================================
# handoff_abstract.tcl : abstract LEF of the routed slice
# ============================================================================

read_db $::env(HANDOFF_DB)
source [file dirname [file normalize [info script]]]/../flow/tcl/rules.tcl

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]
set units [$block getDefUnits]
set digits [string length [expr {$units - 1}]]

# ----------------------------------------------------------------------------
# Boxes
# ----------------------------------------------------------------------------
# A box is {xMin yMin xMax yMax} in database units.
proc box_overlaps {box cut} {
  lassign $box x1 y1 x2 y2
  lassign $cut  u1 v1 u2 v2
  expr {$u1 < $x2 && $u2 > $x1 && $v1 < $y2 && $v2 > $y1}
}

# The parts of the boxes that lie outside the cut, as rectangles.
proc subtract_box {boxes cut} {
  lassign $cut u1 v1 u2 v2
  set result {}
  foreach box $boxes {
    if {![box_overlaps $box $cut]} {
      lappend result $box
      continue
    }
    lassign $box x1 y1 x2 y2
    if {$v1 > $y1} {
      lappend result [list $x1 $y1 $x2 $v1]
    }
    if {$v2 < $y2} {
      lappend result [list $x1 $v2 $x2 $y2]
    }
    set low  [expr {max($y1, $v1)}]
    set high [expr {min($y2, $v2)}]
    if {$u1 > $x1} {
      lappend result [list $x1 $low $u1 $high]
    }
    if {$u2 < $x2} {
      lappend result [list $u2 $low $x2 $high]
    }
  }
  return $result
}

proc lef_rect {box} {
  global die units digits
  lassign $box x1 y1 x2 y2
  set x0 [$die xMin]
  set y0 [$die yMin]
  set number "%.${digits}f"
  format "RECT $number $number $number $number ;" \
    [expr {($x1 - $x0) / double($units)}] [expr {($y1 - $y0) / double($units)}] \
    [expr {($x2 - $x0) / double($units)}] [expr {($y2 - $y0) / double($units)}]
}

# ----------------------------------------------------------------------------
# Signal pins
# ----------------------------------------------------------------------------
set signal_pins {}
set pin_boxes   {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set use [expr {[[$bterm getNet] getSigType] eq "CLOCK" ? "CLOCK" : "SIGNAL"}]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer_name [[$box getTechLayer] getName]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend shapes $layer_name $rect
      dict lappend pin_boxes $layer_name $rect
    }
  }
  lappend signal_pins [list [$bterm getName] [$bterm getIoType] $use $shapes]
}

# ----------------------------------------------------------------------------
# Power pins
# ----------------------------------------------------------------------------
# Every routing layer above the top signal layer carries only the power
# mesh, and its stripes are the supply pins.
set top_signal_level [$block getMaxRoutingLayer]
set power_pins {}
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} {
    continue
  }
  set shapes {}
  foreach swire [[$bterm getNet] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getWireShapeType] ne "STRIPE"} {
        continue
      }
      set layer [$sbox getTechLayer]
      if {[$layer getRoutingLevel] > $top_signal_level} {
        dict lappend shapes [$layer getName] [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  lappend power_pins [list [$bterm getName] $type $shapes]
}

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------
# Every signal layer is blocked over the whole die, apart from a notch of
# one spacing beside each pin and the reserved tracks of M6 and M7. Each
# reserved track stays open for its wire and one spacing on each side, so
# that the chip top can route a legal wire along it.
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set obstructions {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {[$layer getType] ne "ROUTING" || $level < 1 || $level > $top_signal_level} {
    continue
  }
  set name    [$layer getName]
  set spacing [$layer getSpacing]
  set boxes   [list $die_box]

  # The notch stops at the pin's inner end, where the slice's own wire
  # leaves the pin under the obstruction.
  if {[dict exists $pin_boxes $name]} {
    foreach pin [dict get $pin_boxes $name] {
      lassign $pin x1 y1 x2 y2
      set notch [list [expr {$x1 - $spacing}] [expr {$y1 - $spacing}] [expr {$x2 + $spacing}] [expr {$y2 + $spacing}]]
      if {$x1 == [$die xMin]} {
        lset notch 2 $x2
      } elseif {$x2 == [$die xMax]} {
        lset notch 0 $x1
      } elseif {$y1 == [$die yMin]} {
        lset notch 3 $y2
      } elseif {$y2 == [$die yMax]} {
        lset notch 1 $y1
      }
      set boxes [subtract_box $boxes $notch]
    }
  }

  if {$name in $rules_reserved_layers} {
    set clearance [expr {[$layer getWidth] / 2 + $spacing}]
    foreach centre [rules_reserved_tracks $name] {
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set cut [list [$die xMin] [expr {$centre - $clearance}] [$die xMax] [expr {$centre + $clearance}]]
      } else {
        set cut [list [expr {$centre - $clearance}] [$die yMin] [expr {$centre + $clearance}] [$die yMax]]
      }
      set boxes [subtract_box $boxes $cut]
    }
  }
  lappend obstructions $name $boxes
}

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
# No SYMMETRY is given: a mirrored copy would move the open tracks off the
# kit's track grid, so the slice is placed in R0 only.
set lef [open $::env(HANDOFF_LEF) w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef "UNITS"
puts $lef "  DATABASE MICRONS $units ;"
puts $lef "END UNITS"
puts $lef ""
puts $lef "MACRO [$block getName]"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN [$block getName] 0 0 ;"
puts $lef [format "  SIZE %.${digits}f BY %.${digits}f ;" [expr {[$die dx] / double($units)}] [expr {[$die dy] / double($units)}]]

foreach pin $signal_pins {
  lassign $pin name direction use shapes
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION $direction ;"
  puts $lef "    USE $use ;"
  puts $lef "    PORT"
  foreach {layer_name rect} $shapes {
    puts $lef "      LAYER $layer_name ;"
    puts $lef "        [lef_rect $rect]"
  }
  puts $lef "    END"
  puts $lef "  END $name"
}

foreach pin $power_pins {
  lassign $pin name type shapes
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION INOUT ;"
  puts $lef "    USE $type ;"
  puts $lef "    PORT"
  dict for {layer_name rects} $shapes {
    puts $lef "      LAYER $layer_name ;"
    foreach rect $rects {
      puts $lef "        [lef_rect $rect]"
    }
  }
  puts $lef "    END"
  puts $lef "  END $name"
}

puts $lef "  OBS"
set obstruction_count 0
foreach {layer_name boxes} $obstructions {
  puts $lef "    LAYER $layer_name ;"
  foreach box [lsort -integer -index 1 [lsort -integer -index 0 $boxes]] {
    puts $lef "      [lef_rect $box]"
  }
  incr obstruction_count [llength $boxes]
}
puts $lef "  END"
puts $lef "END [$block getName]"
puts $lef ""
puts $lef "END LIBRARY"
close $lef

set power_shapes 0
foreach pin $power_pins {
  dict for {layer_name rects} [lindex $pin 2] {
    incr power_shapes [llength $rects]
  }
}
puts "abstract: [llength $signal_pins] signal pins, [llength $power_pins] supply pins of $power_shapes stripes,\
  $obstruction_count obstructions on [expr {[llength $obstructions] / 2}] layers, $::env(HANDOFF_LEF)"
