Mudstone-LDC integration notes
==============================

``mudstone_ldc`` is a hardened block in IHP SG13G2. It holds four copies
of the partition ``ldc_partition`` in a row along its south edge, one
for each camera, and a band of top-level logic with four SRAMs along its
north edge. The chip places it as one macro, from the files that
``make handoff`` writes. Ports, registers and resets are described in
*Mudstone-LDC interface*, and these notes add what the chip team needs
beyond it.

Figures name the run that measured them. The current layouts are
release 1.2's, built by ``make flow`` (run 063), and its sign-off runs
are runs 064 and 068 to 071 (*Mudstone-LDC releases*). The figures of the
sections Hand-off files to Test below come from release 1.0's layouts
(the partition of run 027 and the top of run 028: run 030 for the
project's own checks and ``make integration-figures``, run 035 for the
hand-off) and were not measured again on release 1.2, except where a
release 1.2 run is named. Release 1.2's hand-off was written in run
072, where its timing models agree with flat timing within 2.0 ps at
the partition and 6.0 ps at the top, and run 073 measured its supply
tap currents, pins, insertion delay, chains and shift hold. Release
1.2 keeps the outline, the pins' edges, layers and groups, the supply
taps, the power grid and the clock structure. The placer put its pins
at new places along their edges, and its delays and currents differ by
the new netlists.

Hand-off files
--------------

``make handoff HANDOFF_RUN=NNN`` writes ``build/handoff/``, with one
folder for the block and one for the partition. ``MANIFEST.txt`` lists
every file with its size, SHA-256 checksum, the run and the commit
(``git describe``) of the checkout that made it.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.def``
     - final placed and routed database
   * - ``LEVEL.gds``
     - final layout, the kit's cells, the SRAMs and (at the top) the
       partitions merged in
   * - ``LEVEL.lef``
     - abstract with outline, pins and obstructions
   * - ``LEVEL_slow_1p08V_125C.lib``, ``_typ_1p20V_25C.lib``,
       ``_fast_1p32V_m40C.lib``
     - timing model at each corner
   * - ``mudstone_ldc_capture_slow_1p08V_125C.lib``, ``_typ_``,
       ``_fast_``
     - the block's timing model in capture mode at each corner
   * - ``LEVEL.v``
     - final netlist, without fill cells
   * - ``LEVEL_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics at each corner
   * - ``LEVEL_func.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - constraints of each mode as they read on the final layout
   * - ``LEVEL_scan_chains.def``, ``LEVEL_scan_chains.txt``
     - chain order as stitched, and a table of every chain with its
       ports, length, segments, phases and lockup latches
   * - ``LEVEL_ir_func.rpt``, ``LEVEL_ir_shift.rpt``
     - static IR drop at the functional workload and in scan shift,
       copied from the sign-off and power runs
   * - ``LEVEL_liberty_check.tsv``
     - the level's models checked against its flat timing

The parasitics come from one extraction of the final layout at nominal,
made with the kit's rules as sign-off makes it. The slow corner has every capacitance
multiplied by 1.12 and the fast corner by 0.88, with resistance
unchanged, as sign-off reads them. The values are scaled in the file and
the unit stays ``*C_UNIT 1 PF``.

Each timing model is written in a session with only its own corner
loaded, from the functional constraints without their
``set_driving_cell`` lines. A driving cell on the clock port would be
counted into every arc, and with several corners loaded every model
would take the slow corner's clock-to-output. The models describe the
functional mode, with ``scan_en`` left free so that its arcs are kept.
The block also has a capture-mode model at each corner, written in the
same way from its capture constraints, for the chip's test-mode timing.
No model carries shift arcs, and ``test_mode`` has no arcs.

The hand-off checks each level's slow and fast models against the
level's own flat timing on its final layout, through the final netlists
and the corner parasitics (at the top, with the four partitions), under
the same constraints, with a bound of 20 ps (``make check-views``). The
block's capture arcs are checked on its capture-mode models. On the
final layouts the partition's 24 arcs agreed within 1.2 ps and the
block's 28 within 2.2 ps (run 035):

.. list-table::
   :header-rows: 1

   * - Arc
     - Slow, model / flat
     - Fast, model / flat
   * - ``core_clk`` to ``pix_valid``, rise, latest
     - 4.563 / 4.563 ns
     - 1.841 / 1.841 ns
   * - ``cam0_valid`` setup, rise, with 0.25 ns uncertainty
     - -1.246 / -1.244 ns
     - -0.446 / -0.444 ns
   * - ``cam0_data[0]`` hold, rise, with 0.05 ns uncertainty
     - 2.216 / 2.214 ns
     - 1.014 / 1.013 ns
   * - ``reg_req`` setup, rise, with 0.25 ns uncertainty
     - 2.523 / 2.523 ns
     - 1.133 / 1.133 ns
   * - ``scan_en`` setup in capture, fall, capture-mode model
     - 0.973 / 0.974 ns
     - 0.843 / 0.845 ns
   * - partition, ``clk`` to ``rect_valid``, rise, latest
     - 2.144 / 2.143 ns
     - 0.907 / 0.906 ns
   * - partition, ``scan_en`` setup in capture, fall
     - 1.021 / 1.021 ns
     - 0.590 / 0.590 ns

The functional models must not be used for capture. In capture,
``scan_en`` reaches the functional clock gates and registers on
``test_clk`` through the group clock muxes, and a model written in the
functional mode carries only its arcs to the shift phase gates. At the
fast corner the flat block needs ``scan_en`` 0.845 ns ahead of the
``test_clk`` edge (fall, 0.25 ns of uncertainty included), where the
functional model says 0.484 ns and the capture-mode model 0.843 ns
(run 035).

The arcs show that the block's clock insertion delay is inside them.
At the slow corner ``pix_valid`` leaves 4.56 ns after the ``core_clk``
edge at the pin, and the camera inputs must be held 2.21 ns after it.
The chip's clock tree should therefore reach the block's ``core_clk``
pin ahead of the chip's own registers by about the block's insertion
delay, which the section on clocks gives.

Outline and pins
----------------

The block is 4800.00 um by 2494.80 um (11.975 mm2, run 028). The
camera ports are on the south edge, each under its partition. The pixel
and corner outputs are on the north edge with ``core_clk`` and
``core_rst_n``, and the register port and the test pins are together on
the west edge. The east edge has no pins.

.. list-table:: Signal pins by edge (run 063 layout, read in run 073)
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Groups, from the west or from the south (um)
   * - north
     - 104
     - Metal4
     - ``pix_`` 2338 to 2370, ``core_clk`` 2400.0, ``core_rst_n``
       2419.7, ``corner_`` 4273 to 4373
   * - south
     - 80
     - Metal4
     - ``cam0_`` 631 to 690, ``cam1_`` 1831 to 1890, ``cam2_`` 3031 to
       3090, ``cam3_`` 4230 to 4290
   * - west
     - 117
     - Metal5
     - ``scan_in``, ``scan_out``, ``test_`` and ``reg_`` between 2030
       and 2139, ``scan_en`` at 2271.8
   * - east
     - 0
     -
     -

``make integration-figures`` writes the full list, pin group by pin
group, to ``build/integration/mudstone_ldc_pins.tsv``, and the
partition's to ``ldc_partition_pins.tsv``.

The abstract obstructs every layer from Metal1 to TopMetal2 over the
whole outline, so chip wiring does not cross the block and reaches only
the pin shapes. Note that the block's TopMetal1 supply stripes start
0.63 um below the south edge (run 028), so the obstruction does too, and
anything placed below the block must keep that distance plus the
layer's spacing.

Supply
------

VDD and VSS each enter at six square TopMetal2 taps, 30 um a side, three
near the north edge and three near the south edge. These are the
block's only supply pins. Inside the block, TopMetal2 straps 20 um wide
run east-west over the full width, TopMetal1 carries the current
north-south, and the partitions are joined on TopMetal1.

The workload draws 327.31 mW at the typical corner (run 070), with each
partition counted at the 72.83 mW of its own whole run (run 068), which
is 273 mA a rail at 1.2 V. In scan shift the groups shift one at a time,
and the block draws 78.54 mW, 65 mA a rail, with each partition counted
at the 13.90 mW of its own shift run (runs 069 and 071). The south taps carry more, because
the partitions stand along that edge.

.. list-table:: Supply taps, centres in um, and their currents (runs 070, 071 and 073)
   :header-rows: 1

   * - Rail
     - x
     - y
     - Workload
     - Shift
   * - VDD
     - 800, 2400, 4000
     - 2464.80 (north)
     - 36.4, 37.8, 35.4 mA
     - 10.0, 9.9, 9.1 mA
   * - VDD
     - 800, 2400, 4000
     - 66.00 (south)
     - 54.9, 54.1, 54.1 mA
     - 12.4, 12.0, 12.0 mA
   * - VSS
     - 800, 2400, 4000
     - 2428.80 (north)
     - 25.4, 26.2, 24.0 mA
     - 8.2, 7.6, 7.1 mA
   * - VSS
     - 800, 2400, 4000
     - 30.00 (south)
     - 62.8, 72.1, 62.2 mA
     - 13.5, 15.7, 13.2 mA

The tap currents come from sign-off's static solution of each rail, fed
only at its taps, with the partitions' power stated in the top's
configurations. ``make integration-figures`` writes them to
``build/integration/mudstone_ldc_taps.tsv``.

The static drop budget is 2% of the supply at 1.25 times the workload
power, which is 1.6% at the workload power itself, split between the
partition (1.0%) and the top (0.6%). With each rail fed only at its six
taps, the drop inside the block is:

.. list-table::
   :header-rows: 1

   * - Level
     - Workload, VDD / VSS
     - Shift, VDD / VSS
   * - partition (limit 1.0%)
     - 0.043% / 0.024% at 72.83 mW (run 068)
     - 0.0067% / 0.0057% at 13.90 mW (run 069)
   * - top (limit 0.6%)
     - 0.179% / 0.118% at 327.31 mW (run 070)
     - 0.056% / 0.047% at 78.54 mW (run 071)
   * - merged grid of both levels (limit 1.6%)
     - 0.470% / 0.461% (run 063)
     - 0.113% / 0.097% (run 063)

The drop of the chip grid up to the taps comes on top of these.

In scan shift each group draws its current in its own 10 ns window of
the 50 ns shift cycle. ``make shift-current`` runs the testbench's shift
run on the final netlists of the whole block, from a random register
state and without cell delays, and turns each window's toggles into
current at the typical corner with the final parasitics of both levels.
The currents are 10 ns means, so a window's peak is several times its
figure, and glitches are not counted.

.. list-table:: Supply current in each window of the shift cycle, mA (run 063)
   :header-rows: 1

   * - Window
     - Partition 0
     - Partition 1
     - Partition 2
     - Partition 3
     - Top
     - Block
   * - 0 to 10 ns (phase 0)
     - 56.29
     - 0.01
     - 0.01
     - 0.01
     - 1.53
     - 57.86
   * - 10 to 20 ns (phase 1)
     - 0.04
     - 56.29
     - 0.01
     - 0.01
     - 1.60
     - 57.96
   * - 20 to 30 ns (phase 2)
     - 0.01
     - 0.04
     - 56.73
     - 0.01
     - 1.84
     - 58.64
   * - 30 to 40 ns (phase 3)
     - 0.01
     - 0.01
     - 0.04
     - 71.80
     - 1.97
     - 73.84
   * - 40 to 50 ns (phase 4)
     - 0.11
     - 0.10
     - 0.10
     - 0.15
     - 92.81
     - 93.27
   * - Mean over the cycle
     - 11.29
     - 11.29
     - 11.38
     - 14.40
     - 19.95
     - 68.31
   * - Registers flipping per shift
     - 24.4%
     - 24.6%
     - 25.0%
     - 39.1%
     - 49.1%
     -

The block's peak is 93.3 mA, in the top's window. With every group on
one phase the same activity would draw 335.8 mA. The partitions flip
fewer registers than a tester's random pattern would (about 50%, as in
the top), because the run starts from reset and the chains have not
filled with random data by the dumped stretch. Taking a partition's
current as linear in that share, between partition 0 (24.4%, 56.3 mA)
and partition 3 (39.1%, 71.8 mA), gives about 83 mA at 50%. That is an
estimate from two points, not a run.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Frequency
     - Edge
     - Modes
   * - ``core_clk``
     - 128 MHz (7.8125 ns)
     - north
     - functional
   * - ``reg_clk``
     - 50 MHz, asynchronous to ``core_clk``
     - west
     - functional
   * - ``test_clk``
     - 100 MHz
     - west
     - shift and capture, and the test controller's ring counter in
       every mode

The insertion delay of ``core_clk``, from the pin to every register and
SRAM clock pin across the hierarchy, must stay at or below 5.1 ns at the
slow corner. It is measured on the flat design with the final
parasitics of both levels, over 43,722 clock pins (run 073,
``make integration-figures``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest
     - Latest
     - Spread
     - Margin to 5.1 ns
   * - slow
     - 2.563 ns
     - 3.325 ns
     - 0.762 ns
     - 1.775 ns
   * - typical
     - 1.609 ns
     - 2.124 ns
     - 0.515 ns
     - 2.976 ns
   * - fast
     - 1.085 ns
     - 1.435 ns
     - 0.350 ns
     - 3.665 ns

The earliest arrivals are SRAM clock pins, those of the line cache in
partitions 3 and 2 and those of the corner detector (``u_fast9``),
which are tapped ahead of their registers on purpose to give the read
data more time. The latest are registers of the detector. Each
partition's own spread is 0.625 ns at slow, 0.409 ns at typical and
0.277 ns at fast, and partitions 0 and 1 are about 0.04 ns later than
partitions 2 and 3 (run 073). The insertion delays of
``reg_clk`` and ``test_clk`` were not extracted. The register port's
arcs on ``reg_clk`` are in the timing models.

Port budgets
------------

The block's constraints give each interface a share of its clock period
outside the block, counted from the clock's mean arrival at the block's
registers, not from the clock pin. The chip timing should use the
models, which carry each port's arcs relative to the clock pin. The
budgets below are what the block was closed against.

.. list-table::
   :header-rows: 1

   * - Interface
     - Mode
     - Clock
     - Input and output delay outside the block
   * - cameras (``camK_``)
     - func
     - ``core_clk``
     - 2.8 ns
   * - pixels (``pix_``)
     - func
     - ``core_clk``
     - 3.9 ns
   * - corners (``corner_``)
     - func
     - ``core_clk``
     - 4.3 ns
   * - register port (``reg_``)
     - func
     - ``reg_clk``
     - 10.0 ns
   * - ``scan_in``, ``scan_out``
     - func
     - ``core_clk``
     - 3.125 ns, ``scan_out`` from the falling edge
   * - ``scan_in``, ``scan_out``
     - shift
     - phases 4 and 0
     - 20 ns of the 50 ns shift cycle each
   * - every functional port
     - shift
     - ``test_clk``
     - 4.0 ns
   * - every functional port, ``scan_en``, ``scan_in``
     - capture
     - ``test_clk``
     - 4.0 ns
   * - ``scan_out``
     - capture
     - ``test_clk``
     - 4.0 ns from the falling edge

Minimum delays are 0 ns everywhere. ``core_rst_n``, ``reg_rst_n`` and
``test_rst_n`` reach only their synchronizers and are bounded to
7.8125 ns instead of timed, with no hold check. The register port's
crossings between ``reg_clk`` and ``core_clk`` are bounded to one core
period inside the block.

Test
----

Scan test needs ``test_mode`` high for the whole test. It selects
``test_clk`` for every group through the group clock muxes, and it
should change only while ``core_clk``, ``reg_clk`` and ``test_clk`` are
all low. While it is high, ``camK_ready``, ``pix_valid``,
``corner_valid`` and ``reg_ack`` stay low.

There are 16 chains. Chain ``k`` enters at ``scan_in[k]``, passes two
segments of the top (the register-clock domain, then the core domain),
then partitions 3, 2, 1 and 0, and leaves at ``scan_out[k]``. Every
segment ends in a lockup latch on its own group's clock.

.. list-table:: Chains (layouts of run 063, read in run 072)
   :header-rows: 1

   * - Item
     - Value
   * - Chains
     - 16, ``scan_in[k]`` to ``scan_out[k]``
   * - Flops a chain
     - 2725 to 2733
   * - Top segments
     - 477 or 478 flops, two lockup latches
   * - Each partition's segment
     - 562 to 564 flops, one lockup latch
   * - Lockup latches a chain
     - 6

``build/handoff/mudstone_ldc/mudstone_ldc_scan_chains.txt`` lists every
segment with its group, phase, length and lockup latch. The cell order
is in ``mudstone_ldc_scan_chains.def`` and, for each partition, in
``ldc_partition_scan_chains.def``.

A shift cycle is five ``test_clk`` cycles. With ``scan_en`` high, phases
0 to 4 pulse in turn, 10 ns apart, so that the groups' shift currents
never add. Partition ``k`` shifts on phase ``k`` and the top on phase 4. A
chain runs from later phases to earlier ones, so in each shift cycle a
group captures before the group that feeds it launches. ``scan_in`` is
applied and ``scan_out`` strobed once a shift cycle. A full load takes
2733 shift cycles, 136.7 us at 100 MHz. Each burst is a whole number of
shift cycles and starts again at phase 0.

Every crossing between groups meets hold in shift at the fast corner,
timed flat with the final parasitics of both levels (``make
shift-hold``, run 063). The tightest paths are those into a segment's
own lockup latch, which closes on the same edge that launches the data.
The paths between groups have over 15 ns, because the capturing group's
edge comes 10 ns before the launching group's.

.. list-table:: Shift hold at the fast corner, worst of the 16 chains (run 063)
   :header-rows: 1

   * - Crossing
     - Hold slack
     - Hold buffers on the 16 paths
   * - ``scan_in`` to the top (phase 4)
     - 0.099 ns
     - 22
   * - Register tree to core tree at the top, through the lockup latch
     - 0.139 ns into the latch, 4.917 ns out of it
     - 0
   * - Top to partition 3 (phase 4 to 3)
     - 15.303 ns
     - 5
   * - Partition 3 to 2, 2 to 1, 1 to 0
     - 15.460 ns or more
     - 15 each
   * - Partition 0 to ``scan_out`` (phase 0)
     - 5.646 ns
     - 41
   * - Into each segment's end lockup latch
     - 0.087 ns (top), 0.127 ns (partitions)
     - 0 (top), 1 (partitions)

For capture, ``scan_en`` falls and any number of ``test_clk`` cycles
follow, in which every group is clocked together. ``scan_en`` has one
``test_clk`` cycle from the tester to every scan-enable pin, of which
the tester takes 4.0 ns.

The reset synchronizers' flops are not on the chains, so the tester
holds ``core_rst_n`` and ``reg_rst_n`` high while it shifts. In capture
a tester can also load registers through the register port, as
*Mudstone-LDC interface* describes under "Test protocol".

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - every core-domain register, the configuration included
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles
     - the register-clock side of the register port
   * - ``test_rst_n``
     - 4 ``test_clk`` cycles
     - the test controller's ring counter

Each reset is asserted asynchronously and released two cycles of its
own clock after its pin rises, so its clock must run during the release.
The resets are independent and no order between them is required. The
master must hold ``reg_req`` low while ``reg_rst_n`` is low. A register
write that reaches the core while ``core_rst_n`` is low is carried out
after the reset ends.

Registers
---------

The register map is in *Mudstone-LDC interface*, under "Registers", with
the outcome of requests that meet under "Where requests meet" and the
effect of each reset under "Resets".

Release 1.2
-----------

Release 1.2 is a new layout of both levels. Its register map is the
one that release 1.1 introduced: MIN_SCORE at word 0x004 and the
release byte of ID, 0x4C444302 (*Mudstone-LDC interface*, Registers).
The outline (4.80 x 2.49 mm), the pins' edges, layers and groups, the
supply taps, the clocks, the modes and the scan ports are as in release
1.0, and each of the 16 top chains holds 477 or 478 registers. The pins
lie at new places along their edges (Outline and pins, run 073): the camera groups
moved about 170 um east, ``pix_`` about 370 um east, and ``core_rst_n``
is now east of ``core_clk``. A chip floorplan made for release 1.0
must take release 1.2's LEF.

For the chip team:

- Function: three repairs that software and the frame-buffer writer
  can see. A frame cut short by ``cam_sof`` keeps the image data of
  every line that was received. A partition now emits a ready
  front-face row at about one pixel per cycle, so ``pix_`` carries
  longer bursts, and four cameras at 160 frames per second with
  vertical blanking start every frame on time. A register read that
  the core had finished before a core reset is acknowledged with the
  data it read.
- Timing: setup at slow func is +0.137 ns and hold +0.071 ns at the
  top (run 064); the port budgets are unchanged.
- Power: 327.31 mW at the workload (run 064).
- ``make handoff HANDOFF_RUN=NNN`` builds its views as for release 1.0.

Release 1.1, an ECO on release 1.0's routed top, was never signed off
and is replaced by release 1.2.

Known misses
------------

Release 1.2 is signed off at the release bars in all four
configurations (runs 068 to 071). These items stay listed in ``signoff/pending`` with the runs that measured
each; they are the project's own targets, beyond the locked limits that
the sign-off command judges. The top band's utilization is 62.9% of
its rows and the partition's 63.8% on the final layouts (run 063),
inside the 63% +/- 1 target.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - Block area
     - 11.975 mm2 (4.80 x 2.49 mm, 1.92:1) against the estimate of
       about 6.8 mm2, within the locked 12.0 mm2
     - 001, 028, 063
   * - Bench time, all runs on RTL (target)
     - 58 to 78 s under load against 30 s; the sign-off command notes a
       time over 40 s and passes
     - 062 to 071
