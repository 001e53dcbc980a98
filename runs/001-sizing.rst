Run 001: first synthesis and the number of lanes
=================================================

Both levels were synthesized at the slow corner from the complete RTL,
with registers kept as written, to set ``LANES`` nearest the planned
26,000 cells per partition.

.. list-table::
   :header-rows: 1

   * - Level
     - LANES
     - Logic cells
     - Registers
     - Buffers
   * - ldc_partition
     - 2
     - 81,439
     - not recorded
     - not recorded
   * - ldc_partition
     - 1
     - 50,070
     - 9,004
     - 2,367
   * - mudstone_ldc
     - (1)
     - 30,161
     - 5,763
     - 2,295

One ray lane alone synthesizes to 26,035 cells and 3,345 registers. The
bit-exact 16-bit arithmetic takes 42 CORDIC iterations, five 16x16
multipliers and six ray multipliers, and the token rides along a
35-stage pipeline. Two lanes put the partition over the 78,000 cells that
the size check allows (1.5 times the locked 52,000), so ``LANES`` is 1.
One lane peaks at one face pixel per cycle against the 0.41 that the
workload needs.

The partition is still about twice its planned size, and the top 1.7
times (30,161 against 18,000). The configuration registers (shadow and
active sets, about 8,300 cells) and the output arbiter's segment buffers
(about 8,600 cells) are the largest parts outside the lane and the
detector. Both levels are within the locked cell limits.

Synthesis with ideal wires left the partition at -0.90 ns and the top at
-2.36 ns, the top's worst path in the output arbiter's segment select.
