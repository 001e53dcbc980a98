Run 007: top placement spilling over the partitions
===================================================

Legalization at the top moved cells up to 1,059 um, and the placed
design read -13.4 ns of setup on a path of the detector's first unit
whose gates drove up to 0.38 pF:

::

   max displacement         1059.0 u
   u_fast9.g_unit[0].u_point.bright_flag[3]$_DFF_P_ ... bright_half[10]$_DFF_P_   -13.367   slack (VIOLATED)

Global placement had left about 300 of the detector's cells over
partition 1, below macro 0, where there are no rows. The global placer
counts the whole core, the channel without rows too, as room (it read
54.7% utilization where the rows are 72% full), and it takes neither
rows nor placement blockages into account: blockages over the channel
and the gaps beside the partitions left the result unchanged, and a
region around the rows fails as soon as timing-driven placement adds
buffers of its own.

The fix takes the wiring channel out of the core: the core now ends at
the top of the logic strip, and the channel lies between the core and
the die edge. Registers that capture memory read data, with the
buffers at the memory outputs, and registers that alone drive a memory
input are also moved to their pins after global placement at both
levels.

.. list-table::
   :header-rows: 1

   * - Figure
     - Core up to the die edge
     - Core under the channel
   * - Largest legalization move
     - 1,059 um
     - 240 um
   * - Setup at placement (ideal clocks)
     - -13.367 ns
     - -1.070 ns
   * - Setup after the clock tree
     - +0.082 ns
     - +0.190 ns
