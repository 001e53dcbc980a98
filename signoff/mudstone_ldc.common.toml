include = "signoff/mudstone_ldc.limits.toml"
design = "designs/mudstone_ldc.json"

# the final layout; CI points it at an earlier stage with -D layout=...
[vars]
layout = "build/pnr/mudstone_ldc/final"

[files]
synth = "build/synth/mudstone_ldc/synth.v"
def = "$layout.def"
gds = "$layout.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "ldc_partition"
lef = "build/pnr/ldc_partition/views/ldc_partition.lef"
gds = "build/pnr/ldc_partition/final.gds"
lib = { slow = "build/pnr/ldc_partition/views/ldc_partition_slow_1p08V_125C.lib", typical = "build/pnr/ldc_partition/views/ldc_partition_typ_1p20V_25C.lib", fast = "build/pnr/ldc_partition/views/ldc_partition_fast_1p32V_m40C.lib" }

[[mode]]
name = "func"
sdc = ["constraints/mudstone_ldc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mudstone_ldc/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mudstone_ldc/capture.sdc"]

[[inserted]]
hold = { scan_en = 0, "u_part*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chain wiring, lockup latches and the scan_en tree are added by the layout flow, which also puts the top's own chain segments ahead of the partitions' scan inputs, so those inputs are held like scan_en"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_reg_port.done"]
reason = "the register port's request and done levels, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_we", "u_reg_port.hold_addr", "u_reg_port.hold_wdata", "u_reg_port.read_data"]
reason = "address and write data are held while the synchronized request is high; read data is loaded only on strobes from reset flops, which a core reset can clear but never raise, and is held while the synchronized done is high"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_part*.rst_n"]
reason = "each partition releases the core reset through its own synchronizer, which the partition's own run checks as a reset crossing"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
reason = "each reset is asserted asynchronously and released through its own domain's synchronizer, in every mode"

[[crossing]]
scheme = "other"
from = ["test_rst_n"]
reason = "test_rst_n clears only the ring counter, which loads its reset value on every test_clk edge while scan_en is low, so a release with scan_en low cannot change its state"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at every scan segment end and where a top segment passes from the register tree to the core tree"

# Each rail is fed only at its six TopMetal2 taps, three at each edge, as the
# power grid step prints them ("Supply tap ..." in its log).
[power]
sources.VDD = [["TopMetal2", 800.0, 2464.80], ["TopMetal2", 2400.0, 2464.80], ["TopMetal2", 4000.0, 2464.80],
               ["TopMetal2", 800.0, 66.00], ["TopMetal2", 2400.0, 66.00], ["TopMetal2", 4000.0, 66.00]]
sources.VSS = [["TopMetal2", 800.0, 2428.80], ["TopMetal2", 2400.0, 2428.80], ["TopMetal2", 4000.0, 2428.80],
               ["TopMetal2", 800.0, 30.00], ["TopMetal2", 2400.0, 30.00], ["TopMetal2", 4000.0, 30.00]]
