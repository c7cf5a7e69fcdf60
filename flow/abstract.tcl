# Abstract of a placed partition: LEF, and a Liberty view at one corner
source [file join [file dirname [info script]] open.tcl]
set corner $::env(CORNER)

# Read by the SDC: leave out the clock driver, which write_timing_model would
# add to every arc
set ::timing_view_session 1

read_db $build_dir/9_detail.odb
read_timing_views $corner
set_parasitics_model
read_constraints
# The top derates the view's arcs itself, so none is built into them
unset_timing_derate
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}
write_timing_model -library_name ${level}_$corner -cell_name $level $build_dir/${level}_$corner.lib
