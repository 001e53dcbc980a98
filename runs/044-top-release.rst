Run 044: the block at the release bars
======================================

``signoff run signoff/mudstone_ldc.toml --release -j 8`` in the main
checkout at commit 3e6cc46, on the final layouts (the top of run 028
with the partition of run 027, which run 040 rebuilt byte for byte from
a clean checkout of 4a62d3e; the design, bench, constraints, flow and
configurations are unchanged between the two commits), alone on the
machine. It started at 17:32, right after run 042, whose partition
report the level check reads, and ended at 18:08, 36 minutes. No
``--record``: a release compares its figures with ``runs/signoff.csv``
and may not rewrite it.

Verdict: **SIGNOFF FAIL**, on the locked detector goal alone. At the
release bars nothing may be open, so the row in ``signoff/pending`` that
keeps the goal open in the whole runs does not apply. The report's
lines::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    7 of 7 items passed, 23 s
   PASS  bench        14 of 14 items passed, 86 s
   PASS  placement    3 of 3 items passed, 114 s
   PASS  crossings    9 of 9 items passed, 142 s
   PASS  equiv        6 of 6 items passed, 156 s
   PASS  grid         7 of 7 items passed, 172 s
   PASS  antenna      1 of 1 items passed, 182 s
   PASS  parasitics   3 of 3 items passed, 204 s
   PASS  electrical   28 of 28 items passed, 210 s
   PASS  corners      15 of 15 items passed, 212 s
   PASS  slack        72 of 72 items passed, 213 s
   PASS  coverage     3 of 3 items passed, 228 s
   PASS  drc          3 of 3 items passed, 1174 s
   PASS  macros       15 of 15 items passed, 1428 s
   PASS  lvs          12 of 12 items passed, 1434 s
   PASS  rtl          7 of 7 items passed, 1534 s
   PASS  clocks       18 of 18 items passed, 1595 s
   PASS  constrained  26 of 26 items passed, 1595 s
   PASS  exceptions   3 of 3 items passed, 1596 s
   PASS  sdc          34 of 34 items passed, 1596 s
   PASS  routing      6 of 6 items passed, 1643 s
   PASS  power        5 of 5 items passed, 1676 s
   PASS  ir           2 of 2 items passed, 1798 s
   PASS  gatesim      18 of 18 items passed, 2032 s
   PASS  mutants      2 of 2 items passed, 2155 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  goals        2 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
           fail bench_fast9_px_per_cycle: 1.9993 (at least 2) [open: the fast9rate run reads 1.9993 ...]
   SIGNOFF FAIL mudstone_ldc (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults

The drc check notes that the kit's extra rules were not run, as at any
release of over 10,000 cells; they ran in the whole runs of run 040 on
the same GDS and passed there. The partition is a black box to drc and
lvs here, judged by its own report, that of run 042.

Figures (``report.json``): setup at slow +0.108 ns func, +2.026 ns
shift, +0.342 ns capture; hold +0.075 ns; 326.44 mW at the workload with
the partitions stated, 0.181% drop; bench 30.9 s (``rtl_simulation_s``);
``bench_fast9_px_per_cycle`` 1.9993 and ``bench_face_px_per_cycle``
0.412; mutants 26 of 30 and 20 of 20 in control, lines 99.9% and
branches 99.2%; 30,382 synthesized cells; die 11.975 mm2; 0 DRC and
router violations. Every figure lies within the record's bounds
(``record`` 18 of 18).

The four surviving mutants drawn over all modules are those of run 040
(``cam_fill.sv:209``, ``ldc_error_counter.sv:15``,
``ldc_sram_512x64.sv:21``, ``ldc_sync.sv:13``); *Mudstone-LDC
verification* gives the argument for each: three change no output at
the ports, and the LONG_FRAMES counter without saturation shows only at
the 256th long frame.
