# Stage 11: global route, then repair with the routes' parasitics
source [file join [file dirname [info script]] open.tcl]
open_stage 10_cts {SS FF}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set report_dir $build_dir/reports
file mkdir $report_dir
# Congestion is allowed here and judged from the report: without it the
# router spent an hour on the bank's last 40 overflowing edges, dropping the
# clock nets' spacing rules round by round. Detailed route clears that much.
# The router writes the congestion report only when edges overflow, so an
# old one is removed first
set report $report_dir/11_groute_congestion.rpt
file delete $report
global_route -congestion_iterations 10 -allow_congestion -verbose -congestion_report_file $report

# Overflowing edges, summed from the report, against what detailed route can
# take
set overflow 0
if {[file exists $report]} {
  set handle [open $report]
  foreach {match amount} [regexp -all -inline {overflow:(\d+)} [read $handle]] {
    incr overflow $amount
  }
  close $handle
}
puts "Global route overflow: $overflow"
if {$overflow > 2000} {
  error "global route overflow $overflow is over 2000; see the congestion report"
}

# Clock gates balanced at the port registers. Each gated tree is balanced
# on its own estimate, and after global route the readout's free-running
# port registers came 83 ps after its gated ones, while the bank's ingress
# lanes spread 115 ps from lane to lane once routed (runs F8 and F7). Limit
# 62.5 ps from the mean.
if {[info exists clock_balance_buffer]} {
  source $flow_dir/clock_balance.tcl
}

# Port budgets again, from the clock arrivals over routed wires
estimate_parasitics -global_routing
read_constraints
add_group_margins

report_worst_slack -max
report_worst_slack -min

# Slew, capacitance and fanout, then legal again. The margins stand for
# what the extracted wires add: with none, the ECO stage found 53 slew
# misses in the readout and 82 in the bank (run F5).
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
global_route -start_incremental
detailed_placement -max_displacement {80 80}
global_route -end_incremental -allow_congestion

# Setup
estimate_parasitics -global_routing
unset_dont_use {*_ASAP7_75t_SL}
set_dont_use [lsearch -all -inline -not -exact $dont_use_cells {*_ASAP7_75t_SL}]
repair_timing -setup -setup_margin $setup_margin -max_passes $repair_passes
global_route -start_incremental
detailed_placement -max_displacement {80 80}
global_route -end_incremental -allow_congestion

# Hold at FF on the routed clock arrivals. Cells added here are routed with
# the rest; in run F3 the routed database's repair added 900 to 1,200 cells
# that detailed route then could not fit among finished wires. We keep 5 ps
# more than the ECO asks for, so that the extracted wires do not send a few
# endpoints back to it.
estimate_parasitics -global_routing
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin [expr {$hold_margin + 5}] -max_buffer_percent $hold_buffer_percent
global_route -start_incremental
repair_hold_leftovers [expr {$hold_margin + 5}] 3
set_dont_use $hold_delay_cells
detailed_placement -max_displacement {80 80}
global_route -end_incremental -allow_congestion

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_clock_skew

global_connect
save_stage 11_groute
