Mudstone-LDC implementation plan
================================

Mudstone-LDC rectifies four 640x480 fisheye cameras into cube faces and
runs a FAST-9 corner detector on the front faces, in IHP SG13G2 at
128 MHz. This plan covers the levels, clocks, floorplan, power and the
main budgets, with the figures derived. The function is in
``doc/specification.rst`` and the ports and registers in
``doc/interface.rst``.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Contents
     - Planned cells
     - SRAMs
   * - ``ldc_partition`` (x4)
     - camera fill, line cache, face walker, one ray lane, fetch issue,
       bilinear filter, output FIFO, configuration
     - 53,000 (52,773 synthesized, run 027)
     - 4 x RM_IHPSG13_1P_512x64
   * - ``mudstone_ldc``
     - output arbiter, FAST-9 detector, corner FIFO, register port,
       test controller
     - 30,000 (30,390 synthesized, run 028)
     - 3 x RM_IHPSG13_1P_512x64, 1 x RM_IHPSG13_1P_256x32

The partition is hardened once and placed four times. The number of
lanes (``LANES``, 1 or 2) is a parameter of ``ldc_partition`` with its
default in the RTL. The first synthesis set it to 1 (run 001): one ray
lane alone is about 26,000 cells, because the bit-exact 16-bit mapping
takes three 14-iteration CORDICs and five multipliers in a 35-stage
pipeline, and two lanes put the partition over its cell limit. One
lane peaks at about 0.97 face pixels per cycle against 0.41 needed,
since a front-face row of 328 pixels takes 339 cycles with its three
probes, six segment headers, the walker's visit and its cursor update.
Two lanes would peak at 1.86, the link's own rate for a row of 176
beats, measured on the partition's unit bench with the link never held.
The requirement's one pixel per lane counts lane tokens, and the
probes, headers, visit and cursor update of a row carry no face pixel.

The first estimate of 26,000 cells a partition and 18,000 at the top
counted the whole partition at the size of one lane. One bit-exact lane
alone is about 26,000 cells (run 001), and the fill, walker, fetch issue,
filter, FIFO, configuration, scan flops and clock gates bring about as
much again: 52,921 synthesized cells (run 020). With ``LANES`` = 1 the
planned size is therefore the measured one, about 53,000 cells a
partition. The top was 25,149 cells (run 020) until the corner detector
went to two pixels per cycle, which takes it to 30,390 (run 028): an
eight-column step needs a wider window register, each camera keeps the
scores of its last two steps, and each camera has a collection buffer. That is about 241,000
cells in all. The specification's cell figures are twice the first
estimate, 52,000 a partition and 36,000 at the top, and the sign-off
size check holds synthesis to 78,000 and 54,000.

Throughput
----------

A frame per camera is 328 x 328 + 4 x 328 x 168 = 328,000 face pixels.
At 150 frames per second that is 49.2 Mpixel/s, or 0.384 pixels per
core cycle. The walker follows the camera, so a partition needs only to
emit the pixels that each new source line completes before the next
line arrives. On average that is 683 face pixels and about 91 probe
tokens per line, about 775 lane tokens. The 65 strips have 14,600 rows
in all (328 for the front face, 42 strips of 168 rows in the up and
down faces and 22 strips of 328 rows in the left and right faces), and
three probes for each make 43,800 probe tokens a frame, or 91 for each
of the 480 source lines. One lane can issue 1,667 tokens in a line time
at 160 frames per second when the camera sends its lines evenly over
the frame. Besides the lane tokens, the walker spends a cycle on each
of a line's 34 segment headers and two on each of its 30 rows, for the
visit and the cursor update. Moving on between strips and starting new
passes take about 12 cycles more, and waits for probes and for room in
the coordinate FIFOs about 40, so a frame of the reference geometry
takes the walker about 442,000 cycles, or 921 a line. The cameras'
vertical blanking is not given, and a camera that sends its 480 lines
in less of the frame shortens the line time by the same fraction. With
45 blank lines in 525, as in the usual VGA timing, the line time is
1,524 cycles, and the walker keeps up on average as long as the lines
take more than 55% of the frame. Rows bunch in some bands: near
the top and bottom edges of the front face a single epoch can need about
2,300 tokens, and with four cameras in phase their front faces share
the detector's two pixels per cycle, half of it each. The walker then
falls behind the camera's pace, which the camera sees as stalls, and
makes the time up in later lines and in the blanking. The measured
figure is ``face_px_per_cycle`` from the workload run, which paces all
four cameras at 160 frames per second with 45 blank lines in 525 and
fails if a frame start is taken more than a line time late; each
camera's frame pixels over the cycles between its frame starts give
0.41. With the reference geometry the walker falls at most 3.2 lines
behind, and with the equidistant lenses of cameras 2 and 3, whose up
faces run against the camera's scan, up to 69 lines, and every frame
still starts on time (run 062).

The top needs 4 x 0.384 = 1.54 pixels per cycle on ``pix_``. A complete
64-pixel segment leaves in nine beats and a 16-pixel strip row in
three, so over the real mix of segments (57,240 beats a camera and
frame) the arbiter has about 3.5 times the bandwidth it needs. The four front faces bring 4 x 107,584
pixels per frame, 0.54 per cycle at 160 frames per second. The
requirements ask for a detector that takes two pixels per cycle, and it
peaks at exactly that. It takes a group of eight pixels of one camera in
a step of four cycles, and a step may follow the one before after four
cycles whatever the cameras. The earlier layout peaked at 1.33, because
its suppression row needed a macro cycle of its own in every group of
four pixels. Now each group keeps its six line slots in two of the three
macros, three in each, so those two are busy for three reads and the new
row's write, and the third reads and rewrites one suppression word in
the same four cycles (see the corner detector in the specification).
The schedule model (``python3 model/fast9_schedule.py``) gives 2.0000
pixels per cycle over whole frames of the four cameras, a margin of 3.7
over the front faces. The bench measures the rate over whole faces
against the bound of 1.998 pixels per cycle that the specification
derives in its corner detector section. Where corners are dense the corner FIFO, which
sends one record every three cycles, holds the detector instead.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Modes
     - Source
   * - ``core_clk``
     - 7.8125 ns
     - func
     - port
   * - ``reg_clk``
     - 20 ns
     - func
     - port, asynchronous to core_clk
   * - ``test_clk``
     - 10 ns
     - shift, capture
     - port
   * - ``shift_ph0`` to ``shift_ph4``
     - 50 ns, high 5 ns
     - shift
     - test_clk through the test controller's gates, 10 ns apart

A partition has one clock port. Its constraints call that clock
``core_clk`` in func, ``shift_clk`` in shift and ``test_clk`` in
capture. Setup uncertainty is 0.25 ns and hold uncertainty 50 ps on
every clock, with 5% derating early and late on cells and nets.

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
   * - func
     - 0
     - 0
   * - shift
     - 1
     - 1
   * - capture
     - 1
     - 0

The phases are spaced 10 ns apart so that the shift currents of the
five groups never add. Partition ``k`` shifts on phase ``k`` and the
top on phase 4. A chain runs from the top through partitions 3, 2, 1
and 0, from later phases to earlier ones, so in every shift cycle a
group captures before the group that feeds it launches. A lockup latch
ends every segment and holds the data for the half cycle in which the
next group's clock is high.

Register enables become clock gates (sg13g2_slgcp_1) wherever synthesis
finds a set of bits that pays for its gate: 189 gates over 999 bits in
the partition and 1,087 over 6,145 bits at the top (run 028), beside the lane
pipeline's own gate in the RTL. Every functional gate's test enable is
on ``scan_en``, so all of them are open in shift. Synthesis infers a
gate only where the registers' clear is a timed reset, so the reset
synchronizers have no test-mode bypass. They work the same in every
mode, and their flops are the only ones besides the test controller's
that stay off the chains, since shifting them would pulse their
domains' resets.

In capture, ``scan_en`` has one 10 ns ``test_clk`` cycle from the tester
to every scan enable pin, and it must also reach the phase gates' enables
before the next edge. The tester takes 4.0 ns of it, as for every other
input. The top's chain to the farthest partition takes about 3 ns, so a
partition's own constraints count 7.0 ns outside its ``scan_en`` pin in
capture, and its timing views carry that pin's arcs. The phase gates'
enables hang on the port buffer.

SRAM read path
--------------

The 512x64 macro's clock-to-output is 6.4 to 6.6 ns at the slow corner,
against a 7.8125 ns cycle less 0.25 ns of uncertainty and 5% derating.
Only a flop's setup fits after it. So every read-data bit is captured in
a flop at the macro pins, in the partitions and in the detector. The
SRAM clock pins are tapped about 0.5 ns ahead of the surrounding
registers, which gives the capture 0.5 ns more and takes 0.5 ns off the
macros' input hold (0.85 ns on address and 0.99 ns on data at slow).

The coordinate-to-pixel latency is four cycles: issue with the macro's
own address register, read-data capture, byte select with the
horizontal interpolation, then the vertical interpolation.

Floorplan
---------

The block is 4.80 mm by 2.46 mm (11.81 mm2, 1.95:1, run 023). The four
partitions stand in a row along the south edge, each 1.19 mm by
2.01 mm, with 10 um channels between them and a 15 um strip along the
south edge for the camera port buffers. The top band, 0.34 mm of logic
and macros, runs along the north edge, with a 91 um wiring channel
between it and the die edge that keeps the placer from spreading top
cells over the partitions (run 007).

Utilization is standard-cell area over the placeable rows, which leave
out macros, partitions, their halos and the port-buffer strips. The
target is 63% on the final layout at both levels, so each level is
sized from its final cell area, not its placed one. Clock trees, the
``scan_en`` and ``test_mode`` trees, repair and hold buffers come after
placement, and the growth from the scan-swapped netlist to the final
layout is measured: 9.6% in the partition (run 021) and 25% at the top
(run 022).

Partition
~~~~~~~~~

Inside a partition the four banks stand upright (191 um wide, 784 um
tall) in two columns of two, one against the west edge and one against
the east edge, with their pin edges facing a central column of 788 um.
The columns stand in the middle of the core height. Data flows from
south to north in the central column: camera fill at the south, walker
and lane in the middle, fetch issue and the filter between the banks'
address pins, the output FIFO at the north. Camera pins are on the
south edge and all other pins on the north edge, in a 100 um window at
the middle of the column, on Metal4 and Metal5.

The width is set for the block's shape. Four partitions, three channels
and two 5 um margins side by side make the block 4.80 mm wide, and a
partition 1.19 mm wide gives a block of about 2:1 once the band is on
top. Die width plus the 10 um channel is a whole number of the 40 um
TopMetal1 strap pitch, so that the top's straps meet every partition's.
The height then follows from the cells. For example, in run 023:

.. list-table::
   :header-rows: 1

   * - Step
     - Value
   * - Scan-swapped netlist
     - 991,161 um2 of cells
   * - Final cell area, at 1.096 times that
     - 1,086,300 um2
   * - Rows at 63%
     - 1,724,300 um2
   * - Banks with their halos, 4 x 201 x 804.48 um
     - 646,800 um2
   * - Core height over 1,186.08 um of core width, in whole rows
     - 2,003.40 um
   * - Die, with 3.78 um and 1.96 um margins
     - 1,190.00 x 2,010.96 um, 2.393 mm2
   * - Measured on the final layout
     - 1,094,542 um2 of cells over 1,725,404 um2 of rows, 63.4%

The locked limit on the partition die is 2.41 mm2.

Top
~~~

The partitions and channels set the top's width. The north band holds
the top's final cell area at 63% beside its four memories and their
halos. With the two-pixel detector the scan-swapped netlist has
713,547 um2 of cells, which grew by 1.27 to the final layout (909,092
um2 in a trial with the earlier band, run 028). Times 1.27, over 0.63,
plus 528,000 um2 of memory keep-outs, spread over 4.80 mm, that gives
about 410 um of band. With the 15 um strip, the 2,011 um partitions and
a wiring channel of 15 rows (56.7 um), the die is 4,800 x 2,494.80 um,
11.975 mm2 against the locked 12.0 mm2. The final layout holds
899,932 um2 of cells over 1,437,538 um2 of band rows, 62.6% (run 028).
The channel was 24 rows until then; at 24 rows the larger detector
would have made the die 12.12 mm2.

The three line-delay macros stand together at the middle of the band,
so that the detector between their pins keeps its 192-bit word
together. The middle macro stands between the north pin windows of
partitions 1 and 2, and the outer two stand 10 um beyond those windows.
Macros side by side, with those windows under them, left partitions 1
and 2's wires to cross them on TopMetal1, and global routing overflowed
there (345% of capacity at partition 1's window, run 023). Their pin
edges face the logic strip along the north edge, where the arbiter,
detector and output registers sit by their pins. The pixel outputs
leave from a 400 um window just west of the core clock pin, so the
output arbiter stands between the partitions' pins and those outputs,
and their registers are moved next to the pins after global placement.
The FIFO macro stands at the north-east corner with the corner outputs
beside it, east of partition 3's clock mux, where the clock trunk does
not run. The register port and the test controller sit at the west end
beside their ports. Registers that capture memory read data are moved
to the macro pins after global placement.

Clocks
~~~~~~

The group clock muxes of the test controller stand where their clocks
are used, each partition's in the logic strip north of the line-delay
macros' row, in line with its clock pin whether or not a macro stands
below it, and a balanced trunk takes ``core_clk`` from its pin
along the band to them (run 005). The trunk, the shift phase lines and
the long ``scan_en`` and ``test_mode`` nets are routed at twice the
width and spacing, since the phase lines set the capture clocks'
latency that ``scan_en`` races against. At the top, the trees behind
the clock gates are built before the root trees, so that gated and
ungated registers see the clock together (run 010), and with small
buffers, since each gate drives about six registers (run 022).

Coding rules
------------

A pipeline's per-stage valid bits are a packed vector
(``logic [STAGES-1:0] valid``), not a one-bit unpacked array: the
sign-off command's Verilog reader numbers the bits of an unpacked array
register in the reverse order, so its register check paired the final
netlist's ``valid[k]`` with the RTL's ``valid[STAGES-1-k]`` and failed
on the lane's CORDIC and polynomial stages (run 020). The packed form has
the same function, and the equivalence checker proves the netlists equal
to it.

Routing layers
--------------

Partition signals use Metal1 to Metal5, and its grid uses Metal5 and
TopMetal1. Top-level signals use up to TopMetal1, and cross the
partitions and macros there where they must. TopMetal2 carries only
supply.

Power
-----

Each rail enters at six TopMetal2 taps, three on the north edge and
three on the south edge. TopMetal2 straps run east-west, the top's and
partitions' TopMetal1 straps carry the current north-south, and Metal5
joins the SRAMs' supply pins, which run on Metal4. TopMetal2 lines wider
than 5 um keep 5 um apart where they run side by side for more than
50 um.

The static drop limit is 2% per rail at 1.25 times the workload power,
which is 1.6% at the workload power itself. The drops of the two levels
add, so the partition gets 1.0% and the top 0.6%. Both shares apply to
the functional workload and to the shift run.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - Insertion delay, core_clk pin to every sink, slow corner
     - at most 5.1 ns: about 1.5 ns of top trunk and clock mux, 2 ns in
       a partition
   * - Hold buffers
     - under 2% of cell area, shift and capture included
   * - Chain balance
     - within 5% in each group
   * - Cells
     - partition 53,000, top 30,000 (measured, ``LANES`` = 1, two-pixel detector)
   * - IR drop at workload power
     - partition 1.0%, top 0.6%
   * - Port delays
     - camera 2.8 ns, pixels 3.9 ns, corners 4.3 ns, register port
       10 ns, scan 20 ns of the 50 ns shift cycle, ``scan_en`` in
       capture 4.0 ns at the top's port and 7.0 ns at a partition's pin

Release 1.1 ECO
---------------

Release 1.1 added MIN_SCORE to the top and changed the release byte of
ID (specification, corner detector, and the interface's register
table) as a change to a released block: a scripted ECO on release
1.0's routed top. Release 1.2 holds the same change in its RTL and is
laid out afresh, so this section describes scripts that are no longer
part of the build. They run as they stand at commit b196e27, where
``make flow`` still gave release 1.0. The partition was untouched.

The RTL and testbench change is a pair of patches in ``eco/``. ``make
eco-source`` copies ``rtl/``, ``tb/``, ``model/`` and ``tests/`` to
``build/eco/source`` and applies them there, and ``make eco-synth``
synthesizes the patched top into ``build/eco/synth`` from the design
file ``designs/mudstone_ldc_eco.json``. ``make eco`` runs three stages
on release 1.0's final top database, each saved: ``eco_place``,
``eco_route`` and ``eco_final``, into ``build/eco/pnr``.

The new logic is not taken from the patched synthesis. Synthesis
restructures ``fast9`` and ``reg_port`` as a whole, so its cells cannot
be lifted one by one onto release 1.0's netlist. The placement stage
instead states each edit on release 1.0's register outputs and data
pins, and equivalence proves the result equal to the patched synthesis.
The new registers take the names that synthesis gives the RTL's.

.. list-table::
   :header-rows: 1

   * - Edit
     - Where
     - Cells (run 054)
   * - Decode of words 0x004 and 0x000 from the held address, write
       enable and the register port's start, and the MIN_SCORE strobe
       register
     - register port, west
     - 13
   * - Read-back of MIN_SCORE and the new ID on the read data registers'
       data pins
     - by each register's old driver
     - 14
   * - MIN_SCORE, twelve scan registers with a hold multiplexer each
     - by the emitter, each by a register whose clock leaf it shares
     - 24
   * - A compare for each of the nine emitter slots: generate and
       propagate gates for each score bit, a carry-lookahead tree of
       four levels, and a gate on each ``emit`` data pin that is open
       except while the emitter loads
     - by the emitter
     - 388
   * - Buffers that take a score bit or a register output off a release
       net with no room for two more loads or with over 0.15 pF
     - by each net's driver
     - 137
   * - Repeaters on the strobe, the write data and the read-back
     - along the band, one every 700 um
     - 43
   * - A buffer on each new register's scan input
     - by the register
     - 13
   * - Repair of the new logic
     -
     - 44
   * - Total, as the frozen check counts it
     -
     - 676

Each new register sits in a different scan chain, between two
registers of that chain's core segment, so no chain grows by more than
one register and every lockup stays where it is. Its clock comes from a
leaf whose registers all keep 1 ns of slack and which has room for a
load, and its reset and scan enable from the nearest leaves of their
trees with room.

Every new cell takes the place of the fillers under it, and the gaps
beside it are filled again; the frozen check counts no filler. Release
1.0's wires are held fixed while the router runs, so it routes only the
nets that gained or lost a pin (889 in run 054) and cannot move a
release wire to make way. A new cell therefore keeps out of stretches
of a row that a fixed Metal1 or Metal2 wire crosses or that six or more
Metal3 wires fill, and one site away from every release cell, or the
router finds no way into its pins. Repair may change only the new nets
and cells: every release net, the changed ones included, is marked so
that repair leaves it alone, because a buffer on a release net moves
the arrival at its other loads.

A new wire on the track beside a release wire adds to that net's
capacitance. Routed without care (run 052), the new wires beside the
emitter's path to the corner FIFO and beside the clock nets above
``emit[6]`` added 8 to 12 fF to four of its nets and 0.03 ns to its
launch, 0.23 ns in all, and setup at slow func fell from +0.176 ns to
-0.053 ns. The placement stage therefore lists, from release 1.0's own
timing and before any edit, the release nets with less than 0.4 ns of
setup slack at slow func (358) and the clock nets above the registers
and memories that they join (175). While the routing stage routes, a
routing blockage (``flow/eco_guard.py``) covers the track beside each of
their wires on its layer, Metal2 to Metal5, or the next two beside a
clock wire, whose non-default rule already keeps the first clear. Zones
within 1 um of a cell whose nets are routed are left out, so that the
router reaches its pins, and the nets that the ECO reroutes themselves
get none. The router then runs a second time without the blockages: it
finds the wires sound and counts only what breaks the rules (the
blockages overlap release wires, which the first run counts at its
end), and it cures antennas, with the rerouted release nets free of
dont_touch while it does. Repair follows in up to two rounds, each
routed the same way, while setup is under +0.1 ns. In run 054 the
stage gives +0.093 ns at slow func in sign-off; the emitter's path to
the corner FIFO reads +0.14 ns in the stage's own timing.

The configurations of release 1.1 bound the cells added at 750 and the
nets routed again at 1,000, about 10% over run 052's 677 and 890 for
the repair's variation, and keep release 1.0's setup margin of 0.05 ns
at the slow corner in every mode. Run 054 gives 676 cells, 889 nets,
and +0.093 / +2.023 / +0.297 ns at slow in func, shift and capture.

Release 1.0 has no spare cells, so this ECO adds cells and needs a full
set of masks. A metal-only change would need spare cells (flip-flops,
multiplexers and a few gates of each kind, with their inputs tied) placed
through the core in a release before it, and an ECO that connects them
in the metal layers alone.
