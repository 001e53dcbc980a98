Mudstone-LDC integration notes
==============================

These notes are for the chip team that places ``mudstone_ldc``. The
ports, registers and resets are in ``doc/interface.rst``.

Placement and pins
------------------

The block is a rectangle of about 3.64 mm by 1.94 mm. Camera pins are on
the south edge, each camera's under its partition. ``pix_`` and
``corner_`` pins and ``core_clk`` and ``core_rst_n`` are on the north
edge, with the clock and reset near the middle. Register and test pins
are on the west edge. Signal pins are on layers up to TopMetal1.
TopMetal2 inside the block carries only supply, so the chip grid can
run TopMetal2 over the block and meet its taps.

Supply
------

Each rail has six TopMetal2 taps, three on the north edge and three on
the south edge, and these are the block's only supply pins. The static
drop inside the block is held to 1.6% of the supply at the workload
power, leaving the chip grid its own share of the 2% limit at 1.25
times that power.

Clocks
------

``core_clk`` (128 MHz) and ``reg_clk`` (50 MHz) are independent. The
insertion delay from the ``core_clk`` pin to every sink is at most
5.1 ns at the slow corner, because the frame-buffer writer and the
tracker are balanced to the same tree. The block's port timing counts
from the mean arrival of the clock at its port registers.

.. list-table::
   :header-rows: 1

   * - Interface
     - Input delay
     - Output delay
   * - cameras
     - 2.8 ns
     - 2.8 ns
   * - ``pix_``
     - 3.9 ns
     - 3.9 ns
   * - ``corner_``
     - 4.3 ns
     - 4.3 ns
   * - register port (reg_clk)
     - 10 ns
     - 10 ns
   * - ``scan_in``, ``scan_out`` (shift)
     - 20 ns
     - 20 ns

Test
----

``test_mode`` is static during a test. ``test_clk`` runs at 100 MHz, and
every shift burst is a whole number of five-cycle shift cycles. The
chain definition file lists the 16 chains, their lengths and cells.
``scan_out`` is valid for strobing only in shift.

Hand-off views
--------------

``make handoff`` builds the GDS, LEF, Liberty for the slow, typical and
fast corners, the netlist, SPEF and the SDC of each mode, for the block
and for the partition. They are build products and are not kept in the
repository.
