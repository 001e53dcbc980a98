Run 042: the partition at the release bars
==========================================

``signoff run signoff/ldc_partition.toml --release -j 8`` in the main
checkout at commit 3e6cc46, on the final layouts (those of run 027,
which run 040 rebuilt byte for byte from a clean checkout of 4a62d3e;
the design, bench, constraints, flow and sign-off configurations are
unchanged between the two commits). It started at 16:43 and ended at
17:32, 49 minutes, alone on the machine apart from run 043's
scratch bench (two builds of about 20 s and two runs of 4 s). At the release bars nothing may be open; the
command compares its figures with ``runs/signoff.csv`` and may not
rewrite it, so ``--record`` is not given.

Verdict: **SIGNOFF PASS**. The report's lines::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    7 of 7 items passed, 32 s
   PASS  bench        11 of 11 items passed, 36 s
   PASS  placement    3 of 3 items passed, 61 s
   PASS  grid         7 of 7 items passed, 86 s
   PASS  equiv        6 of 6 items passed, 110 s
   PASS  antenna      1 of 1 items passed, 117 s
   PASS  crossings    5 of 5 items passed, 119 s
   PASS  macros       7 of 7 items passed, 120 s
   PASS  coverage     3 of 3 items passed, 125 s
   PASS  parasitics   3 of 3 items passed, 170 s
   PASS  electrical   28 of 28 items passed, 172 s
   PASS  corners      15 of 15 items passed, 173 s
   PASS  slack        63 of 63 items passed, 174 s
   PASS  exceptions   3 of 3 items passed, 298 s
   PASS  constrained  26 of 26 items passed, 299 s
   PASS  clocks       15 of 15 items passed, 300 s
   PASS  sdc          29 of 29 items passed, 303 s
   PASS  lvs          10 of 10 items passed, 584 s
   PASS  drc          3 of 3 items passed, 941 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  routing      6 of 6 items passed, 1089 s
   PASS  rtl          7 of 7 items passed, 1200 s
   PASS  gatesim      16 of 16 items passed, 2503 s
   PASS  power        3 of 3 items passed, 2562 s
   PASS  mutants      2 of 2 items passed, 2574 s
   PASS  ir           2 of 2 items passed, 2658 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ldc_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

The kit's extra DRC rules, which the command leaves out at a release of
over 10,000 cells, ran in the whole runs of run 040 on the same GDS and
passed there. Density is not checked in either kind of run.

Figures (``report.json``): setup at slow +0.649 ns func, +2.913 ns
shift, +0.420 ns capture; hold +0.042 ns; 72.63 mW at the workload with
0.025% drop; bench 25.9 s (``rtl_simulation_s``), mutants 27 of 30 and
16 of 20 in control, lines 100% and branches 99.0%; 52,773 synthesized
cells; die 2.393 mm2; 0 DRC and router violations. Every figure lies
within the record's bounds (``record`` 17 of 17).
