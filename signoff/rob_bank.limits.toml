# Kanjiroba-ROB bank partition: the specification's limits.
# Port budgets of the partition follow from the top's and are kept with the implementation.
kind = "block"
kit = "asap7"
cells = 48000                  # ceiling: twice the 24,000-cell estimate

[limits]
ir_drop_pct = 1.0              # the bank's share of the 3% static drop per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeregfile_64x64 = 2.0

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

# outline at RTL freeze: 92.988 x 70.740 um, the bank at 54% utilization
[[goal]]
figure = "die_area_um2"
max = 6578
