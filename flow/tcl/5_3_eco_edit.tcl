# ============================================================================
# 5_3_eco_edit.tcl : routed ECO round, edits on a fresh database
# ============================================================================

set round    $::env(ECO_ROUND)
set input_db $::env(ECO_INPUT)
source [file dirname [info script]]/setup.tcl
source $flow_tcl/rules.tcl
source $flow_tcl/trunk_drops.tcl

# ----------------------------------------------------------------------------
# Database before the edits
# ----------------------------------------------------------------------------
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "port:[$bterm getName]"
  }
  lsort $pins
}

set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
set handle [open $build/5_3_eco_edits_$round.txt]
set edits  [split [string trimright [read $handle] \n] \n]
close $handle

proc eco_same_footprint {old new} {
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    return 0
  }
  foreach mterm [$old getMTerms] {
    set other [$new findMTerm [$mterm getName]]
    if {$other eq "NULL"} {
      return 0
    }
    set boxes {}
    foreach pin [$mterm getMPins] {
      foreach box [$pin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set others {}
    foreach pin [$other getMPins] {
      foreach box [$pin getGeometry] {
        lappend others [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[lsort $boxes] ne [lsort $others]} {
      return 0
    }
  }
  return 1
}

# A master of another flavour has the same outline and pins, so its wires
# stay. Such swaps are made before the global router watches the
# database: it takes the nets of every swapped cell for changed and
# deletes their wiring, 803 nets on the trial block.
set swaps 0
foreach edit $edits {
  if {[lindex $edit 0] ne "master"} {
    continue
  }
  lassign $edit kind name master_name
  set inst   [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco: $name cannot take $master_name"
  }
  if {[eco_same_footprint [$inst getMaster] $master]} {
    if {![$inst swapMaster $master]} {
      error "eco: $name cannot take $master_name"
    }
    incr swaps
  }
}

# A round of swaps alone changes no wire.
if {$swaps == [llength $edits]} {
  close [open $build/reports/5_3_eco_nets_$round.txt w]
  puts "eco: round $round, $swaps swaps of flavour applied, no net to route again"
  write_db $build/5_3_eco_edit_$round.odb
  exit
}

# The router's layers and adjustments of the global-route stage, so that
# the changed nets are routed as every other net was.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
global_route -start_incremental

# Cells first, so that every pin of the net lines exists.
set inserted {}
set removed  {}
set nets     {}
foreach edit $edits {
  switch [lindex $edit 0] {
    master {
      lassign $edit kind name master_name
      set inst [$block findInst $name]
      if {[[$inst getMaster] getName] ne $master_name && ![$inst swapMaster [$db findMaster $master_name]]} {
        error "eco: $name cannot take $master_name"
      }
    }
    insert {
      lassign $edit kind name master_name x y orient
      set master [$db findMaster $master_name]
      if {$master eq "NULL" || [$block findInst $name] ne "NULL"} {
        error "eco: $name of $master_name cannot be inserted"
      }
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set inserted $name 1
    }
    remove {
      set inst [$block findInst [lindex $edit 1]]
      if {$inst eq "NULL"} {
        error "eco: [lindex $edit 1] is not in the database to be removed"
      }
      lappend removed $inst
    }
    net {
      dict set nets [lindex $edit 1] [lsort [lrange $edit 2 end]]
    }
    default {
      error "eco: edit not understood: $edit"
    }
  }
}

# Every pin of a changed net leaves its old net, and then joins the net
# that the list gives it.
proc eco_pin {name} {
  if {[string match port:* $name]} {
    set term [[ord::get_db_block] findBTerm [string range $name 5 end]]
  } else {
    set term [[ord::get_db_block] findITerm $name]
  }
  if {$term eq "NULL"} {
    error "eco: pin $name is not in the database"
  }
  return $term
}

dict for {name pins} $nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    foreach bterm [$net getBTerms] {
      $bterm disconnect
    }
  }
  foreach pin $pins {
    set term [eco_pin $pin]
    if {[$term getNet] ne "NULL"} {
      $term disconnect
    }
  }
}
dict for {name pins} $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  foreach pin $pins {
    [eco_pin $pin] connect $net
  }
}
foreach inst $removed {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
  odb::dbInst_destroy $inst
}

# Nets left without pins by removed cells go too.
set dropped 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getITermCount] == 0 && [$net getBTermCount] == 0} {
    odb::dbNet_destroy $net
    incr dropped
  }
}

# The database must now hold the pins that the analysis session listed.
dict for {name pins} $nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [eco_net_pins $net] ne $pins} {
    error "eco: $name does not hold the pins of the edit list"
  }
}
puts [format "eco: round %d, %d edits applied, %d swaps of flavour, %d cells inserted, %d removed, %d nets listed, %d empty nets dropped" \
  $round [llength $edits] $swaps [dict size $inserted] [llength $removed] [dict size $nets] $dropped]

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
# A master of another flavour has the same outline and pins, so such a
# cell stays where it is, as does every cell that the edits left alone.
# Only new cells and cells of another size move. The trunk cells are FIRM
# already.
set locked  {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $inserted $name] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set old [$db findMaster [lindex [dict get $cells_before $name] 0]]
  if {$old ne [$inst getMaster] && ![eco_same_footprint $old [$inst getMaster]]} {
    dict set resized $name 1
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
rules_pad
detailed_placement
check_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------
# A net whose pins changed, or one of whose cells moved or changed its
# outline, loses its wiring. The clock trunks must not be among them.
set moved 0
set changed $nets
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $inserted $name]} {
    set touched 1
  } else {
    set before  [dict get $cells_before $name]
    set touched [expr {[dict exists $resized $name] || [lrange $before 1 end] ne [lrange $state 1 end]}]
    if {[lrange $before 1 end] ne [lrange $state 1 end]} {
      incr moved
    }
  }
  if {!$touched} {
    continue
  }
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] 1
    }
  }
}

# Pins that the router of an earlier try of this round found without an
# access point (DRT-1231), on nets that the edits did not touch: their
# nets lose their wiring too and are routed again, as "signoff help
# closing" gives for an ECO's route on a routed block.
set access_file $build/5_3_eco_access_$round.txt
if {[file exists $access_file]} {
  set handle [open $access_file]
  set access_pins [split [string trim [read $handle]] \n]
  close $handle
  foreach pin_name $access_pins {
    set cut   [string last / $pin_name]
    set inst  [$block findInst [string range $pin_name 0 [expr {$cut - 1}]]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin_name [expr {$cut + 1}] end]]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
      error "eco: $pin_name, a pin without access point, is not a pin of a signal net"
    }
    set net [$iterm getNet]
    dict set changed [$net getName] 1
    foreach other [$net getITerms] {
      $other clearPrefAccessPoints
    }
  }
  puts "eco: round $round, [llength $access_pins] pins without access point, their nets routed again"
}

foreach net [trunk_drops_nets $block] {
  if {[dict exists $changed [$net getName]]} {
    error "eco: the edits change the clock trunk net [$net getName]"
  }
}

set handle [open $build/reports/5_3_eco_nets_$round.txt w]
dict for {name value} $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $handle $name
}
close $handle
puts [format "eco: round %d, %d cells moved by legalization, %d nets to route again" $round $moved [dict size $changed]]

# The global router routes the nets that the edits touched, and no other
# net may lose its wiring there.
global_route -end_incremental -allow_congestion \
  -congestion_report_file $build/reports/5_3_eco_congestion_$round.rpt
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $changed [$net getName]] && [$net getWire] eq "NULL" \
        && [$net getITermCount] + [$net getBTermCount] >= 2} {
    error "eco: [$net getName] lost its wiring in the global router"
  }
}

write_db $build/5_3_eco_edit_$round.odb
