name,figure,value
rob_bank,bench_alloc_per_cycle,8
rob_bank,bench_retire_per_cycle,8
rob_bank,bench_running_thread_retire_per_cycle,8
rob_bank,bench_single_thread_retire_per_cycle,8
rob_bank,cell_area_um2,3855.26
rob_bank,core_area_um2,6228.98
rob_bank,die_area_um2,6577.97
rob_bank,excepted_endpoints,0
rob_bank,exceptions,2
rob_bank,hold_slack_ns,0.013187
rob_bank,period_ns,1.176
rob_bank,power_mw,18.2418
rob_bank,setup_slack_ns,0.015766
rob_bank,synth_cells,21434
rob_bank,timed_endpoints,12685
rob_bank,wire_length_um,209943
rob_top,bench_alloc_per_cycle,8
rob_top,bench_retire_per_cycle,8
rob_top,bench_running_thread_retire_per_cycle,8
rob_top,bench_single_thread_retire_per_cycle,8
rob_top,cell_area_um2,4719.55
rob_top,core_area_um2,58508.7
rob_top,die_area_um2,59661.4
rob_top,excepted_endpoints,0
rob_top,exceptions,2
rob_top,hold_slack_ns,0.004958
rob_top,period_ns,1.176
rob_top,power_mw,147.344
rob_top,setup_slack_ns,-0.029902
rob_top,synth_cells,24369
rob_top,timed_endpoints,21908
rob_top,wire_length_um,583173
rob_top_strip,bench_alloc_per_cycle,8
rob_top_strip,bench_retire_per_cycle,8
rob_top_strip,bench_running_thread_retire_per_cycle,8
rob_top_strip,bench_single_thread_retire_per_cycle,8
rob_top_strip,cell_area_um2,4637.88
rob_top_strip,core_area_um2,52604.2
rob_top_strip,die_area_um2,53695.2
rob_top_strip,excepted_endpoints,0
rob_top_strip,exceptions,2
rob_top_strip,hold_slack_ns,-0.006332
rob_top_strip,period_ns,1.176
rob_top_strip,power_mw,146.968
rob_top_strip,setup_slack_ns,-0.023574
rob_top_strip,synth_cells,24369
rob_top_strip,timed_endpoints,21953
rob_top_strip,wire_length_um,551157
