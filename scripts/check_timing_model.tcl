# ============================================================================
# check_timing_model.tcl : Liberty views against flat timing of the slice
# ============================================================================

# An arc passes when the model's slack or arrival is within this many ps of
# flat timing, at the specification's drivers and loads.
set tolerance_ps   5.0
set bits_per_bus   4
set driver         BUFx4_ASAP7_75t_L
set load_ff        10

set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(FLOW_HOME)]} {
  set platform $::env(FLOW_HOME)/platforms/asap7
}
set corner $::env(CHECK_CORNER)
set work   $::env(CHECK_WORK)

proc read_table {path} {
  set stream [open $path]
  set rows {}
  foreach line [split [string trim [read $stream]] \n] {
    lappend rows [split $line \t]
  }
  close $stream
  return $rows
}

proc write_table {path rows} {
  set stream [open $path w]
  foreach row $rows {
    puts $stream [join $row \t]
  }
  close $stream
}

# Slack of an input or arrival at an output in ps, as a dictionary by kind
# and edge at the port; empty where no path is timed. A port has no
# arrival property, so an output's arrival is read from its slack against
# a zero output delay and no uncertainty.
proc port_times {port period} {
  set times {}
  foreach kind {setup hold late early} {
    foreach edge {rise fall} {
      set side [expr {$kind in {setup late} ? "max" : "min"}]
      set value [get_property $port slack_${side}_$edge]
      if {![string is double -strict $value] || abs($value) > 1e6} {
        set value ""
      } elseif {$kind eq "late"} {
        set value [expr {$period - $value}]
      }
      dict set times $kind $edge $value
    }
  }
  if {[get_property $port direction] eq "input"} {
    return [dict remove $times late early]
  }
  return [dict remove $times setup hold]
}

# ============================================================================
# Model side, in sta
# ============================================================================
# The view is read as a chip top would read it: one instance behind ports
# of the same names, the specification's drivers and loads, 5% OCV on
# everything but the slice, whose arcs include its own, and clocks
# propagated to the slice's clock pins.
if {[info commands ::ord::get_db] eq ""} {
  set view_path $::env(CHECK_VIEW)
  set sense     $::env(CHECK_SENSE)
  if {[info exists ::env(CHECK_PATCH)]} {
    puts "model check: applying $::env(CHECK_PATCH)"
    source $::env(CHECK_PATCH)
  }

  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_[string toupper $corner]_nldm_220122.lib.gz
  read_liberty $view_path
  read_verilog $work/ccp_top.v
  link_design ccp_top

  foreach row [read_table $work/clocks.tsv] {
    lassign $row clock period
    create_clock -name $clock -period $period [get_ports $clock]
  }
  set_propagated_clock [all_clocks]

  set_timing_derate -early 0.95 -cell_delay -net_delay
  set_timing_derate -late  1.05 -cell_delay -net_delay
  set_timing_derate -early 1.0 -cell_delay [get_cells u_slice]
  set_timing_derate -late  1.0 -cell_delay [get_cells u_slice]

  set rows {}
  foreach row [read_table $work/samples.tsv] {
    lassign $row name direction clock
    set port [get_ports $name]
    if {$direction eq "input"} {
      set_driving_cell -lib_cell $driver -pin Y $port
      set_input_delay 0 -clock $clock $port
    } else {
      set_load $load_ff $port
      set_output_delay 0 -clock $clock $port
    }
  }
  foreach row [read_table $work/samples.tsv] {
    lassign $row name direction clock
    lappend rows [list $name [port_times [get_ports $name] [get_property [get_clocks $clock] period]]]
  }
  write_table $work/model_$sense.tsv $rows
  puts "model check: [llength $rows] ports timed on $view_path"
  exit 0
}

# ============================================================================
# Flat side, in openroad
# ============================================================================
set database $::env(CHECK_DB)
set spef     $::env(CHECK_SPEF)
set sdc      flow/constraints/ccp_slice_func.sdc
if {[info exists ::env(SDC)]} {
  set sdc $::env(SDC)
}
set views {}
foreach {name sense} {CHECK_LATE_LIB late CHECK_EARLY_LIB early} {
  if {[info exists ::env($name)]} {
    dict set views $sense $::env($name)
  }
}
if {[dict size $views] == 0} {
  puts "model check: error, set CHECK_LATE_LIB or CHECK_EARLY_LIB"
  exit 2
}
foreach path [list $database $spef $sdc {*}[dict values $views]] {
  if {![file exists $path]} {
    puts "model check: error, $path is missing"
    exit 2
  }
}
file mkdir $work

source [file dirname [file normalize [info script]]]/timing_model_views.tcl
puts "model check: corner $corner, database $database, parasitics $spef"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The functional SDC without its port budgets and without a driver on the
# clock ports, which the chip top drives, and without clock uncertainty,
# which the views leave out. Each sampled port is timed from an ideal edge
# at its clock pin.
rename set_driving_cell sdc_set_driving_cell
rename set_input_delay  sdc_set_input_delay
rename set_output_delay sdc_set_output_delay
proc set_driving_cell {args} {
  set ports {}
  foreach port [lindex $args end] {
    if {[get_name $port] ni {clk_core clk_axi}} {
      lappend ports $port
    }
  }
  sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
}
proc set_input_delay {args} {}
proc set_output_delay {args} {}
set ::clock_tree_built 1
source $sdc
foreach command {set_driving_cell set_input_delay set_output_delay} {
  rename $command {}
  rename sdc_$command $command
}
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]

set clocks {}
foreach clock [all_clocks] {
  lappend clocks [list [get_name $clock] [get_property $clock period]]
}
write_table $work/clocks.tsv $clocks

# ----------------------------------------------------------------------------
# Ports of the views
# ----------------------------------------------------------------------------
# Clock of each port with an arc, from the first view.
set stream [open [lindex [dict values $views] 0]]
set text [read $stream]
close $stream
set modelled {}
set pin ""
foreach line [split $text \n] {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  if {[regexp {related_pin : "([^"]+)"} $line -> clock] && $clock ni {clk_core clk_axi}} {
    puts "model check: FAIL, $pin is timed against $clock, which is no clock of the slice"
    exit 1
  }
  if {[regexp {related_pin : "([^"]+)"} $line -> clock]} {
    dict set modelled $pin $clock
  }
}

# ----------------------------------------------------------------------------
# Sample of ports on every edge
# ----------------------------------------------------------------------------
# Every one-bit port and four bits of every bus, spread along the edge,
# from the pin placement. Clocks and resets are left out.
set die [$block getDieArea]
set by_edge {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in {clk_core clk_axi rst_core_n rst_axi_n}} {
    continue
  }
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} {
    set edge west
    set position [$box yMin]
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
    set position [$box yMin]
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
    set position [$box xMin]
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge north
    set position [$box xMin]
  } else {
    puts "model check: FAIL, $name lies on no edge of the die"
    exit 1
  }
  dict lappend by_edge $edge [list $position $name [string tolower [$bterm getIoType]]]
}

set samples {}
dict for {edge entries} $by_edge {
  set buses {}
  foreach entry [lsort -integer -index 0 $entries] {
    lassign $entry position name direction
    if {[regexp {^(.*)\[\d+\]$} $name -> bus]} {
      dict lappend buses $bus [list $name $direction]
    } else {
      lappend samples [list $name $direction $edge]
    }
  }
  dict for {bus bits} $buses {
    set last [expr {[llength $bits] - 1}]
    set picked {}
    for {set part 0} {$part < $bits_per_bus} {incr part} {
      set index [expr {round(double($part) * $last / ($bits_per_bus - 1))}]
      if {$index ni $picked} {
        lappend picked $index
        lappend samples [list {*}[lindex $bits $index] $edge]
      }
    }
  }
}

# A port without an arc is timed against both clocks, so that any path
# from or to it shows.
set rows {}
foreach sample $samples {
  lassign $sample name direction edge
  set port [get_ports $name]
  set clocks_of [expr {[dict exists $modelled $name] ? [list [dict get $modelled $name]] : {clk_core clk_axi}}]
  set add ""
  foreach clock $clocks_of {
    if {$direction eq "input"} {
      set_input_delay 0 -clock $clock {*}$add $port
    } else {
      set_output_delay 0 -clock $clock {*}$add $port
    }
    set add -add_delay
  }
  lappend rows [list $name $direction [lindex $clocks_of 0] $edge]
}
write_table $work/samples.tsv $rows

# The timer gives a port that reaches nothing a slack of zero, so such a
# port is recognized by its lack of paths.
set flat {}
foreach row $rows {
  lassign $row name direction clock
  set port  [get_ports $name]
  set times [port_times $port [get_property [get_clocks $clock] period]]
  set side  [expr {$direction eq "input" ? "-from" : "-to"}]
  if {[llength [find_timing_paths $side $port -path_delay min_max]] == 0} {
    dict for {kind edges} $times {
      dict set times $kind {rise {} fall {}}
    }
  }
  dict set flat $name $times
}

# ----------------------------------------------------------------------------
# Chip top with one slice
# ----------------------------------------------------------------------------
set widths {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bit  -1
  regexp {^(.*)\[(\d+)\]$} $name -> name bit
  dict set directions $name [string tolower [$bterm getIoType]]
  if {![dict exists $widths $name] || $bit > [dict get $widths $name]} {
    dict set widths $name $bit
  }
}
set ports [lsort [dict keys $widths]]
set verilog [list "module ccp_top ([join $ports {, }]);"]
foreach name $ports {
  set top [dict get $widths $name]
  lappend verilog "  [dict get $directions $name] [expr {$top < 0 ? "" : "\[$top:0\] "}]$name;"
}
set connections {}
foreach name $ports {
  lappend connections ".$name\($name\)"
}
lappend verilog "  ccp_slice u_slice ([join $connections {, }]);" "endmodule"
set stream [open $work/ccp_top.v w]
puts $stream [join $verilog \n]
close $stream

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
# Each difference is signed so that a positive one is optimistic: more
# slack than flat timing, or a late arrival too early or an early one too
# late. The late view is judged on its checks and its late clock-to-output,
# the early view on its checks and its early clock-to-output.
set failed 0
set report [list [format "%-26s %-5s %-6s %-5s %-5s %10s %10s %8s" port edge view kind sense flat model optimism]]
set verdicts {}
dict for {sense view_path} $views {
  set log $work/model_$sense.log
  file delete $work/model_$sense.tsv
  set command [list env CHECK_VIEW=$view_path CHECK_SENSE=$sense sta -no_init -no_splash -exit [info script]]
  if {[catch {exec {*}$command > $log 2>@1}] || ![file exists $work/model_$sense.tsv]} {
    puts "model check: error, the $sense view could not be timed, see $log"
    exit 2
  }
  set model {}
  foreach row [read_table $work/model_$sense.tsv] {
    dict set model {*}$row
  }

  set compared 0
  set worst    0.0
  set worst_at ""
  foreach row $rows {
    lassign $row name direction clock edge
    set kinds [expr {$direction eq "input" ? {setup hold} : [list $sense]}]
    set pairs {}
    foreach kind $kinds {
      lappend pairs $kind rise $kind fall
    }
    foreach {kind pin_edge} $pairs {
      set flat_value  [dict get $flat $name $kind $pin_edge]
      set model_value [dict get $model $name $kind $pin_edge]
      if {$flat_value eq "" && $model_value eq ""} {
        continue
      }
      if {$flat_value eq "" || $model_value eq ""} {
        set shown_flat  [expr {$flat_value eq "" ? "none" : $flat_value}]
        set shown_model [expr {$model_value eq "" ? "none" : $model_value}]
        lappend report [format "%-26s %-5s %-6s %-5s %-5s %10s %10s %8s" $name $edge $sense $kind $pin_edge $shown_flat $shown_model FAIL]
        lappend verdicts "$name $kind $pin_edge in the $sense view: flat $shown_flat, model $shown_model"
        incr failed
        continue
      }
      switch $kind {
        setup - hold { set optimism [expr {$model_value - $flat_value}] }
        late         { set optimism [expr {$flat_value - $model_value}] }
        early        { set optimism [expr {$model_value - $flat_value}] }
      }
      incr compared
      set mark ""
      if {abs($optimism) > $tolerance_ps} {
        set mark FAIL
        incr failed
        lappend verdicts [format "%s %s %s in the %s view: %+.1f ps" $name $kind $pin_edge $sense $optimism]
      }
      if {abs($optimism) > abs($worst)} {
        set worst    $optimism
        set worst_at "$name $kind $pin_edge"
      }
      lappend report [format "%-26s %-5s %-6s %-5s %-5s %10.2f %10.2f %+8.2f %s" \
        $name $edge $sense $kind $pin_edge $flat_value $model_value $optimism $mark]
    }
  }
  if {$compared == 0} {
    puts "model check: error, no arc of the $sense view was compared"
    exit 2
  }
  puts [format "model check: %s %s view, %d arcs of %d ports, worst %+.1f ps at %s" \
    $corner $sense $compared [llength $rows] $worst $worst_at]
}

set edges {}
foreach row $rows {
  dict incr edges [lindex $row 3]
}
foreach edge {west east south} {
  if {![dict exists $edges $edge]} {
    puts "model check: FAIL, no port sampled on the $edge edge"
    incr failed
  }
}
set summary {}
dict for {edge count} $edges {
  lappend summary "$count $edge"
}

set stream [open $work/report_$corner.txt w]
puts $stream [join $report \n]
close $stream
if {$failed > 0} {
  foreach verdict [lrange $verdicts 0 4] {
    puts "model check: $verdict"
  }
  puts [format "model check: FAIL, %d arcs missing or beyond %.1f ps of flat timing at %s, report in %s" \
    $failed $tolerance_ps $corner $work/report_$corner.txt]
  exit 1
}
puts [format "model check: pass, every arc within %.1f ps of flat timing at %s (ports sampled: %s)" \
  $tolerance_ps $corner [join $summary {, }]]
