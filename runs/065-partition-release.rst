Run 065: the partition of release 1.2 at the release bars
=========================================================

``signoff run signoff/ldc_partition.toml --release -j 8`` at commit
5fb3c05, on the partition of run 063, from 04:26 to 06:07 on 2026-12-27.
Beside it ran a CI trial of commit ef8a35d on a clean clone (22 of 22
steps, rebuilding both final DEFs byte for byte), the strict antenna
check, the merged IR drop and the shift configurations' ``--only ir``
runs, so the machine was loaded for most of it.

Verdict::

   SIGNOFF PASS ldc_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup at slow +0.503 (func), +3.969 (shift), +0.383 ns (capture);
       hold +0.057 ns (func, fast)
   * - power, ir
     - 72.83 mW at the workload; drop 0.043% (VDD), 0.024% (VSS)
       against 1.0%
   * - bench, coverage, mutants
     - 12 of 12, the runs took 68 s; 100% of lines and 99.33% of
       branches; 28 of 30 and 17 of 20
   * - gatesim
     - 18 of 18, every run from three random starts and all ones
   * - drc, lvs
     - clean (590 rules; the kit's extra rules are left out at a
       release of over 10,000 cells), clean
   * - record
     - 18 of 18 figures within 2% of ``runs/signoff.csv`` (run 064)

The run took 100 minutes, most of it in the gate-level activity run of
the workload (about 65 minutes of CPU) and the gate-level runs of the
workload in gatesim, each about as long.
