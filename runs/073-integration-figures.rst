Run 073: integration figures of release 1.2
===========================================

``make integration-figures
HANDOFF_IR_SHIFT_mudstone_ldc=build/signoff/mudstone_ldc-shift`` on the
layouts of run 063, on 2026-12-27, with the IR solutions of runs 070
and 071 and the flat insertion reports of run 063. The integration
notes' tap current, IR drop and insertion delay tables now give these
figures in place of release 1.0's.

Insertion delay of ``core_clk`` over 43,722 clock pins (limit 5.1 ns)::

   corner  group  sinks  min    max    spread  margin
   slow    all    43722  2.563  3.325  0.762   +1.775
   typ     all    43722  1.609  2.124  0.515   +2.976
   fast    all    43722  1.085  1.435  0.350   +3.665

The earliest pins are the line cache SRAMs of partitions 3 and 2 and the
detector's SRAMs, and the latest are detector registers
(``u_fast9.pending``).

Supply taps, mA (workload / shift)::

   VDD north  36.4 / 10.0   37.8 / 9.9   35.4 / 9.1
   VDD south  54.9 / 12.4   54.1 / 12.0  54.1 / 12.0
   VSS north  25.4 / 8.2    26.2 / 7.6   24.0 / 7.1
   VSS south  62.8 / 13.5   72.1 / 15.7  62.2 / 13.2
   total      272.8 / 65.5 (VDD), 272.8 / 65.4 (VSS)

The pins by edge differ from release 1.0's table. The counts, edges
and layers are the same (104 north and 80 south on Metal4, 117 west on
Metal5), but the placer put the groups at new places within their
regions: the camera groups about 170 um east (``cam0_`` 631 to 690 um
from 459 to 612), ``pix_`` about 370 um east (2338 to 2370 from 1970 to
2003), and ``core_rst_n`` east of ``core_clk`` (2419.7 from 2380.3).
The integration notes' pin table and their statements that release 1.2
keeps release 1.0's pins were corrected, since a chip floorplan made
for release 1.0 needs release 1.2's LEF.

The notes' tables of shift current by window, chains and shift hold
now give run 063's figures on these layouts (93.3 mA peak in the top's
window, 2725 to 2733 flops a chain, worst shift hold +0.087 ns into the
top's end lockup latch), read from its reports and from the chain
table of the hand-off (run 072).
