# Clock of the top aimed again on the first global routes, then the banks' drivers tuned
source flow/clock_gates.tcl
source flow/rob_top/clock.tcl
global_route -start_incremental
rebalance_top_clock
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports_dir/congestion_clock.rpt
estimate_parasitics -global_routing

# The banks' drivers tuned on the routes, also after the repair (groute_repaired.tcl). The
# edits leave their nets in the estimator's invalid set, which an estimate from the global
# routes does not clear, and a later repair would stop on it (EST-0104). An estimate from
# placement clears it; the routes' estimate then stands again.
proc tune_banks_on_routes {label} {
  tune_bank_clocks {global_route -start_incremental} {
    detailed_placement
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
  }
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  report_clock_balance $label
}

tune_banks_on_routes rebalanced
report_corners groute_clock
