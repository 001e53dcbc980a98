Run 036: the detector's blank-row counter under test
====================================================

The top's mutation check of run 029 drew one control survivor that no
run could reach: bit 0 of camera 0's blank-row counter inverted at the
register's output (``rtl/top/fast9.sv:148``, ``blank_third``). The
mutant also inverts the held value, so a blank step sees the right
macro roles whenever it starts an even number of cycles after the
camera's step before. Steps start four cycles apart unless the corner
FIFO holds the detector, and no run held it in a blank row. Planted by
hand, the mutant passed every run. Its effect is described in
*Mudstone-LDC verification plan*, mutants.

The ``geometry`` run now holds ``corner_ready`` low from camera 0's
front-face row 318 until no front-face segment has left for 1,000
cycles, and then raises it one cycle in sixteen until the camera's last
record (testbench commit b5e5468, 6,700 cycles more). With the planted
mutant the run fails on row 324 (20 errors) from seeds 1 to 4, and the
clean RTL passes from the same seeds::

   camera 0: corner_ready low for 4300 cycles from front-face row 318, then high one cycle in sixteen for 7668 cycles
   FIGURE cycles 206548

``signoff run signoff/NAME.toml --only design,bench,coverage,mutants
-j 4`` on that testbench, beside the top's whole run:

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants, all / control
     - Lines / branches
     - rtl_simulation_s
   * - ``mudstone_ldc``, before (run 029)
     - 26 of 30 / 19 of 20
     - 99.9% / 99.2%
     - 33.4 s
   * - ``mudstone_ldc``
     - 26 of 30 / 20 of 20
     - 99.87% / 99.23%
     - 27.3 s
   * - ``ldc_partition``
     - 27 of 30 / 16 of 20
     - 100% / 99.04%
     - 21.5 s

The survivors at both levels are the ones argued in the verification
plan. The bench-time figures were taken under different loads (about 13
here, heavier in run 029), so they do not show that the bench is under
30 s on a fully loaded machine. Cuts to the ``frames`` and
``backpressure`` runs, which saved 160,000 cycles, were tried in a
branch and not kept, because they checked a narrow front face in place
of camera 2's whole frame after its soft reset and fewer lines of the
lens with nonzero k2 to k4, and still read 34 s under load.

The whole runs 033 (partition) and 034 (top) ran on the testbench
before this change. On this testbench the top's gate-level check
(``--only gatesim -j 4``) passed all 18 items, every run on the
synthesized and the final netlist from three random starts and from all
ones, in 40 minutes::

   PASS  gatesim      18 of 18 items passed, 2376 s

The partition's gate-level check on this testbench (``--only gatesim
-j 4``) passed all 16 items in 47 minutes::

   PASS  gatesim      16 of 16 items passed, 2793 s
