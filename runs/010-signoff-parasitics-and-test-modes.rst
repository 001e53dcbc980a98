Run 010: sign-off's parasitics in the flow, repair in every mode
================================================================

Run 009 left the top failing sign-off in every mode while the flow's own
figures passed. This run finds why the two disagree and has the flow
repair what sign-off reads, on the RTL with the reset synchronizers
without a test-mode bypass (commit 6fc452f).

Why the flow read better
------------------------

Sign-off extracts the kit's nominal rules with OpenROAD and scales the
capacitance by 1.12 at slow and 0.88 at fast. The flow extracted with the
router's own engine. On the top's final layout of run 009 the two gave
the same capacitance to within 1%, but the router's engine gave long
nets about half the resistance (median 0.47 of OpenROAD's over 2,687
nets above 200 ohm). The net that drives the detector's read data
(``rebuffer15803``) read 1,265 ohm in the flow and 3,716 ohm at sign-off.
Reading sign-off's own SPEF into the flow's timer gave -0.463 ns, against
-0.462 ns at sign-off, so the timers agree and the extraction is the
whole difference.

The flow now extracts every routed layout by OpenROAD from a DEF and
reads the nominal file into each corner with sign-off's capacitance
factor, and its estimates scale the kit's layer values the same way. The
routed repair is a loop of extraction, repair and incremental routing.
From the clock tree stage on, the shift and capture constraints each get
a scene at both corners, so setup and hold are repaired in every mode.
On the same layout the flow then read, in every mode and corner, what
sign-off had read (func setup -0.463, shift hold -0.343 ns at slow and
-0.163 at fast, capture setup -2.313 ns).

Fixes
-----

The scan_en tree now clusters only scan enable pins. The phase gates'
enables and the ring counter hang on the port buffer, farther loads
(partition pins, memory quiet gates) get chains of their own. Capture
setup from scan_en to the phase gates went from -3.67 ns to met.

With the functional mode alone, the timer's pin arrivals read one mode.
With all three loaded they read the latest of all modes, and the first
try padded the partition muxes to the shift phases (setup -15.9 ns). The
clock balancing now runs in the functional mode alone, and the test modes
are read after it.

Hold buffers took 3.8% of the top's cell area. Most sat on scan data
pins between registers of the top's chains, where a register behind a
clock gate was clocked about 0.5 ns after its neighbour::

   0.001    1.129 ^ u_fast9.second_pair[28]$_DFF_PN0_/CLK
   0.106    1.336 ^ clockgate$_58/GCLK (sg13g2_slgcp_1)
   0.000    1.716 ^ u_fast9.history_a[158]$_DFFE_PP_/CLK

The top's tree builder now builds the trees behind the clock gates first
and the root trees after them, which balances the two: register arrivals
from 2.00 to 2.60 ns (10th to 90th percentile) became 2.55 to 2.67 ns.

The platform's copy of the 512x64 macro's Liberty gives its read-data
load limit as 6.4e-14 pF, so every read-data pin failed the flow's own
limit check (the ``sram-read-capacitance`` item). The kit's own copy,
which the flow now reads, gives 0.064 pF, as sign-off reads it.

The detector's score units
--------------------------

The failing func paths of run 009 ran from the read-data registers at
the three line-delay macros to the score units' first registers. The
units' registers stand at the west end (median x of 250 and 560 um),
next to the threshold register in the register port, 2.3 to 4.2 mm from
the middle and east macros' pins. A region for them around the middle
macro was tried: the placer keeps every other cell out of a region,
wire length grew by 64% and placement read -17.3 ns. Seeding the units
there before placement did not hold either, since the placer drew them
back west. They are left where the placer puts them, and the routed
repair on sign-off's parasitics closes those paths (+0.14 ns at sign-off,
run 011).

Results
-------

Sign-off ``--only slack,clocks,electrical,parasitics,corners`` on this
run's layouts::

   PASS  slack        63 of 63 items passed          (partition)
   figures: period_ns=7.8125 setup_slack_ns=0.67612 hold_slack_ns=0.058048
   PASS  slack        72 of 72 items passed          (top)
   FAIL  electrical   25 of 28 items passed
         fail slew/func/slow_1p08V_125C: 8 pins over; worst rebuffer1668/A 3.119 ns (at most 2.507)

.. list-table::
   :header-rows: 1

   * - Top, slow corner unless noted
     - Run 009 flow (sign-off)
     - This run (sign-off)
   * - Func setup
     - +0.312 (-0.462) ns
     - +0.096 (+0.051) ns
   * - Capture setup
     - not read (-2.317) ns
     - +0.073 ns
   * - Shift hold, slow and fast
     - not read (-0.354, -0.166) ns
     - met
   * - Capture hold and output hold
     - not read (-0.323, -0.041) ns
     - met
   * - Capture port skew on test_clk
     - (0.66 ns against 0.5)
     - passes
   * - Hold buffers
     - 2.4% (func repair only, on 6fc452f)
     - 2.9%

The partition's flow and sign-off figures are equal (setup 0.676, hold
0.058 ns). The remaining slew misses, the hold buffers and the flat
timing are taken up in run 011. Placement, routing, antenna, DRC, LVS,
power and IR were not run.
