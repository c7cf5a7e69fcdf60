# Stage 8: electrical repair, then setup repair with SLVT where timing needs it
source [file join [file dirname [info script]] open.tcl]
open_stage 7_place

set_routing_layers -signal $min_routing_layer-$max_routing_layer
add_group_margins
estimate_parasitics -placement

# A buffer at every port. buffer_ports leaves out inputs under case analysis
# (scan_mode), which get one by hand.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  if {[$bterm getName] in $clock_ports} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  if {![llength $loads]} continue
  set label [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [$net getName]] \
    -buffer_name input_$label -net_name ${label}_buffered
}

# Slew, capacitance, fanout and long wires. Pins that the constraints hold
# constant are timed as signals here, or repair leaves their nets alone.
if {[info exists repair_constant_pins]} {
  unset_case_analysis [get_ports $repair_constant_pins]
}
if {[info exists max_wire_length]} {
  repair_design -max_wire_length $max_wire_length
} else {
  repair_design
}
if {[info exists repair_constant_pins]} {
  read_constraints
  add_group_margins
}
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Setup repair may use SLVT
unset_dont_use {*_ASAP7_75t_SL}
set_dont_use [lsearch -all -inline -not -exact $dont_use_cells {*_ASAP7_75t_SL}]
repair_timing -setup -setup_margin $setup_margin -max_passes $repair_passes
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Supplies of the cells added in this stage
global_connect

save_stage 8_repair
