# Mudstone-LDC partition: limits from the block specification.
# The partition's port budgets follow the top's floorplan and stay in the project's own configuration.
kind = "block"
kit = "ihp-sg13g2"
cells = 52000                  # twice the planned 26,000

[limits]
ir_drop_pct = 1.0              # its share of 2% at 1.25 times workload power (1.6% at 1x), the top has 0.6%

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.8125
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "shift_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "test_clk"
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.25]

# any other clock, generated ones included
[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

# outline at RTL freeze: 63% utilization of the final cell area (about 1.09 mm2 of
# cells over 1.73 mm2 of rows) beside the four line-cache banks and their halos
[[goal]]
figure = "die_area_um2"
max = 2410000
