Run 050: the block's shift configuration at the release bars
============================================================

``signoff run signoff/mudstone_ldc.shift.toml --release -j 8`` in the
main checkout at commit d460cf1, right after run 049, on the top of run
028 with the partition of run 027. Its power and IR drop come from the
testbench's shift run, with each partition counted at its own shift
power (13.53 mW). It started at 04:14 and ended at 04:49, 35 minutes.
Beside it ran single-threaded layout trials of release 1.1 (run 051),
pinned to one core. No ``--record``.

Verdict: **SIGNOFF PASS**, 31 checks. The report's lines::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  placement    3 of 3 items passed, 18 s
   PASS  structure    7 of 7 items passed, 41 s
   PASS  antenna      1 of 1 items passed, 50 s
   PASS  grid         7 of 7 items passed, 56 s
   PASS  bench        14 of 14 items passed, 78 s
   PASS  crossings    9 of 9 items passed, 121 s
   PASS  equiv        6 of 6 items passed, 145 s
   PASS  parasitics   3 of 3 items passed, 174 s
   PASS  electrical   28 of 28 items passed, 174 s
   PASS  corners      15 of 15 items passed, 176 s
   PASS  slack        72 of 72 items passed, 177 s
   PASS  coverage     3 of 3 items passed, 198 s
   PASS  clocks       18 of 18 items passed, 528 s
   PASS  exceptions   3 of 3 items passed, 528 s
   PASS  constrained  26 of 26 items passed, 528 s
   PASS  sdc          34 of 34 items passed, 539 s
   PASS  lvs          12 of 12 items passed, 845 s
   PASS  routing      6 of 6 items passed, 1256 s
   PASS  macros       15 of 15 items passed, 1256 s
   PASS  power        5 of 5 items passed, 1283 s
   PASS  rtl          7 of 7 items passed, 1370 s
   PASS  ir           2 of 2 items passed, 1609 s
   PASS  drc          3 of 3 items passed, 1631 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  gatesim      18 of 18 items passed, 1826 s
   PASS  mutants      2 of 2 items passed, 2110 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mudstone_ldc-shift: 31 passed; not applicable: frozen, rebuilt, faults

Figures: 77.64 mW in shift with the partitions stated and 0.052% drop,
the figures of run 046; the detector goal 1.9993 against at least 1.998;
bench 26.8 s; every other figure as in run 048.

With this run all four configurations of release 1.0 give SIGNOFF PASS
at the release bars at one commit, d460cf1.
