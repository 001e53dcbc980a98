Run 068: the partition at the release bars on the commit with the assertion mend
===============================================================================

``signoff run signoff/ldc_partition.toml --release -j 10`` at commit
af78a8c, on the partition of run 063, from 08:19 to 09:51 on
2026-12-27. Commit af78a8c holds the mend of run 067, which changes no
netlist (synthesis gives run 063's netlists byte for byte), so the
layout is run 063's. Beside it ran ``make check-views`` and, for its
last 50 minutes, a CI trial on a clean clone.

Verdict::

   SIGNOFF PASS ldc_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup at slow +0.503 (func), +3.969 (shift), +0.383 ns (capture);
       hold +0.057 ns (func and capture, fast)
   * - power, ir
     - 72.83 mW at the workload; drop 0.043% (VDD), 0.024% (VSS)
       against 1.0%
   * - bench, coverage, mutants
     - 12 of 12, the runs took 62 s; 100% of lines and 99.33% of
       branches; 28 of 30 and 17 of 20
   * - gatesim
     - 18 of 18, every run from three random starts and all ones
   * - equiv, rtl
     - 6 of 6, 7 of 7
   * - drc, lvs
     - clean (590 rules; the kit's extra rules are left out at a
       release of over 10,000 cells), clean
   * - record
     - 18 of 18 figures within 2% of ``runs/signoff.csv`` (run 064)

Every figure is run 065's. The run took 92 minutes, most of it in the
gate-level activity run of the workload and the gate-level runs of
gatesim.
