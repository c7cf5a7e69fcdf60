# Nets of the relinked top (relink.tcl) that break a spacing rule against the
# bank's final abstract lose their wires and are routed again; the result is
# written as 13_rerouted.odb and 13_rerouted.def beside it.
#
# On run F14's relinked top, sign-off's routing check found one: net1728 on M4
# at (15.657, 150.348) um, beside u_bank2's west edge, 3 nm outside the bank
# and within the strip that the final LEF blocks and the first route's LEF did
# not. Used once, on run F14's top (see runs/f14_fourteenth_pass.rst); not part
# of the build or of CI.
#
#   NETS="net1728" ROUTE_PASSES=2 LEVEL=kingman_acc BUILD_DIR=build/kingman_acc THREADS=12 \
#     openroad -exit -no_init -threads 12 eco/top_relink/reroute.tcl
source flow/open.tcl
read_db $build_dir/13_relinked.odb
set block [ord::get_db_block]
if {![info exists ::env(NETS)] || [llength $::env(NETS)] == 0} {
  error "reroute: NETS names no net"
}
set report_dir $build_dir/reports
file mkdir $report_dir
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
foreach name $::env(NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "reroute: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "reroute: $name loses its wire"
}
# The DEF carries no route guides, so every net gets them again; nets that
# keep their wires are left as they are by detailed route
global_route -allow_congestion
# ROUTE_PASSES stops detailed route earlier: on run F14's top it kept 104
# violations from its second pass to its seventh, where sign-off's routing
# check had found the one above
set route_passes $route_iterations
if {[info exists ::env(ROUTE_PASSES)] && $::env(ROUTE_PASSES) ne ""} {
  set route_passes $::env(ROUTE_PASSES)
}
detailed_route -output_drc $report_dir/13_rerouted_drc.rpt -droute_end_iter [expr {$route_passes - 1}] -verbose 1
foreach name $::env(NETS) {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    error "reroute: $name has no wire after detailed route"
  }
}
write_db $build_dir/13_rerouted.odb
write_def $build_dir/13_rerouted.def
