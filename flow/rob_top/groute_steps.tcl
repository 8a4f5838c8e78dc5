# Clock of the top aimed again on the first global routes, then the banks' drivers tuned
source flow/clock_gates.tcl
source flow/rob_top/clock.tcl
global_route -start_incremental
rebalance_top_clock
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports_dir/congestion_clock.rpt
estimate_parasitics -global_routing
tune_bank_clocks {global_route -start_incremental} {
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
}

# The edits above leave their nets in the estimator's invalid set, which an estimate from
# the global routes does not clear, and the repair that follows would stop on it
# (EST-0104). An estimate from placement clears it; the routes' estimate then stands again.
estimate_parasitics -placement
estimate_parasitics -global_routing
report_clock_balance rebalanced
report_corners groute_clock
