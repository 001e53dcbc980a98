Run 009: power grids and static IR drop at both levels
=====================================================

The earlier placement estimate put the top at 1.2% (VDD) and 1.7% (VSS)
against its 0.6% share. We reproduced it (1.80% and 1.75%) with the
router's solver, default activity and each partition at 50 mW. Nearly
all of it was one hot spot: the five clock muxes of the test controller
stand together at (2226, 1651) um in the band's first row, and before
the clock tree each drives a whole partition's clock pins. With the
workload's activity the same layout read 0.63%, and after the clock
tree those muxes drive single buffers and the spot is gone.

The drop map of the merged grid showed where the current really flows.
Every TopMetal2 strap is fed from the taps only through TopMetal1, so
the largest share is the north-south run through the partitions' 2.2 um
TopMetal1 straps, worst at mid-height (y about 1040 um). The next is
the spread along each tap's strap. The wiring channel had also moved
the north taps 90 um inside the die, because the grid stopped at the
core.

Changes:

- Partition TopMetal1 straps 4.4 um (was 2.2), which halves the
  north-south resistance and doubles the cuts of every rail stack. The
  top's straps follow the partition's pins.
- Tap pairs at both edges 30 um wide (the widest TopMetal2 without
  slits), the north one over the wiring channel, with the TopMetal1
  straps carried through the channel to it. Taps are 30 x 30 um.
- One TopMetal2 pair straddles the partitions' north edge, and the
  band's pairs stand about 62 um apart (83 um over the partitions).
- The partition's Metal5 straps sit in the middle of a row
  (``metal5_offset`` 1.89). At 1.19 they stood 0.18 um from the rail
  stacks, which gave 1581 Metal5 spacing markers on VSS in detailed
  routing with either strap width.

Both TopMetal2 layouts keep 5 um beside every wide line
(``make check-tm2-spacing``: 52 wide parts, no place closer).

Comparison on one placement
---------------------------

Same clock-tree-stage placement, grid built again, power estimated from
the placement-stage workload activity (358 mW in all), drop in mV of
1.2 V, worse rail:

.. list-table::
   :header-rows: 1

   * - Analysis
     - Before
     - After
   * - Partition alone, fed over its TopMetal1 pins
     - 0.74
     - 0.42
   * - Top alone, partitions at their pins (as sign-off does)
     - 4.31
     - 2.24
   * - Merged grid, OpenROAD's solver
     - 7.07
     - 3.84
   * - Merged grid, the router's solver
     - 9.07
     - 5.10

Sign-off figures on the final layouts
-------------------------------------

Sign-off's power and ir checks (``--only power,ir``) on the final
layouts of both levels, built with this grid, and ``scripts/ir_merged.py``
on the same layouts with the router's solver:

.. list-table::
   :header-rows: 1

   * - Level and run
     - Power (mW)
     - VDD drop
     - VSS drop
     - Limit
   * - Partition, workload
     - 77.8
     - 0.026%
     - 0.027%
     - 1.0%
   * - Partition, shift
     - 12.7
     - 0.005%
     - 0.004%
     - 1.0%
   * - Top, workload (partitions at 77.8 mW)
     - 366.1
     - 0.190%
     - 0.132%
     - 0.6%
   * - Top, shift (partitions at 12.7 mW)
     - 67.4
     - 0.046%
     - 0.040%
     - 0.6%
   * - Merged, workload
     - 366.1
     - 0.421%
     - 0.409%
     - 1.6%
   * - Merged, shift
     - 67.4
     - 0.086%
     - 0.079%
     - 1.6%

The partition's workload run gave 0.046% on the old grid. The top's
worst VDD point is now in the camera strip (2401, 4) um, which is fed
through the partitions' pins, and the merged run's is a partition clock
buffer at mid-height (2499, 862) um.

The merged run places every partition's cells, memories and grid flat
in the top and feeds each net only at its six taps. Its power is each
instance's from the two levels' power checks, the partition's
(partition 0 in the testbench) copied to all four. It leaves out
dynamic drop, the package and the chip grid beyond the taps, and any
difference between the four partitions' activity. The router's solver
reads about 35% more than OpenROAD's on the same merged grid, so make
uses it. With the top's interior TopMetal2 straps and most of the
partitions' central TopMetal1 straps removed, the run reads 2.43% on
VDD and fails, as it should.

Not checked
-----------

These runs used a scratch copy of the configurations whose macro power
was given by ``macro_mw``, since a power-only partition run carries no
GDS digest for the top to match. No whole sign-off run has judged the
grid, DRC (density, slits) and LVS of the new grid included.
