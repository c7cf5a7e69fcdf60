# Stage 1 of the final design's bank: its netlist in the base bank's outline
source [file join [file dirname [info script]] .. flow open.tcl]

read_views
read_verilog $build_dir/synth.v
link_design $level

# Die from the base's outline, core inside the same margins
source $::env(BASE_OUTLINE)
lassign $core_margin margin_x margin_y
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl

save_stage 1_floorplan
