Run 048: the block at the release bars, detector goal corrected
===============================================================

``signoff run signoff/mudstone_ldc.toml --release -j 8`` in the main
checkout at commit d460cf1, right after run 047, whose partition report
the level check reads, on the final layouts (the top of run 028 with the
partition of run 027). It started at 03:00 and ended at 03:36, 36
minutes. Beside it ran only single-threaded layout trials pinned to one
or two cores (run 051). No ``--record``.

Commit d460cf1 differs from 3e6cc46, where run 044 failed on the
detector goal alone, in the top's locked limits (the goal at least
1.998), ``signoff/pending`` (the goal's row removed) and documents. The
design, bench, constraints, flow and layouts are the same.

Verdict: **SIGNOFF PASS**, 31 checks. The report's lines::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 5 s
   PASS  placement    3 of 3 items passed, 20 s
   PASS  structure    7 of 7 items passed, 20 s
   PASS  antenna      1 of 1 items passed, 53 s
   PASS  grid         7 of 7 items passed, 68 s
   PASS  bench        14 of 14 items passed, 80 s
   PASS  equiv        6 of 6 items passed, 126 s
   PASS  crossings    9 of 9 items passed, 130 s
   PASS  parasitics   3 of 3 items passed, 165 s
   PASS  electrical   28 of 28 items passed, 169 s
   PASS  corners      15 of 15 items passed, 170 s
   PASS  slack        72 of 72 items passed, 173 s
   PASS  coverage     3 of 3 items passed, 185 s
   PASS  clocks       18 of 18 items passed, 304 s
   PASS  constrained  26 of 26 items passed, 304 s
   PASS  sdc          34 of 34 items passed, 309 s
   PASS  exceptions   3 of 3 items passed, 309 s
   PASS  macros       15 of 15 items passed, 455 s
   PASS  routing      6 of 6 items passed, 679 s
   PASS  lvs          12 of 12 items passed, 1276 s
   PASS  power        5 of 5 items passed, 1301 s
   PASS  rtl          7 of 7 items passed, 1341 s
   PASS  drc          3 of 3 items passed, 1396 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  ir           2 of 2 items passed, 1474 s
   PASS  gatesim      18 of 18 items passed, 1968 s
   PASS  mutants      2 of 2 items passed, 2160 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mudstone_ldc: 31 passed; not applicable: frozen, rebuilt, faults

The goals check now passes three of three: the detector reads 1.9993
pixels per cycle against at least 1.998, the face pixels 0.412 against
0.4, and the die 11.975 mm2 against 12.0. The drc check leaves the kit's
extra rules out, as in run 044.

Figures (``report.json``): setup at slow +0.108 ns func, +2.026 ns
shift, +0.342 ns capture; hold +0.075 ns; 326.44 mW with the partitions
stated and 0.181% drop; bench 24.7 s; mutants 26 of 30 and 20 of 20 in
control; lines 99.9% and branches 99.2%; 30,382 synthesized cells at the
top; 0 DRC and router violations; record 18 of 18.
