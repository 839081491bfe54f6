# ============================================================================
# timing_model.tcl : Liberty view of ccp_slice at one corner
# ============================================================================

foreach name {MODEL_DB MODEL_CORNER MODEL_SPEF} {
  if {![info exists ::env($name)]} {
    puts "model: FAIL, $name is not set"
    exit 1
  }
}
set database $::env(MODEL_DB)
set corner   $::env(MODEL_CORNER)
set spef     $::env(MODEL_SPEF)
set sdc      flow/constraints/ccp_slice_func.sdc
set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(SDC)]} {
  set sdc $::env(SDC)
}
if {[info exists ::env(FLOW_HOME)]} {
  set platform $::env(FLOW_HOME)/platforms/asap7
}
if {$corner ni {ss tt ff}} {
  puts "model: FAIL, MODEL_CORNER must be ss, tt or ff"
  exit 1
}
foreach path [list $database $spef $sdc] {
  if {![file exists $path]} {
    puts "model: FAIL, $path is missing"
    exit 1
  }
}

# The late view serves setup and the early view hold. Either or both are
# written.
set views {}
foreach {name sense} {MODEL_LATE_LIB late MODEL_EARLY_LIB early} {
  if {[info exists ::env($name)]} {
    dict set views $sense $::env($name)
  }
}
if {[dict size $views] == 0} {
  puts "model: FAIL, set MODEL_LATE_LIB or MODEL_EARLY_LIB"
  exit 1
}

# ----------------------------------------------------------------------------
# Slice at one corner
# ----------------------------------------------------------------------------
source [file dirname [file normalize [info script]]]/timing_model_views.tcl
puts "model: corner $corner, database $database, parasitics $spef"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# write_timing_model counts an input's driving cell and an output's load
# into every arc, so the top would count them twice. The functional SDC is
# read without them, and without its port budgets, which count from a
# register inside the slice. Each port is timed from an ideal edge at its
# clock pin instead. The driving cells and the derates are recorded, so
# that the driver's slew can be put back into the input arcs below.
set sdc_drives  {}
set sdc_derates {}
rename set_driving_cell  sdc_set_driving_cell
rename set_load          sdc_set_load
rename set_input_delay   sdc_set_input_delay
rename set_output_delay  sdc_set_output_delay
rename set_timing_derate sdc_set_timing_derate
foreach command {set_load set_input_delay set_output_delay} {
  proc $command {args} {}
}
proc set_driving_cell {args} {
  lappend ::sdc_drives $args
}
proc set_timing_derate {args} {
  lappend ::sdc_derates $args
  sdc_set_timing_derate {*}$args
}
set ::clock_tree_built 1
source $sdc
foreach command {set_driving_cell set_load set_input_delay set_output_delay set_timing_derate} {
  rename $command {}
  rename sdc_$command $command
}
if {[llength $sdc_drives] == 0} {
  puts "model: FAIL, $sdc sets no driving cell, so the input arcs have no driver's slew"
  exit 1
}
set first_drive [lindex $sdc_drives 0]
set model_driver [lindex $first_drive [expr {[lsearch -exact $first_drive -lib_cell] + 1}]]
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]

# The reset pins are asynchronous and reach only their synchronizers, so
# they get no arc. Their bound is given in the integration notes.
set_false_path -from [get_ports {rst_core_n rst_axi_n}]

# ----------------------------------------------------------------------------
# Nominal model
# ----------------------------------------------------------------------------
# write_timing_model leaves out every timing derate and writes one
# clock-to-output arc, the latest. The arcs are corrected below.
set raw_liberty [lindex [dict values $views] 0].raw
write_timing_model -library_name ccp_slice_$corner -cell_name ccp_slice $raw_liberty

# Arcs of the written model, as {pin clock type} with the type setup, hold
# or output.
set stream [open $raw_liberty]
set raw_text [read $stream]
close $stream

set arcs {}
set pin ""
foreach line [split $raw_text \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    continue
  }
  if {[regexp {related_pin : "([^"]+)"} $line -> clock]} {
    continue
  }
  if {[regexp {timing_type : (setup|hold)_rising} $line -> kind]} {
    lappend arcs [list $pin $clock $kind]
  } elseif {[regexp {timing_type : rising_edge} $line]} {
    lappend arcs [list $pin $clock output]
  } elseif {[regexp {timing_type : \w*(falling|falling_edge)\y} $line]} {
    puts "model: FAIL, $pin has an arc on a falling clock edge, which this script does not correct"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Port timing with and without derates
# ----------------------------------------------------------------------------
# Each input is timed from a zero input delay and each output to a zero
# output delay at its clock pin, which is how the model's arcs count.
foreach arc $arcs {
  lassign $arc pin clock kind
  if {$kind eq "output"} {
    set_output_delay 0 -clock $clock [get_ports $pin]
  } else {
    set_input_delay 0 -clock $clock [get_ports $pin]
  }
}

# Slack of an input check, or arrival at an output, in ps. A port has no
# arrival property, so an output's arrival is read from its slack against
# a zero output delay and no uncertainty.
proc port_time {pin clock kind edge} {
  set port [get_ports $pin]
  switch $kind {
    setup { return [get_property $port slack_max_$edge] }
    hold  { return [get_property $port slack_min_$edge] }
    late  { return [expr {[get_property [get_clocks $clock] period] - [get_property $port slack_max_$edge]}] }
    early { return [get_property $port slack_min_$edge] }
  }
}

proc measure_ports {label} {
  global arcs times
  foreach arc $arcs {
    lassign $arc pin clock kind
    set kinds [expr {$kind eq "output" ? {late early} : [list $kind]}]
    foreach sense $kinds {
      foreach edge {rise fall} {
        set value [port_time $pin $clock $sense $edge]
        if {![string is double -strict $value] || abs($value) > 1e6} {
          puts "model: FAIL, no $sense time at $pin ($edge) although the model has an arc"
          exit 1
        }
        dict set times $label $pin $sense $edge $value
      }
    }
  }
}

# Latest and earliest arrival, in ps, at the loads of each input port with
# a check arc, by edge. The port's own vertex carries no drive delay: the
# timer puts the driving cell's delay on the arcs to the loads.
proc load_arrivals {label} {
  global arcs loads block
  foreach arc $arcs {
    lassign $arc pin clock kind
    if {$kind eq "output" || [dict exists $loads $label $pin]} {
      continue
    }
    set bterm [$block findBTerm $pin]
    set pins  {}
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      set pins [get_pins -quiet -of_objects [get_nets [[$bterm getNet] getName]] -filter "direction == input"]
    }
    if {[llength $pins] == 0} {
      puts "model: FAIL, input $pin has a check arc but no load"
      exit 1
    }
    foreach edge {rise fall} {
      foreach {side pick} {max end min 0} {
        set values {}
        foreach load $pins {
          foreach vertex [$load vertices] {
            set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
            if {$path ne "NULL" && $path ne ""} {
              lappend values [sta::time_sta_ui [$path arrival]]
            }
          }
        }
        if {[llength $values] == 0} {
          puts "model: FAIL, no $side $edge arrival at the loads of $pin"
          exit 1
        }
        dict set loads $label $pin $side $edge [lindex [lsort -real $values] $pick]
      }
    }
  }
}

set times {}
set loads {}
measure_ports derated
load_arrivals derated
unset_timing_derate
measure_ports nominal

# The model's check arcs are single values, so the input slew at which they
# hold is fixed here: the slew that the SDC's driving cell gives at each
# input, as the chip top drives it. The derates go back on, the driving
# cells too (not on the clock ports, which the chip top's tree drives), and
# each input's slack is read again. The driver's own delay, the change in
# arrival at the port's loads, is taken out again, since the top counts it.
foreach arguments $sdc_derates {
  set_timing_derate {*}$arguments
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach arguments $sdc_drives {
  set ports {}
  foreach port [lindex $arguments end] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend ports $port
    }
  }
  set_driving_cell {*}[lrange $arguments 0 end-1] $ports
}
measure_ports driven
load_arrivals driven
foreach arc $arcs {
  lassign $arc pin clock kind
  if {$kind eq "output"} {
    continue
  }
  foreach edge {rise fall} {
    set side  [expr {$kind eq "setup" ? "max" : "min"}]
    set drive [expr {[dict get $loads driven $pin $side $edge] - [dict get $loads derated $pin $side $edge]}]
    set slack [dict get $times driven $pin $kind $edge]
    dict set times driven $pin $kind $edge [expr {$kind eq "setup" ? $slack + $drive : $slack - $drive}]
    dict set times slew_change $pin $kind $edge [expr {[dict get $times driven $pin $kind $edge] - [dict get $times derated $pin $kind $edge]}]
  }
}
set worst {0 ""}
dict for {pin kinds} [dict get $times slew_change] {
  dict for {kind edges} $kinds {
    dict for {edge change} $edges {
      if {abs($change) > abs([lindex $worst 0])} {
        set worst [list $change "$pin $kind $edge"]
      }
    }
  }
}
puts "model: [llength $arcs] arcs timed with and without derates, and with the SDC's driving cells"
puts [format "model: largest change of an input's slack by the driver's slew %+.2f ps at %s" {*}$worst]

# ----------------------------------------------------------------------------
# Clock insertion
# ----------------------------------------------------------------------------
# Nominal arrival of the rising edge at every register and macro clock pin,
# from an ideal edge at the slice's clock pin, as {early late pin}. The
# mean is taken over the midpoints of the early and late arrivals.
proc spread {arrivals} {
  set first [lindex [lsort -real -index 0 $arrivals] 0]
  set last  [lindex [lsort -real -index 1 $arrivals] end]
  set sum   0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + ([lindex $arrival 0] + [lindex $arrival 1]) / 2.0}]
  }
  list [lindex $first 0] [expr {$sum / [llength $arrivals]}] [lindex $last 1] [lindex $first 2] [lindex $last 2]
}

set macro_clock_pins {}
foreach clock {clk_core clk_axi} {
  set flops  {}
  set macros {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      puts "model: FAIL, [get_full_name $pin] has no clock arrival"
      exit 1
    }
    set arrival [list $early $late [get_full_name $pin]]
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend macros $arrival
      lappend macro_clock_pins [get_full_name $pin]
    } else {
      lappend flops $arrival
    }
  }
  if {[llength $flops] == 0} {
    puts "model: FAIL, $clock reaches no register"
    exit 1
  }
  dict set insertion $clock [spread [concat $flops $macros]]
  lassign [spread $flops] first mean last
  puts [format "model: %s insertion of %d flip-flops min/mean/max %.1f/%.1f/%.1f ps" \
    $clock [llength $flops] $first $mean $last]
  if {[llength $macros] > 0} {
    lassign [spread $macros] first mean last
    puts [format "model: %s insertion of %d macros min/mean/max %.1f/%.1f/%.1f ps" \
      $clock [llength $macros] $first $mean $last]
  }
  lassign [dict get $insertion $clock] first mean last first_pin last_pin
  puts [format "model: %s insertion of all %d pins min/mean/max %.1f/%.1f/%.1f ps, earliest %s, latest %s" \
    $clock [expr {[llength $flops] + [llength $macros]}] $first $mean $last $first_pin $last_pin]
}

# ----------------------------------------------------------------------------
# Arcs that rest on the macros
# ----------------------------------------------------------------------------
# The macros have a typical view only. A port arc rests on one when the
# port reaches a macro input or is reached from a macro output without a
# register in between, and a clock tree arc when its extreme pin is a macro
# clock pin.
set macro_inputs  {}
set macro_outputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "" || [get_property $pin is_clock]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend macro_outputs $pin
    } else {
      lappend macro_inputs $pin
    }
  }
}
set on_macros {}
foreach pin [get_fanin -to $macro_inputs -startpoints_only -flat] {
  if {[$pin is_top_level_port]} {
    dict set on_macros [get_full_name $pin] 1
  }
}
foreach pin [get_fanout -from $macro_outputs -endpoints_only -flat] {
  if {[$pin is_top_level_port]} {
    dict set on_macros [get_full_name $pin] 1
  }
}
foreach clock {clk_core clk_axi} {
  lassign [dict get $insertion $clock] first mean last first_pin last_pin
  foreach {arc extreme} [list min_clock_tree_path $first_pin max_clock_tree_path $last_pin] {
    if {$extreme in $macro_clock_pins} {
      dict set on_macros "$clock $arc" 1
    }
  }
}
puts "model: [dict size $on_macros] arcs rest on the typical-only macro views: [dict keys $on_macros]"

# ----------------------------------------------------------------------------
# Corrected views
# ----------------------------------------------------------------------------
# Each check arc gets the change that the derates and the driver's slew
# make in its port's slack.
# The clock-to-output arc takes the derated late or early arrival at no
# load, and keeps the tool's load dependence, scaled as the path is scaled.
# OpenSTA keeps only one of two parallel arcs of one type, so the late and
# the early clock-to-output go to separate views.
proc check_values {line pin kind edge} {
  global times
  regexp {values\("([^"]+)"\)} $line -> value
  set change [expr {[dict get $times nominal $pin $kind $edge] - [dict get $times driven $pin $kind $edge]}]
  regsub {values\("[^"]+"\)} $line [format {values("%.5f")} [expr {$value + $change}]] line
  return $line
}

proc output_values {line pin sense edge} {
  global times
  regexp {values\("([^"]+)"\)} $line -> values
  set base    [dict get $times nominal $pin late $edge]
  set nominal [dict get $times nominal $pin $sense $edge]
  set derated [dict get $times derated $pin $sense $edge]
  set scaled {}
  foreach value [split $values ,] {
    lappend scaled [format %.5f [expr {$derated + $derated / $nominal * ($value - $base)}]]
  }
  regsub {values\("[^"]+"\)} $line "values(\"[join $scaled ,]\")" line
  return $line
}

proc corrected_group {group pin sense} {
  set kind ""
  foreach line $group {
    regexp {timing_type : (setup|hold)_rising} $line -> kind
    if {[regexp {timing_type : rising_edge} $line]} {
      set kind output
    }
  }
  if {$kind eq ""} {
    return $group
  }
  set result {}
  set table  ""
  foreach line $group {
    if {[regexp {^\s*(?:(rise|fall)_constraint|cell_(rise|fall))\(} $line -> constraint cell]} {
      set table "$constraint$cell"
    } elseif {[regexp {_transition\(} $line]} {
      set table ""
    }
    if {$table ne "" && [string match "*values(*" $line]} {
      if {$kind eq "output"} {
        set line [output_values $line $pin $sense $table]
      } else {
        set line [check_values $line $pin $kind $table]
      }
    }
    lappend result $line
  }
  return $result
}

set die      [$block getDieArea]
set dbu      [expr {double([$block getDbUnitsPerMicron])}]
set die_area [expr {[$die dx] / $dbu * [$die dy] / $dbu}]
set role     [dict create late "setup (late clock-to-output)" early "hold (early clock-to-output)"]

dict for {sense liberty} $views {
  set library [file rootname [file tail $liberty]]
  set header [list \
    "/*" \
    " * ccp_slice, $kit_corner corner, func mode, view for [dict get $role $sense]." \
    " * Written by scripts/timing_model.tcl with write_timing_model from" \
    " * [file tail $database] and the parasitics [file tail $spef], then corrected for the" \
    " * derates of the functional SDC (5% on cells and nets, 10% on the macros)" \
    " * and for the slew of its driving cell ($model_driver) at each input." \
    " * Setup and hold are single values, valid at that driver's slew." \
    " *" \
    " * Arcs include the slice's own OCV, so this cell gets no derate at the top." \
    " * Clock uncertainty is not included. The arcs count from the clock pins" \
    " * with propagated clocks. Shift mode is left out. The reset pins have no" \
    " * arc, because they are asynchronous." \
    " *" \
    " * The macros have a typical view only. Arcs that rest on them are estimates:"]
  if {[dict size $on_macros] == 0} {
    lappend header " *   none."
  } else {
    foreach name [dict keys $on_macros] {
      lappend header " *   $name"
    }
  }
  lappend header " */"

  set lines {}
  set group {}
  set depth 0
  set pin   ""
  foreach line [split [string trimright $raw_text] \n] {
    if {[regexp {^library \(} $line]} {
      lappend lines "library ($library) \{" {*}$header
      continue
    }
    if {[regexp {^(\s*)comment\s*:} $line -> indent]} {
      lappend lines "${indent}comment                        : \"ccp_slice, $kit_corner, func mode, [dict get $role $sense], OCV included\";"
      continue
    }
    if {[regexp {^(\s*)area : } $line -> indent]} {
      lappend lines [format "%sarea : %.3f;" $indent $die_area]
      continue
    }
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {$depth == 0 && [regexp {^\s*timing\(\) \{} $line]} {
      set depth 1
      set group [list $line]
      continue
    }
    if {$depth > 0} {
      lappend group $line
      incr depth [regexp -all {\{} $line]
      incr depth -[regexp -all {\}} $line]
      if {$depth == 0} {
        lappend lines {*}[corrected_group $group $pin $sense]
      }
      continue
    }
    lappend lines $line
  }

  set stream [open $liberty w]
  puts $stream [join $lines \n]
  close $stream

  set counts {}
  foreach line $lines {
    if {[regexp {timing_type : (\w+)} $line -> type]} {
      dict incr counts $type
    }
  }
  set summary {}
  dict for {type count} $counts {
    lappend summary "$count $type"
  }
  puts "model: $library $sense view $liberty, [file size $liberty] bytes, arcs: [join $summary {, }]"
}
file delete $raw_liberty

set inputs  [llength [get_ports -quiet -filter "direction == input"]]
set outputs [llength [get_ports -quiet -filter "direction == output"]]
puts "model: $inputs inputs, $outputs outputs, [format %.3f $die_area] um2"
puts "model: written"
