Run 049: the partition's shift configuration at the release bars
================================================================

``signoff run signoff/ldc_partition.shift.toml --release -j 8`` in the
main checkout at commit d460cf1, right after run 048, on the partition
of run 027. Its power and IR drop come from the testbench's shift run.
It started at 03:36 and ended at 04:14, 38 minutes. Beside it ran
single-threaded layout trials and a single-threaded synthesis of the
release 1.1 copy (run 051), each pinned to one core. No ``--record``.

Verdict: **SIGNOFF PASS**, 30 checks. The report's lines::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  bench        11 of 11 items passed, 30 s
   PASS  structure    7 of 7 items passed, 45 s
   PASS  placement    3 of 3 items passed, 51 s
   PASS  grid         7 of 7 items passed, 79 s
   PASS  antenna      1 of 1 items passed, 82 s
   PASS  equiv        6 of 6 items passed, 113 s
   PASS  crossings    5 of 5 items passed, 114 s
   PASS  macros       7 of 7 items passed, 135 s
   PASS  coverage     3 of 3 items passed, 152 s
   PASS  parasitics   3 of 3 items passed, 205 s
   PASS  electrical   28 of 28 items passed, 218 s
   PASS  corners      15 of 15 items passed, 225 s
   PASS  slack        63 of 63 items passed, 230 s
   PASS  exceptions   3 of 3 items passed, 456 s
   PASS  constrained  26 of 26 items passed, 456 s
   PASS  clocks       15 of 15 items passed, 456 s
   PASS  sdc          29 of 29 items passed, 456 s
   PASS  drc          3 of 3 items passed, 1068 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  routing      6 of 6 items passed, 1147 s
   PASS  lvs          10 of 10 items passed, 1246 s
   PASS  power        3 of 3 items passed, 1735 s
   PASS  rtl          7 of 7 items passed, 1773 s
   PASS  ir           2 of 2 items passed, 1867 s
   PASS  gatesim      16 of 16 items passed, 2154 s
   PASS  mutants      2 of 2 items passed, 2270 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ldc_partition-shift: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures: 13.53 mW in shift with 0.006% drop, the figures of run 045;
bench 25.7 s; every other figure as in run 047.
