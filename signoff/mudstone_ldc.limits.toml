# Mudstone-LDC top level: limits from the block specification.
kind = "block"
kit = "ihp-sg13g2"
cells = 36000                  # twice the planned 18,000 at the top level

[limits]
ir_drop_pct = 0.6              # its share of 2% at 1.25 times workload power (1.6% at 1x), the partition has 1.0%

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 7.8125          # crossings between reg_clk and core_clk, and asynchronous resets

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.8125
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "shift_ph*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "test_clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.25]

# any other clock, generated ones included
[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

# camera streams, both directions
[[timing.port]]
name = ["cam*"]
modes = ["func"]
input_ns = [0.0, 2.8]
output_ns = [0.0, 2.8]

# rectified pixels to the frame-buffer writer
[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

# corner records to the tracker, which is across the die
[[timing.port]]
name = ["corner_*"]
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

# register port on reg_clk
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# scan data, 40% of the 50 ns shift period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# every other port and mode: 40% of its clock's period; drivers and loads everywhere
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[goal]]
figure = "bench_face_px_per_cycle"
min = 0.4

# corner detector throughput: front-face pixels taken per cycle while beats wait
# at its input, over whole front faces of all four cameras. The detector runs at
# two pixels per cycle; the whole-face figure also counts the frame-closing blank
# row (41 four-cycle steps, 164 cycles) that no other camera overlaps at the end
# of the run, and the frame starts, so the bound is 2.0 less 0.1% (about 215 of
# 215,000 cycles). A detector that lost one cycle in each row would read 1.988.
[[goal]]
figure = "bench_fast9_px_per_cycle"
min = 1.998

# outline at RTL freeze, about 2:1: four partitions at their own outline along the
# south edge, channels, and the north band at 63% utilization beside its memories
[[goal]]
figure = "die_area_um2"
max = 12000000
