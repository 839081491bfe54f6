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
