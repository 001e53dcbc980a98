Run 040: ``make signoff`` from a clean checkout
===============================================

``make signoff`` ran once, as one command, in a fresh clone of commit
4a62d3e with an empty build folder, at the flow's fixed 8 threads and
with no other work on the machine except run 041 (11:46 to 12:36). It
started at 10:39 and ended at 16:14, 5 hours 35 minutes in all.

Rebuild
-------

``make clean`` and ``make flow`` rebuilt both levels from the committed
files in 9 minutes. The final DEF and GDS of both levels are byte for
byte those of runs 027 (partition) and 028 (top), which every earlier
whole run and the hand-off of run 035 used (SHA-1 of the final DEF
78552f41 and 56bd4375, of the GDS b1662dd4 and 95aa31a5).

Project checks
--------------

Every project check passed, on the rebuilt layouts (log excerpts)::

   PASS utilization: 63.4% on the final layout (1094542 um2 of cells over 1725404 um2 of rows), target 63 +/- 1
   PASS utilization: 62.6% on the final layout (899932 um2 of cells over 1437538 um2 of rows), target 63 +/- 1
   PASS outline/aspect: 4.80 x 2.49 mm, 1.92:1, target 1.9:1 to 2.1:1
   PASS partitions/channels: channels 10.0 10.0 10.0 um, plan 10.0, at most 30.0
   chains: PASS   (both levels)
   scan sim block: PASS, 218240 bits compared at scan_out
   reset check ldc_partition-rtl / -netlist, mudstone_ldc-rtl / -netlist: PASS
   hold buffers mudstone_ldc final: 796 buffers, 8441 um2 of 903604 um2 cell area, 0.93%, limit 2.0%: PASS
   insertion delay slow: 43676 sinks, max 3.421 ns, skew 0.842 ns, limit 5.1 ns: PASS
   flat timing func slow: setup 0.107 ns (total 0.000), hold 0.152 ns (total 0.000): PASS
   flat timing capture fast: setup 3.209 ns (total 0.000), hold 0.040 ns (total 0.000): PASS
   VDD: worst drop 5.47 mV, 0.456% of 1.2 V (limit 1.6%), at u_part0/_046405_ (580.9, 1172.1) ok
   mudstone_ldc: 68 TopMetal2 shapes, 66 wide parts, 0 places closer than 5 um beside a line wider than 5 um over more than 50 um
   Antenna, diode judged layer by layer: no markers, PASS

``make equiv`` proved both final netlists equal to the RTL. The
workload power runs that feed the merged grid (``make power-func``)
took 40 minutes for the partition and 20 for the top, most of it the
workload simulation for activity, and the antenna check of the top's
GDS 34 minutes.

Whole sign-off runs
-------------------

The four configurations then ran whole, one at a time, at 8 jobs and
without ``--record``. The partition's run shared the machine with the
last 9 minutes of run 041 (see that record).

``signoff/ldc_partition.toml`` (53 minutes)::

   PASS  lvs          10 of 10 items passed, 1246 s
   PASS  power        3 of 3 items passed, 2811 s
   PASS  drc          3 of 3 items passed, 2880 s
   PASS  ir           2 of 2 items passed, 2928 s
   PASS  rtl          7 of 7 items passed, 3157 s
   PASS  mutants      2 of 2 items passed, 3170 s
   PASS  gatesim      16 of 16 items passed, 3180 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ldc_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff/mudstone_ldc.toml`` (60 minutes)::

   PASS  lvs          12 of 12 items passed, 1959 s
   PASS  power        5 of 5 items passed, 2171 s
   PASS  ir           2 of 2 items passed, 2384 s
   PASS  gatesim      18 of 18 items passed, 2810 s
   PASS  mutants      2 of 2 items passed, 2942 s
   PASS  drc          3 of 3 items passed, 3444 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        2 of 3 items passed, 0 s
           fail bench_fast9_px_per_cycle: 1.9993 (at least 2) [open: ...]
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN mudstone_ldc (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults

``signoff/ldc_partition.shift.toml`` (50 minutes)::

   PASS  lvs          10 of 10 items passed, 743 s
   PASS  power        3 of 3 items passed, 2064 s
   PASS  ir           2 of 2 items passed, 2208 s
   PASS  drc          3 of 3 items passed, 2520 s
   PASS  mutants      2 of 2 items passed, 2761 s
   PASS  gatesim      16 of 16 items passed, 2981 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ldc_partition-shift: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff/mudstone_ldc.shift.toml`` (67 minutes)::

   PASS  power        5 of 5 items passed, 652 s
   PASS  lvs          12 of 12 items passed, 1529 s
   PASS  ir           2 of 2 items passed, 1666 s
   PASS  gatesim      18 of 18 items passed, 2255 s
   PASS  mutants      2 of 2 items passed, 2529 s
   PASS  drc          3 of 3 items passed, 3970 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        2 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN mudstone_ldc-shift (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults

Shift power is 13.53 mW at the partition with 0.006% drop, and 77.64 mW
at the top with the partitions stated and 0.052% drop. The merged grid
of both levels, fed only at the six taps a rail, then read at shift
power (``make ir-merged-shift``)::

   merged: 4 copies of ldc_partition placed flat in the top, 611689 instances, 285769 drawing power; top 23.524 mW, each partition 13.526 mW, together 77.628 mW
   VDD: worst drop 1.25 mV, 0.104% of 1.2 V (limit 1.6%), at input9691 (1.0, 2045.3) ok
   VSS: worst drop 1.16 mV, 0.096% of 1.2 V (limit 1.6%), at u_part0/bank_clock_11 (602.6, 1417.2) ok

The end of the log::

   ldc_partition: SIGNOFF PASS ldc_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   mudstone_ldc: SIGNOFF OPEN mudstone_ldc (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults
   ldc_partition.shift: SIGNOFF PASS ldc_partition-shift: 30 passed; not applicable: frozen, rebuilt, levels, faults
   mudstone_ldc.shift: SIGNOFF OPEN mudstone_ldc-shift (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults
   NOT SIGNED OFF: a check failed or a configuration did not say SIGNOFF PASS

The ``record`` check, which was not applicable in the earlier whole
runs because they wrote the record, compares every figure with
``runs/signoff.csv`` and passes at each level.

.. list-table:: Figures of run 040
   :header-rows: 1

   * - Figure
     - ldc_partition
     - mudstone_ldc
   * - Setup at slow, func / shift / capture
     - +0.649 / +2.913 / +0.420 ns
     - +0.108 / +2.026 / +0.342 ns
   * - Hold, worst (every mode and corner)
     - +0.042 ns
     - +0.075 ns
   * - Workload power, IR drop
     - 72.63 mW, 0.025%
     - 326.44 mW with the partitions stated, 0.181%
   * - Mutants, all / control
     - 27 of 30 / 16 of 20
     - 26 of 30 / 20 of 20
   * - Lines and branches covered
     - 100% and 99.04%
     - 99.87% and 99.23%
   * - Bench, ``rtl_simulation_s``, beside the run's other checks
     - 33.5 s
     - 39.2 s
   * - Synthesized cells
     - 52,773
     - 30,382
   * - Die
     - 2.393 mm2
     - 11.975 mm2
   * - ``bench_fast9_px_per_cycle``
     - (top only)
     - 1.9993 (goal at least 2.0)

These are the figures of runs 033 and 034 on the same layouts, with the
testbench of commit b5e5468, whose geometry run catches the blank-row
counter mutant (20 of 20 control mutants at the top, against 19 in run
034). The bench took 33.5 and 39.2 s against the target of 30 s under
load (listed), and the partition's bench ran while run 041's gate-level
simulations still ran.

Verdict: ``make signoff`` reports each configuration's verdict (PASS, OPEN, PASS, OPEN) and ends with NOT SIGNED OFF, failing only on the two top configurations. The partition is signed
off. The top is not: every check passes, and the locked detector goal
is open, listed in ``signoff/pending`` with its figure and cause.

Command: ``make signoff`` in a clone of commit 4a62d3e.
