Run 067: functional assertions in scan test
===========================================

A simulation of one partition with two lanes stopped in scan shift on
the assertion ``latency_four``. The assertion was disabled only by the
datapath reset, which test mode ties to the port reset, and that reset
is high while the tester shifts. In shift ``scan_en`` opens the clock
gates of the ray lanes and of every coordinate FIFO entry, and the SRAM
wrappers turn the macros off, so fetch issue pops tokens that the
walker never sent and the four-cycle latency does not hold. It need not
hold: in scan test the function is not required and the outputs are
held.

Every concurrent assertion of both levels checks function state that
scan test disturbs or replaces, so each is now disabled while
``test_mode`` is high: ``latency_four`` (whose antecedent is also taken
only outside test mode), ``behind_scan`` in the walker,
``a_partner_present`` in fetch issue, the detector's three, the corner
FIFO's and the output buffer's (commit ebd068d). Assertions are not
synthesized, and synthesis of both levels gives netlists byte-identical
to release 1.2's laid-out ones, so the layouts did not change.

Two unit benches were added (commit b398799) and run before and after
the mend on 2026-12-27 (Verilator, 4 threads):

.. list-table::
   :header-rows: 1

   * - Test
     - Before (a6a00f8)
     - After (ebd068d)
   * - ``ldc_partition_scan``: one and two lanes, 16 trials each, scan
       test entered 20,000 to 120,000 cycles into a busy frame, then a
       reset and 170 segments checked against the model
     - FAIL: stops in the first two-lane trial on ``latency_four``, 47
       cycles after ``test_mode`` rose; run alone, 7 of 16 two-lane
       trials and 0 of 16 one-lane trials stop on it
     - PASS, 32 of 32 trials, 2,720 segments checked per lane count
   * - ``mudstone_ldc_scan``: the top under the test protocol, 4 trials,
       then 49,312 segments and 775 corner records checked
     - PASS
     - PASS (197,248 segments and 3,100 records in all)

The top's bench does not catch the defect. Its partitions have one lane,
where ``latency_four`` did not fire in these trials, and the RTL has no
scan chains, so the top's own assertions see consistent state in shift.
A copy of the top with two-lane partitions, not committed, stopped in 6
of 8 trials before the mend (``latency_four`` 5, ``a_partner_present``
1) and passed 8 of 8 after it. The top's bench stays as a check that
the top leaves scan test cleanly, with its ports quiet in test mode.

Not covered: leaving test mode without a reset after a shift burst (the
protocol's path for loading registers in capture does not shift), and
the netlist after the reset, where registers without a reset hold chain
data. The 15 unit benches pass in about 5 minutes.
