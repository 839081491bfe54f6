# ============================================================================
# handoff_sdc.tcl : one mode's constraints moved to the slice's pins
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set corner   [string toupper $::env(HANDOFF_CORNER)]
set mode     $::env(HANDOFF_MODE)
set mode_sdc [file normalize $::env(HANDOFF_MODE_SDC)]
set output   $::env(HANDOFF_SDC)
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

# ----------------------------------------------------------------------------
# Corner
# ----------------------------------------------------------------------------
source $platform/liberty_suppressions.tcl
foreach flavour {LVT RVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# ----------------------------------------------------------------------------
# Mode as signed off
# ----------------------------------------------------------------------------
# The mode's own SDC puts its port budgets on the mean clock arrival at the
# registers, through a reference pin inside the slice. The timer writes it
# back as read, one command per port, which is parsed below.
set ::clock_tree_built 1
source $mode_sdc
sta::worst_slack_cmd max
set as_read [file rootname $output].read
write_sdc -no_timestamp -digits 3 $as_read

set block [ord::get_db_block]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# Edge of each port, and the ports of each bus, so that a group that holds a
# whole bus can name it as name[*].
set port_edge {}
set bus_bits  {}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } else {
    set edge inside
  }
  dict set port_edge [$bterm getName] $edge
  if {[regexp {^(.*)\[(\d+)\]$} [$bterm getName] -> bus bit]} {
    dict lappend bus_bits $bus $bit
  }
}

proc port_list {names} {
  global bus_bits
  set by_bus {}
  set single {}
  foreach name $names {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
      dict lappend by_bus $bus $bit
    } else {
      lappend single $name
    }
  }
  dict for {bus bits} $by_bus {
    if {[llength $bits] == [llength [dict get $bus_bits $bus]]} {
      lappend single "$bus\[*\]"
    } else {
      foreach bit [lsort -integer $bits] {
        lappend single "$bus\[$bit\]"
      }
    }
  }
  return "\[get_ports {[join [lsort -dictionary $single] " "]}\]"
}

# ----------------------------------------------------------------------------
# Clock arrival at a reference pin
# ----------------------------------------------------------------------------
# A budget on a reference pin counts from that pin's late clock arrival for
# -max and its early one for -min, which is what the timer used in sign-off.
proc reference_arrival {pin_name side} {
  set vertex  [lindex [[get_pins $pin_name] vertices] 0]
  set paths   [$vertex path_iterator rise $side]
  set arrival {}
  while {[$paths has_next]} {
    set time [[$paths next] arrival]
    if {$arrival eq "" || ($side eq "max" ? $time > $arrival : $time < $arrival)} {
      set arrival $time
    }
  }
  $paths finish
  if {$arrival eq ""} {
    error "no clock arrives at the reference pin $pin_name"
  }
  sta::time_sta_ui $arrival
}

# ----------------------------------------------------------------------------
# Commands as read
# ----------------------------------------------------------------------------
set file [open $as_read]
set text [string map [list "\\\n" " "] [read $file]]
close $file

set clocks       {}
set per_port     {}
set delays       {}
set exceptions   {}
set insertion    {}
foreach line [split $text "\n"] {
  set line [regsub -all {\s+} [string trim $line] " "]
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  set command [lindex [split $line " "] 0]
  switch -- $command {
    current_design -
    set_propagated_clock -
    set_timing_derate {
      # The derates act on the slice's own cells and wires, and its clocks
      # are propagated inside it, so neither applies at its pins.
    }
    create_clock -
    set_clock_uncertainty {
      lappend clocks $line
    }
    set_case_analysis -
    set_driving_cell -
    set_load {
      if {![regexp {^(.*) \[get_ports \{([^\}]+)\}\]$} $line -> head port]} {
        error "unparsed line: $line"
      }
      dict lappend per_port $head $port
    }
    set_input_delay -
    set_output_delay {
      set pattern {^(set_\w+_delay) (\S+) -clock \[get_clocks \{(\w+)\}\] -(min|max) -add_delay(?: -reference_pin \[get_pins \{([^\}]+)\}\])? \[get_ports \{([^\}]+)\}\]$}
      if {![regexp $pattern $line -> command delay clock side reference port]} {
        error "unparsed line: $line"
      }
      set offset 0.0
      if {$reference ne ""} {
        set offset [reference_arrival $reference $side]
        dict set insertion $clock $side $offset
      }
      if {$command eq "set_input_delay"} {
        set delay [expr {$delay + $offset}]
      } else {
        set delay [expr {$delay - $offset}]
      }
      # Rounded outward to 0.1 ps, so that no pin gets more time than it
      # had in sign-off.
      set delay [expr {($side eq "max" ? ceil($delay * 10.0) : floor($delay * 10.0)) / 10.0}]
      set key [list $clock [dict get $port_edge $port] $command $side [format %.1f $delay]]
      dict lappend delays $key $port
    }
    set_max_delay -
    set_min_delay -
    set_false_path -
    set_multicycle_path {
      if {[regexp {get_pins|get_cells|get_nets} $line]} {
        error "exception on an object inside the slice: $line"
      }
      lappend exceptions $line
    }
    default {
      error "unhandled command: $line"
    }
  }
}

# ----------------------------------------------------------------------------
# Hand-off SDC
# ----------------------------------------------------------------------------
proc ruled_title {file title} {
  set rule "# [string repeat - 76]"
  puts $file ""
  puts $file $rule
  puts $file "# $title"
  puts $file $rule
}

set sdc [open $output w]
puts $sdc "# [string repeat = 76]"
puts $sdc "# [file tail $output] : ccp_slice $mode mode at its pins, $corner"
puts $sdc "# [string repeat = 76]"
puts $sdc ""
puts $sdc "# Written by scripts/handoff_sdc.tcl from the routed slice and its own"
puts $sdc "# $mode constraints. Times are in ps and capacitances in fF."

ruled_title $sdc Clocks
if {[llength [all_clocks]] > 1} {
  puts $sdc "# The clocks are synchronous and must reach the slice's clock pins with"
  puts $sdc "# their rising edges aligned. No clock groups are set, because paths"
  puts $sdc "# between them are timed."
}
foreach line $clocks {
  puts $sdc $line
}

set titles {set_case_analysis Mode set_driving_cell "Drivers and loads"}
foreach command {set_case_analysis set_driving_cell set_load} {
  if {[dict exists $titles $command]} {
    ruled_title $sdc [dict get $titles $command]
  }
  dict for {head ports} $per_port {
    if {[lindex $head 0] eq $command} {
      puts $sdc "$head [port_list $ports]"
    }
  }
}

# Groups in the order west, east, south, north, inputs ahead of outputs.
proc group_rank {key} {
  lassign $key clock edge command side
  list [lsearch {west east south north inside} $edge] $command $side
}

foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  set keys {}
  foreach key [dict keys $delays] {
    if {[lindex $key 0] eq $clock} {
      lappend keys [list [group_rank $key] $key]
    }
  }
  set keys [lmap ranked [lsort -dictionary -index 0 $keys] {lindex $ranked 1}]
  if {[llength $keys] == 0} {
    continue
  }
  ruled_title $sdc "$clock ports"
  if {[dict exists $insertion $clock]} {
    puts $sdc "# Delays count from the clock edge at the slice's clock pin and include"
    puts $sdc [format "# its insertion delay of %.1f ps late and %.1f ps early. Output delays" \
      [dict get $insertion $clock max] [dict get $insertion $clock min]]
    puts $sdc "# are smaller by the same amount and can be negative."
  }
  set last_edge ""
  foreach key $keys {
    lassign $key clock edge command side delay
    if {$edge ne $last_edge} {
      puts $sdc "\n# [string totitle $edge] edge"
      set last_edge $edge
    }
    puts $sdc "$command -clock $clock -$side $delay [port_list [dict get $delays $key]]"
  }
}

if {[llength $exceptions] > 0} {
  ruled_title $sdc Exceptions
  if {[regexp -- {-ignore_clock_latency} $exceptions]} {
    puts $sdc "# Asynchronous inputs reach only the first flip-flop of a synchronizer, so"
    puts $sdc "# each is bounded without clock latency and has no hold check."
  }
  foreach line $exceptions {
    puts $sdc $line
  }
}
close $sdc
file delete $as_read

set lines 0
dict for {key ports} $delays {
  incr lines [llength $ports]
}
puts "sdc: $mode at $corner, [llength [all_clocks]] clocks, $lines port delays, [llength $exceptions] exceptions, $output"
dict for {clock sides} $insertion {
  puts [format "sdc: %s insertion %.1f ps late, %.1f ps early" $clock [dict get $sides max] [dict get $sides min]]
}
