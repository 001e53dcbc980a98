Run 063: both levels laid out again (release 1.2)
=================================================

``make flow`` at 8 threads on 2026-12-27 built both levels from the
RTL of run 062, the partition first and the top against the new
partition's views. The partition took about 20 minutes to its views and
the top about 15 more. The partition's synthesis gave 53,133 logic
cells, and its floorplan derived release 1.0's outline from the area
(1.19 x 2.01 mm); the top's floorplan also gave release 1.0's outline,
4.80 x 2.49 mm.

First build
-----------

The partition routed with 0 violations and +0.385 ns of setup at slow
after its first routed round. The top ended its routed rounds at
+0.010 ns at slow func, since they stopped as soon as nothing failed.
Its worst path ran from ``u_fast9.pending_select[5]`` to a line-delay
macro's data pin, with a weak gate and a single buffer driving 0.16 pF::

   1    0.162    1.022    0.853    9.327 ^ _26554_/X (sg13g2_and2_1)
   1    0.135    0.855    0.956   10.283 ^ rebuffer15809/X (sg13g2_buf_1)
   1    0.064    0.153    0.565   10.848 ^ load_slew16908/X (sg13g2_buf_4)
                                     0.010   slack (MET)

The sign-off command's slack check read the same, +0.0105 ns, under the
project's margin of 0.05 ns. The routed rounds now end only once setup
keeps that margin. The partition, at +0.385 ns after its first round,
stops where it did and is rebuilt byte for byte; the top ran one more
round.

Final layouts
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ldc_partition``
     - ``mudstone_ldc``
   * - Setup at slow, func / shift / capture (the flow's timing)
     - +0.504 / - / +0.384 ns
     - +0.137 / +1.973 / +0.309 ns
   * - Hold, worst mode and corner
     - +0.057 ns
     - +0.071 ns
   * - Router violations
     - 0
     - 0
   * - Utilization (``make check-floorplan``)
     - 63.8%
     - 62.9% of the band
   * - Die
     - 1.19 x 2.01 mm, 2.393 mm2
     - 4.80 x 2.49 mm, 11.975 mm2

The project's own checks on these layouts, all passing:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-floorplan``
     - 15 of 15 and 23 of 23 items; TopMetal2 0 places
   * - ``make check-chains``
     - 562 to 564 flops a chain in the partition, 477 to 478 at the
       top, 0.4% and 0.2% apart; lockups at every crossing
   * - ``make checks``: scan shift
     - 45,120, 38,240 and 218,640 bits compared at ``scan_out``
       (partition, top, block)
   * - ``make checks``: reset
     - no unknown control output, RTL and netlist, both levels
   * - ``make checks``: hold buffers
     - 0.07% (partition), 0.85% (top) of cell area
   * - ``make checks``: insertion delay
     - 3.325 ns slow, 2.124 ns typical, 1.435 ns fast, at most 5.1
   * - ``make checks``: flat timing
     - setup at slow +0.137 (func), +1.973 (shift), +0.412 ns
       (capture); worst hold +0.033 ns (capture, fast)
   * - ``make equiv``
     - both final netlists proved equal to the RTL
   * - ``make shift-hold``
     - worst +0.087 ns, at the top segment's lockup
   * - ``make shift-current``
     - peak 93.3 mA, in the top's window; 81.97 mW mean
   * - ``make ir-merged ir-merged-shift``, with the instance power of
       run 064's record runs
     - 0.470% at the workload, 0.113% in shift, against 1.6%
   * - ``make check-antenna``, the top's GDS with the diode judged
       layer by layer
     - 0 markers

The chain check first failed on this layout: it took MIN_SCORE's twelve
registers, which take the register port's held write data on a strobe,
for synchronizer stages, because they take another clock's flop. The
stitch keeps a register with its follower only where the register feeds
the data pin of one flop on its own clock, and the check now uses the
same definition. It finds the top's two synchronizer stages, and a
scratch copy of the chain with the request synchronizer's second stage
moved away from its first still fails.
