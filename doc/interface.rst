Mudstone-LDC interface
======================

This is what an integrator sees at the ports of ``mudstone_ldc`` and of
its partition ``ldc_partition``: signals, registers, resets and the test
protocol. The functions behind them are in ``doc/specification.rst``.

Every valid/ready stream transfers a beat in a cycle where both are high
at the rising clock edge. A sender that raises valid keeps the beat
unchanged until it is taken.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     -
     - core clock, 128 MHz
   * - ``core_rst_n``
     - in
     - async
     - core reset, active low
   * - ``camK_valid``, ``camK_ready``, ``camK_data[15:0]``, ``camK_sof``, ``camK_eol`` (K = 0 to 3)
     - in, out, in, in, in
     - core_clk
     - camera K, two pixels a beat, even column in bits 7:0
   * - ``pix_valid``, ``pix_ready``, ``pix_data[63:0]``, ``pix_header``, ``pix_last``
     - out, in, out, out, out
     - core_clk
     - rectified segments to the frame-buffer writer
   * - ``corner_valid``, ``corner_ready``, ``corner_data[31:0]``
     - out, in, out
     - core_clk
     - corner records to the tracker
   * - ``reg_clk``
     - in
     -
     - register clock, 50 MHz, asynchronous to core_clk
   * - ``reg_rst_n``
     - in
     - async
     - register-port reset, active low
   * - ``reg_req``, ``reg_we``, ``reg_addr[11:0]``, ``reg_wdata[31:0]``
     - in
     - reg_clk
     - register request
   * - ``reg_ack``, ``reg_rdata[31:0]``
     - out
     - reg_clk
     - register acknowledge and read data
   * - ``test_clk``
     - in
     -
     - test clock, 100 MHz
   * - ``test_rst_n``
     - in
     - async
     - test controller reset, active low
   * - ``test_mode``
     - in
     - static
     - selects the test clocks
   * - ``scan_en``
     - in
     - test_clk
     - scan shift enable
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - shift phases
     - scan chains

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - group clock from the top's clock mux, and the core reset
   * - ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, in, in, out
     - test controls and chain segments
   * - ``cam_valid``, ``cam_ready``, ``cam_data[15:0]``, ``cam_sof``, ``cam_eol``
     - in, out, in, in, in
     - camera stream, as at the top
   * - ``rect_valid``, ``rect_ready``, ``rect_data[15:0]``, ``rect_last``
     - out, in, out, out
     - segments to the top, two header beats then two pixels a beat
   * - ``rect_flush``
     - out
     - high while the partition's soft reset runs
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr[7:0]``, ``cfg_wdata[31:0]``
     - in
     - one-cycle register request
   * - ``cfg_ack``, ``cfg_rdata[31:0]``
     - out
     - one-cycle acknowledge with read data

Every partition input is registered where it enters, and every output
comes from a register. ``rect_ready`` is the exception: it enables the
load of the output register directly, because a beat is taken in the
cycle that ``rect_valid`` and ``rect_ready`` are both high, and a
registered ready would be one cycle late. A ``cfg_req`` pulse is
answered by a ``cfg_ack`` pulse exactly three cycles later, with
``cfg_rdata`` valid in that cycle (zero for a write). The top issues at
most one request at a time.

Output stream
-------------

A segment on ``pix_`` is one header beat and then ``ceil(length / 8)``
pixel beats.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
   * - 63:34
     - zero
   * - 33:32
     - camera
   * - 31:29
     - face: 0 front, 1 up, 2 down, 3 left, 4 right
   * - 28:20
     - row
   * - 19:11
     - first column
   * - 10:4
     - length, 1 to 64
   * - 3
     - first segment of the frame
   * - 2
     - last segment of the frame
   * - 1:0
     - zero

Pixel ``j`` of a beat is in bits ``8j+7:8j``, in ascending column order,
and bytes past the segment's end are zero. ``pix_header`` is high on
the header beat and ``pix_last`` on the last pixel beat. Segments of
one camera leave in the walker's order. Segments of different cameras
interleave round robin among complete segments.

Corner records
--------------

``corner_data`` is ``{camera[1:0], y[8:0], x[8:0], score[11:0]}``, with
``x`` and ``y`` in front-face coordinates. Records of one camera leave in
raster order. Records of different cameras may interleave in any order.
A tracker that holds ``corner_ready`` low stalls the detector and then
the front-face segments, and no record is lost.

Registers
---------

The register port uses word addresses. ``reg_addr[11:8]`` is 0 for the
top and ``k + 1`` for partition ``k``, which sees ``reg_addr[7:0]`` as
``cfg_addr``. Unlisted addresses read 0 and ignore writes.

.. list-table:: Top registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ID
     - RO
     - 0x4C444302
     - block identifier; bits 7:0 give the register map (0x01 in release
       1.0, 0x02 in releases 1.1 and 1.2, whose maps are the same)
   * - 0x001
     - CONTROL
     - RW
     - 0
     - bit 0 enables the corner detector
   * - 0x002
     - FAST_THRESHOLD
     - RW
     - 20
     - bits 7:0, the FAST-9 threshold ``t``
   * - 0x003
     - CORNER_COUNT
     - RO
     - 0
     - corner records taken on ``corner_``, wrapping
   * - 0x004
     - MIN_SCORE
     - RW
     - 0
     - bits 11:0, the lowest score of a corner record that is sent
       (from release 1.1; in release 1.0 the address is unlisted)

.. list-table:: Partition registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Meaning
   * - 0x00
     - CONTROL
     - WO
     - bit 0 COMMIT arms the copy of the shadow set; bit 1 SOFT_RESET
       clears the datapath for 16 cycles and keeps registers and counters
       (written again during a soft reset, it starts the 16 cycles again)
   * - 0x01
     - STATUS
     - RO, bit 1 W1C
     - bit 0 PENDING, bit 1 OUT_OF_WINDOW (sticky), bit 2 frame in
       progress, from the frame's start until the walker has finished
       epoch 479 (after line 479 ends or the frame is cut, even where no
       row needs those lines)
   * - 0x02
     - ERRORS
     - RO, write clears
     - 8-bit saturating counts: SHORT_FRAMES 7:0, SHORT_LINES 15:8,
       LONG_LINES 23:16, LONG_FRAMES 31:24
   * - 0x03
     - FRAMES
     - RO
     - frames finished by the walker, counted when it issues the frame's
       last segment, wrapping
   * - 0x04
     - CENTRE
     - shadow
     - cx in 15:0 and cy in 31:16, unsigned Q10.6
   * - 0x05
     - K12
     - shadow
     - k1 in 15:0 and k2 in 31:16, signed Q9.7
   * - 0x06
     - K34
     - shadow
     - k3 in 15:0 and k4 in 31:16, signed Q9.7
   * - 0x07
     - LIMIT
     - shadow
     - r_max in 15:0 (unsigned Q10.6), padding value in 23:16
   * - 0x08
     - ORDER
     - shadow
     - bit ``f`` set: face ``f`` emits its rows in descending order
   * - 0x10 + 16f + j
     - FACE f
     - shadow
     - for face ``f`` (0 to 4), ``j`` = 0 to 8: origin x, y, z (signed
       26-bit in 25:0, 14 fraction bits), column step x, y, z and row
       step x, y, z (signed 16-bit in 15:0, 14 fraction bits)

The detector judges each record against MIN_SCORE as it loads the
record into its emitter. A record whose score is below MIN_SCORE is
dropped there, so it is never written to the corner FIFO, never sent on
``corner_`` and never counted in CORNER_COUNT. Records already loaded
are sent and counted as before. With MIN_SCORE at 0 no record is
dropped, and the block behaves exactly as release 1.0. The core reset
clears MIN_SCORE, like FAST_THRESHOLD.

Shadow registers reset to 0 and read back their shadow value. FACE
words read back sign extended to 32 bits, CENTRE, K12 and K34 as
written, and LIMIT and ORDER read 0 in their unlisted bits. The active set, which the datapath uses, is loaded from the
shadow set at the start of the first frame after a COMMIT.

Bits that the tables do not list read 0 and ignore writes. A read of
the write-only partition CONTROL returns 0.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - a shadow write while PENDING is set
     - PENDING clears; the earlier COMMIT is cancelled
   * - a shadow write in the cycle of the copy
     - the write wins: no copy, PENDING clears
   * - a write to an unlisted partition address while PENDING is set
     - the write is ignored and PENDING stays set
   * - COMMIT while a frame is in progress
     - the copy waits for the next frame start and an empty datapath
   * - a register access to a partition during its soft reset
     - carried out normally, since registers are not cleared
   * - a write of 1 to STATUS bit 1 in the cycle that sets it
     - the bit stays set
   * - a write to ERRORS in the cycle a counter increments
     - the counter clears; that increment is lost
   * - a fill write and a lane read on one bank
     - the write goes first and the read waits a cycle
   * - two lanes reading one word
     - one read serves both
   * - complete segments from several partitions
     - round robin after the last granted partition
   * - front-face beats from several partitions at the detector
     - each camera's pair is taken whenever its collection buffer has
       room; a step starts every four cycles, round robin over the
       cameras with a full buffer
   * - corner records of several cameras
     - free order; raster order within a camera
   * - ``rect_flush`` while a complete segment of that partition waits in
       the top
     - the segment is still sent; a part of a segment is dropped
   * - a write and a read of the corner FIFO in one cycle
     - the write goes first and the read waits
   * - a MIN_SCORE write while the detector runs
     - takes effect at a record that this document does not name; every
       record loaded after ``reg_ack`` rises for the write is judged
       against the new value
   * - a MIN_SCORE write while records wait in the emitter, the corner
       FIFO or on ``corner_``
     - those records were judged when they were loaded; they are sent
       and counted

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``core_rst_n``
     - 16 core_clk cycles
     - every core-domain register, the configuration included
   * - ``reg_rst_n``
     - 8 reg_clk cycles
     - the register-clock side of the register port
   * - ``test_rst_n``
     - 4 test_clk cycles
     - the test controller's ring counter
   * - SOFT_RESET
     - 16 cycles, made inside the partition
     - one partition's datapath, not its registers or counters

Every reset is asserted asynchronously and released synchronously to its
own clock. While the logic behind a port is in reset the port accepts
nothing: ``camK_ready``, ``pix_valid``, ``corner_valid`` and
``reg_ack`` stay low.

A reset of one domain alone has these effects.

* ``core_rst_n`` alone: segments and records in flight are lost, and the
  cameras are dropped until their next ``cam_sof``. A register access in
  progress is acknowledged once. It is carried out after the reset ends,
  unless the core had finished it before the reset came, in which case
  the reset clears what it wrote like any other register.
* ``reg_rst_n`` alone: the master must hold ``reg_req`` low during the
  reset. An access in progress is finished or abandoned in the core
  domain, and ``reg_ack`` is never raised without ``reg_req``.
* SOFT_RESET: the partition's segment in progress is dropped at both
  levels, ``rect_flush`` is high during the reset, and the camera is
  dropped until its next ``cam_sof``. That camera's corner records that
  wait for later rows of the face are lost.

Test protocol
-------------

Scan needs ``test_mode`` high for the whole test. ``test_clk`` runs at
100 MHz. The resets act in test mode as in functional mode: a reset is
asserted at once and released two ``test_clk`` cycles after its pin
rises, with ``scan_en`` low so that every group sees those cycles. The
reset synchronizers' flops are not on the chains, so the tester holds
``core_rst_n`` and ``reg_rst_n`` high while it shifts. Each shift burst is a whole number of shift cycles of five
``test_clk`` cycles: ``scan_en`` rises, and in each shift cycle phases 0
to 4 pulse in turn (partition 0 first, the top last). ``scan_in`` is
applied and ``scan_out`` strobed once per shift cycle, with 20 ns of the
50 ns shift cycle budgeted on each side. After the burst ``scan_en``
falls, and any number of capture cycles of ``test_clk`` may follow, in
which every group is clocked together. The next burst again starts at
phase 0.

While ``test_mode`` is high, ``camK_ready``, ``pix_valid``,
``corner_valid`` and ``reg_ack`` are held low, whatever the scan chains
hold, so no transfer takes place at the functional ports during scan
test.

In capture both sides of the register port run on ``test_clk``, so a
tester can load registers without leaving test mode. It holds
``reg_req`` high with a write for at least 24 ``test_clk`` cycles and
then low for at least 16 before the next access. ``reg_ack`` stays low
at the port, and the write takes effect as in functional mode.
``test_mode`` may then fall without a reset, while no access is open and
the cameras are idle. It should change while ``core_clk``, ``reg_clk``
and ``test_clk`` are all low, because the clock muxes switch at once.
Every register keeps what was written in capture, so a read in
functional mode returns it.

The 16 chains each pass a segment of the top and of partitions 3, 2, 1
and 0 in that order. Chain lengths and the cell order are in the chain
definition file that the flow writes with the netlist.
