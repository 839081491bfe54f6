# ============================================================================
# clock.tcl : clock arrival measurement for the tree stages
# ============================================================================

# Arrival of the rising clock edge at a pin in ps, at one corner, the mean of
# the early and the late arrival. Empty when no clock reaches the pin.
proc clock_arrival {pin corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> path_corner clock]} {
        continue
      }
      if {$path_corner eq $corner} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {[llength $times] == 0} {
    return ""
  }
  expr {1e12 * ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}
}

# Clock pins of the registers that start or end a path between the two
# clocks, on the side of the first.
proc clock_crossing_pins {clock other} {
  set pins {}
  foreach {from to side} [list $clock $other startpoint $other $clock endpoint] {
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                    -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
      set pin [get_property $path $side]
      if {[$pin is_top_level_port]} {
        continue
      }
      set name [get_full_name [$pin instance]]/CLK
      dict set pins $name [get_pins $name]
    }
  }
  dict values $pins
}

# Mean arrival over a list of pins, in ps.
proc clock_mean_arrival {pins corner} {
  set sum   0.0
  set count 0
  foreach pin $pins {
    set arrival [clock_arrival $pin $corner]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "no clock arrival at any of [llength $pins] pins at $corner"
  }
  expr {$sum / $count}
}

# Clock pins of the registers whose outputs reach the macro's data, address
# and control pins.
proc clock_macro_input_pins {macro} {
  set pins {}
  foreach iterm [$macro getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND CLOCK} || [$mterm getName] eq "clk"} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins [$macro getName]/[$mterm getName]]
    foreach start [get_fanin -to $pin -startpoints_only -only_cells -flat] {
      foreach clock_pin [get_pins -of_objects $start -filter "is_clock == 1"] {
        dict set pins [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  dict values $pins
}

# Nets of a clock from its port through buffers and inverters, before any
# clock gate.
proc clock_ungated_nets {port} {
  set block [ord::get_db_block]
  set nets  [list [[$block findBTerm $port] getNet]]
  set found {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

# A clock buffer driven from a net, placed at x y (database units), that
# takes over the given load pins. The timer's netlist commands keep it in
# step with the database.
proc clock_insert_buffer {from_net load_pins cell name x y} {
  set block [ord::get_db_block]
  make_instance $name $cell
  odb::dbNet_create $block ${name}_out
  foreach pin $load_pins {
    if {[$pin net] ne "NULL"} {
      disconnect_pin [get_full_name [$pin net]] $pin
    }
    connect_pin ${name}_out $pin
  }
  connect_pin [$from_net getName] $name/A
  connect_pin ${name}_out $name/Y
  set inst [$block findInst $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$block findNet ${name}_out] setSigType CLOCK
  return $inst
}

# Registers behind each clock gate of a clock, and those ahead of every
# gate under the key ROOT: a dict from the gate's instance name to the
# clock pins of its registers. A gate behind another gate has its own key.
proc clock_gate_groups {port} {
  set block  [ord::get_db_block]
  set groups {}
  set stack  [list [list [[$block findBTerm $port] getNet] ROOT]]
  while {[llength $stack] > 0} {
    set stack [lassign $stack entry]
    lassign $entry net group
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      set next $group
      if {[string match ICG* [$master getName]]} {
        set next [$inst getName]
        dict lappend groups $next
      } elseif {[$master isSequential]} {
        dict lappend groups $group [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend stack [list [$output getNet] $next]
        }
      }
    }
  }
  return $groups
}

# Registers on a timed path from an input or to an output: a dict keyed by
# instance name.
proc clock_port_registers {} {
  set names {}
  foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    dict set names [get_full_name [[$path_end pin] instance]] 1
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    dict set names [get_full_name [$pin instance]] 1
  }
  return $names
}

# Deviation in ps of each port register's clock from the mean arrival over
# its clock's flip-flops, macros left out: a list of
# {clock corner name pin deviation mean}.
proc clock_port_spread {clocks corners ports} {
  set rows {}
  foreach clock $clocks {
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        lappend pins $pin
      }
    }
    foreach corner $corners {
      set arrivals {}
      foreach pin $pins {
        set arrival [clock_arrival $pin $corner]
        if {$arrival eq ""} {
          error "no clock arrival at [get_full_name $pin] at $corner"
        }
        lappend arrivals $arrival
      }
      if {[llength $arrivals] == 0} {
        error "no flip-flop on the rising edge of $clock"
      }
      set mean  [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      set found 0
      foreach pin $pins arrival $arrivals {
        set name [get_full_name [$pin instance]]
        if {[dict exists $ports $name]} {
          lappend rows [list $clock $corner $name $pin [expr {$arrival - $mean}] $mean]
          incr found
        }
      }
      if {$found == 0} {
        error "no port register of $clock"
      }
    }
  }
  return $rows
}

# Input nets of the buffers that drive a clock's ungated registers, with the
# buffers' places: a list of {net x y}.
proc clock_leaf_sources {port} {
  set sources {}
  foreach net [clock_ungated_nets $port] {
    set registers 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock] \
            && ![string match ICG* [$master getName]]} {
        incr registers
      }
    }
    set driver [$net getFirstOutput]
    if {$registers == 0 || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    lappend sources [list [[[$driver getInst] findITerm A] getNet] $x $y]
  }
  return $sources
}

# Source of clock_leaf_sources nearest to x y.
proc clock_nearest_source {sources x y} {
  set best ""
  set best_distance 0
  foreach source $sources {
    lassign $source net source_x source_y
    set distance [expr {abs($source_x - $x) + abs($source_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Buffers of a clock net that drive nothing any more, taken out from the net
# upward.
proc clock_remove_unloaded {net} {
  while {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      return
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      return
    }
    set above [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $above
  }
}

# Moves a clock input pin to the net in front of the buffer that drives it,
# and takes that buffer out if nothing else hangs on it. Returns 0 where no
# buffer drives the pin.
proc clock_move_up {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  set above [[[$driver getInst] findITerm A] getNet]
  $iterm disconnect
  $iterm connect $above
  clock_remove_unloaded $net
  return 1
}
