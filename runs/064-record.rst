Run 064: sign-off figures of release 1.2 recorded
=================================================

The sign-off command takes no ``--record`` beside ``--release``, so the
four configurations' figures were written to ``runs/signoff.csv`` in
runs of their own on the layouts of run 063, each with its own
``--out`` and 4 jobs, with the checks that give the recorded figures::

   signoff run signoff/NAME.toml --record -j 4 \\
     --only lock,design,bench,size,placement,routing,power,slack,constrained,exceptions

Each gave SIGNOFF PARTIAL with every check run passed (10 of 10) and
its figures written (``N/A record``). The machine was loaded throughout
(layout checks, mutation runs and later a CI trial beside them), so the
times are long: the partition's took 79 minutes, most of it in the
gate-level activity run of the workload, and the top's 25.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ldc_partition``
     - ``mudstone_ldc``
     - Release 1.0
   * - Setup / hold slack (worst mode)
     - +0.383 / +0.057 ns
     - +0.137 / +0.071 ns
     - +0.420 / +0.042 and +0.108 / +0.075 ns
   * - Power, workload / scan shift
     - 72.83 / 13.90 mW
     - 327.31 / 78.54 mW
     - 72.63 / 13.53 and 326.44 / 77.64 mW
   * - Synthesized cells
     - 53,151
     - 30,676
     - 52,773 and 30,382
   * - Cell area, wire length
     - 1,100,400 um2, 2.991 m
     - 908,230 um2, 4.657 m
     - 1,094,542 um2, 2.939 m and 903,604 um2, 4.540 m
   * - Timed endpoints, exceptions, excepted endpoints
     - 72,716, 11, 18
     - 61,339, 22, 432
     - 72,633, 11, 12 and 61,191, 22, 438
   * - Bench cycles; face pixels per cycle (workload, peak); detector
     - 816,461; 0.41, 0.9676
     - 816,461; 0.41, 0.9676; 2.0007
     - 812,810; 0.412; 1.9993

The bench took 58 to 76 s in these runs and in the function runs of
run 062, against the project's target of 30 s under load (the
``bench-time`` row of ``signoff/pending``); the command notes a time
over 40 s and passes. The release runs then run at the commit that
holds these rows.

The shift configurations' static drop was then checked with ``--only
ir`` runs of their own (2 jobs each, beside the partition's release
run): 0.0067% at the partition (VDD, 0.08 mV, limit 1.0%) and 0.056%
at the top with the partitions stated (VDD, 0.67 mV, limit 0.6%), both
PASS.
