# kingman_acc drivers, loads, derates, port budgets and crossings, shared by both modes

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {core_clk fabric_clk}]
set_load 4 [get_ports mxu_*]
set_load 10 [get_ports fab_*]
set_load 6 [get_ports ahb_*]
set_load 4 [get_ports scan_out*]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# Matrix-unit row port
set_input_delay {*}$core_outside -max 812 [get_ports mxu_row_* -filter "direction == input"]
set_input_delay {*}$core_outside -min 0 [get_ports mxu_row_* -filter "direction == input"]
set_output_delay {*}$core_outside -max 812 [get_ports mxu_row_ready]
set_output_delay {*}$core_outside -min 0 [get_ports mxu_row_ready]

# Fabric line port
set_input_delay {*}$core_outside -max 625 [get_ports fab_ready]
set_input_delay {*}$core_outside -min 0 [get_ports fab_ready]
set fabric_lines [get_ports {fab_valid fab_data* fab_addr* fab_tile* fab_last}]
set_output_delay {*}$core_outside -max 625 $fabric_lines
set_output_delay {*}$core_outside -min 0 $fabric_lines

# AHB-Lite slave
set_input_delay {*}$fabric_outside -max 800 [get_ports ahb_* -filter "direction == input"]
set_input_delay {*}$fabric_outside -min 0 [get_ports ahb_* -filter "direction == input"]
set_output_delay {*}$fabric_outside -max 800 [get_ports ahb_* -filter "direction == output"]
set_output_delay {*}$fabric_outside -min 0 [get_ports ahb_* -filter "direction == output"]

# Scan ports, with a small budget in both modes: chains 0 to 22 shift on
# core_clk, chain 23 on fabric_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan [get_ports [concat {scan_en scan_mode} $core_scan_in]]
set_input_delay {*}$core_outside -max 250 $core_scan
set_input_delay {*}$core_outside -min 0 $core_scan
set_output_delay {*}$core_outside -max 250 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fabric_outside -max 250 [get_ports {scan_in[23]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$fabric_outside -max 250 [get_ports {scan_out[23]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[23]}]

# Resets are asserted asynchronously and released through each domain's
# synchronizer, so their paths are bounded by one core period instead of
# being timed against either clock
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock fabric_clk 0 [get_ports fabric_rst_n]
# Asynchronous reset inputs: bounded by one period of the mode, no clock
# relation. Each reset also forces its domain's idle outputs (mxu_row_ready,
# fab_valid, ahb_hreadyout, ahb_hresp) through its synchronizer's clear. In
# shift mode scan_mode bypasses the synchronizers, so the raw reset reaches
# them through the whole reset tree, and the shift period (10 ns) is its bound
# there.
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
# Asynchronous reset inputs: no hold relation to either clock
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# Clock crossings of the register bridge. The request, acknowledge and
# reset-state signals pass through two-flop synchronizers, and the address,
# write data and read data are held stable for the whole handshake, so each
# crossing is bounded by one core period and has no hold relation.
# Bridge from the fabric to the core domain: bounded by one core period
set_max_delay 1250 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Bridge from the core to the fabric domain: bounded by one core period
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Bridge from the fabric to the core domain: no hold relation across the handshake
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Bridge from the core to the fabric domain: no hold relation across the handshake
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
