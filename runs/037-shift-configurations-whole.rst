Runs 037 to 039: the shift configurations run whole
===================================================

Each level has a second sign-off configuration whose power and IR
checks take the testbench's shift run in shift mode (the partition's
own shift power stated at the top). Until now only their power and IR
checks had been run (run 031). Both were run whole, at 8 jobs and with
``--record``, on the final layouts and the testbench of runs 033 and
034.

Partition, ``signoff/ldc_partition.shift.toml`` (run 037, commit
a038fa1, 40 minutes)::

   PASS  lvs          10 of 10 items passed, 688 s
   PASS  power        3 of 3 items passed, 1562 s
   PASS  drc          3 of 3 items passed, 2028 s
   PASS  ir           2 of 2 items passed, 2028 s
   PASS  gatesim      16 of 16 items passed, 2398 s
   PASS  mutants      2 of 2 items passed, 2413 s
   SIGNOFF PASS ldc_partition-shift: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Shift power is 13.53 mW (clock at 50 ns, typical corner), and the drop
0.0054% on VDD and 0.006% on VSS against 1%, the same as in run 031.

Top, ``signoff/mudstone_ldc.shift.toml`` (run 038, commit ba00225, 49
minutes)::

   PASS  power        5 of 5 items passed, 833 s
   PASS  ir           2 of 2 items passed, 1008 s
   PASS  gatesim      18 of 18 items passed, 2125 s
   PASS  mutants      2 of 2 items passed, 2348 s
   PASS  drc          3 of 3 items passed, 2942 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  goals        2 of 3 items passed, 0 s
           fail bench_fast9_px_per_cycle: 1.9993 (at least 2)
   SIGNOFF FAIL mudstone_ldc-shift (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, faults, record

Every check passes: 77.64 mW in shift with the partitions at 13.53 mW,
and 0.052% drop on VDD and 0.048% on VSS against 0.6%. The goals check
fails on the detector goal, the same miss as in run 034, because the
pending row named ``mudstone_ldc``, and this configuration's name is
``mudstone_ldc-shift``. The row is now keyed ``mudstone_ldc*``, and a
run of the goals check on the shift configuration shows the goal open
under it.

The top's shift configuration was then run whole again at commit
34c80f1 with the row keyed so (run 039, 56 minutes)::

   PASS  drc          3 of 3 items passed, 3354 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        2 of 3 items passed, 0 s
   SIGNOFF OPEN mudstone_ldc-shift (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record
