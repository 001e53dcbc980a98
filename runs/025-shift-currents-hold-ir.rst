Run 025: shift currents by window, shift hold across the phase crossings, and the IR drop table
=================================================================================================

The five shift phases are 10 ns apart so that each group's flops switch
alone. This run measures that from the final netlists, tabulates the
shift hold of every crossing between groups, and gathers every static
drop of both levels and of the merged grid in one table for review case
R2-4.

The layouts are those of the build before the partition outline change
(partition 1.43 mm wide): partition ``final.def`` sha256 50b8a402...,
top ``final.def`` sha256 8a5631d1.... The top's final stage had not
finished in that build, so ``flow/final.tcl`` was run again on its
routed database to write ``final.odb`` and ``final.spef``. Every figure
below comes from the make targets named, which read whatever ``build/``
holds, so they can be run again on the new layouts unchanged.

Shift currents
--------------

``make shift-current`` runs the testbench's ``shift`` run on the whole
block (top netlist and four copies of the partition netlist), with every
register starting at a random value and without cell delays, and dumps
the value changes of 1 us from 20 us on (19 whole shift cycles). The
script checks that each group's clock rises only in its own window and
that no window holds two groups' clock edges, then writes each window's
bit flips into a file of their own. The timer reads each file at the
typical corner (1.2 V, 25 C, typical Liberty, the final extraction of
both levels at nominal capacitance) and gives each instance's power. So
the energy of a toggle is the net's extracted and pin capacitance plus
the cell's internal energy from its Liberty tables at the real slew and
load, and the SRAMs count with their Liberty internal power. Current is
that energy over the 10 ns window at 1.2 V, with leakage added once.

Supply current in each window of the 50 ns shift cycle (mA):

.. list-table::
   :header-rows: 1

   * - Window
     - Partition 0
     - Partition 1
     - Partition 2
     - Partition 3
     - Top
     - Block
   * - 0 to 10 ns (phase 0)
     - 53.50
     - 0.03
     - 0.01
     - 0.01
     - 1.56
     - 55.10
   * - 10 to 20 ns (phase 1)
     - 0.03
     - 53.16
     - 0.01
     - 0.01
     - 1.87
     - 55.09
   * - 20 to 30 ns (phase 2)
     - 0.01
     - 0.03
     - 53.54
     - 0.01
     - 2.11
     - 55.71
   * - 30 to 40 ns (phase 3)
     - 0.01
     - 0.01
     - 0.03
     - 71.73
     - 2.30
     - 74.09
   * - 40 to 50 ns (phase 4)
     - 0.12
     - 0.13
     - 0.12
     - 0.18
     - 81.67
     - 82.23
   * - Mean over the cycle
     - 10.74
     - 10.67
     - 10.74
     - 14.39
     - 17.90
     - 64.44
   * - Registers flipping per shift
     - 24.0%
     - 24.4%
     - 24.7%
     - 40.0%
     - 50.0%
     -

The block's peak is 82.2 mA, in the top's window. With all five groups
on one phase the same activity would draw 315.8 mA in that window: the
sum of each group's own-window current and the mean of what the groups
draw outside their windows. The mean, 64.4 mA (77.3 mW), agrees with
sign-off's shift power of the top (75.8 mW, with each partition at
13.45 mW) within 2%.

Outside its own window a partition draws its leakage (13 uA), about
30 uA in the window after its own, where its scan input changes, and 0.12
to 0.18 mA in the top's window, where the top drives its other inputs. The top draws 1.6 to 2.3 mA in
every window, from ``test_clk`` and the ring counter of the test
controller, and from ``core_clk`` and ``reg_clk``, which the testbench
keeps running in shift up to the group clock muxes.

Partition 3 draws more than the other three because the run has had more
time to make its chain content random. The reset clears every register
that has one before the shift starts, so a chain holds runs of zeros
until random data reaches them. By 20 us about 400 bits have entered
each chain, which fills the top's 364-bit segments and reaches into
partition 3, and partition 3 also holds the top's former content. A
tester's pattern is random throughout, about 50% of the registers
flipping as in the top. Taking the partitions' current as linear in that
share between partitions 0 (24%, 53.5 mA) and 3 (40%, 71.7 mA) gives
about 83 mA for a partition at 50%, so about 84 mA for the block's peak
window and about 420 mA with all groups on one phase. This is an
estimate from two points, not a run.

The window check failed, as it should, on a run in which partitions 1
and 2 shift on the same phase (``make shift-current-bad``, from
``tests/shift_current/shared_window.py``)::

   FAIL u_part2 clock rises at 12.000 ns, in window 1 instead of 2
   FAIL window 1 holds the clock edges of u_part1, u_part2

Left out: the currents are 10 ns averages. Without cell delays every
change falls on its clock edge, so the real current of a window is a
pulse of a few ns behind the edge, spread by the clock tree's latency,
and its peak is several times the window's mean. Glitches are not
counted. The activity is the testbench's run, with the partial chain
fill described above. The four-state netlist run from a random start
(``-initreg random``) left ``scan_out[3:0]`` unknown within 60 shift
cycles, from a stretch of registers in each partition's chain tail
(``u_filter.word``) that stayed unknown; the two-state run passes the
bench, and the cause was not traced.

Shift hold across the phase crossings
-------------------------------------

``make shift-hold`` times the top with its four partitions flat, with
the final extraction of both levels at the fast corner (0.88 times the
nominal capacitance) and the shift constraints. For each of the 16
chains it takes the worst path of every crossing, from the chain
definitions of both levels, and counts the hold buffers (instances
named ``hold``) on it. Every crossing ends in a lockup latch
(``sg13g2_dllrq_1``, transparent while its group's phase is low): two
per chain at the top, one where the segment passes from the register
tree to the core tree and one at its end, and one at the end of each
partition segment, 96 in all.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Clocks
     - Hold slack (ns)
     - Setup slack (ns)
     - Hold buffers on the 16 paths (most on one)
   * - ``scan_in`` to the top's first register
     - port to phase 4
     - 0.046
     - 28.987
     - 2 (1)
   * - Register tree into its lockup latch
     - phase 4, register tree
     - 0.148
     - 4.579
     - 0
   * - Lockup latch to the core tree
     - phase 4, core tree
     - 4.874
     - 44.363
     - 0
   * - Top segment into its lockup latch
     - phase 4
     - 0.089
     - 4.428
     - 2 (1)
   * - Top to partition 3
     - phase 4 to 3
     - 15.276
     - 33.742
     - 10 (2)
   * - Partition 3 into its lockup latch
     - phase 3
     - 0.115
     - 4.457
     - 0
   * - Partition 3 to partition 2
     - phase 3 to 2
     - 15.529
     - 33.183
     - 21 (3)
   * - Partition 2 to partition 1
     - phase 2 to 1
     - 15.510
     - 33.247
     - 21 (3)
   * - Partition 1 to partition 0
     - phase 1 to 0
     - 15.630
     - 32.962
     - 21 (3)
   * - Partition 0 to ``scan_out``
     - phase 0 to port
     - 5.690
     - 23.568
     - 33 (4)

The lockup latches of partitions 2, 1 and 0 read as partition 3's
(hold 0.115 ns, setup 4.46 to 4.48 ns). Every crossing meets hold, and
the tightest paths are those into the lockup latches on their own
phase, which the latch closes on the same edge that launches the data.
The paths between groups have over 15 ns, because the capturing group's
edge comes 10 ns before the launching group's, and the launching lockup
latch opens 5 ns after its own edge.

The 73 hold buffers on the crossings from the top to partition 3 and
between partitions are not needed by shift. The same script in capture
and func at the fast corner gives those crossings 5.3 to 5.6 ns and 4.3
to 4.6 ns of hold slack, so no mode needs them on this layout at that
corner. Which repair pass added them was not traced, and the slow corner
was not run. The paths to ``scan_out`` keep 0.48 ns in capture, where
their 33 buffers may be needed.

The check failed, as it should, with an extra 0.1 ns of hold
uncertainty on every clock (``CHECK_HOLD_MARGIN_NS=0.1``)::

   FAIL scan_in to the top's first register: hold -0.053984 ns, setup 28.986602 ns
   FAIL top segment into its lockup: hold -0.010969 ns, setup 4.427793 ns

For the integration notes
~~~~~~~~~~~~~~~~~~~~~~~~~

Shift hold at the fast corner, flat, on the layouts of this run:

.. list-table::
   :header-rows: 1

   * - Crossing
     - Hold slack
     - Hold buffers
   * - ``scan_in`` to the top (phase 4)
     - 0.046 ns
     - 2
   * - Register tree to core tree at the top, through the lockup latch
     - 0.148 ns into the latch, 4.874 ns out of it
     - 0
   * - Top to partition 3 (phase 4 to 3)
     - 15.276 ns
     - 10
   * - Partition 3 to 2, 2 to 1, 1 to 0
     - 15.510 ns or more
     - 21 each
   * - Partition 0 to ``scan_out`` (phase 0)
     - 5.690 ns
     - 33
   * - Into each segment's end lockup latch
     - 0.089 ns (top), 0.115 ns (partitions)
     - 2 (top)

Static IR drop
--------------

Each level's static drop comes from sign-off's power and ir checks
(``make power-func power-shift``, typical corner), and the merged grid's
from ``make ir-merged ir-merged-shift``, which places the four
partitions' cells, memories and grid flat in the top, gives each
instance its level's power and feeds each rail only at its six
TopMetal2 taps. ``make ir-table`` gathers them. The solve is linear, so
the drop at 1.25 times the power is 1.25 times the drop at the power
itself. The merged runs at 1.25 times the power (``IR_SCALE=1.25``) read
5.96 mV (0.497%) at workload and 1.50 mV (0.125%) at shift power on VDD,
exactly 1.25 times the figures below.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Power (mW)
     - VDD drop
     - VSS drop
     - Worse at 1.25x
     - Limit at 1x
     - Limit at 1.25x
     - Verdict
   * - ldc_partition
     - func
     - 72.25
     - 0.0331% (0.397 mV)
     - 0.0256% (0.307 mV)
     - 0.0414%
     - 1%
     - 1.25%
     - pass
   * - ldc_partition
     - shift
     - 13.52
     - 0.0064% (0.077 mV)
     - 0.0068% (0.082 mV)
     - 0.0085%
     - 1%
     - 1.25%
     - pass
   * - mudstone_ldc
     - func
     - 326.10
     - 0.1717% (2.060 mV)
     - 0.1284% (1.540 mV)
     - 0.2146%
     - 0.6%
     - 0.75%
     - pass
   * - mudstone_ldc
     - shift
     - 75.81
     - 0.0527% (0.633 mV)
     - 0.0463% (0.556 mV)
     - 0.0659%
     - 0.6%
     - 0.75%
     - pass
   * - merged
     - func
     - 326.10
     - 0.3973% (4.768 mV)
     - 0.3858% (4.630 mV)
     - 0.4966%
     - 1.6%
     - 2%
     - pass
   * - merged
     - shift
     - 76.09
     - 0.0998% (1.198 mV)
     - 0.0919% (1.103 mV)
     - 0.1247%
     - 1.6%
     - 2%
     - pass
   * - levels added
     - func
     -
     - 0.2048% (2.457 mV)
     - 0.1540% (1.847 mV)
     - 0.2559%
     - 1.6%
     - 2%
     - pass
   * - levels added
     - shift
     -
     - 0.0592% (0.710 mV)
     - 0.0532% (0.638 mV)
     - 0.0740%
     - 1.6%
     - 2%
     - pass

Every row passes, and so does review case R2-4: the merged grid, which
counts the north-south drop in the partitions' straps between the taps,
reads 0.397% at workload power and 0.100% at shift power, 0.497% and
0.125% at 1.25 times those, against 2%. It reads about twice the two
levels' drops added (0.205%), which is the drop that neither level's run
sees. The worst point at workload power is a clock buffer of partition 0
at mid-height, (583, 930) um, as in run 009, and at shift power the top's
west edge. The picture below shows VDD of the merged workload run, from
no drop (dark blue) to 4.77 mV (red), with the taps in white
(``doc/images/ir_merged_worst.png``, written by ``make ir-map``).

.. image:: ../doc/images/ir_merged_worst.png

The taps are read from the top's power grid log (``Supply tap`` lines).
The table fails where the sources in ``signoff/mudstone_ldc.toml`` or
the supply pins of the top's DEF stand elsewhere, since the top's run
and the merged run feed the grid there. Both agree with the log on this
layout. With one VDD source moved by 20 um in a copy of the
configuration, and with the partition's share set to 0.005%, it failed::

   FAIL moved_tap.toml feeds VDD at [... ('TopMetal2', 2900.0, 66.0) ...], the power grid step made [... ('TopMetal2', 2880.0, 66.0) ...]
   FAIL ldc_partition shift: 0.007% at 1x against 0.005%

The top's functional run first counted its partitions at 0 mW (37.1 mW,
0.066%), because a power run of the partition leaves no whole run for
the top to take the partition's power from. ``make power-func`` now runs
the top from a configuration in the build folder that states the power
of the partition run just made (72.25 mW). That run was started by hand
with the same command, so the partition's 35-minute run was not
repeated. The top's shift configuration states 13.45 mW for each
partition (run 020), and this build's partition reads 13.52 mW.

Not checked
-----------

- The drop is static, at each run's mean power. In shift a group draws
  up to five times its mean in its own window, and the window's drop was
  not solved. Dynamic drop, decoupling, the package and the chip grid
  beyond the taps are left out.
- The merged run gives all four partitions partition 0's power.
- The shift hold table is at the fast corner only, and the shift
  currents at the typical corner only.
- None of this ran on the layouts with the new partition outline.
