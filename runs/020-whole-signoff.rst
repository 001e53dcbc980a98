Run 020: first whole sign-off runs at both levels
=================================================

Both levels were judged by whole sign-off runs for the first time, one
after the other, on the layouts that ``make flow`` built from commit
6fc452f (reset synchronizers without a test-mode bypass, clock gates
inferred). The partition run took 90 minutes and the top run 62 minutes,
with other work on the machine. Both runs wrote their figures to
``runs/signoff.csv``.

Partition
---------

27 checks passed and one failed::

   FAIL  rtl   5 of 6 items passed
         fail registers: 32 of 9306 registers' next states differ from the RTL:
         g_lane[0].u_lane.last_valid, g_lane[0].u_lane.u_azimuth.valid[0] ... and 27 more

Every failing register is a valid bit of the lane pipeline behind the
lane's clock gate. The same 32 registers fail on the layout of run 009,
which still had the reset bypass, so the reset change did not cause
them. The equivalence checker proves the synthesized netlist equal to
the RTL and the final netlist equal to the synthesized one (``make
equiv``, scan_en and test_mode at 0). The cause is not found yet, and
the item stays in ``signoff/pending``.

Everything else passed, among it bench, coverage, mutants, gatesim,
equiv, crossings, slack in every mode and corner, clocks, electrical,
routing, antenna, power, IR, DRC and LVS.

.. list-table::
   :header-rows: 1

   * - Partition figure
     - Value
   * - Setup slack, all modes and corners
     - +0.272 ns
   * - Hold slack, all modes and corners
     - +0.112 ns
   * - Power, workload, typical corner
     - 72.0 mW
   * - Static drop, workload (limit 1.0%)
     - VDD 0.034%, VSS 0.033%
   * - Lines and branches covered
     - above 99% and 97%
   * - Mutants caught
     - pass, 7 survivors listed in the run's notes

Top
---

22 checks passed. Bench, coverage, mutants, gatesim, structure,
placement, grid, routing, antenna, macros, power, DRC, LVS, sdc,
constrained and exceptions passed. These failed:

* ``levels``, since the partition's run failed.
* ``equiv`` and ``rtl``: the partition is a black box at the top, and
  the layout puts the top's own chain segments ahead of partition 3's
  scan inputs, so those inputs differ from the RTL's. The partitions'
  scan inputs are now held at 0 like scan_en in the functional proofs.
  Run again alone, equiv passed, and rtl passed with 69 of 18,945 points
  resting on random cycles.
* ``crossings``: core_rst_n also reaches the partitions' reset pins,
  which are no flip-flops at this level. Each partition synchronizes its
  own reset, so that crossing is now listed apart. Run again alone, it
  passed.
* ``ir``: the supply taps in the configuration were those of an older
  floorplan. With the taps where the grid step now puts them, the drop
  is VDD 0.170% and VSS 0.125% against 0.6%.
* ``slack``, ``clocks`` and ``electrical``, below.

::

   fail setup/func/slow_1p08V_125C: -0.41384 ns, u_fast9.pin_data[152]$_DFF_P_/Q to
        u_fast9.g_unit[1].u_point.dark_value[47]$_DFF_P_/D; 25 of 13234 endpoints miss
   fail hold/shift/slow_1p08V_125C: -0.29391 ns, cam3_valid to u_part3/cam_valid; 30 endpoints
   fail setup/capture/slow_1p08V_125C: -3.6708 ns, scan_en to
        u_test_ctrl.g_phase[0].u_gate.u_cell/GATE; 159 of 19844 endpoints miss
   fail output_hold/capture/slow_1p08V_125C: -0.1437 ns, reg_rdata[18]; 31 of 146 endpoints
   fail port_skew/capture/slow_1p08V_125C/test_clk: 0.892 ns (at most 0.5)
   fail slew/func/slow_1p08V_125C: 4 pins over; worst u_fast9.pin_data[186]$_DFF_P_/RESET_B
        3.627 ns (at most 2.507)

The detector's read-data paths, the test-mode hold at the camera ports,
the scan_en tree in front of the phase gates and the reset pins of the
detector's read-data registers are flow work that follows this run.

.. list-table::
   :header-rows: 1

   * - Top figure
     - Value
   * - Power, workload, typical corner (each partition counted with its own run)
     - 324.4 mW
   * - Static drop, workload (limit 0.6%)
     - VDD 0.170%, VSS 0.125%
   * - Synthesized cells
     - 25,149

Not run here: the shift-power configurations, which are judged by their
own power and IR checks.
