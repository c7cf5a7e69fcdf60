# Stage 12 trim (top): delay cells that the first route no longer needs for
# hold come off paths that miss setup, before the ECO stage repairs the rest.
# The top repairs hold from global route on, against its estimate of the
# tree, and on the first route of run F13 every failing mxu_row_data input
# passed three HB4 cells and a hold buffer while keeping 45 ps of hold at FF,
# 24.5 ps short of setup at SS. The ECO stage's setup repair leaves such
# cells alone. The changed nets lose their wires and are routed again by the
# ECO stage.
source [file join [file dirname [info script]] open.tcl]
source $flow_dir/trim_hold.tcl

# Extracted wires, from a session of its own as in the ECO stage
set spef $build_dir/12_trim_extracted.spef
file delete $spef
exec env EXTRACT_DB=$build_dir/12_route.odb EXTRACT_SPEF=$spef \
  $::env(OPENROAD) -no_init -exit -threads $::env(THREADS) $flow_dir/extract.tcl >@ stdout 2>@ stderr
if {![file exists $spef]} {
  error "12_trim: extraction wrote no $spef"
}

read_db $build_dir/12_route.odb
read_timing_corners {SS FF}
set_parasitics_model
set_dont_use $dont_use_cells
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_constraints
report_worst_slack -max
report_tns
report_worst_slack -min

# The hold that the ECO stage's repair keeps (see 12_eco.tcl)
set margin $hold_margin
if {[info exists eco_reroute_all] && $eco_reroute_all} {
  set margin [expr {$hold_margin + $reroute_hold_margin}]
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
global_route -start_incremental
set nets [trim_hold_cells $margin 3]
set block [ord::get_db_block]
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion
puts "12_trim: [llength $nets] nets lose their wires"

report_worst_slack -max
report_tns
report_worst_slack -min
write_db $build_dir/12_trim.odb
