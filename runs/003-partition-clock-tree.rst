Run 003: partition clock tree and early bank clocks
====================================================

The partition's register tree is kept as the tree builder makes it,
with leaves of at most eight sinks. The four line-cache banks came off
it and each got a chain of its own from the clock pin, down the central
column and across to the bank's pin edge. Once setup repair has settled
the registers, the chains are padded with delay cells until every bank
leads the registers' mean arrival by 0.5 ns.

The earlier flow hung each bank on the nearest tree buffer whose
arrival came closest to the target. The buffers early enough stood too
far from the banks, so the banks landed late:

::

   Memory clock: u_cache.u_bank0.u_macro/A_CLK at 1.218 ns, registers at 1.543 ns on average
   Memory clock: u_cache.u_bank2.u_macro/A_CLK at 1.119 ns, registers at 1.543 ns on average

With the chains (run 003, placement estimates, slow corner):

::

   Bank clock u_cache.u_bank0.u_macro/A_CLK at 1.199 ns, registers at 1.691 ns on average
   Bank clock u_cache.u_bank3.u_macro/A_CLK at 1.241 ns, registers at 1.691 ns on average

.. list-table::
   :header-rows: 1

   * - Figure
     - Nearest tree buffer
     - Own chains
   * - Bank lead on the registers
     - 0.26 to 0.42 ns
     - 0.45 to 0.55 ns
   * - Register insertion (tree builder)
     - 1.42 to 1.54 ns
     - 1.48 to 1.58 ns
   * - Setup after repair, slow
     - +0.185 ns
     - +0.557 ns (0.1 ns repair margin, run 009)
   * - Hold after repair, fast
     - +0.100 ns
     - +0.100 ns

The scan_en tree that the chain stitch builds had been turned by the
placement repairs into strings of small inverters, up to 22 stages from
the port. That failed capture setup at slow by 0.345 ns (sign-off, on
the layout of the first routed run). The clock tree stage now takes the
tree down to its loads and builds it again in clusters of eight by
location, with 1,290 buffers, and the worst capture path from scan_en
then has 1.82 ns to spare at the placement estimate.
