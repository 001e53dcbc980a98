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

Not compared: the pins by edge were written but not set against the
notes' table. Not updated: the shift current by window, chains and
shift hold, which
run 063 measured on these layouts (93.3 mA peak, 477 to 478 registers a
top chain, +0.087 ns) while the integration notes' tables of them stay
release 1.0's.
