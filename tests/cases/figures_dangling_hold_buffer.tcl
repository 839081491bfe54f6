# ============================================================================
# figures_dangling_hold_buffer.tcl : one hold buffer cut from its loads
# ============================================================================

set block [ord::get_db_block]

set cut ""
foreach inst [$block getInsts] {
  if {![regexp {(^|/)hold\d+$} [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      $iterm disconnect
      set cut "[$inst getName] from [$net getName]"
      break
    }
  }
  if {$cut ne ""} {
    break
  }
}
if {$cut eq ""} {
  error "no hold buffer with a connected output"
}
puts "case: cut $cut"
