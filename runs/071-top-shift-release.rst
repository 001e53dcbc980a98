Run 071: the top's shift configuration at the release bars
==========================================================

``signoff run signoff/mudstone_ldc.shift.toml --release -j 10`` at
commit af78a8c, on the top of run 063, from 11:42 to 12:21 on
2026-12-27, alone on the machine. The configuration is the top's with
the power and IR drop of scan shift, the partitions stated at their
shift power.

Verdict::

   SIGNOFF PASS mudstone_ldc-shift: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup at slow +0.137 (func), +1.973 (shift), +0.310 ns
       (capture); hold +0.071 ns
   * - power, ir
     - 78.54 mW in shift (``test=shift``); drop 0.056% (VDD), 0.047%
       (VSS) against 0.6%
   * - goals
     - face pixels per cycle 0.41, detector 2.0007, die 11.975 mm2
   * - bench, coverage, mutants
     - 15 of 15, the runs took 70 s; 99.87% of lines and 99.42% of
       branches; 26 of 30 and 20 of 20
   * - gatesim, equiv, rtl
     - 20 of 20, 6 of 6, 7 of 7
   * - drc, lvs
     - clean, clean
   * - levels
     - the partition's shift run says PASS (run 069)
   * - record
     - 19 of 19 figures within 2% of ``runs/signoff.csv`` (run 064)

With this run all four configurations of release 1.2 give SIGNOFF PASS
at the release bars at commit af78a8c (runs 068 to 071). The run took
39 minutes.
