Run 030: the project's own checks on the final layouts
=======================================================

This run repeats the project's own checks on the final layouts: the
partition of run 027 (whole sign-off: SIGNOFF PASS, final DEF sha256
0e525e66..., the DEF that run judged) and the top of run 028 (two-pixel
corner detector, 4800.00 x 2494.80 um). Both were built by ``make flow``
at commit c8c3f52 in another build folder and copied. ``make flow
THREADS=4`` in this checkout only stamped the stage keys, so no stage ran
again. The top's whole sign-off run was going on beside this run, so the
checks ran on at most 5 threads. The Makefile fixes ``FLOW_THREADS`` at 8
for the layout stages, so a second make file given on the command line,
outside the checkout, set it to 4 for the checks' sessions (2 for the
partition's model check while the proofs ran on 3). No layout stage ran,
and the thread count changes no figure of these checks.

Every check passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Figures
     - Verdict
     - Wall time
   * - Scan shift, ``make checks``
     - 45,040 bits at the partition, 38,160 at the top, 218,240 through
       the whole block (16 chains of 2724 to 2728 flops)
     - pass
     - 110 s
   * - Four-state reset, ``make checks``
     - RTL and final netlist of both levels
     - pass
     - 7 s
   * - Hold buffers, ``make checks``
     - partition 123 buffers, 976 um2 (0.09%), top 796 buffers, 8441 um2
       (0.93%), limit 2.0%
     - pass
     - under 5 s
   * - Insertion delay of ``core_clk``, ``make checks``
     - latest 3.421 / 2.182 / 1.487 ns at slow / typ / fast, spread
       0.843 / 0.556 / 0.387 ns, limit 5.1 ns
     - pass
     - 26 s
   * - Flat timing, ``make checks``
     - setup / hold (ns), slow: func 0.107 / 0.152, shift 2.026 / 0.249,
       capture 0.359 / 0.152; fast: func 2.063 / 0.040, shift 4.127 /
       0.069, capture 3.209 / 0.040; no negative total
     - pass
     - 65 s
   * - Clock slew, ``make checks``
     - no slew limit on clock paths in the constraints
     - pass
     - 0 s
   * - ``make check-chains``
     - partition 562 to 563 flops, one lockup a chain; top 476 to 477
       flops, two lockups; 0.2% apart at both levels
     - pass
     - 3 s
   * - ``make check-floorplan``
     - partition 15 of 15, 63.4% of the rows; top 23 of 23, 62.6% of
       the rows, 1.92:1
     - pass
     - 28 s
   * - ``make check-tm2-spacing``
     - 68 TopMetal2 shapes, 0 places closer than 5 um beside a wide line
     - pass
     - 5 s
   * - ``make shift-hold``
     - worst hold 0.105 ns (top segment into its lockup), 0.114 ns into
       each partition's lockup, 0.179 ns from ``scan_in``
     - pass
     - 14 s
   * - ``make shift-current``
     - each group's clock in its own window; peak 92.0 mA (window 4),
       mean 67.3 mA (80.7 mW)
     - pass
     - 247 s
   * - ``make shift-current-bad``
     - two partitions in one window refused
     - fails as it must
     - 1 s
   * - ``make equiv``
     - four proofs, RTL to synthesized and synthesized to final netlist
       at each level: EQUIVALENT, exit 0
     - pass
     - 40 s
   * - Partition model check (``make check-views``, its partition
       target ``ldc_partition_liberty_check.tsv``)
     - 24 arcs at slow and fast, func and capture, worst 1.2 ps
       (``rect_valid`` earliest at slow), bound 20 ps
     - pass
     - 103 s

The wall times of the parts of ``make checks`` (213 s in all) are read
from the times of their logs.

The new figures are in *Mudstone-LDC integration notes*: outline, pins
by edge, tap positions, insertion delay, chains, shift hold and shift
currents. Against run 024 the insertion delay at slow is 3 ps shorter
at its latest and 70 ps earlier at its earliest, so the spread grew from
0.776 to 0.843 ns. Both ends are now in the top's corner detector
(``u_fast9``), its SRAM clock pins earliest and its registers latest. Each partition's
own spread fell from 0.688 to 0.538 ns. The top's shift window now draws
92.0 mA against 81.7 mA in run 025, whose top segments were 363 or 364
flops long against 476 or 477 now. In shift, the paths from ``scan_in``
to the top now carry 15 hold buffers (2 in run 025) and keep 0.179 ns of
hold.

``make integration-figures`` failed at the tap currents, as it must
until the top's whole run on this layout ends::

   python3 scripts/tap_currents.py build/pnr/mudstone_ldc/final.def --run workload=build/signoff/mudstone_ldc ...
   no build/signoff/mudstone_ldc/ir/VDD.current.csv

The pins and the insertion spread were written by the same commands by
hand. So the integration notes keep the top's power, drop and tap
currents of run 024 (measured on the earlier outline), and the tap table
says so.

Not run or not checked
----------------------

- The top's power, IR drop and tap currents, which come from its whole
  sign-off run, not finished at the time of this run.
- The top's model check (``make check-views`` at the top), which needs
  the top's views and the hand-off's parasitics of both levels, and
  ``make handoff``, which needs the top's IR reports.
- The merged-grid IR drop (``make ir-merged``), which needs the power
  runs of both levels on these layouts.
- The netlist scan runs print the SRAM models' own hold timing-check
  warnings (16 at the partition, 65 at the top, 59 through the block), at
  events on the same simulation tick. The checks pass on the bits
  compared, and the warnings were not traced.
