name,figure,value
rob_bank,bench_alloc_per_cycle,8
rob_bank,bench_retire_per_cycle,8
rob_bank,bench_running_thread_retire_per_cycle,8
rob_bank,bench_single_thread_retire_per_cycle,8
rob_bank,cell_area_um2,3671.93
rob_bank,core_area_um2,6254.91
rob_bank,die_area_um2,6604.71
rob_bank,excepted_endpoints,0
rob_bank,exceptions,2
rob_bank,hold_slack_ns,-0.013067
rob_bank,period_ns,1.176
rob_bank,power_mw,18.671
rob_bank,setup_slack_ns,-0.190389
rob_bank,synth_cells,22292
rob_bank,timed_endpoints,11998
rob_bank,wire_length_um,303376
