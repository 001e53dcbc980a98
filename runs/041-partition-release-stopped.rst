Run 041: the partition at the release bars, stopped in its last check
=====================================================================

``signoff run signoff/ldc_partition.toml --release -j 8`` on the final
layouts (those of run 027, which run 040 rebuilt byte for byte), at
commit 4a62d3e and without ``--record``: a release compares its figures
with the record and may not write it, and the command refuses the two
together. At the release bars nothing may be open, and the kit's extra
DRC rules are left out, as they are at a release of over 10,000 cells.

The run started at 11:46, while run 040 ran its project checks, and was
expected to end before run 040's first whole sign-off run. Run 040's
checks ended at 12:27 and its partition run started, so two whole runs
shared the machine. Run 041 was stopped by hand at 12:36, after 50
minutes, in its gate-level simulations, its last check, and run 040's
partition run was kept. Every check that had ended had passed::

   PASS  bench        11 of 11 items passed, 77 s
   PASS  coverage     3 of 3 items passed, 192 s
   PASS  slack        63 of 63 items passed, 522 s
   PASS  lvs          10 of 10 items passed, 714 s
   PASS  routing      6 of 6 items passed, 942 s
   PASS  drc          3 of 3 items passed, 1145 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  rtl          7 of 7 items passed, 1469 s
   PASS  power        3 of 3 items passed, 2652 s
   PASS  ir           2 of 2 items passed, 2774 s
   PASS  mutants      2 of 2 items passed, 2970 s

Passed: lock, design, size, structure, bench, placement, grid, antenna,
crossings, equiv, coverage, macros, parasitics, electrical, corners,
slack, lvs, routing, exceptions, constrained, clocks, sdc, drc, rtl,
power, ir and mutants (27). Not applicable: frozen and rebuilt. Not
finished: gatesim. The run gave no verdict, so the partition has no
release run yet. The gate-level simulations pass at the partition in
the whole runs 033 and 040 (16 of 16), which use the same bench and
netlists.

Command: ``signoff run signoff/ldc_partition.toml --release -j 8``.
