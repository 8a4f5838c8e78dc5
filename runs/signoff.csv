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
rob_top,bench_alloc_per_cycle,8
rob_top,bench_retire_per_cycle,8
rob_top,bench_running_thread_retire_per_cycle,8
rob_top,bench_single_thread_retire_per_cycle,8
rob_top,cell_area_um2,4386.48
rob_top,core_area_um2,58508.7
rob_top,die_area_um2,59661.4
rob_top,excepted_endpoints,0
rob_top,exceptions,2
rob_top,hold_slack_ns,-0.116047
rob_top,period_ns,1.176
rob_top,power_mw,146.614
rob_top,setup_slack_ns,-0.04143
rob_top,synth_cells,23926
rob_top,timed_endpoints,21612
rob_top,wire_length_um,569467
