# Timing of the routed database at one corner and mode, from its extracted parasitics
source [file join [file dirname [info script]] open.tcl]
set corner $::env(CORNER)
set mode $::env(MODE)

read_db $build_dir/13_final.odb
read_timing_views $corner
read_spef $build_dir/final_$corner.spef
# The committed SDC as sign-off reads it, scan_en held
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc

set report_dir $build_dir/reports
file mkdir $report_dir
set name final_${mode}_$corner
set handle [open $report_dir/$name.txt w]
puts $handle "level $level"
puts $handle "mode $mode"
puts $handle "corner $corner"
puts $handle [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $handle [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $handle [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $handle [format "hold_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
if {[info exists endpoint_groups] && $mode eq "func"} {
  foreach {group patterns target} $endpoint_groups {
    set cells [get_cells -quiet $patterns]
    if {![llength $cells]} continue
    set path [lindex [find_timing_paths -to $cells -path_delay max] 0]
    puts $handle [format "group %s slack_ps %.1f target_ps %s" $group [get_property $path slack] $target]
  }
}
close $handle

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/${name}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/${name}_hold.rpt
report_clock_skew > $report_dir/${name}_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${name}_electrical.rpt
