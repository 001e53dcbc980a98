Run 021: sign-off of the layouts with every-mode repair
======================================================

The layouts of commit 5497c27 (runs 010 and 011: sign-off's parasitics
in the flow, repair in every mode, the scan_en tree over scan-enable
pins only) were judged again. The partition got a whole run. The top got
the checks whose input changed with the layout (slack, clocks,
electrical, crossings, equiv, power, IR, LVS and DRC), in a run of their
own while the partition's run went on, since a second whole run of the
top would not have finished within the working session. The checks of
the top's RTL, bench, coverage, mutants and gatesim are those of run 020,
on the same RTL.

Partition
---------

26 checks passed. ``rtl`` is open on the command's own fault (run 020
and ``signoff/pending``). ``gatesim`` failed by time-out::

   fail final/test=workload: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes
   fail final/test=geometry: fails from seed2, seed3, ones: no verdict after 20 minutes

The synthesized netlist passed every run from every start. On the final
netlist the short ``backpressure`` run took 306 s, and the workload run
(815,000 core cycles) needs about 20 minutes of simulation alone; the
continuous integration run and the top's checks shared the machine at
the time. Run 020 passed the same check on the layout of 6fc452f. The
configuration now sets ``patience = 2``; gatesim has not been run again
with it.

.. list-table::
   :header-rows: 1

   * - Partition, sign-off
     - Run 020
     - Run 021
   * - Setup slack, worst of all modes and corners
     - +0.272 ns
     - +0.465 ns (capture slow)
   * - Hold slack, worst of all modes and corners
     - +0.112 ns
     - +0.055 ns (fast)
   * - Cell area
     - 1,075,580 um2
     - 1,089,246 um2
   * - Power, workload, typical
     - 72.0 mW
     - 72.3 mW
   * - Static drop, workload (limit 1.0%)
     - 0.034%
     - 0.033%
   * - DRC, LVS
     - pass
     - pass
   * - gatesim
     - pass
     - time-out on the final netlist

Top
---

Slack (72 items), clocks, electrical, crossings, equiv, power, IR and
LVS passed. DRC on this layout was stopped before it finished, to end
the working session between runs, so the top's last DRC verdict is run
020's pass on the layout of 6fc452f; the new layout's wide trunk wires
have passed the router's and the routing check's rules but not the
kit's deck. Setup and hold met in every mode at every corner, with +0.007 ns
of setup at the slow corner on a path from the output arbiter to a
line-delay macro's address. LVS stopped on its ``inside/ldc_partition``
item while the partition's run was still going, because no finished
partition report existed yet. Run again once that report was written,
LVS passed all 12 items.

After these runs, a ``make pictures`` on the same build folder redid the
clock tree, routing and final stages at two threads (the stage keys had
just been widened to the test-mode constraints), which rewrote the DEF
files that the top's DRC run still had open. That build folder is
therefore no longer the one these figures describe; ``make flow``
rebuilds it from the committed files.

Project checks on the same layouts (``make checks``): scan shift through
every chain, the four-state reset check, hold-buffer area in every mode
(partition 0.09%, top 1.12%), insertion delay (3.424 ns slow) and flat
timing in every mode and corner all pass. The TopMetal2 spacing check
finds no pair closer than 5 um. The floorplan check on the final top
layout reads 76.3% utilization of the band, against 63% at placement.

Not run on these layouts: the top's DRC (stopped), the shift-power configurations (run 020 on
6fc452f: partition 0.007%, top 0.058%), the merged-grid IR script, and
a second whole run of the top.
