Run 028: the top with the two-pixel corner detector
===================================================

The corner detector now takes eight columns in four-cycle steps (two
pixels per cycle). Its netlist is 30,390 cells against 25,149 before,
and 713,547 um2 of scan-swapped cell area. The band of run 023 was
sized for the earlier detector, so the band and the wiring channel were
sized again. Every trial below is the full top flow, through detailed
routing and the final stage, at 8 threads on the partition of run 027.

.. list-table::
   :header-rows: 1

   * - Trial
     - Channel rows, growth
     - Die (um, mm2)
     - Band utilization, final
     - Setup slow, func / capture
     - Hold fast
     - Router violations
   * - a
     - 24, 1.25
     - 4800 x 2525.04, 12.120
     - 63.5%
     - +0.114 / +0.174 ns
     - +0.033 ns
     - 0
   * - b
     - 16, 1.25
     - 4800 x 2494.80, 11.975
     - 64.0% (909,092 over 1,419,394 um2)
     - +0.016 / +0.282 ns
     - +0.068 ns
     - 0
   * - c
     - 16, 1.27
     - 4800 x 2498.58, 11.993
     - not read
     - -0.155 / -0.456 ns
     - +0.052 ns
     - 0
   * - d (kept)
     - 15, 1.27
     - 4800 x 2494.80, 11.975
     - 62.6% (899,932 over 1,437,538 um2)
     - +0.107 / +0.343 ns
     - +0.049 ns
     - 0

Slack in this table is the flow's own final report, which extracts the
routed layout as sign-off does; the whole sign-off run of the kept
layout is run 029.

Trial a kept the 24-row channel and met timing, but its die is over the
locked 12.0 mm2. The channel carries the band's east-west wires over
the line-delay macros, so we cut it. At 16 rows, global routing rose
from 69 to 804 overflowed edges, and detailed routing started from
12,814 violations but finished clean within three passes. The band then
ended at 64.0%, just outside 63 +/- 1, because the final cells grew by
1.27 from the scan-swapped netlist against the 1.25 measured on the
earlier detector. Its worst setup path was the core reset's recovery at
the corner FIFO, through a chain of repair buffers across the band.

Trial c added the measured growth and one band row. Its placement put a
hold delay cell on ``scan_in[5]``, whose path into the register port has
a functional max delay, and the capture path from ``scan_en`` to the
phase gate of group 2 missed by 0.456 ns, since the input delay counts
from the latest register of the detector. We did not keep it.

Trial d takes one more row from the channel (15 rows, 56.7 um) for the
same die as trial b, with the band one row taller. It routed with no
violation and meets the setup margin of +0.05 ns in every mode by the
flow's report::

   Slack final slow: setup 0.107 ns, setup TNS 0.000 ns, hold 0.249 ns
   Slack final capture_slow: setup 0.343 ns, setup TNS 0.000 ns, hold 0.249 ns
   Slack final capture_fast: setup 3.169 ns, setup TNS 0.000 ns, hold 0.049 ns
   PASS utilization: 62.6% on the final layout (899932 um2 of cells over 1437538 um2 of rows), target 63 +/- 1
   mudstone_ldc floorplan: 23 passed, 0 failed

The supply taps moved with the die (north taps at y = 2464.80 um for VDD
and 2428.80 um for VSS) and the top's configuration follows them.

Not done: no trial with a reset tree of its own, which would take the
core reset's recovery path off a repair chain; the trials a to c were
judged by the flow's report only.
