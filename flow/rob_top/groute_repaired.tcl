# Clock of the top aimed again after the repair, then the banks' drivers tuned
# The repair's routes move the top's register mean (484.5 to 436.3 ps at SS on the eighth pass,
# 441.2 ps once extracted, and 492.0 to 467.9 ps on the tenth, with 35 port registers then
# outside the window), so the leaf drivers, port registers and banks are aimed again on the
# repaired routes. Why the first routes' estimate reads high has not been traced.
report_corners groute_repaired
global_route -start_incremental
rebalance_top_clock repaired
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -placement
estimate_parasitics -global_routing
tune_banks_on_routes retuned
