# ============================================================================
# rules.tcl : product manufacturability rules, applied and measured
# ============================================================================

# Every fifth track of these layers belongs to the chip top, counted from
# the first track of the kit's grid at the die origin.
set rules_reserved_layers    {M6 M7}
set rules_reserved_every     5

# Clock trunks, from the root to the buffers above the leaves, run on these
# layers only. The clock-tree stage reads this list.
set rules_clock_trunk_layers {M6 M7}

# Flip-flops and cells with this many signal pins or more get one site of
# padding on each side.
set rules_dense_pins         5

# ----------------------------------------------------------------------------
# Reserved tracks
# ----------------------------------------------------------------------------
# Centres of the reserved tracks of a layer, in database units, from the
# track grid that the floorplan made from the kit.
proc rules_reserved_tracks {layer_name} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set centres {}
  for {set index 0} {$index < $count} {incr index $::rules_reserved_every} {
    lappend centres [expr {$origin + $index * $step}]
  }
  return $centres
}

# One routing obstruction of the layer's width along every reserved track,
# across the whole die.
proc rules_reserve_tracks {} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  foreach layer_name $::rules_reserved_layers {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set half  [expr {[$layer getWidth] / 2}]
    set count 0
    foreach centre [rules_reserved_tracks $layer_name] {
      if {[$layer getDirection] eq "HORIZONTAL"} {
        odb::dbObstruction_create $block $layer [$die xMin] [expr {$centre - $half}] [$die xMax] [expr {$centre + $half}]
      } else {
        odb::dbObstruction_create $block $layer [expr {$centre - $half}] [$die yMin] [expr {$centre + $half}] [$die yMax]
      }
      incr count
    }
    puts "rules: $count $layer_name tracks reserved"
  }
}

# ----------------------------------------------------------------------------
# Padding
# ----------------------------------------------------------------------------
# Masters in the design that need padding: every sequential cell (the kit's
# clock gates are latches and count too) and every cell with five or more
# signal pins.
proc rules_padded_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
  }
  set padded {}
  dict for {name master} $masters {
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {[$master isSequential] || $signal_pins >= $::rules_dense_pins} {
      lappend padded $name
    }
  }
  lsort $padded
}

# Call before every legalization, since new masters come with repair and
# the padding lives in the placer, not in the database.
proc rules_pad {} {
  set padded [rules_padded_masters]
  set_placement_padding -masters $padded -left 1 -right 1
  puts "rules: one site of padding on [llength $padded] masters"
}

# ----------------------------------------------------------------------------
# Clock trunk layers
# ----------------------------------------------------------------------------
proc rules_record_clock_layers {} {
  odb::dbStringProperty_create [ord::get_db_block] clock_trunk_layers $::rules_clock_trunk_layers
}

# ----------------------------------------------------------------------------
# Measurement
# ----------------------------------------------------------------------------
# Padded cells with another cell closer than one site on either side. Fill,
# decap and taps may abut.
proc rules_count_unpadded {} {
  set block   [ord::get_db_block]
  set site    [[lindex [$block getRows] 0] getSite]
  set gap     [$site getWidth]
  set padded  [rules_padded_masters]
  set by_row  {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    set box [$inst getBBox]
    dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] [expr {[$master getName] in $padded}] [$inst getName]]
  }
  set unpadded {}
  dict for {y cells} $by_row {
    set cells [lsort -integer -index 0 $cells]
    for {set index 1} {$index < [llength $cells]} {incr index} {
      lassign [lindex $cells [expr {$index - 1}]] left_min left_max left_padded left_name
      lassign [lindex $cells $index] right_min right_max right_padded right_name
      if {$right_min - $left_max < $gap} {
        if {$left_padded} {
          dict set unpadded $left_name 1
        }
        if {$right_padded} {
          dict set unpadded $right_name 1
        }
      }
    }
  }
  dict size $unpadded
}

# Boxes of a via placed at x y, one on each layer.
proc rules_via_boxes {via x y kind} {
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [[$box getTechLayer] getName] \
      [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $kind]
  }
  return $boxes
}

# A via is either the kit's or one that the database generated.
proc rules_shape_via {shape generated} {
  if {[$shape getTechVia] ne "NULL"} {
    return [$shape getTechVia]
  }
  $shape $generated
}

# Shapes of a routed net as {layer xMin yMin xMax yMax kind}, a via as one
# box on each layer.
proc rules_wire_shapes {wire} {
  set shapes {}
  set paths  [odb::dbWirePathItr]
  set path   [odb::dbWirePath]
  set piece  [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [odb::dbWirePathShape_shape_get $piece]
      if {[$shape isVia]} {
        set point [odb::dbWirePathShape_point_get $piece]
        set x [$point getX]
        set y [$point getY]
        lappend shapes {*}[rules_via_boxes [rules_shape_via $shape getVia] $x $y via]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] wire]
      }
    }
  }
  return $shapes
}

# Registers end a clock net. Every other cell on a clock passes it on.
proc rules_is_register {master} {
  expr {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])}
}

# Wire segments of clock trunk nets on layers below the trunk layers. The
# trunk is every net of the clock trees that drives no register.
proc rules_count_low_trunk_segments {} {
  set block  [ord::get_db_block]
  set tech   [[ord::get_db] getTech]
  set lowest [[$tech findLayer [lindex $::rules_clock_trunk_layers 0]] getRoutingLevel]
  set count  0
  set nets   {}
  foreach name {clk_core clk_axi} {
    lappend nets [[$block findBTerm $name] getNet]
  }
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set trunk 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[rules_is_register [$inst getMaster]]} {
        set trunk 0
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
    if {!$trunk || [$net getWire] eq "NULL"} {
      continue
    }
    foreach shape [rules_wire_shapes [$net getWire]] {
      lassign $shape layer_name x1 y1 x2 y2 kind
      set level [[$tech findLayer $layer_name] getRoutingLevel]
      if {$kind eq "wire" && $level > 0 && $level < $lowest} {
        incr count
      }
    }
  }
  return $count
}

# Shapes of any net, pins and power included, that overlap a reserved track.
proc rules_count_reserved_overlaps {} {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set shapes {}
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      lappend shapes {*}[rules_wire_shapes [$net getWire]]
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          lassign [$sbox getViaXY] x y
          lappend shapes {*}[rules_via_boxes [rules_shape_via $sbox getBlockVia] $x $y via]
        } else {
          lappend shapes [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  set count 0
  foreach layer_name $::rules_reserved_layers {
    set layer      [$tech findLayer $layer_name]
    set half       [expr {[$layer getWidth] / 2}]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set tracks     [rules_reserved_tracks $layer_name]
    set first      [lindex $tracks 0]
    set pitch      [expr {[lindex $tracks 1] - $first}]
    foreach shape $shapes {
      lassign $shape shape_layer x1 y1 x2 y2
      if {$shape_layer ne $layer_name} {
        continue
      }
      if {$horizontal} {
        set low $y1
        set high $y2
      } else {
        set low $x1
        set high $x2
      }
      # The lowest reserved track whose wire would reach above the shape's
      # lower edge.
      set index  [expr {int(floor(double($low - $half - $first) / $pitch)) + 1}]
      set centre [expr {$first + $index * $pitch}]
      if {$centre - $half < $high && $centre + $half > $low} {
        incr count
      }
    }
  }
  return $count
}

# Signal nets with two or more pins and no wire. The trunk and track counts
# skip such nets, so they are reported, or a database that is not fully
# routed would pass.
proc rules_count_unrouted {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[$net getITermCount] + [$net getBTermCount] >= 2 && [$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}

# The rule report: one line for each rule, zero everywhere when clean.
proc rules_report {path} {
  set unrouted [rules_count_unrouted]
  set unpadded [rules_count_unpadded]
  set trunk    [rules_count_low_trunk_segments]
  set reserved [rules_count_reserved_overlaps]
  set report   [open $path w]
  puts $report [format "%-40s %8s" "rule" "count"]
  puts $report [format "%-40s %8d" "unpadded flip-flops and pin-dense cells" $unpadded]
  puts $report [format "%-40s %8d" "clock trunk segments below M6" $trunk]
  puts $report [format "%-40s %8d" "shapes on reserved M6 and M7 tracks" $reserved]
  puts $report [format "%-40s %8d" "signal nets without routing" $unrouted]
  close $report
  puts "rules: $unpadded unpadded, $trunk low trunk segments, $reserved shapes on reserved tracks, $unrouted unrouted nets"
  expr {$unpadded + $trunk + $reserved + $unrouted}
}
