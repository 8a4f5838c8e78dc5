# Kanjiroba-ROB top level: the specification's limits.
kind = "block"
kit = "asap7"
cells = 28000                  # ceiling: twice the 14,000-cell estimate of the top's own logic

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% static drop per rail

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeregfile_32x46 = 2.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# rename, in the notch
[[timing.port]]
name = ["disp_*", "ret_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.470]

# execution clusters, south
[[timing.port]]
name = ["cmp_*", "flush_*"]
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

# issue queue, east
[[timing.port]]
name = ["iq_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# front end, west
[[timing.port]]
name = ["fe_*"]
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]

[[timing.port]]
name = ["cfg_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

# scan shift
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# every port, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_alloc_per_cycle"
min = 7.99

[[goal]]
figure = "bench_retire_per_cycle"
min = 7.99

# outline at RTL freeze: the 285.120 x 209.250 um bounding box that the banks at
# 54% utilization, the 12 um channels and the notch's pin edges give
[[goal]]
figure = "die_area_um2"
max = 59662
