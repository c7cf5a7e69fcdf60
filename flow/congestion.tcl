# Global-route congestion of a placed stage, without saving the routes
source [file join [file dirname [info script]] open.tcl]
set stage $::env(STAGE)
open_stage $stage
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

set report_dir $build_dir/reports
file mkdir $report_dir
global_route -allow_congestion -verbose -congestion_iterations 10 \
  -congestion_report_file $report_dir/${stage}_congestion.rpt
