Run 047: the partition at the release bars, detector goal corrected
===================================================================

``signoff run signoff/ldc_partition.toml --release -j 8`` in the main
checkout at commit d460cf1, the commit that carries the corrected limit
of the top's detector goal, on the partition of run 027, which ``make
flow`` rebuilds (this commit changes none of the flow's inputs). It
started at 02:15 and ended at 03:00, 45 minutes. Beside it ran only a
single-threaded layout trial pinned to one core (the release 1.1 ECO,
run 051) after its bench check, and a single-threaded testbench build
and runs on another core. No ``--record``.

Verdict: **SIGNOFF PASS**, 30 checks. The report's lines::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    7 of 7 items passed, 40 s
   PASS  bench        11 of 11 items passed, 48 s
   PASS  placement    3 of 3 items passed, 49 s
   PASS  grid         7 of 7 items passed, 70 s
   PASS  antenna      1 of 1 items passed, 76 s
   PASS  crossings    5 of 5 items passed, 90 s
   PASS  macros       7 of 7 items passed, 136 s
   PASS  equiv        6 of 6 items passed, 140 s
   PASS  coverage     3 of 3 items passed, 157 s
   PASS  parasitics   3 of 3 items passed, 193 s
   PASS  electrical   28 of 28 items passed, 196 s
   PASS  corners      15 of 15 items passed, 197 s
   PASS  slack        63 of 63 items passed, 215 s
   PASS  drc          3 of 3 items passed, 1042 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  lvs          10 of 10 items passed, 1057 s
   PASS  routing      6 of 6 items passed, 1514 s
   PASS  exceptions   3 of 3 items passed, 1743 s
   PASS  constrained  26 of 26 items passed, 1743 s
   PASS  clocks       15 of 15 items passed, 1743 s
   PASS  sdc          29 of 29 items passed, 1743 s
   PASS  rtl          7 of 7 items passed, 1816 s
   PASS  gatesim      16 of 16 items passed, 2268 s
   PASS  mutants      2 of 2 items passed, 2431 s
   PASS  power        3 of 3 items passed, 2602 s
   PASS  ir           2 of 2 items passed, 2694 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ldc_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

The drc check leaves the kit's extra rules out at a release of over
10,000 cells, as in run 042; they ran and passed in the whole runs of
run 040 on the same GDS.

Figures (``report.json``): setup at slow +0.649 ns func, +2.913 ns
shift, +0.420 ns capture; hold +0.042 ns; 72.63 mW at the workload with
0.025% drop; bench 24.0 s (``rtl_simulation_s``); mutants 27 of 30 and
16 of 20 in control; lines 100% and branches 99.0%; 52,773 synthesized
cells; die 2.393 mm2; 0 DRC and router violations. These are the
figures of run 042, as the layout, bench and configuration are the
same.
