Run 034: the top's whole sign-off run, SIGNOFF OPEN
===================================================

The top of run 028 (4800 x 2494.80 um) with the partition of run 027
inside, both streamed without header dates, run whole at commit 8a3e03d
with 8 jobs and ``--record``, after the partition's whole run 033 had
passed on the same files. It took 61 minutes, the DRC decks 60 of them::

   PASS  slack        72 of 72 items passed, 217 s
   PASS  routing      6 of 6 items passed, 994 s
   PASS  rtl          7 of 7 items passed, 1206 s
   PASS  lvs          12 of 12 items passed, 1230 s
   PASS  power        5 of 5 items passed, 1998 s
   PASS  gatesim      18 of 18 items passed, 2207 s
   PASS  ir           2 of 2 items passed, 2260 s
   PASS  mutants      2 of 2 items passed, 2738 s
   PASS  drc          3 of 3 items passed, 3617 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        2 of 3 items passed, 0 s
           fail bench_fast9_px_per_cycle: 1.9993 (at least 2) [open: ...]
   SIGNOFF OPEN mudstone_ldc (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record

Every check passes, the top's DRC (862 rules, no marker) and LVS on its
final layout for the first time, and ``levels`` finds the partition's
run 033 passed on the same GDS and RTL. The one open item is the locked
detector goal, listed in ``signoff/pending`` with its cause, so the top
is not signed off.

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - Run 034
   * - Setup at slow, func / shift / capture
     - +0.108 / +2.026 / +0.342 ns
   * - Hold, worst (fast, every mode)
     - +0.075 ns
   * - Workload power with the partitions stated, IR drop
     - 326.4 mW, 0.181% on VDD and 0.136% on VSS (at most 0.6%)
   * - Mutants, all / control
     - 26 of 30 / 19 of 20
   * - Bench, ``rtl_simulation_s``
     - 32.5 s, beside the testbench runs of run 036
   * - ``bench_fast9_px_per_cycle``
     - 1.9993 (goal at least 2.0)
   * - Synthesized cells, all levels
     - 30,382 at the top, 241,400 with the partitions

The worst setup path at slow runs inside the detector
(``u_fast9.camera_a[1]`` to ``u_fast9.deferred[3]``), and the core
reset's recovery at the corner FIFO now has 0.724 ns. The run used the
testbench before the blank-row stall of run 036.
