# kingman_acc, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# core_clk and fabric_clk
create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name fabric_clk -period 2000 [get_ports fabric_clk]
set_clock_uncertainty -setup 38 [get_clocks {core_clk fabric_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fabric_clk}]

# scan_mode is a static test pin, low in functional use
set_case_analysis 0 [get_ports scan_mode]
# scan_en is low whenever the chains do not shift
set_case_analysis 0 [get_ports scan_en]

# Bound of the asynchronous reset inputs (ps), one period of the mode
set reset_bound 1250

source [file join [file dirname [info script]] kingman_acc.ports.sdc]
