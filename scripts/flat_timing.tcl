# Flat setup and hold of kingman_acc, one mode and corner a session
source [file join [file dirname [info script]] flat_design.tcl]

set summary [setting SUMMARY build/signoff_scripts/flat_timing_${mode}_$corner.txt]
set report [setting REPORT build/own_checks/flat_timing/${mode}_$corner.rpt]

proc fail {text} {
  global summary mode corner
  file mkdir [file dirname $summary]
  set handle [open $summary w]
  puts $handle "$mode $corner FAIL $text"
  close $handle
  puts "flat timing $mode $corner: FAIL $text"
  exit 1
}

proc slack_ps {value} {
  # OpenSTA gives a huge slack where no path is timed
  if {abs($value) > 1e-3} {
    return "none"
  }
  return [format %.1f [sta::time_sta_ui $value]]
}

if {[catch read_flat_design error]} {
  fail "could not set up: $error"
}

if {[catch {
  # Parasitics
  set unannotated [unannotated_drivers]
  if {[llength $unannotated]} {
    file mkdir [file dirname $report]
    set handle [open $report w]
    puts $handle [join $unannotated "\n"]
    close $handle
    fail "[llength $unannotated] drivers with loads have no parasitics, listed in $report"
  }

  # Setup and hold
  set setup_wns [slack_ps [sta::worst_slack_cmd max]]
  set setup_tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  set hold_wns [slack_ps [sta::worst_slack_cmd min]]
  set hold_tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

  file mkdir [file dirname $report]
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 > $report
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $report

  # Summary line
  set failures {}
  foreach {name value} [list setup_wns $setup_wns hold_wns $hold_wns] {
    if {$value eq "none"} {
      lappend failures "no path timed for $name"
    } elseif {$value < 0} {
      lappend failures "$name $value ps"
    }
  }
  set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
  set clocks [expr {$propagated ? "propagated" : "ideal"}]
  set line [format "%-6s %-3s %-10s setup_wns_ps %8s setup_tns_ps %10s hold_wns_ps %8s hold_tns_ps %10s  %s" \
    $mode $corner $clocks $setup_wns $setup_tns $hold_wns $hold_tns $verdict]
  if {[llength $failures]} {
    append line " ([join $failures {, }])"
  }
  file mkdir [file dirname $summary]
  set handle [open $summary w]
  puts $handle $line
  close $handle
  puts "flat timing: $line"
  exit [expr {[llength $failures] ? 1 : 0}]
} error]} {
  fail "stopped: $error"
}
