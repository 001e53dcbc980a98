Run 009: sign-off margins, the scan enable tree and test clock reference
========================================================================

Both levels were routed with the clock structure of runs 003 and 005
and checked with sign-off's timing, placement, macro, routing and
antenna checks. Sign-off reads the slow corner with 1.12 times the
kit's nominal capacitance, so the flow's own figures, which use the
nominal rules, read better than sign-off's.

Partition
---------

The first sign-off of the routed partition failed capture setup at slow
by 0.345 ns, on 22 endpoints, all from scan_en:

::

   fail setup/capture/slow_1p08V_125C: -0.34533 ns (at least 0), scan_en to g_lane[0].u_lane.u_incidence.z[0][4]$_DFF_P_/SCE

The scan_en tree had become a string of up to 22 small inverters and
buffers. The clock tree stage now builds the tree again (run 003). It
also failed parasitics, because chain nets carried the names of their
buffers and read as those buffers' pins in SPEF (``pin bank_clock_1:26
not found``); chain nets are now named apart from their cells. A later
run missed func setup by 0.022 ns at sign-off with +0.213 ns in the
flow, so the partition repairs to a setup margin of 0.1 ns, and both
levels repair slew and load with margins of 20% and 15%.

.. list-table::
   :header-rows: 1

   * - Partition, sign-off
     - First route
     - This run
   * - Setup, worst of all modes and corners
     - -0.345 ns (capture)
     - +0.198 ns
   * - Hold, worst of all modes and corners
     - +0.035 ns
     - +0.048 ns
   * - Checks failed
     - parasitics, slack
     - none of the twelve run

Top
---

The top was routed with a setup margin of 0.3 ns, since the read-data
wires from the line-delay macros to the detector units run over a
millimetre and feel the extra capacitance most. Routing is clean. In
test modes the ring counter was the only register on test_clk in shift,
so the budgets of the functional ports counted from it, while every
group's registers see test_clk about 4.5 ns later behind the phase
lines; in capture it stood 4.6 ns off the mean and failed the port skew
check. The ring counter's clock is now padded to the capture mean. The
core reset synchronizer and its bypass now stand beside the core reset
pin, not with the test controller at the west end: the reset had
crossed the die twice and missed recovery by 5.4 ns in capture.

.. list-table::
   :header-rows: 1

   * - Top, sign-off, slow corner
     - Before
     - This run
   * - Func setup
     - -0.671 ns
     - -0.462 ns
   * - Capture recovery, core_rst_n
     - -5.433 ns
     - met
   * - Shift hold, camera inputs to partition 3
     - -4.179 ns
     - -0.354 ns
   * - Capture port skew on test_clk
     - 4.62 ns
     - 0.66 ns
   * - Capture setup, scan_en to the phase gates
     - not recorded
     - -2.317 ns

What still fails at the top: func setup on the detector's read-data
paths (19 endpoints), capture setup from scan_en to the phase gates,
whose clock is test_clk itself while the port budget counts from the
groups' mean, test-mode hold on 94 to 130 endpoints of up to 0.35 ns
(the flow repairs hold in func mode only), removal on the core reset
synchronizer in test modes (up to 0.81 ns), and the slew on the reset
pins of six read-data flops at slow (3.16 ns against 2.51). The flat
timing of both final layouts (slow corner, nominal RC) puts the latest
core_clk register at about 3.2 ns and the ring counter at 4.47 ns, both
within the 5.1 ns allowed. DRC, LVS, power and IR were not run here.
