Run 045: the partition's shift configuration at the release bars
================================================================

``signoff run signoff/ldc_partition.shift.toml --release -j 8`` in the
main checkout at commit 3e6cc46, on the final layout of run 027, alone
on the machine. It started at 18:24 and ended at 18:58, 34 minutes. The
configuration is the partition's, with the power and IR drop taken from
the scan-shift activity; its other checks are those of run 042.

Verdict: **SIGNOFF PASS**. The report's lines::

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    7 of 7 items passed, 20 s
   PASS  placement    3 of 3 items passed, 40 s
   PASS  bench        11 of 11 items passed, 41 s
   PASS  grid         7 of 7 items passed, 53 s
   PASS  antenna      1 of 1 items passed, 58 s
   PASS  crossings    5 of 5 items passed, 79 s
   PASS  equiv        6 of 6 items passed, 91 s
   PASS  coverage     3 of 3 items passed, 115 s
   PASS  macros       7 of 7 items passed, 127 s
   PASS  parasitics   3 of 3 items passed, 206 s
   PASS  electrical   28 of 28 items passed, 207 s
   PASS  corners      15 of 15 items passed, 208 s
   PASS  slack        63 of 63 items passed, 241 s
   PASS  constrained  26 of 26 items passed, 562 s
   PASS  clocks       15 of 15 items passed, 562 s
   PASS  exceptions   3 of 3 items passed, 563 s
   PASS  sdc          29 of 29 items passed, 563 s
   PASS  power        3 of 3 items passed, 598 s
   PASS  lvs          10 of 10 items passed, 648 s
   PASS  routing      6 of 6 items passed, 660 s
   PASS  ir           2 of 2 items passed, 765 s
   PASS  drc          3 of 3 items passed, 966 s
   PASS  rtl          7 of 7 items passed, 1129 s
   PASS  gatesim      16 of 16 items passed, 2012 s
   PASS  mutants      2 of 2 items passed, 2048 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ldc_partition-shift: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures (``report.json``): 13.53 mW in shift with 0.006% drop; setup
at slow +0.649 / +2.913 / +0.420 ns (func, shift, capture), hold
+0.042 ns; bench 20.5 s; mutants 27 of 30 and 16 of 20; 0 DRC and router
violations; the kit's extra DRC rules left out as at any release of over
10,000 cells. Every figure lies within the record's bounds (``record``
17 of 17).
