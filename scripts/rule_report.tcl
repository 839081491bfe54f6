# ============================================================================
# rule_report.tcl : manufacturability rule report of the routed database
# ============================================================================

set database build/ccp_slice/final.odb
if {[info exists ::env(RULES_DB)]} {
  set database $::env(RULES_DB)
}
set report_path [file join [file dirname $database] reports rule_report.txt]
if {[info exists ::env(RULES_REPORT)]} {
  set report_path $::env(RULES_REPORT)
}

read_db $database
source [file dirname [file normalize [info script]]]/../flow/tcl/rules.tcl

puts "rules: database $database"
if {[info exists ::env(RULES_PATCH)]} {
  puts "rules: applying $::env(RULES_PATCH)"
  source $::env(RULES_PATCH)
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
file mkdir [file dirname $report_path]
set failures [rules_report $report_path]

set report [open $report_path a]
puts $report ""
puts $report "database $database"
if {[info exists ::env(RULES_PATCH)]} {
  puts $report "patch    $::env(RULES_PATCH)"
}
close $report

if {$failures > 0} {
  puts "rules: FAIL, $failures violations or unmeasured nets, report in $report_path"
  exit 1
}
puts "rules: every rule met, report in $report_path"
