# Banks' clock drivers tuned again after the repair
# The repair's routes move the top's register mean (484.5 to 436.3 ps at SS on the eighth pass,
# 441.2 ps once extracted), which left the banks 33 to 51 ps late, so their drivers are aimed
# again at the repaired routes. Why the first routes' estimate reads high has not been traced.
report_clock_balance repaired
report_corners groute_repaired
tune_banks_on_routes retuned
