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

**Status: release 1.2 is signed off: its four sign-off configurations give SIGNOFF PASS at the release bars** (`doc/release.rst`). Release 1.2 is a new layout
of both levels from RTL that holds release 1.1's MIN_SCORE register and
ID 0x4C444302 and three repairs: a frame cut short by `cam_sof` keeps
the lines that were received, the walker takes its output credit per
beat and skips strips with nothing to do (about 0.97 face pixels per
cycle at its peak with one lane, and every frame on time at 160 frames
per second with vertical blanking), and the register port keeps a
finished read's data through a core reset. The RTL's assertions hold
only outside test mode (run 067). `make flow` builds both levels from the
committed files (run 063), and the sign-off configurations ran at the
release bars on those layouts at commit af78a8c:

| Configuration | Verdict | Run |
|---|---|---|
| `ldc_partition --release` | SIGNOFF PASS, 30 checks | 068 |
| `ldc_partition.shift --release` | SIGNOFF PASS, 30 checks | 069 |
| `mudstone_ldc --release` | SIGNOFF PASS, 31 checks | 070 |
| `mudstone_ldc.shift --release` | SIGNOFF PASS, 31 checks | 071 |

Release 1.0 (commit d460cf1, runs 047 to 050) was signed off on the
earlier layouts. Release 1.1 added MIN_SCORE as a scripted ECO on
release 1.0's top and was never signed off; its patches, scripts and
configurations stay in the tree outside the build and CI, and run as
they stand at commit b196e27.

Open rows of `signoff/pending`, each with its figure and runs:

- `bench-time`: the sign-off bench's runs on RTL took 58 to 78 s under
  a load of about 10 to 16 (runs 062 to 064 and 068 to 071), against the project's
  target of 30 s under load; the sign-off command notes a time over its
  40 s and does not fail on it.
- `block-area`: 11.975 mm2 against the specification's estimate of
  about 6.8 mm2, within the locked 12.0 mm2 (runs 001, 028, 063).

RTL freeze: the RTL was frozen at commit 6fc452f. Changes after it came
each for a reason from a report or a missed requirement: the lane's
stage-valid bits became packed vectors (ee0af25), the corner detector
went to two pixels per cycle (99e894f), release 1.1's register map,
release 1.2's three repairs (run 062), and the assertions' test-mode
condition (run 067), which changes no netlist.

## Targets and results

Figures come from the runs named in `runs/runs.csv` and `runs/*.rst`.
The final layouts are those of run 063, which `make flow` rebuilds from
the committed files. Run 064 recorded the sign-off figures in
`runs/signoff.csv`, runs 068 to 071 are the release runs of the four
configurations on those layouts (their record check compares each
figure with the file), and run 063 holds the project's own checks.

| Target | Required | Measured | Run |
|---|---|---|---|
| Face pixels per cycle, sustained (workload, four cameras at 160 fps with 45 blank lines in 525) | at least 0.4 | 0.41, every frame start on time | 062, 064, bench `test=workload` |
| Face pixels per cycle, peak (one lane) | one per lane per cycle | 0.9676 in the block (`test=peak`); 0.9676 and 1.8636 with one and two lanes in the partition's unit bench | 062, 064 |
| Corner detector, front-face pixels per cycle over whole faces (locked goal) | at least 1.998 (specification, corner detector) | 2.0007 | 064, bench `test=fast9rate` |
| Lines and branches covered by the bench | 90% | partition 100% and 99.3%, top 99.9% and 99.4% | 062 |
| Mutants caught | 26 of 30, and 14 of 20 in control | partition 28 and 17, top 26 and 20 | 062, 068, 070 |
| Bench time, all runs on RTL | under 30 s under load (target) | 58 to 78 s under a load of 10 to 16; listed | 062, 064, 068 to 071 |
| Setup at slow, func / shift / capture | no negative slack; margin +0.05 ns | partition +0.503 / +3.969 / +0.383 ns, top +0.137 / +1.973 / +0.309 ns | 063, 064 |
| Hold, every mode and corner | no negative slack | partition +0.057 ns, top +0.071 ns (sign-off) | 064 |
| Flat timing across the hierarchy, every mode | no negative slack | pass; setup at slow func +0.137, shift +1.973, capture +0.412 ns; worst hold +0.033 ns | 063, `make checks` |
| Insertion delay, core_clk pin to every sink | at most 5.1 ns | 3.325 ns slow, 1.435 ns fast | 063, `make checks` |
| Hold buffers, every mode | under 2% of cell area | partition 0.07%, top 0.85% | 063, `make checks` |
| Chain balance, lockups | within 5%, lockup at every crossing | 562 to 564 flops a chain in the partition, 477 to 478 at the top, pass | 063, `make check-chains` |
| Scan shift through every chain, 1 to 3 capture cycles | every bit | 218,640 bits through the block, pass | 063, `make checks` |
| Shift hold at every phase crossing, fast corner | no negative slack | worst +0.087 ns | 063, `make shift-hold` |
| Shift current by 10 ns window | one group in each window | peak 93.3 mA, in the top's window | 063, `make shift-current` |
| Four-state reset check | no unknown control output | pass, RTL and netlists, both levels | 063, `make checks` |
| Equivalence, final netlist to RTL | proved | both levels | 063, `make equiv`, CI |
| Router violations | none | 0 at both levels | 063, 064 |
| DRC and LVS | clean | clean at both levels (590 rules; the kit's extra rules left out at a release of over 10,000 cells) | 068 to 071 |
| Static IR drop, workload | partition 1.0%, top 0.6% | partition 0.043% at 72.83 mW, top 0.179% at 327.31 mW with the partitions stated | 068, 070 |
| Static IR drop, shift | partition 1.0%, top 0.6% | partition 0.0067% at 13.90 mW, top 0.056% at 78.54 mW | 069, 071 |
| Static IR drop, merged grid fed at the six taps | 1.6% at 1x (2% at 1.25x) | workload 0.470%, shift 0.113% | 063, `make ir-merged ir-merged-shift` |
| TopMetal2 spacing (TM2.bR) | none closer than 5 um | 0 places | 063, `make check-tm2-spacing` |
| Antennas with the diode judged layer by layer, top GDS | no ratio over 200 without a diode at that layer (220 may stand) | 0 markers | 063, `make check-antenna` |
| Partition cells (sign-off size check) | 52,000 planned; synthesis up to 78,000 | 53,151 synthesized | 064 |
| Top cells (sign-off size check) | 36,000 planned; synthesis up to 54,000 | 30,676 synthesized | 064 |
| Partition die (locked goal) | at most 2.41 mm2 | 2.393 mm2, 1.19 x 2.01 mm | 063, 064 |
| Block die (locked goal) and shape | at most 12.0 mm2, about 2:1 | 11.975 mm2, 4.80 x 2.49 mm, 1.92:1 | 063, 064 |
| Utilization, final | 63% +/- 1 point | partition 63.8%, top band 62.9% | 063, `make check-floorplan` |
| Power, workload / scan shift | stated | partition 72.83 / 13.90 mW, top 327.31 / 78.54 mW | 064 |

The timing models written for the hand-off agree with flat timing
within 2.0 ps over the partition's 24 arcs and 6.0 ps over the top's
28 (`make check-views`, bound 20 ps), and `make handoff` writes the
hand-off of release 1.2 (run 072).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `partition/`, `top/`, and `common/` wrappers for SRAMs, clock gates, clock muxes and synchronizers |
| `tb/` | the top-level testbench |
| `model/` | the bit-exact reference model and the test-case generator |
| `tests/` | generated test cases (`cases/`), unit benches (`unit/`), model tests (`model/`) |
| `constraints/` | SDC for each level and mode (func, shift, capture) |
| `flow/` | one Tcl script per flow stage, the scan scripts and the make includes; release 1.1's ECO stages (`eco_*`, `eco.mk`) stay outside the build |
| `tools/` | everything specific to the synthesis, place-and-route, simulation and equivalence tools, with their versions |
| `signoff/` | sign-off configuration for each level, the locked limits and the pending list |
| `designs/` | design descriptions that the sign-off command reads; `mudstone_ldc_eco.json` is release 1.1's |
| `eco/` | release 1.1's RTL and testbench patches, which the tree's RTL now holds; with the ECO's scripts they run as they stand at commit b196e27 |
| `scripts/` | the project's own checks (floorplan, chains, IR on the merged grid, TopMetal2 spacing, antennas, scan shift, reset, hold area, insertion delay, flat timing, timing models), the hand-off and integration figure scripts, and the CI driver |
| `doc/` | specification, interface, plan, integration notes, design review, verification plan, release notes |
| `runs/` | the run table and the records of deciding runs |

## Building and testing

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, OpenSTA,
KLayout, Verilator, Yosys, Python 3 with NumPy, and the four tools named
in `tools/README.rst`. The sign-off command `signoff` is the project's
sign-off and must be installed; only its SIGNOFF PASS counts as signed
off.

The test command is `make ci`, which `.ci/run` calls. At both levels it
runs the lock, design, bench, mutation and coverage checks of the
sign-off command, the reference model's tests and the unit benches (`make unit`).
Beside them it runs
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
runs the project's own checks on them (unit benches, floorplan, chains,
`make checks`, `make equiv`, the merged IR drop at workload and at shift power, the
TopMetal2 spacing and the antennas of the top's GDS). Then it runs every sign-off configuration whole, one
at a time: the partition, the top and the shift-power configuration of
each. It prints each configuration's verdict and fails unless every one
says SIGNOFF PASS, so a SIGNOFF OPEN fails it too. From a clean checkout
it took 5 hours 35 minutes on this machine for release 1.0 (run 040);
it has not been run as one command on release 1.2, whose steps ran one
by one (runs 063, 064 and 067 to 071).

Release 1.1's ECO (`make eco-source eco-synth eco`, its checks, proof
and hand-off) is no longer part of the build or CI. Its patches in
`eco/` are already in the tree's RTL, so they no longer apply; its
make include `flow/eco.mk`, stage scripts `flow/eco_*`, design file and
sign-off configurations run as they stand at commit b196e27.

Other targets: `make flow` (both levels to GDS), `make checks` (the
project's own checks on the final layouts), `make handoff
HANDOFF_RUN=NNN` (each level's DEF, GDS, LEF, Liberty and SPEF at every
corner, netlist, SDC by mode, scan chain table and IR reports, with a
manifest; see `doc/integration.rst`), `make check-views` (each
level's timing models against its own flat timing), `make check-antenna`
(antennas of the top's GDS with the diode judged layer by layer, about
35 minutes, which the kit's deck and the sign-off command do not judge
so), `make
integration-figures` (pins by edge and insertion delay by corner for the
integration notes), `make partition` and `make top`
(flow through placement),
`make cases` (regenerate the test cases from the model), `make rebuild`
(every result again from the committed files). Build results go to
`build/`.
