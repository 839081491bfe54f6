# ============================================================================
# timing_model_scaled_arc.tcl : one clock-to-output arc 5% slower
# ============================================================================

# A copy of the view whose first cell_rise table of eth_verdict_valid is
# scaled by 1.05, about 40 ps at SS.
set stream [open $view_path]
set lines [split [read $stream] \n]
close $stream

set pin    ""
set scaled 0
set result {}
foreach line $lines {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  if {$pin eq "eth_verdict_valid" && !$scaled && [regexp {^(\s*)values\("([^"]+)"\);} $line -> indent values]
      && [string match "*cell_rise*" [lindex $result end-1]]} {
    set values [lmap value [split $values ,] {format %.5f [expr {1.05 * $value}]}]
    set line "${indent}values(\"[join $values ,]\");"
    set scaled 1
  }
  lappend result $line
}
if {!$scaled} {
  error "no cell_rise table of eth_verdict_valid in $view_path"
}

set view_path $work/scaled_arc.lib
set stream [open $view_path w]
puts $stream [join $result \n]
close $stream
puts "case: cell_rise of eth_verdict_valid scaled by 1.05 in $view_path"
