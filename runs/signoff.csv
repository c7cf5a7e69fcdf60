name,figure,value
acc_bank,bench_accum_per_cycle,64
acc_bank,bench_cycles,5830
acc_bank,bench_workload_accum_per_cycle,57.96
acc_bank,bench_workload_bound_accum_per_cycle,56.723
acc_bank,cell_area_um2,5494.53
acc_bank,core_area_um2,14889.1
acc_bank,die_area_um2,15545.8
acc_bank,excepted_endpoints,0
acc_bank,exceptions,4
acc_bank,hold_slack_ns,0.00957
acc_bank,period_ns,1.25
acc_bank,power_mw,67.2569
acc_bank,setup_slack_ns,0.008677
acc_bank,synth_cells,33584
acc_bank,timed_endpoints,21158
acc_bank,wire_length_um,423130
acc_readout,bench_accum_per_cycle,64
acc_readout,bench_cycles,5830
acc_readout,bench_workload_accum_per_cycle,57.96
acc_readout,bench_workload_bound_accum_per_cycle,56.723
acc_readout,cell_area_um2,4533
acc_readout,core_area_um2,15924
acc_readout,die_area_um2,16647
acc_readout,excepted_endpoints,0
acc_readout,exceptions,4
acc_readout,hold_slack_ns,0.010342
acc_readout,period_ns,1.25
acc_readout,power_mw,13.402
acc_readout,setup_slack_ns,0.005505
acc_readout,synth_cells,26337
acc_readout,timed_endpoints,18032
acc_readout,wire_length_um,436390
kingman_acc,bench_accum_per_cycle,64
kingman_acc,bench_cycles,5830
kingman_acc,bench_workload_accum_per_cycle,57.96
kingman_acc,bench_workload_bound_accum_per_cycle,56.723
kingman_acc,cell_area_um2,3513.97
kingman_acc,core_area_um2,94834.4
kingman_acc,die_area_um2,97518.3
kingman_acc,excepted_endpoints,3616
kingman_acc,exceptions,10
kingman_acc,hold_slack_ns,0.00868
kingman_acc,max_delays_ns,11.25
kingman_acc,period_ns,1.25
kingman_acc,power_mw,292.951
kingman_acc,setup_slack_ns,-0.008333
kingman_acc,synth_cells,16126
kingman_acc,timed_endpoints,25796
kingman_acc,wire_length_um,207200
