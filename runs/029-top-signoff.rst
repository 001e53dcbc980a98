Run 029: whole sign-off run of the top on its final layout
==========================================================

The top of run 028 (two-pixel corner detector, 4800 x 2494.80 um) with
the partition of run 027 inside, at commit c8c3f52, run whole at 8 jobs
with ``--record``. The partition's own whole run (run 027) had given
SIGNOFF PASS on the same partition layout.

Every check that finished passed::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing 
   PASS  lock         2 of 2 items passed,
   PASS  design       14 of 14 items passed,
   PASS  size         2 of 2 items passed,
   PASS  structure    7 of 7 items passed,
   PASS  placement    3 of 3 items passed,
   PASS  bench        14 of 14 items passed,
   PASS  antenna      1 of 1 items passed,
   PASS  grid         7 of 7 items passed,
   PASS  crossings    9 of 9 items passed,
   PASS  equiv        6 of 6 items passed,
   PASS  parasitics   3 of 3 items passed,
   PASS  electrical   28 of 28 items passed,
   PASS  corners      15 of 15 items passed,
   PASS  slack        72 of 72 items passed,
   PASS  coverage     3 of 3 items passed,
   PASS  constrained  26 of 26 items passed,
   PASS  clocks       18 of 18 items passed,
   PASS  exceptions   3 of 3 items passed,
   PASS  sdc          34 of 34 items passed,
   PASS  macros       15 of 15 items passed,
   PASS  power        5 of 5 items passed,
   PASS  rtl          7 of 7 items passed,
   PASS  ir           2 of 2 items passed,
   PASS  routing      6 of 6 items passed,
   PASS  gatesim      18 of 18 items passed,
   PASS  mutants      2 of 2 items passed,

The DRC and LVS checks had not finished when this work landed: the
kit's DRC decks ran in six parts, and one of them (``extra3``) was still
running after 62 minutes, 103 minutes into the run. So the run has no
verdict, and ``levels``, ``goals`` and the record were not reached.
The partition's DRC and LVS pass in run 027; the top's DRC last passed
on the layout of run 020 and its LVS on run 021's.

Two figures of this run need a word. The bench's detector figure is
``bench_fast9_px_per_cycle`` = 1.9993 against the locked goal of at
least 2.0, listed in ``signoff/pending`` with its cause. The power and
IR checks passed, but with a note that each partition counted only with
the power of its Liberty model, which is none, so the top's drop was
judged on its own 35.9 mW. The configuration now states the partitions'
power, and run 031 repeats the power and IR checks with it (0.181%
against 0.6% at 326.4 mW). Those two checks have not been repeated in a
whole run.

The mutation check drew the same survivors as the bench's own runs
(26 of 30, and 19 of 20 in control logic): a case match in the camera
fill, the saturation of the long-frame counter, the SRAM model's read
under a write and a synchronizer flop without reset, each argued in the
verification document, and one bit of the detector's blank-row counter.
The gate-level check finished all its runs on the final netlists within
the time-outs (2,721 s from the start of the run).
