Run 011: constant test nets, scan_en into the partitions, flat timing
=====================================================================

With the flow of run 010 the top passed sign-off's slack and clocks in
every mode, but not its slew check, and the project's flat timing still
failed in capture. This run mends both and brings the hold buffers under
2% of the cell area. The layouts were built by ``make flow`` and judged
after rebasing on 7d858b0, which left both netlists unchanged.

Slew on constant nets
---------------------

Sign-off measured 3.12 ns of slew against 2.51 ns at slow on eight pins.
Six were on ``test_mode``, which placement repairs had turned into a
string of small inverters from the west edge to the clock muxes, and two
on a tie cell shared by registers without a reset, buffered into a tree.
Both nets are constant, so the flow's repairs and limit reports no longer
see their slew. The clock tree stage now rebuilds ``test_mode`` with the
scan_en tree's procedure, and placement gives every tied pin a tie cell
of its own.

scan_en into the partitions
---------------------------

Flat capture timing failed by 2.284 ns at slow on every scan enable pin
of partitions 1 to 3::

   4.000    9.106 ^ input external delay
   0.203   12.908 ^ u_part3/scan_enable_1/X (sg13g2_buf_16)
   1.021   14.357 ^ u_part3/fanout10653/X (sg13g2_buf_1)
           16.625   data arrival time
           -2.284   slack (VIOLATED)

The top never saw these paths, because the partition's timing views were
written with scan_en held at 0 by the functional constraints. Inside the
partition, its own capture budget of 4.0 ns left repairs free to put
single-strength buffers on its scan_en tree. The views now leave scan_en
free, so the top times the whole way in capture, and the partition's
capture constraints give scan_en 7.0 ns outside the pin (4.0 ns for the
tester, about 3 ns across the top). At the top, the core trunk, the
shift phase lines and the long nets of the scan_en and test_mode trees
are routed at twice the width and spacing, which took the way from the
port to partition 3's pin from 3.78 to 2.58 ns and shortens the capture
clocks that the phase gates' enables race against.

The flat check now reads the final stage's own extraction of both levels
(sign-off's, with each corner's capacitance) where both are checked at
the final stage.

Hold buffers
------------

The routed repair rounds time on sign-off's extraction, so the top's
hold margin went from 0.1 to 0.04 ns. At 0.1 ns the chains' direct
register-to-register paths took 2,364 hold buffers. At 0.04 ns the
flat check still reads hold from scan_in at least 0.009 ns positive,
against -0.016 ns at 0.02 ns.

Results
-------

Sign-off on the final layouts::

   ldc_partition  PASS  slack, clocks, electrical, parasitics, corners, sdc, constrained, exceptions
                  figures: setup_slack_ns=0.46469 hold_slack_ns=0.055086
   mudstone_ldc   PASS  slack, clocks, electrical, parasitics, corners, placement, routing, antenna
                  figures: setup_slack_ns=0.006779 hold_slack_ns=0.049907

``make flat-timing insertion-delay hold-area``::

   flat timing capture slow: setup 0.413 ns (total 0.000), hold 0.065 ns (total 0.000): PASS
   flat timing capture fast: setup 2.962 ns (total 0.000), hold 0.009 ns (total 0.000): PASS
   insertion delay slow: 41876 sinks, max 3.424 ns (u_fast9.pin_data[53]$_DFF_P_/CLK), ... PASS
   hold buffers mudstone_ldc: 784 buffers, 8101 um2 of 724207 um2 cell area, 1.12%, limit 2.0%: PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - This run
   * - Top sign-off slew misses at slow
     - 8 pins, worst 3.119 ns
     - none
   * - Top setup, worst mode and corner (sign-off)
     - +0.051 ns
     - +0.007 ns (func, arbiter to a line-delay macro's address)
   * - Top hold, worst mode and corner (sign-off)
     - +0.114 ns
     - +0.050 ns
   * - Capture setup, scan_en to the phase gates
     - +0.073 ns
     - +0.292 ns
   * - Flat capture setup, slow
     - -2.284 ns
     - +0.413 ns
   * - Flat capture hold, fast
     - -0.016 ns
     - +0.009 ns
   * - Flat shift setup and hold, slow
     - +1.049, +0.200 ns
     - +1.998, +0.164 ns
   * - Hold buffers, top (flow's own count)
     - 2.9% (2,364)
     - 1.5% (1,102)
   * - Partition setup, worst (sign-off)
     - +0.676 ns
     - +0.465 ns (capture, scan_en on its 7.0 ns budget)

The flat figures before come from a layout between the two runs, with
test_mode rebuilt and a hold margin of 0.02 ns. The equivalence proofs
(``make equiv``) pass at both levels on these netlists. The top's func
setup margin is thin, since the routed rounds stop as soon as nothing
fails; the detector's read-data paths have +0.14 ns. DRC, LVS, power,
IR, the scan shift simulation and the reset check were not run here.
