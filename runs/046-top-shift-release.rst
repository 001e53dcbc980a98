Run 046: the block's shift configuration at the release bars
============================================================

``signoff run signoff/mudstone_ldc.shift.toml --release -j 8`` in the
main checkout at commit 3e6cc46, on the final layouts of runs 028 and
027, alone on the machine. It started at 19:10 and ended at 19:40, 31
minutes. The configuration is the block's, with the power and IR drop
taken from the scan-shift activity and the partitions stated at their
shift power; its other checks are those of run 044.

Verdict: **SIGNOFF FAIL**, on the locked detector goal alone, as in run
044. The report's lines::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 5 s
   PASS  structure    7 of 7 items passed, 21 s
   PASS  placement    3 of 3 items passed, 54 s
   PASS  bench        14 of 14 items passed, 70 s
   PASS  antenna      1 of 1 items passed, 73 s
   PASS  grid         7 of 7 items passed, 88 s
   PASS  crossings    9 of 9 items passed, 124 s
   PASS  equiv        6 of 6 items passed, 130 s
   PASS  parasitics   3 of 3 items passed, 168 s
   PASS  electrical   28 of 28 items passed, 169 s
   PASS  corners      15 of 15 items passed, 170 s
   PASS  slack        72 of 72 items passed, 171 s
   PASS  coverage     3 of 3 items passed, 180 s
   PASS  constrained  26 of 26 items passed, 484 s
   PASS  clocks       18 of 18 items passed, 485 s
   PASS  exceptions   3 of 3 items passed, 486 s
   PASS  sdc          34 of 34 items passed, 489 s
   PASS  macros       15 of 15 items passed, 572 s
   PASS  lvs          12 of 12 items passed, 821 s
   PASS  power        5 of 5 items passed, 950 s
   PASS  routing      6 of 6 items passed, 1016 s
   PASS  rtl          7 of 7 items passed, 1140 s
   PASS  ir           2 of 2 items passed, 1219 s
   PASS  drc          3 of 3 items passed, 1433 s
   PASS  gatesim      18 of 18 items passed, 1624 s
   PASS  mutants      2 of 2 items passed, 1857 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  goals        2 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL mudstone_ldc-shift (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults

Figures (``report.json``): 77.64 mW in shift with the partitions stated
and 0.052% drop; setup at slow +0.108 / +2.026 / +0.342 ns (func, shift,
capture), hold +0.075 ns; bench 24.2 s; ``bench_fast9_px_per_cycle``
1.9993; mutants 26 of 30 and 20 of 20; 0 DRC and router violations; the
kit's extra DRC rules left out as at any release of over 10,000 cells,
and the partition a black box judged by its own report. Every figure
lies within the record's bounds (``record`` 18 of 18).
