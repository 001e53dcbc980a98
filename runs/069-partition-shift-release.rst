Run 069: the partition's shift configuration at the release bars
================================================================

``signoff run signoff/ldc_partition.shift.toml --release -j 10`` at
commit af78a8c, on the partition of run 063, from 09:54 to 10:53 on
2026-12-27, with nothing else running beside it. The configuration is
the partition's with the power and IR drop of scan shift, in which
partition 0 shifts on phase 0.

Verdict::

   SIGNOFF PASS ldc_partition-shift: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup at slow +0.503 (func), +3.969 (shift), +0.383 ns (capture);
       hold +0.057 ns (func and capture, fast)
   * - power, ir
     - 13.90 mW in shift (``test=shift``, 50 ns shift cycle); drop
       0.0067% (VDD), 0.0057% (VSS) against 1.0%
   * - bench, coverage, mutants
     - 12 of 12, the runs took 69 s; 100% of lines and 99.33% of
       branches; 28 of 30 and 17 of 20
   * - gatesim
     - 18 of 18
   * - drc, lvs
     - clean, clean
   * - record
     - 18 of 18 figures within 2% of ``runs/signoff.csv`` (run 064)

The shift power and IR drop are those of run 064's ``--record`` and
``--only ir`` runs. The run took 59 minutes.
