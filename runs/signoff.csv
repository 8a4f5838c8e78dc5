name,figure,value
rob_bank,bench_alloc_per_cycle,8
rob_bank,bench_retire_per_cycle,8
rob_bank,bench_running_thread_retire_per_cycle,8
rob_bank,bench_single_thread_retire_per_cycle,8
rob_bank,cell_area_um2,3772.01
rob_bank,core_area_um2,6228.98
rob_bank,die_area_um2,6577.97
rob_bank,excepted_endpoints,0
rob_bank,exceptions,2
rob_bank,hold_slack_ns,0.010005
rob_bank,period_ns,1.176
rob_bank,power_mw,18.4098
rob_bank,setup_slack_ns,0.017427
rob_bank,synth_cells,21434
rob_bank,timed_endpoints,12414
rob_bank,wire_length_um,216027
rob_top,bench_alloc_per_cycle,8
rob_top,bench_retire_per_cycle,8
rob_top,bench_running_thread_retire_per_cycle,8
rob_top,bench_single_thread_retire_per_cycle,8
rob_top,cell_area_um2,4734.87
rob_top,core_area_um2,58508.7
rob_top,die_area_um2,59661.4
rob_top,excepted_endpoints,0
rob_top,exceptions,2
rob_top,hold_slack_ns,0.001875
rob_top,period_ns,1.176
rob_top,power_mw,148.247
rob_top,setup_slack_ns,-0.047904
rob_top,synth_cells,24342
rob_top,timed_endpoints,21700
rob_top,wire_length_um,584353
rob_top_strip,bench_alloc_per_cycle,8
rob_top_strip,bench_retire_per_cycle,8
rob_top_strip,bench_running_thread_retire_per_cycle,8
rob_top_strip,bench_single_thread_retire_per_cycle,8
rob_top_strip,cell_area_um2,4617.05
rob_top_strip,core_area_um2,52604.2
rob_top_strip,die_area_um2,53695.2
rob_top_strip,excepted_endpoints,0
rob_top_strip,exceptions,2
rob_top_strip,hold_slack_ns,0.00477
rob_top_strip,period_ns,1.176
rob_top_strip,power_mw,147.501
rob_top_strip,setup_slack_ns,-0.011328
rob_top_strip,synth_cells,24342
rob_top_strip,timed_endpoints,21696
rob_top_strip,wire_length_um,544656
