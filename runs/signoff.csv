name,figure,value
acc_bank,bench_accum_per_cycle,64
acc_bank,bench_cycles,5830
acc_bank,bench_workload_accum_per_cycle,57.96
acc_bank,bench_workload_bound_accum_per_cycle,56.723
acc_bank,cell_area_um2,5296.83
acc_bank,core_area_um2,13723.9
acc_bank,die_area_um2,14370
acc_bank,excepted_endpoints,0
acc_bank,exceptions,4
acc_bank,hold_slack_ns,-0.0455
acc_bank,period_ns,1.25
acc_bank,setup_slack_ns,-0.645368
acc_bank,synth_cells,33584
acc_bank,timed_endpoints,21162
acc_bank,wire_length_um,421286
acc_readout,bench_accum_per_cycle,64
acc_readout,bench_cycles,5830
acc_readout,bench_workload_accum_per_cycle,57.96
acc_readout,bench_workload_bound_accum_per_cycle,56.723
acc_readout,cell_area_um2,4246.37
acc_readout,core_area_um2,14795.8
acc_readout,die_area_um2,15476.4
acc_readout,excepted_endpoints,0
acc_readout,exceptions,4
acc_readout,hold_slack_ns,-0.005642
acc_readout,period_ns,1.25
acc_readout,setup_slack_ns,-0.138529
acc_readout,synth_cells,26337
acc_readout,timed_endpoints,18034
acc_readout,wire_length_um,437254
