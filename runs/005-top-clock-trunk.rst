Run 005: designed clock trunk at the top
========================================

The stock tree at the top took core_clk through the four partition
muxes and the core mux as if they were logic, and built one tree over
everything behind them:

::

   [INFO CTS-0102]  Path depth 12 - 55
   [INFO CTS-0901]  Latency 6924.9 - 8216.2 ps, skew 1291.3 ps, largest slew at a register 6448.8 ps

The trunk is now built by script. The floorplan fixes each partition's
clock mux just north of that partition's clock pin, the core mux beside
the core_clk pin at the north centre, and the register mux and the five
phase gates at the west end by their ports. An H-tree of sg13g2_buf_16
along the logic strip takes core_clk from its pin to the midpoints of
the west and east partition pairs and on to the four partition muxes,
so every way from the pin to a partition mux has the same length. The
tree builder then works only behind the core and register muxes.

The partition's own insertion comes from the latest clock tree arc of
its slow view at the slew on its pin (1.449 ns). The core mux input is
padded until the top's registers meet the partitions' registers on
average, and this is done again after setup repair, which moves the
top's tree a little. Each phase line runs from its gate along the strip
to the mux's test input and is padded so that the groups keep their
functional offsets in capture. The register mux's test input is padded
so that its tree ends where the core tree does.

Figures at the clock tree stage, slow corner, placement estimates:

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock tree
     - Designed trunk
   * - Partition clock pins
     - from 3.22 ns, not balanced
     - 1.444 to 1.456 ns
   * - Partition registers (pin plus view)
     - not balanced
     - 2.893 to 2.905 ns
   * - Top registers, mean
     - 8.43 ns
     - 2.939 ns
   * - Line-delay macros and FIFO
     - 7.87 to 8.68 ns
     - 2.436 to 2.443 ns, FIFO 2.566 ns
   * - Setup after repair
     - -4.353 ns
     - -0.319 ns (repaired on the routed layout, run 009)

The FIFO's chain is the longest (from the centre to the north-east
corner) and arrives later than its target, so the FIFO leads the top's
registers by 0.37 ns, not 0.5 ns. Hold into it was met.

A flat timing run of the final layouts (both netlists, the levels' own
extracted parasitics, slow corner) put the latest register clock pin at
3.187 ns from core_clk, against the 5.1 ns allowed, and the partition
registers at 2.999 ns on average.
