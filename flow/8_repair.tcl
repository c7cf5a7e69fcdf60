# Stage 8: electrical repair, then setup repair with SLVT where timing needs it
source [file join [file dirname [info script]] open.tcl]
open_stage 7_place

set_routing_layers -signal $min_routing_layer-$max_routing_layer
add_group_margins
estimate_parasitics -placement

# Slew, capacitance, fanout and long wires in LVT only
set_dont_use {*_ASAP7_75t_SL *_ASAP7_75t_R}
repair_design
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Setup repair may use SLVT
unset_dont_use {*_ASAP7_75t_SL}
repair_timing -setup -setup_margin $setup_margin -max_passes $repair_passes
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Paths with room to spare go back to RVT to save leakage
if {$recover_power_percent > 0} {
  unset_dont_use {*_ASAP7_75t_R}
  repair_timing -recover_power $recover_power_percent -setup_margin $setup_margin
  estimate_parasitics -placement
  report_worst_slack -max
  report_tns
}

# Supplies of the cells added in this stage
global_connect

save_stage 8_repair
