Run 054: the release 1.1 ECO with release 1.0's critical wires guarded
=======================================================================

``make eco`` at 8 threads in the main checkout at commit 5cd2d2a, which
adds the guard zones to the ECO's routing stage (``flow/eco_guard.py``,
*Mudstone-LDC implementation plan*, Release 1.1 ECO). The placement and
routing stages ran again, about 9 minutes in all; ``make eco-source
eco-synth`` had nothing to do. Then, one after another or side by side,
never beside a whole sign-off run: ``signoff run
signoff/mudstone_ldc.eco.toml --only
frozen,placement,routing,parasitics,electrical,corners,slack,antenna``,
``make equiv-mudstone_ldc_eco`` and ``make eco-checks``.

Why: run 052's layout missed setup at slow func by 0.053 ns on release
1.0's emitter path to the corner FIFO, whose nets had gained 8 to 12 fF
of coupling to new wires. A probe of the parasitics of both layouts
listed the neighbours that each of its nets gained: compare-tree nets,
the MIN_SCORE data and strobe nets, and release nets that the ECO had
rerouted. Each had taken a track beside one of the path's wires or
beside the clock nets above ``emit[6]``.

What the stage did (its logs):

.. list-table::
   :header-rows: 1

   * - Step
     - Figures
   * - Nets guarded, from release 1.0's timing
     - 533: 358 data nets with under 0.4 ns of setup slack at slow
       func, 175 clock nets above their registers and memories
   * - Guard zones
     - 15,341 blockages, 877 left out for the pins of routed cells
   * - Placement
     - 632 cells, as in run 052
   * - Repair before routing and in two rounds after it
     - 52, 8 and 1 cells added, sized or moved
   * - Setup at slow func after each round
     - -0.178, +0.028, +0.095 ns (the stage's own extraction)
   * - Router violations, on the last pass without the zones
     - 0; antennas cured by jumpers, no diode
   * - Repeated
     - a trial in a scratch folder at the same thread count gave a
       byte-identical routed DEF

Repeated from a clean checkout: the project's CI (``.ci/run``, 7 jobs)
on a fresh clone of commit 3fe4a66 with an empty home passed 27 of 27
steps in 27 minutes (08:41 to 09:07). It rebuilt release 1.0's top,
whose final DEF and GDS have the checksums below, and the ECO, whose
final DEF is byte for byte the one judged here (``44e05bbcc3d4...``);
its ``make eco`` step took 269 s.

Release 1.0 kept: after ``make eco`` the final DEF and GDS of both
levels still have the checksums of run 032 (``7f608e51...`` and
``8f581126...`` at the top, ``0e525e66...`` and ``9e57016e...`` at the
partition). The ECO's final DEF is ``44e05bbcc3d4...`` and its GDS
``ed729a19aaff...``.

The sign-off command's lines (``--only``)::

   PASS  placement    3 of 3 items passed, 12 s
   PASS  antenna      1 of 1 items passed, 42 s
   PASS  frozen       4 of 4 items passed, 70 s
   PASS  parasitics   3 of 3 items passed, 217 s
   PASS  electrical   28 of 28 items passed, 217 s
   FAIL  slack        72 of 73 items passed, 218 s
           fail pending/*: nothing fails under the pending row mudstone_ldc-eco*:slack: remove the row
   PASS  corners      15 of 15 items passed, 218 s
   PASS  routing      6 of 6 items passed, 264 s

The slack check's one failure is the pending row, which this commit
removes with the goals row and the project's flat-timing row.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (runs 048, 050)
     - Run 052
     - Run 054
   * - Cells added / removed / resized / moved
     - 
     - 677 / 0 / 0 / 0
     - 676 / 0 / 0 / 0
   * - Nets routed again
     - 
     - 890
     - 889
   * - Setup at slow, func / shift / capture
     - +0.108 / +2.026 / +0.342 ns
     - -0.053 / +2.020 / +0.300 ns
     - +0.093 / +2.023 / +0.297 ns
   * - Hold, worst over corners and modes
     - +0.075 ns
     - +0.076 ns
     - +0.0755 ns
   * - Worst setup path at slow func
     - 
     - ``emit[6]`` to the corner FIFO's ``A_DIN[0]``
     - a partition's ``cfg_rdata[9]`` to the new read-back gate of
       ``u_reg_port.read_data[9]``

Worst setup at slow func is now on a new path, the read-back of
MIN_SCORE bit 9 into the read data register. The emitter's path to the
corner FIFO reads +0.14 ns in the stage's own timing.

The project's own checks on this layout (``make eco-checks``):

.. list-table::
   :header-rows: 1

   * - Check
     - Figures
     - Verdict
   * - Scan shift through every chain
     - 45,040 bits at the partition, 38,240 at the top, 218,320 through
       the whole block
     - pass
   * - Four-state reset
     - RTL and the ECO's netlist, both levels
     - pass
   * - Hold buffers
     - top 802 buffers, 0.93% of cell area
     - pass
   * - Insertion delay
     - 3.463 ns at slow, limit 5.1 ns
     - pass
   * - Flat timing, setup / hold
     - func slow +0.100 / +0.152 ns, func fast +2.062 / +0.040 ns,
       shift and capture met (capture slow +0.325 ns)
     - pass
   * - Shift hold at every phase crossing
     - 13 crossings over 16 chains at fast, all met (worst +0.105 ns,
       into a lockup)
     - pass
   * - Chains
     - 476 to 478 registers a chain, 0.4% apart, two lockups a chain
     - pass
   * - Floorplan
     - 23 of 23; utilization 63.1% of the band's rows
     - pass
   * - TopMetal2 spacing
     - 0 places closer than 5 um beside a wide line
     - pass

Equivalence (``make equiv-mudstone_ldc_eco``): the patched RTL against
its synthesis and that synthesis against this layout's final netlist,
both EQUIVALENT (exit 0), with ``scan_en`` and ``test_mode`` held at 0.

The sign-off command's own equiv, run alone on this layout with version
1.6d (``--only equiv``, before the ECO was routed again, on run 052's
netlist, whose score units are the same release 1.0 cells), again left
the 16 registers of ``u_fast9.g_unit[1].u_point`` undecided; the
``tool:`` row stays.
