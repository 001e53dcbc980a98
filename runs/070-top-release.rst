Run 070: the top at the release bars on the commit with the assertion mend
=========================================================================

``signoff run signoff/mudstone_ldc.toml --release -j 10`` at commit
af78a8c, on the top of run 063, from 10:55 to 11:38 on 2026-12-27,
alone on the machine. Runs 068 and 069 had left the partition's PASS
in ``build/signoff/ldc_partition`` and ``build/signoff/ldc_partition-shift``;
the levels check read the latter.

Verdict::

   SIGNOFF PASS mudstone_ldc: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup at slow +0.137 (func), +1.973 (shift), +0.310 ns
       (capture); hold +0.071 ns
   * - power, ir
     - 327.31 mW at the workload with the partitions stated; drop
       0.179% (VDD), 0.118% (VSS) against 0.6%
   * - goals
     - face pixels per cycle 0.41 (at least 0.4), detector 2.0007 (at
       least 1.998), die 11.975 mm2 (at most 12.0)
   * - bench, coverage, mutants
     - 15 of 15, the runs took 78 s; 99.87% of lines and 99.42% of
       branches; 26 of 30 and 20 of 20
   * - gatesim
     - 20 of 20
   * - equiv, rtl
     - 6 of 6, 7 of 7
   * - drc, lvs
     - clean (590 rules; the kit's extra rules are left out at a
       release of over 10,000 cells), clean
   * - levels
     - the partition's run says PASS (run 069)
   * - record
     - 19 of 19 figures within 2% of ``runs/signoff.csv`` (run 064)

Every figure is run 066's. The run took 43 minutes.
