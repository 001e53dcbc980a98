include = "signoff/ldc_partition.limits.toml"
design = "designs/ldc_partition.json"

# The workload run on the final netlist (four partitions of 55,000 cells
# each, 815,000 core cycles) needs about 20 minutes of simulation alone,
# which is the command's own limit.
patience = 2

# the final layout; CI points it at an earlier stage with -D layout=...
[vars]
layout = "build/pnr/ldc_partition/final"

[files]
synth = "build/synth/ldc_partition/synth.v"
def = "$layout.def"
gds = "$layout.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# the corner FIFO at the top, which the partition's bench runs around it
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/ldc_partition/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldc_partition/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ldc_partition/capture.sdc"]

# Functional ports. Every partition port is registered next to its pin, so
# the top keeps 5.5 ns of the 7.8125 ns cycle for its own wires. Its longest
# run is the cfg_ bus from the register port at the west end to partition 3's
# north edge, about 3.2 mm. The partition keeps 7.8125 - 0.25 - 5.5 = 2.06 ns
# for a flop's clock to output (about 0.3 ns at the slow corner), a pin buffer
# and the wire to its pin.
[[timing.port]]
name = ["cam_*", "rect_*", "cfg_*"]
modes = ["func"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

# Scan data, 40% of the 50 ns shift cycle as at the top
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Every other port and mode, 40% of its clock's period
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chain wiring, lockup latches and the scan_en tree are added by the layout flow"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the core reset is asserted asynchronously and released through the partition's own synchronizer, in every mode"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the end of every scan segment"
