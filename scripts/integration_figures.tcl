# ============================================================================
# integration_figures.tcl : clk_axi alignment limits and reset wire delay
# ============================================================================

proc fail {text} {
  puts "integration_figures: FAIL, $text"
  exit 1
}

# Inputs
set database build/ccp_slice/final.odb
if {[info exists ::env(INTEGRATION_DB)]} {
  set database $::env(INTEGRATION_DB)
}
set sdc flow/constraints/ccp_slice_func.sdc
if {[info exists ::env(SDC)]} {
  set sdc $::env(SDC)
}
set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(FLOW_HOME)]} {
  set platform $::env(FLOW_HOME)/platforms/asap7
}
if {![info exists ::env(INTEGRATION_CORNER)] || $::env(INTEGRATION_CORNER) ni {ss ff}} {
  fail "INTEGRATION_CORNER must name one corner, ss or ff"
}
set corner $::env(INTEGRATION_CORNER)
set spef ""
if {[info exists ::env(INTEGRATION_SPEF)]} {
  set spef $::env(INTEGRATION_SPEF)
}
foreach path [list $database $sdc {*}$spef] {
  if {![file exists $path]} {
    fail "$path is missing"
  }
}
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

# ----------------------------------------------------------------------------
# Slice at one corner
# ----------------------------------------------------------------------------
# Only one corner is read. With both in one timer the FF paths take SS
# delays.
set kit_corner [string toupper $corner]
source $platform/liberty_suppressions.tcl
suppress_message STA 1111
foreach flavour {LVT RVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}_${kit_corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_${kit_corner}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}_${kit_corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_${kit_corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${kit_corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
unsuppress_message STA 1111

read_db $database

# The sign-off run's extraction is the input for the figures of record.
# Without it the global routes stored in the database are estimated,
# which only serves a database that has not been extracted yet.
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted, $spef"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -global_routing
  set parasitics "estimated from global routes"
}
puts "integration_figures: database $database, corner $corner"
puts "integration_figures: parasitics $parasitics"

if {[info exists ::env(INTEGRATION_PATCH)]} {
  puts "integration_figures: applying $::env(INTEGRATION_PATCH)"
  source $::env(INTEGRATION_PATCH)
}

set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  fail "$sdc was not read: $message"
}
foreach clock {clk_core clk_axi} {
  if {[llength [get_ports -quiet $clock]] == 0 || [llength [get_clocks -quiet $clock]] == 0} {
    fail "no clock $clock at a port of the database"
  }
  if {[llength [all_registers -clock $clock]] == 0} {
    fail "no register on $clock"
  }
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# clk_axi alignment
# ----------------------------------------------------------------------------
# Worst slack of the paths from a register of one clock to a check of the
# other, derated and with the SDC's uncertainty. A clk_axi edge that comes
# d early at its pin takes d from the hold of clk_axi to clk_core paths and
# from the setup of clk_core to clk_axi paths, and a late one from the
# other two. Paths from and to ports are left out, because their budgets
# count from their own clock.
set crossings {
  "hold, clk_axi to clk_core"   clk_axi  clk_core min early
  "setup, clk_core to clk_axi"  clk_core clk_axi  max early
  "hold, clk_core to clk_axi"   clk_core clk_axi  min late
  "setup, clk_axi to clk_core"  clk_axi  clk_core max late
}
set limits {}
foreach {class from to side direction} $crossings {
  set path ""
  foreach candidate [find_timing_paths -from [all_registers -clock $from] -to [get_clocks $to] \
                       -path_delay $side -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
    if {![[get_property $candidate endpoint] is_top_level_port]} {
      set path $candidate
      break
    }
  }
  if {$path eq ""} {
    fail "no $class path"
  }
  set slack [get_property $path slack]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    fail "no slack on the $class paths ($slack)"
  }
  puts [format "integration_figures: %-28s worst slack %7.1f ps at %s" $class $slack \
          [get_full_name [get_property $path endpoint]]]
  if {![dict exists $limits $direction] || $slack < [lindex [dict get $limits $direction] 0]} {
    dict set limits $direction [list $slack $class]
  }
}
# A negative limit leaves the top no alignment at all, and counts as missed.
set missed 0
foreach {direction words} {early "earlier than" late "later than  "} {
  lassign [dict get $limits $direction] limit class
  set verdict [expr {$limit >= 0 ? "met" : "missed"}]
  if {$limit < 0} {
    incr missed
  }
  puts [format "integration_figures: clk_axi %s clk_core by at most %7.1f ps, bound by %s, %s" \
          $words $limit $class $verdict]
}

# ----------------------------------------------------------------------------
# Reset wire
# ----------------------------------------------------------------------------
# Each reset pin reaches only the first flip-flop of its synchronizer. The
# wire is the latest arrival there from an edge at the pin, with the driving
# cell's delay, and its bound is the SDC's maximum delay. The path into the
# test-mode bypass ends at a gate held constant, and is left out.
set reset_bound 941.17
foreach pin {rst_core_n rst_axi_n} {
  if {[llength [get_ports -quiet $pin]] == 0} {
    fail "no port $pin"
  }
  set paths [find_timing_paths -from [get_ports $pin] -to [all_registers] -path_delay max \
               -group_path_count 1000 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    fail "no path from $pin to a flip-flop"
  }
  set wire ""
  foreach path $paths {
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    if {![string is double -strict $arrival]} {
      fail "no arrival on a path from $pin ($arrival)"
    }
    if {$wire eq "" || $arrival > $wire} {
      set wire     $arrival
      set endpoint [get_full_name [get_property $path endpoint]]
    }
  }
  set verdict [expr {$wire <= $reset_bound ? "met" : "missed"}]
  if {$wire > $reset_bound} {
    incr missed
  }
  puts [format "integration_figures: %-10s wire %7.1f ps to %s, bound %.2f ps, %s" \
          $pin $wire $endpoint $reset_bound $verdict]
}

if {$missed > 0} {
  fail "$missed figures missed at $corner"
}
puts "integration_figures: PASS, every figure read at $corner"
