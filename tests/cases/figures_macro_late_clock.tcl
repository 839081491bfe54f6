# ============================================================================
# figures_macro_late_clock.tcl : one macro clocked from its own registers' net
# ============================================================================

set block [ord::get_db_block]

# The nearest flip-flop in the fan-in of a net, searched breadth first
# through the logic in front of it.
proc launching_register {net} {
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0 && [dict size $seen] < 5000} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [$driver getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        return $driver
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return ""
}

set moved ""
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set register [launching_register [$iterm getNet]]
    if {$register eq ""} {
      continue
    }
    set late_net [[$register findITerm CLK] getNet]
    set clock_pin [$macro findITerm clk]
    $clock_pin disconnect
    $clock_pin connect $late_net
    set moved "[$macro getName] clk to [$late_net getName], the clock of [$register getName]"
    break
  }
  if {$moved ne ""} {
    break
  }
}
if {$moved eq ""} {
  error "no flip-flop found in front of any macro input"
}
puts "case: moved $moved"
