Run 052: the release 1.1 ECO on release 1.0's routed top
========================================================

``make eco`` at 8 threads in a checkout of this commit's ECO files,
after ``make eco-source eco-synth``, on release 1.0's final top (run
028). Its three stages took about 6 minutes. Then ``make
equiv-mudstone_ldc_eco``, and ``signoff run signoff/mudstone_ldc.eco.toml
--only frozen,placement,routing,parasitics,electrical,corners,slack``.
The patched RTL's bench, coverage and mutants ran with ``--only
design,bench`` and ``--only coverage,mutants`` of the same configuration.

Release 1.0 kept: the final DEF and GDS of both levels have the checksums
of run 032 (``7f608e51...`` and ``8f581126...`` at the top,
``0e525e66...`` and ``9e57016e...`` at the partition) after ``make
eco``, and ``make flow`` ran no stage.

Repeated from a clean checkout: the project's CI (``make ci``) on a fresh
clone of commit da3f820 with an empty home rebuilt both levels, whose
top DEF and GDS again have release 1.0's checksums, and then the ECO,
whose final DEF (``3328dffe...``) is byte for byte the one judged here.
Its 27 steps passed in 31 minutes, the routed checks of the ECO OPEN on
the slack row of ``signoff/pending`` alone.

The ECO, from the stages' logs:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells added by the placement stage, fillers removed and added
     - 632; 869 removed, 1,072 added in the gaps
   * - Nets that gained or lost a pin
     - 845: 201 of the release's routed nets and 644 new ones
   * - Setup and hold at slow before routing, placement estimates
     - +0.140 ns and +0.250 ns on the new paths' worst
   * - Repair of the new logic, before routing and in one round after
     - 45 cells
   * - Router violations at the end
     - 0
   * - Setup at slow, func / shift / capture, after the final extraction
     - -0.055 / +2.019 / +0.300 ns

The sign-off command's lines::

   PASS  placement    3 of 3 items passed, 16 s
   PASS  frozen       4 of 4 items passed, 91 s
   PASS  parasitics   3 of 3 items passed, 136 s
   PASS  electrical   28 of 28 items passed, 137 s
   PASS  corners      15 of 15 items passed, 138 s
   FAIL  slack        71 of 72 items passed, 138 s
           fail setup/func/slow_1p08V_125C: -0.053179 ns (at least 0), u_fast9.emit[6]$_DFFE_PN0P_/Q to u_corner_fifo.u_memory.u_macro/A_DIN[0]; 2 of 16973 endpoints miss, by 0.05872 ns in all
   PASS  routing      6 of 6 items passed, 265 s

Frozen figures: 677 cells added, none removed, resized or moved, 890
nets routed again; ports, pin order, outline and placement unchanged.
The check counted no filler and no clock-tree sink, so the
configuration excepts nothing. Hold is +0.076 ns at fast, as in
release 1.0.

Equivalence: the patched RTL against its synthesis and that synthesis
against the ECO's final netlist, both EQUIVALENT (exit 0), with
``scan_en`` and ``test_mode`` held at 0.

Patched RTL: the bench check passes 14 of 14 items (28 s); coverage
99.87% of lines and 99.24% of branches; mutants 26 of 30 and 20 of 20,
the four survivors those of release 1.0.

The miss: setup at slow func is -0.053 ns and -0.006 ns on two
endpoints, the corner FIFO's data pins ``A_DIN[0]`` and ``A_DIN[6]``
from ``emit[6]``, which had +0.176 ns and about +0.2 ns in release 1.0. Against release 1.0 the same path reads::

   net or pin                          release 1.0        ECO
   clock at emit[6]                    3.227 ns           3.256 ns
   emit[6] Q net                       75 fF              83 fF
   _24437_ X net                       81 fF              85 fF
   _24447_ X net                       208 fF             216 fF
   clkbuf_7_30 X net                   79 fF              87 fF
   arrival at A_DIN[0]                 10.616 ns          10.847 ns

Every cell on the path is release 1.0's and unchanged; its nets and the
clock net above ``emit[6]`` gained coupling to new wires routed beside
them. Repair may not touch the path, so the miss stays listed in
``signoff/pending``.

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
     - RTL and the ECO's netlist
     - pass
   * - Hold buffers
     - top 802 buffers, 0.93% of cell area
     - pass
   * - Insertion delay
     - 3.481 ns at slow, limit 5.1 ns
     - pass
   * - Flat timing, setup / hold
     - func slow -0.055 / +0.152 ns; func fast, shift and capture met
       (capture slow +0.325 ns)
     - fail in func slow, the miss above
   * - Shift hold at every phase crossing
     - 13 crossings over 16 chains at fast, all met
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

