Run 023: outlines sized for 63% on the final layout
===================================================

Run 021 left a 1.43 x 1.63 mm partition at 65.7% and a 5.76 x 2.00 mm
block (2.9:1) whose band ended 76.3% full, since both levels were sized
for 63% at placement. This run sizes both levels for 63% of their final
cell area, makes the partition taller so that the block is about 2:1,
and brings the line-delay macros together. Every layout stage now runs
on a fixed 8 threads (``FLOW_THREADS`` in the Makefile), in CI too, so
that a build repeats exactly.

Partition
---------

The partition is 1,190 um wide, which makes the block 4.80 mm wide, and
as tall as the rows for 63% of its final cell area need beside the
banks. The growth from the scan-swapped netlist to the final layout is
1.096 (995,113 to 1,090,306 um2 in run 021). The banks stay in two
columns with their pin edges facing the central column, now in the
middle of a 2,003 um core, and the pins keep their edges and window.
``doc/plan.rst`` gives the sizes step by step. The floorplan check on
the final layout::

   PASS utilization: 63.4% on the final layout (1094542 um2 of cells over 1725404 um2 of rows), target 63 +/- 1
   outline at 63%: rows 1.737 mm2, core 2.388 mm2, die 2.405 mm2 (now rows 1.725, core 2.376, die 2.393)

Top
---

With the macros side by side at the middle of the band, the outer two
stood over the north pin windows of partitions 1 and 2, whose wires had
to climb to TopMetal1 in the 3.78 um halo and cross 191 um of macro.
Global routing failed there::

   [INFO GRT-9011] Tightest area (1756.8, 2030.4) (1785.6, 2059.2) um: 345% of what detailed routing can fill; 0.8% of the die is above 100%.
   [ERROR GRT-0116] Global routing finished with congestion.

The middle macro now stands between those two windows and the outer
macros 10 um beyond them, so the three span 2.9 mm at the middle of the
4.8 mm band, against 3.7 mm of the 5.76 mm band before. The partition
muxes stand north of the macros, so every partition's clock crosses the
band's first 200 um alike, and the pixel outputs leave from a 400 um
window west of the core clock pin, so that the arbiter stands between
the partitions' pins and those outputs. The FIFO stays at the north-east
corner with the corner outputs, east of the clock trunk's end.

Run 022 found the clock trees to be the largest growth of the top's
cells and gave the gated trees small buffers. The band is then sized for
the top's cells times 1.25, the growth measured there, at 63%. The top's
worst setup path no longer runs from the arbiter to a line-delay
address: at sign-off it runs from the detector's read-data registers to
a score unit (+0.102 ns), and no path from the arbiter is among the
worst that sign-off reports.

With the pixel pins gathered, the flat timing check failed at slow
(-0.161 ns) on ``pix_data[54]``, whose register the placer had put
1.3 mm east of its pin, behind a 1x buffer of 1.35 ns::

   flat timing func slow: setup -0.161 ns (total -0.161), hold 0.151 ns (total 0.000): FAIL

Placement now moves the registers of the pixel outputs, with any buffers
between them and the pin, next to their pins after global placement (66
registers), and the check passes in every mode. The same layout also
read -0.048 ns of hold at fast in capture, from ``scan_in[14]`` to the
register port's first scan flop, counted from the partitions' mean clock
arrival. Once the registers moved, no scan_in path is among the
check's worst (the worst hold in capture at fast is +0.040 ns, inside a
partition), but these paths rest on the top's hold margin of 0.04 ns
and can come back with another placement.

The supply taps move with the outline (800, 2,400 and 4,000 um along
both edges), and ``signoff/mudstone_ldc.toml`` takes them from the
power grid step's log.

Checks
------

With the partition built again from placement on the fixed 8 threads,
its final DEF and its timing views came out identical, byte for byte
(dates aside).

The floorplan check now reads the final layout's cells for the
utilization (63% +/- 1 point at both levels), the placed design for the
rest, and holds the top to 1.9:1 to 2.1:1. It failed as it should on two
scratch copies of the top's placed DEF: with the top 120 um of band rows
dropped and the die cut to 2,340 um, and with the die stretched to
2,800 um::

   FAIL utilization: 120.5% on the final layout (701483 um2 of cells over 582012 um2 of rows), target 63 +/- 1
   FAIL outline/aspect: 4.80 x 2.80 mm, 1.71:1, target 1.9:1 to 2.1:1

Its halo test had also read cells that only touch a halo as inside it,
by a rounding error (85 cells under the FIFO), and now keeps a 1 nm
margin.

The hold-buffer check had read 1.12% at the top while the final layout
of run 021 held 1,102 hold buffers, 1.5%. The check repaired hold again
in each mode on estimated wires, and in its shift session the repair
found no room, took out 1,281 buffers (339 of them hold buffers) and
shrank 1,567 cells::

   [WARNING RSZ-9913] No room was found in the rows for more hold cells.
   [INFO RSZ-0059] Removed 1281 buffers.
   hold repair mudstone_ldc shift: 1102 hold buffers before, 763 after, worst hold slack 0.072 ns

So it counted a layout that the flow never built. The flow repairs hold
with every mode and corner loaded and names each buffer it inserts
hold<number>, so the check now counts those buffers on the checked
layout, with no repair of its own. With its limit set to 1.0% it failed
on the top of run 022 (1.32%).

Results
-------

Sign-off ``--only slack,electrical,clocks`` on the final layouts::

   ldc_partition  PASS  electrical 28 of 28, slack 63 of 63, clocks 15 of 15
                  figures: setup_slack_ns=0.42005 hold_slack_ns=0.042013
   mudstone_ldc   PASS  electrical 28 of 28, slack 72 of 72, clocks 18 of 18
                  figures: setup_slack_ns=0.10165 hold_slack_ns=0.073275

Sign-off ``--only placement,macros,grid,routing,antenna`` passed at both
levels on the same layouts (partition 24 items, top 32 items), and
``make equiv`` proved both final netlists equal to the RTL. The
TopMetal2 spacing script found no wide line closer than 5 um on the
top's new GDS (66 shapes). Sign-off ``--only power,ir`` on the top
passed with the new taps (VDD 0.050%, VSS 0.058% against 0.6%), but
that subset counted the partitions only as far as their Liberty views
state (36.5 mW in all, against 324.4 mW with the partitions' own runs in
run 020), so the drop figure is an underestimate until a whole run reads
the partition's power.

``make insertion-delay flat-timing hold-area``::

   insertion delay slow: 41876 sinks, max 3.448 ns (u_fast9.history_a[60]$_DFFE_PP_/CLK), ... limit 5.1 ns: PASS
   flat timing func slow: setup 0.102 ns (total 0.000), hold 0.152 ns (total 0.000): PASS
   flat timing capture fast: setup 3.196 ns (total 0.000), hold 0.040 ns (total 0.000): PASS
   hold buffers mudstone_ldc final: 754 buffers, 8386 um2 of 709057 um2 cell area, 1.18%, limit 2.0%: PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 021
     - This run
   * - Partition die
     - 1430.00 x 1629.18 um, 2.33 mm2
     - 1190.00 x 2010.96 um, 2.39 mm2
   * - Partition utilization, final
     - 65.7%
     - 63.4%
   * - Block die
     - 5760.00 x 1995.84 um, 11.50 mm2, 2.9:1
     - 4800.00 x 2460.78 um, 11.81 mm2, 1.95:1
   * - Top band utilization, final
     - 76.3%
     - 63.5%
   * - Partition setup at slow, func / shift / capture (sign-off)
     - +0.465 ns worst (capture)
     - +0.649 / +2.913 / +0.420 ns
   * - Top setup at slow, func / shift / capture (sign-off)
     - +0.007 ns worst (func)
     - +0.102 / +1.606 / +0.350 ns
   * - Hold, worst of all modes (sign-off), partition / top
     - +0.055 / +0.050 ns
     - +0.042 / +0.073 ns
   * - Hold buffers, partition / top
     - 0.09% / 1.5% (the check read 1.12%)
     - 0.09% / 1.18%
   * - Flat timing, worst setup / hold
     - +0.008 / +0.009 ns
     - +0.102 / +0.040 ns
   * - Insertion delay at slow, core_clk to every sink
     - 3.424 ns
     - 3.448 ns

Not run on these layouts: the whole sign-off runs, the early checks,
DRC, LVS, IR with the partitions' own power, the scan shift and reset
simulations, the merged-grid IR and CI. The
partition's hold slack fell from +0.055 to +0.042 ns at fast.
