Run 061: the release 1.1 top laid out afresh on release 1.0's partition
=======================================================================

A trial ahead of the new layout: the top's RTL with MIN_SCORE, the new
ID and the register port's read data mend, synthesized and laid out by
``make top-final`` from the floorplan on, against release 1.0's
partition and its views, at 8 threads, on 2026-12-27. The partition's
RTL was left as release 1.0 so that only the top was built again. The
layouts are scratch and are not kept.

First trial, constraints as in release 1.0: every group met at the slow
corner but one, the bound on crossings between the two core-side
clocks::

   Startpoint: scan_in[11] (input port clocked by core_clk)
   Endpoint: u_reg_port.hold_wdata[17]$_DFFE_PP_
   Path Group: path delay   Mode: func   Corner: slow
        3.125    7.197 v input external delay
        0.113    7.311 v hold19569/X (sg13g2_buf_8)
        0.654    7.965 v input9947/X (sg13g2_dlygate4sd3_1)
                 7.455   data required time
                -0.511   slack (VIOLATED)

Every top chain begins with the register domain (``flow/scan/stitch.tcl``
puts the reg_clk strip ahead of the core strip behind a lockup), so in
functional mode ``scan_in`` feeds a reg_clk register. The functional
constraints timed it on core_clk, which made the path a core to
register crossing bounded to one core period, with the core clock's
latency at the port (4.07 ns) and the 3.125 ns budget inside the bound.
That left 0.26 ns, and the hold delay that shift mode needs on the same
pin took 0.65 ns of it. Release 1.0 passed only because no chain's
first register got a delay cell.

Fix: ``scan_in`` is timed on reg_clk in functional mode, with 40% of
its period (8 ns) as for every other port.

Second trial, with that change:

.. list-table::
   :header-rows: 1

   * - Group at slow, func
     - First trial
     - Second trial
   * - core_clk
     - +0.111 ns
     - +0.237 ns
   * - path delay (crossings)
     - -0.511 ns
     - +1.083 ns
   * - asynchronous
     - +1.678 ns
     - +1.395 ns
   * - reg_clk
     - +5.808 ns
     - +5.652 ns

Hold at the fast corner was +0.058 ns, and the router left 0
violations. On the second layout the sign-off command's sdc,
constrained and exceptions checks passed (34, 26 and 3 items), and so
did equiv (6 of 6, in 35 s) and rtl (7 of 7): the score units of the
detector that release 1.1's ECO could not prove are decided on a top
synthesized from release 1.1's RTL. Not run: the other checks, which
wait for the new partition.
