Run 066: the top of release 1.2 at the release bars
===================================================

``signoff run signoff/mudstone_ldc.toml --release -j 8`` on the top of
run 063, after run 065 had left the partition's PASS in
``build/signoff/ldc_partition``, from 06:07 to 06:57 on 2026-12-27,
alone on the machine. The inputs of the run are those of commit 5fb3c05;
the commits after it change only documents and records.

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
     - 15 of 15, the runs took 61 s; 99.87% of lines and 99.42% of
       branches; 26 of 30 and 20 of 20
   * - gatesim
     - 20 of 20
   * - equiv, rtl
     - 6 of 6, 7 of 7; the score units that release 1.1's ECO left
       undecided are decided on a top synthesized from its RTL
   * - drc, lvs
     - clean (590 rules; the kit's extra rules are left out at a
       release of over 10,000 cells), clean
   * - levels
     - the partition's run says PASS (run 065)
   * - record
     - 19 of 19 figures within 2% of ``runs/signoff.csv`` (run 064)

Not run: the release runs of the two shift configurations, which take
about as long as the partition's (runs 064 hold their record and IR
drop runs).
