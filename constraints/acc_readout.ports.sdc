# acc_readout drivers, loads, derates and port budgets, shared by both modes

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
# The timing views are written without the clock driver, because
# write_timing_model would add its delay to every arc
if {![info exists ::timing_view_session]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports core_clk]
}
set_load 4 [all_outputs]
set_load 10 [get_ports fab_*]

# Derates, with 10% on the output-buffer macros, whose view is typical only
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

set outside [at_mean_arrival core_clk]

# Blocks from the four banks
set blocks [get_ports {blk*_valid blk*_data*}]
set_input_delay {*}$outside -max 450 $blocks
set_input_delay {*}$outside -min 0 $blocks
set_output_delay {*}$outside -max 650 [get_ports blk*_ready]
set_output_delay {*}$outside -min 0 [get_ports blk*_ready]

# Tags, credits and tile reports with the sequencer
set_input_delay {*}$outside -max 700 [get_ports tag_*]
set_input_delay {*}$outside -min 0 [get_ports tag_*]
set sequencer_outputs [get_ports {crd_ready done_*}]
set_output_delay {*}$outside -max 650 $sequencer_outputs
set_output_delay {*}$outside -min 0 $sequencer_outputs

# Synchronized reset from the top. It also forces fab_valid low through a
# gate, so it gets 350 ps after the clock (the bank has the same) to leave
# that path room inside the fabric budget.
set_input_delay {*}$outside -max 350 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]

# Fabric line port, passed straight to the top
set_input_delay {*}$outside -max 625 [get_ports fab_ready]
set_input_delay {*}$outside -min 0 [get_ports fab_ready]
set fabric_outputs [get_ports {fab_valid fab_data* fab_addr* fab_tile* fab_last}]
set_output_delay {*}$outside -max 625 $fabric_outputs
set_output_delay {*}$outside -min 0 $fabric_outputs

# Scan ports, with a small budget in both modes
set scan_inputs [get_ports {scan_in* scan_en scan_mode}]
set_input_delay {*}$outside -max 250 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 250 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
