# ============================================================================
# scan_shift_short_chain.tcl : chain 5 bypasses its hundredth flip-flop
# ============================================================================

set block      [ord::get_db_block]
set chain_file [file join [file dirname $::env(NETLIST_DB)] scan_chains.txt]
set handle     [open $chain_file]
set flops      {}
set chain      ""
foreach line [split [read $handle] \n] {
  if {[regexp {^chain (\d+) } $line -> chain]} {
    continue
  }
  if {$chain eq "5" && $line ne ""} {
    lappend flops $line
  }
}
close $handle

# The flop after the hundredth takes its scan input from the ninety-ninth
set skipped [$block findInst [lindex $flops 99]]
set next    [$block findInst [lindex $flops 100]]
set source  [[$skipped findITerm SI] getNet]
[$next findITerm SI] disconnect
[$next findITerm SI] connect $source
