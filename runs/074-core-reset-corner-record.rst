Run 074: a core reset while a corner record waits
=================================================

Run on 2026-12-28 (Verilator 5.046, RTL of commit 8566741, bench of
commit 9510252). The fault under test is the corner FIFO's reset of
``corner_valid`` removed (``rtl/top/corner_fifo.sv``, the line
``corner_valid <= 1'b0;`` of the reset branch replaced by an empty
statement), planted in a scratch copy of the tree. The tree's RTL was
not changed.

.. list-table::
   :header-rows: 1

   * - Test
     - RTL
     - With the fault
   * - ``tests/unit/run.sh mudstone_ldc_reset``, both trials
     - PASS, 98,624 segments and 1,550 records checked, 26 s
     - FAIL, 2,232 errors
   * - the same, ``+trial=0`` (``corner_ready`` low, reset 0 to 3,000
       cycles after the first record reached the port)
     - not run alone
     - FAIL, 2,211 errors: ``corner_valid 1 in the core reset`` from
       the reset's second cycle, then high in the 2,000 cycles after
       it with the stale record 40a77347, which is later taken as a
       776th record
   * - the same, ``+trial=1`` (``corner_ready`` high, reset in a cycle
       with ``corner_valid`` high, after 127 records)
     - not run alone
     - FAIL, 21 errors: 15 in the reset, then the stale record 080c7308
       taken in the first cycle after it
   * - ``tests/run_bench.sh``, the top-level testbench's ten runs from
       a start of all zeros, as the sign-off bench check runs them
     - not run (the sign-off bench check of CI passes on it)
     - PASS, 10 of 10: the fault is not seen
   * - ``START=ones tests/run_bench.sh``, from a start of all ones
     - PASS, 10 of 10
     - FAIL, 9 of 10: ``corner_valid not low in reset`` from cycle 1 of
       the power-on reset; ``shift`` passes

The RTL runs of the four-state reset check (``scripts/reset_x.sh``,
the simulator in four states) on the scratch copy with the fault passed
at both levels (299 samples of the top's control outputs after reset,
``RESET PASS``). Its netlist runs were not made: no netlist was built
on this machine.

``make unit`` then passed 16 of 16 on the RTL in 3 min 16 s on an idle
machine.

Commit c29fd3c then moved what the two top benches share into
``tests/unit/mudstone_ldc_bench.svh``. On the RTL both printed the same
logs as before, line for line. With the fault the reset bench again
failed with 2,232 errors, and with 2,211 and 21 in each trial alone.
