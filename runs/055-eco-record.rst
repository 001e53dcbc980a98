Run 055: the first record of release 1.1's figures
==================================================

The sign-off command takes no ``--record`` beside ``--release``, so the
1.1 configurations' figures were written to ``runs/signoff.csv`` in runs
of their own, at commit 3fe4a66 on the layout of run 054, side by side,
7 jobs each, with the checks that give the recorded figures::

   signoff run signoff/mudstone_ldc.eco.toml --record -j 7 \
     --only lock,design,bench,size,placement,routing,power,slack,constrained,exceptions
   signoff run signoff/mudstone_ldc.eco-shift.toml --record -j 7 \
     --only lock,design,bench,size,placement,routing,power,slack,constrained,exceptions

Both gave SIGNOFF PARTIAL with every check run passed and 16 figures
written (``N/A record``), in 22 and 5 minutes. The figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mudstone_ldc-eco``
     - ``mudstone_ldc-eco-shift``
     - Release 1.0 (``mudstone_ldc``)
   * - Setup / hold slack
     - +0.093 / +0.0755 ns
     - +0.093 / +0.0755 ns
     - +0.108 / +0.0754 ns
   * - Power
     - 326.72 mW (workload)
     - 77.95 mW (scan shift)
     - 326.44 mW
   * - Cell area, wire length
     - 911,001 um2, 4.718 m
     - 911,001 um2, 4.718 m
     - 903,604 um2, 4.540 m
   * - Synthesized cells (patched RTL)
     - 30,626
     - 30,626
     - 30,382
   * - Timed endpoints, excepted endpoints
     - 61,321, 464
     - 61,321, 464
     - 61,191, 438
   * - Bench cycles, detector rate
     - 812,846, 1.9993
     - 812,846, 1.9993
     - 812,810, 1.9993

The release runs of both configurations then run at the commit that
holds these rows.
