Run 031: power and IR drop of the final layouts, in both modes and on the merged grid
=====================================================================================

The whole sign-off run of the top (run 029) judged its IR drop with
each partition at the power of its Liberty model, which is none, and
said so in a note::

   note: the power of ldc_partition is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

Its workload drop therefore counted the top's own 35.9 mW alone. The
top's configuration now states each partition's workload power from the
partition's whole run (72.63 mW, run 027), as the shift configuration
already did for shift. Both top configurations include a common file,
``mudstone_ldc.common.toml``, because an included setting cannot be
overridden. The power and IR checks were then run alone on the final
layouts, and the merged grid of both levels solved from the taps only
(review case R2-4).

.. list-table:: Static IR drop at 1x, worst of VDD and VSS
   :header-rows: 1

   * - Run
     - Workload
     - Shift
     - Limit at 1x
   * - Partition
     - 0.025% at 72.6 mW (run 027)
     - 0.006% at 13.5 mW
     - 1.0%
   * - Top, partitions stated
     - 0.181% at 326.4 mW
     - 0.052% at 77.6 mW
     - 0.6%
   * - Merged grid, six taps a rail
     - 0.456% at 326.5 mW
     - 0.104% at 77.6 mW
     - 1.6%

At 1.25 times the power the drop scales with it: the merged grid reads
0.570% and 0.130% against 2%. The worst merged point at the workload is
a cell of partition 0 at (580.9, 1172.1) um, in the middle of the
partition's height, the farthest point from both rows of taps; the map
is ``doc/images/ir_merged_worst.png`` (``make ir-map``). The merged
drop is about twice the sum of the two levels' own drops (0.206%), which
is the north-south drop along the partitions' TopMetal1 straps that
neither level's run counts.

Commands: ``signoff run signoff/ldc_partition.shift.toml --only
power,ir``, ``signoff run signoff/mudstone_ldc.shift.toml --only
power,ir``, ``signoff run signoff/mudstone_ldc.toml --only power,ir``
(with the partitions stated), ``make ir-merged ir-merged-shift ir-map``.
The top's workload tap currents are 272 mA a rail in all, 65 mA in
shift (``scripts/tap_currents.py``). ``make ir-table`` was not run to
its end on these folders, since it reads the whole run's report, which
carries the drop without the partitions.
