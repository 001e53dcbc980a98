Run 033: the partition's whole run on the repeatable GDS
========================================================

The partition's whole sign-off run was repeated at commit 9c5346a (8
jobs, ``--record``) on the layout of run 027, streamed again without
dates in its headers (run 032). Only the GDS file differs from run
027's inputs: the final DEF, the synthesized netlist, the constraints,
the RTL and the testbench are byte for byte the same. The run took 55
minutes, with the testbench helper's short runs beside it::

   PASS  lvs          10 of 10 items passed, 1147 s
   PASS  routing      6 of 6 items passed, 2398 s
   PASS  power        3 of 3 items passed, 2764 s
   PASS  drc          3 of 3 items passed, 2866 s
   PASS  rtl          7 of 7 items passed, 2912 s
   PASS  ir           2 of 2 items passed, 2940 s
   PASS  mutants      2 of 2 items passed, 3285 s
   PASS  gatesim      16 of 16 items passed, 3307 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS ldc_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

All 15 recorded figures are those of run 027 (``runs/signoff.csv`` is
unchanged): setup +0.420 ns and hold +0.042 ns at sign-off, 72.635 mW,
52,773 synthesized cells, a die of 2.393 mm2.
