# kingman_acc, scan shift (ps, fF)
source /opt/signoff/sdc.tcl

# core_clk and fabric_clk, both shifting at 100 MHz
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 38 [get_clocks {core_clk fabric_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fabric_clk}]

# scan_mode is high for every test
set_case_analysis 1 [get_ports scan_mode]
# scan_en is high while the chains shift
set_case_analysis 1 [get_ports scan_en]

# Bound of the asynchronous reset inputs (ps), one period of the mode
set reset_bound 10000

source [file join [file dirname [info script]] kingman_acc.ports.sdc]
