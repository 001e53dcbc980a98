# Mudstone-LDC

Mudstone-LDC is the rectification front end of a drone vision processor.
It takes four 640x480 8-bit fisheye cameras at up to 150 frames per
second, maps each onto five cube faces (a 328x328 front face and four
328x168 half faces) through a four-coefficient odd polynomial lens
model, and runs a FAST-9 corner detector with 3x3 suppression on the
front faces. It is built in IHP SG13G2 for a 128 MHz core clock as a
partition, `ldc_partition`, hardened once and placed four times, and a
top, `mudstone_ldc`, with 20 SRAMs in all.

![Placed block: four partitions along the south edge, the top band with its SRAMs along the north edge](doc/images/mudstone_ldc.png)

**Status: not signed off.** Both levels go from RTL to GDS at full size,
and whole sign-off runs have been made at both levels (runs 020 and
021). The partition passes every check but one, which fails on a fault
of the sign-off command itself (`signoff/pending`, row
`ldc_partition:rtl:registers`), so its verdict is OPEN. The top passes
timing in every mode and corner on its final layout, and its `levels`
check waits on the partition. Run 023 then gave both levels the
outline that the locked limits hold (a 1.19 x 2.01 mm partition and a
4.80 x 2.46 mm block, both 63% full on the final layout). Sign-off's
slack, electrical, clocks, placement, macros, grid, routing and antenna
checks pass on it, and the whole runs have not been repeated on it yet. Two of the specification's targets are
missed: the block is 11.8 mm2 against the estimate of about 6.8 mm2,
and the corner detector peaks at 1.33 pixels per cycle against 2.
`signoff/pending` lists every known miss with its figure.

RTL freeze: the RTL is frozen at commit 6fc452f ("Reset synchronizer
without a test-mode bypass"). Later RTL changes need a reason from a
report, a review or a failing test.

## Targets and results

Figures come from the runs named in `runs/runs.csv` and `runs/*.rst`.
Run 023 is the layout that `make flow` now rebuilds, run 021 the
layout of commit 5497c27 and run 020 that of commit 6fc452f.

| Target | Required | Measured | Run |
|---|---|---|---|
| Face pixels per cycle (workload, 160 fps) | at least 0.4 | 0.412 | 020, bench `test=workload` |
| Lines and branches covered by the bench | 90% | partition 100% and 99.0%, top 99.9% and 99.2% | sign-off coverage check at 4a10012 |
| Mutants caught | 26 of 30, and 14 of 20 in control | partition 27 and 16, top 26 and 19 | 020 |
| Setup and hold, every mode, slow and fast, sign-off | no negative slack; setup margin +0.05 ns at slow | partition +0.420 / +0.042 ns, top +0.102 / +0.073 ns | 023 |
| Flat timing across the hierarchy, every mode | no negative slack | pass; worst setup +0.102 ns (func slow), worst hold +0.040 ns (func and capture fast) | 023, `make flat-timing` |
| Insertion delay, core_clk pin to every sink | at most 5.1 ns | 3.448 ns slow, 1.514 ns fast | 023, `make insertion-delay` |
| Hold buffers, every mode | under 2% of cell area | partition 0.09%, top 1.18% | 023, `make hold-area` |
| Chain balance, lockups | within 5%, lockup at every crossing | 0.2% and 0.3%, pass | chain check in CI |
| Scan shift through every chain, 1 to 3 capture cycles | every bit | 209,280 bits at block level, pass | 021, `make checks` |
| Four-state reset check | no unknown control output | pass, RTL and netlists, both levels | 021, `make checks` |
| Equivalence, final netlist to RTL | proved | both levels | `make equiv`, CI |
| Router violations | none | 0 at both levels | 021 |
| DRC and LVS | clean | partition pass (021); top LVS pass (021), DRC pass on the layout of 6fc452f (020) and not yet run on 021's | 020, 021 |
| Static IR drop, workload | partition 1.0%, top 0.6% | partition 0.034%, top 0.170% | 020 |
| Static IR drop, shift | partition 1.0%, top 0.6% | partition 0.007%, top 0.058% (partitions at their own shift power) | 020 |
| TopMetal2 spacing (TM2.bR) | none closer than 5 um | 0 places | 023, `make check-tm2-spacing` |
| Partition cells (locked limit) | 52,000; synthesis up to 78,000 | 52,921 synthesized | 020 |
| Top cells (locked limit) | 36,000; synthesis up to 54,000 | 25,149 synthesized | 020 |
| Block area and shape | about 6.8 mm2, about 2:1; locked at 12.0 mm2 | 11.81 mm2, 4.80 x 2.46 mm, 1.95:1 | 023 |
| Partition area (locked limit) | 2.41 mm2 | 2.39 mm2, 1.19 x 2.01 mm | 023 |
| Utilization, final | 63% +/- 1 point | partition 63.4%, top band 63.5% | 023, `make check-floorplan` |
| FAST-9 rate | 2 pixels per cycle | 1.33 peak | specification |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `partition/`, `top/`, and `common/` wrappers for SRAMs, clock gates, clock muxes and synchronizers |
| `tb/` | the top-level testbench |
| `model/` | the bit-exact reference model and the test-case generator |
| `tests/` | generated test cases (`cases/`), unit benches (`unit/`), model tests (`model/`) |
| `constraints/` | SDC for each level and mode (func, shift, capture) |
| `flow/` | one Tcl script per flow stage, the scan scripts and the make includes |
| `tools/` | everything specific to the synthesis, place-and-route, simulation and equivalence tools, with their versions |
| `signoff/` | sign-off configuration for each level, the locked limits and the pending list |
| `designs/` | design descriptions that the sign-off command reads |
| `scripts/` | the project's own checks (floorplan, chains, IR on the merged grid, TopMetal2 spacing, scan shift, reset, hold area, insertion delay, flat timing, timing models), the hand-off and integration figure scripts, and the CI driver |
| `doc/` | specification, interface, plan, integration notes, design review, verification plan |
| `runs/` | the run table and the records of deciding runs |

## Building and testing

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, OpenSTA,
KLayout, Verilator, Yosys, Python 3 with NumPy, and the four tools named
in `tools/README.rst`. The sign-off command `signoff` is the project's
sign-off and must be installed; only its SIGNOFF PASS counts as signed
off.

The test command is `make ci`, which `.ci/run` calls. At both levels it
runs the lock, design, bench, mutation and coverage checks of the
sign-off command and the reference model's tests. Beside them it runs
synthesis and the flow through placement at full size, the sign-off
command's early and layout checks on each placed design, and the rest of
the flow through routing and GDS. On each routed layout it then runs the
sign-off command's routing, macro, grid, slack, constraint, exception,
SDC and placement checks and reads the router's own violation report,
and it proves both final netlists equal to the RTL (`make equiv`). The
floorplan and chain checks close the run. A sign-off check that fails
only on misses listed in `signoff/pending` passes, and so does a router
violation listed there under `LEVEL:routing`. Coverage is part of CI
from RTL freeze on, and `CI_COVERAGE=0` leaves it out. The function
checks and the flow run side by side. The function checks and the other
steps take `CI_JOBS` threads (7 by default). Every layout stage takes a
fixed 8 threads, set by `FLOW_THREADS` in the Makefile, in CI and in
every other build alike, because placement, repair and routing give a
different layout on another thread count. At 8 threads a rebuild gives
the same layout (run 023). CI prints one line per step and closes with
`N passed, N failed`.

`make equiv` proves each level's final netlist equal to its RTL in the
functional mode, through the synthesized netlist, with the partition as
a black box at the top. `tools/README.rst` gives the terms of the proof.

`make signoff` is the sign-off build, and it runs outside CI. It rebuilds
both levels from the committed files, partition and views first, and
runs the project's own checks on them (floorplan, chains, `make checks`,
`make equiv`, the merged IR drop at workload and at shift power, and the
TopMetal2 spacing). Then it runs every sign-off configuration whole, one
at a time: the partition, the top and the shift-power configuration of
each. It prints each configuration's verdict and fails unless every one
says SIGNOFF PASS, so a SIGNOFF OPEN fails it too.

Other targets: `make flow` (both levels to GDS), `make checks` (the
project's own checks on the final layouts), `make handoff
HANDOFF_RUN=NNN` (each level's DEF, GDS, LEF, Liberty and SPEF at every
corner, netlist, SDC by mode, scan chain table and IR reports, with a
manifest; see `doc/integration.rst`), `make check-views` (each
level's timing models against its own flat timing), `make
integration-figures` (pins by edge and insertion delay by corner for the
integration notes), `make partition` and `make top`
(flow through placement),
`make cases` (regenerate the test cases from the model), `make rebuild`
(every result again from the committed files). Build results go to
`build/`.
