name,figure,value
rob_bank,bench_alloc_per_cycle,8
rob_bank,bench_retire_per_cycle,8
rob_bank,bench_running_thread_retire_per_cycle,8
rob_bank,bench_single_thread_retire_per_cycle,8
rob_bank,cell_area_um2,3737.44
rob_bank,core_area_um2,6228.98
rob_bank,die_area_um2,6577.97
rob_bank,excepted_endpoints,0
rob_bank,exceptions,2
rob_bank,hold_slack_ns,0.009931
rob_bank,period_ns,1.176
rob_bank,power_mw,18.2608
rob_bank,setup_slack_ns,-0.026416
rob_bank,synth_cells,21380
rob_bank,timed_endpoints,12414
rob_bank,wire_length_um,213564
