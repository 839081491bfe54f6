# ============================================================================
# 3_3_repair.tcl : port buffers, design repair and setup repair at SS
# ============================================================================

set input_db 3_2_scan_stitch.odb
source [file dirname [info script]]/setup.tcl

read_sdc $::env(SDC)

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# buffer_ports skips inputs under case analysis, so scan_en and test_mode
# get theirs by hand.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

foreach port {scan_en test_mode} {
  set net [[$block findBTerm $port] getNet]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# An input whose net already ends on one buffer gets no port buffer, and
# global placement has put that buffer where its loads pull it: in run 12
# ib_rx_desc_data[42] ran 18 um from the east edge to such a buffer, and
# its timing view read setup 7.1 ps off flat timing at SS, where the
# check's tolerance is 5 ps; 19 input loads lay over 5 um from their port
# after legalization, the farthest 127 um. Every input net that ends on a
# single buffer, port buffers included, has that buffer moved next to its
# port, for the detailed placement of the next stage to legalize. On run
# 12's scan netlist that moved 251 buffers, left no input load over 5 um
# from its port, and left placed setup at SS unchanged (-4.6 ps).
proc place_port_buffers {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set moved 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads [$net getITerms]
    if {[llength $loads] != 1} {
      continue
    }
    set inst [[lindex $loads 0] getInst]
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]]} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
  return $moved
}

# ----------------------------------------------------------------------------
# Reset delay
# ----------------------------------------------------------------------------
# Shift mode times each reset pin as a synchronous input with no hold
# exception. In run 3 its path to the synchronizer's first stage missed hold
# by 76 ps at SS and 47 ps at FF against the clock latency. Eight buffers at
# each pin add about 140 ps at SS and 70 ps at FF, well inside the 941 ps
# bound that func mode puts on the pin.
foreach port {rst_core_n rst_axi_n} {
  for {set stage 0} {$stage < 8} {incr stage} {
    set net [[$block findBTerm $port] getNet]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] \
      -buffer_name ${port}_delay_$stage -net_name ${port}_delayed_$stage
  }
}

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------
# Synthesis leaves one tie cell for each constant, and in run 3 one of them
# drove the 187 port buffers of the constant CNP header and verdict bits at
# 0.91 ns of slew. Each load gets a tie cell of its own at its own place,
# which the detailed placement of the next stage legalizes.
set ties 0
foreach tie [$block getInsts] {
  set master [$tie getMaster]
  if {![string match TIE* [$master getName]]} {
    continue
  }
  set output ""
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  foreach load [lrange $loads 1 end] {
    set name tie_split_$ties
    set pin  [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
    make_instance $name [$master getName]
    odb::dbNet_create $block ${name}_net
    disconnect_pin [$net getName] $pin
    connect_pin ${name}_net $pin
    connect_pin ${name}_net $name/[[$output getMTerm] getName]
    set inst [$block findInst $name]
    lassign [[$load getInst] getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr ties
  }
}
puts "placed: $ties tie cells added, one for each constant load"
puts "placed: [place_port_buffers] input port buffers moved next to their ports"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# scan_en and test_mode are constants under case analysis in both modes, so
# repair would leave their nets, which reach every scan flop and clock gate,
# on one buffer. They are repaired with the case analysis lifted.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Repair runs for about 10 minutes at this size and stops at 300 passes,
# since what it leaves is in the RTL's critical paths and later stages
# repair again with real clocks.
estimate_parasitics -placement
repair_timing -setup -max_iterations 300

report_design_area
report_wns
report_tns

write_db $build/3_3_repair.odb
