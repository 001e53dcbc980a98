Run 056: release 1.1's configuration at the release bars
========================================================

``signoff run signoff/mudstone_ldc.eco.toml --release -j 8`` in the main
checkout at commit d571d72, on the ECO's layout of run 054 (final DEF
``44e05bbcc3d4...``) with the partition of run 027, whose report of run
047 the level and LVS checks read. It started at 09:32 and ended at
10:11, 39 minutes. After its bench check, ``make eco-power`` (4 jobs)
and the strict antenna check on the ECO's GDS (2 jobs) ran beside it;
nothing else ran during the bench check.

Verdict: **SIGNOFF FAIL**, 31 checks passed; failed: equiv. The
report's lines::

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 5 s
   PASS  structure    7 of 7 items passed, 22 s
   PASS  antenna      1 of 1 items passed, 76 s
   PASS  placement    3 of 3 items passed, 88 s
   PASS  bench        14 of 14 items passed, 96 s
   PASS  crossings    9 of 9 items passed, 154 s
   PASS  grid         7 of 7 items passed, 192 s
   PASS  parasitics   3 of 3 items passed, 215 s
   PASS  electrical   28 of 28 items passed, 219 s
   PASS  corners      15 of 15 items passed, 222 s
   PASS  slack        72 of 72 items passed, 230 s
   ERROR equiv        5 of 6 items passed, 253 s
           error registers: 16 of 7646 registers' next states are undecided: u_fast9.g_unit[1].u_point.bright_half[14], ...
   PASS  frozen       4 of 4 items passed, 269 s
   PASS  coverage     3 of 3 items passed, 371 s
   PASS  exceptions   3 of 3 items passed, 580 s
   PASS  clocks       18 of 18 items passed, 580 s
   PASS  constrained  26 of 26 items passed, 581 s
   PASS  sdc          34 of 34 items passed, 592 s
   PASS  lvs          12 of 12 items passed, 925 s
   PASS  drc          3 of 3 items passed, 1228 s
   PASS  power        5 of 5 items passed, 1239 s
   PASS  rtl          7 of 7 items passed, 1290 s
   PASS  macros       15 of 15 items passed, 1300 s
   PASS  routing      6 of 6 items passed, 1434 s
   PASS  ir           2 of 2 items passed, 1484 s
   PASS  gatesim      18 of 18 items passed, 1954 s
   PASS  mutants      2 of 2 items passed, 2171 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL mudstone_ldc-eco (not signed off): 31 passed; failed: equiv; not applicable: rebuilt, faults

Figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Goals (10 of 10)
     - cells added 676 (at most 750), moved 0, resized 0, nets routed
       again 889 (at most 1,000); setup at slow +0.0931 / +2.0229 /
       +0.2968 ns in func, shift and capture (at least +0.05); detector
       1.9993 (at least 1.998), faces 0.412, die 11.975 mm2
   * - Hold
     - +0.0755 ns
   * - Power, IR drop
     - 326.72 mW at the workload, 0.181%
   * - Bench
     - 14 of 14 items, 30.9 s, 812,846 cycles
   * - Coverage
     - 99.868% of lines, 99.235% of branches
   * - Mutants
     - 26 of 30 and 20 of 20, the four survivors of release 1.0
   * - Gatesim
     - 18 of 18 on the patched synthesis and the ECO's netlist
   * - DRC
     - 590 rules, no marker; the kit's extra rules left out, as at any
       release of over 10,000 cells
   * - rtl
     - 7 of 7; 71 of 24,384 points rest on 64 random runs of 20,000
       cycles, with no difference

The one failure: equiv leaves the same 16 registers of
``u_fast9.g_unit[1].u_point`` undecided as in runs 053 and 054. At the
release bars an open item fails, so the ``tool:`` row in
``signoff/pending`` cannot hold it. The project's own proof passes
(run 054).
