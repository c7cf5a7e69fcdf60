# acc_bank drivers, loads, derates and port budgets, shared by both modes

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
# The timing views are written without the clock driver, because
# write_timing_model would add its delay to every arc
if {![info exists ::timing_view_session]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports core_clk]
}
set_load 4 [all_outputs]

# Derates, with 10% on the regfile macros, whose view is typical only
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

set outside [at_mean_arrival core_clk]

# Update and drain commands from the sequencer
set commands [get_ports {upd_* drn_* sr_*}]
set_input_delay {*}$outside -max 700 $commands
set_input_delay {*}$outside -min 0 $commands

# Synchronized reset from the top, 350 ps after the clock in both partitions
set_input_delay {*}$outside -max 350 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]

# Block port to the readout
set_input_delay {*}$outside -max 600 [get_ports blk_ready]
set_input_delay {*}$outside -min 0 [get_ports blk_ready]
set_output_delay {*}$outside -max 850 [get_ports {blk_valid blk_data*}]
set_output_delay {*}$outside -min 0 [get_ports {blk_valid blk_data*}]

# Scan ports, with a small budget in both modes
set scan_inputs [get_ports {scan_in* scan_en scan_mode}]
set_input_delay {*}$outside -max 250 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 250 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
