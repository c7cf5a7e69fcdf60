# Stage 12: detailed route, then filler cells
source [file join [file dirname [info script]] open.tcl]
read_db $build_dir/11_groute.odb
read_timing_views SS

set report_dir $build_dir/reports
file mkdir $report_dir
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
detailed_route -output_drc $report_dir/12_route_drc.rpt -droute_end_iter $route_iterations -verbose 1

# ASAP7's technology LEF has no antenna rules, so there is nothing to repair;
# the check runs only to show that
check_antennas

filler_placement $filler_cells
global_connect
check_placement -verbose

save_stage 12_route
