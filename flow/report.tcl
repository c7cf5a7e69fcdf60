# Placed timing and area of a stage, at the slow corner with ideal clocks
source [file join [file dirname [info script]] open.tcl]
set stage $::env(STAGE)
open_stage $stage
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement
set report_dir $build_dir/reports
file mkdir $report_dir

set handle [open $report_dir/${stage}_summary.txt w]
puts $handle "level $level"
puts $handle "stage $stage"
puts $handle [format "wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $handle [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

# Named groups of endpoints, such as the bank's loop stages
if {[info exists endpoint_groups]} {
  foreach {name patterns target} $endpoint_groups {
    set cells [get_cells -quiet $patterns]
    if {![llength $cells]} {
      puts $handle "group $name none"
      continue
    }
    set path [lindex [find_timing_paths -to $cells -path_delay max] 0]
    set slack [get_property $path slack]
    puts $handle [format "group %s slack_ps %.1f target_ps %s endpoint %s" $name $slack $target [get_full_name [get_property $path endpoint]]]
  }
}

# Area
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts $handle [format "core_um2 %.1f" $core_area]
puts $handle [format "cells_um2 %.1f" $cell_area]
puts $handle [format "macros_um2 %.1f" $macro_area]
puts $handle [format "utilization %.4f" [expr {($cell_area + $macro_area) / $core_area}]]
close $handle

# Worst paths, in full
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/${stage}_setup.rpt
if {[info exists endpoint_groups]} {
  foreach {name patterns target} $endpoint_groups {
    set cells [get_cells -quiet $patterns]
    if {[llength $cells]} {
      report_checks -path_delay max -to $cells -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 >> $report_dir/${stage}_setup.rpt
    }
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_electrical.rpt
check_setup -verbose > $report_dir/${stage}_check_setup.rpt
