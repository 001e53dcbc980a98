Mudstone-LDC specification
==========================

Mudstone-LDC takes four 640x480 8-bit fisheye cameras and rectifies each
into five cube faces, and it finds FAST-9 corners on the front faces. It
is the rectification front end of a drone vision processor, built in IHP
SG13G2 for a 128 MHz core clock. The design has two levels. The partition
``ldc_partition`` rectifies one camera and is placed four times. The top
``mudstone_ldc`` holds the four partitions, the output arbiter, the corner
detector, the corner FIFO, the register port and the test controller.

This document is the functional specification. It describes release
1.2, whose function is release 1.1's: release 1.0 with the corner
detector's minimum score (MIN_SCORE) and the release byte of ID. The
reference model in ``model/`` follows this document bit for bit, and
the testbench checks the RTL against it. Ports, registers, resets and the test protocol as an
integrator sees them are in ``doc/interface.rst``. The floorplan, clocks
and budgets are in ``doc/plan.rst``.

Faces and output order
----------------------

A partition produces five faces per camera frame.

.. list-table::
   :header-rows: 1

   * - Face
     - Code
     - Columns x rows
     - Covers
   * - front
     - 0
     - 328 x 328
     - the cube face on the optical axis
   * - up
     - 1
     - 328 x 168
     - the half cube face above the front face
   * - down
     - 2
     - 328 x 168
     - the half face below
   * - left
     - 3
     - 168 x 328
     - the half face to the left
   * - right
     - 4
     - 168 x 328
     - the half face to the right

Each face is 320 pixels across its interior plus a 4-pixel border on
every side, and the border continues the geometry across the seams. The
left and right half faces are stored upright, 168 columns by 328 rows,
so that their rows run away from the front face. This keeps every row
of a half face short in source lines.

A face is cut into vertical strips. The front face is one strip, 328
columns wide. Each half face is cut into strips of 16 columns, and its
last strip is 8 columns wide, so the up and down faces have 21 strips
each and the left and right faces 11 each. The 65 strips are numbered in
this order: front (strip 0), up (1 to 21), down (22 to 42), left (43 to
53), right (54 to 64). A strip is emitted one row at a time, and a row
of a strip is emitted as row segments of at most 64 pixels: six segments
(five of 64 and one of 8) for the front face and one for a half-face
strip. Within a strip the rows go in ascending order, or in descending
order when the face's bit in the ORDER register is set.

Camera input and the line cache
-------------------------------

The camera sends two pixels per beat on ``cam_data`` (the even column in
bits 7:0). ``cam_sof`` is set on the first beat of a frame and
``cam_eol`` on the last beat of a line. The fill unit packs eight pixels
into a 64-bit word (pixel ``8w + i`` in bits ``8i+7:8i`` of word ``w``)
and writes whole words to the line cache.

The cache has four 512x64 banks. Source line ``n`` uses slot
``n mod 24``. Word ``w`` (0 to 79) of line ``n`` is in bank
``2 * (n mod 2) + (w mod 2)`` at address ``40 * ((n div 2) mod 12) +
(w div 2)``. Every bank read returns one 64-bit word, and a bank does
one access per cycle.

Framing rules:

* Data before the first ``cam_sof`` after a reset or a soft reset is
  dropped.
* A line ends at its ``cam_eol`` beat. A line shorter than 640 pixels is
  completed with the padding value, and SHORT_LINES counts it. Pixels
  beyond 640 are dropped and LONG_LINES counts the line once.
* A ``cam_sof`` before line 479 has ended closes the frame. Its missing
  lines are marked missing and SHORT_FRAMES counts the frame. The new
  frame waits until the walker has finished the closed one.
* Lines after line 479 and before the next ``cam_sof`` are dropped, and
  LONG_FRAMES counts the frame once.

Both pixels of every beat are taken, so a line of ``n`` beats holds
``2n`` pixels. A line that a ``cam_sof`` cuts off before its ``cam_eol``
is missing like the lines after it, and it does not count as a short
line. The fill queues up to four beats, and ``cam_ready`` is high while
the queue has room. A ``cam_sof`` beat waits at the head of the queue, and the new frame starts only once the walker has
finished epoch 479 of the frame before (at once after a reset or a soft
reset), for every frame and not only after a short one, because lines 0
and 1 of the new frame replace lines 456 and 457 of the old one. A soft
reset also drops a ``cam_sof`` beat that waits in the queue.

Line ``n`` of a frame may be written once the walker has finished epoch
``n - 2`` (lines 0 and 1 at any time in the frame). Line ``n`` replaces
line ``n - 24``, whose last user is epoch ``n - 2``. The fill takes up to
eleven beats of a line before the line may be written (the queue, the
word register and part of the next word), and then ``cam_ready`` is low
until that epoch has finished.

Walker schedule
---------------

The walker makes the output order a function of the configuration and
the image alone. Camera timing changes when a segment comes out, never
which segment or which pixel values.

Each strip keeps a cursor, the next row to emit. For that row the walker
knows a footprint, the range of source lines ``[lo, hi]`` that it needs.
The footprint comes from three probes, which are lane mappings of the
row's first pixel, its middle pixel (first + (width - 1) div 2) and its
last pixel. With ``y0 = sy >> 6`` clamped to 0..479 for each probe, ``lo``
is the smallest ``y0`` minus one, clamped to 0, and ``hi`` is the
largest ``y0`` plus two, clamped to 479. The walker requests the probes
of a row as soon as the row becomes the strip's cursor.

The extra line on each side is for the pixels between the probes. A
row's source curve can bulge one line beyond its probes. Without the
margin the reference geometry puts 37 pixels outside the window, in
middle rows of the front face and in the down face (reference model,
workload case).

The frame runs in epochs 0 to 479. Epoch ``e`` starts when line ``e``
has ended (or is missing) and epoch ``e - 1`` has finished. During epoch
``e`` the lines ``max(0, e - 22)`` to ``e`` are resident, 23 lines. A row
is ready in epoch ``e`` if ``hi <= e`` or ``lo + 22 <= e``. In epoch 479
every row is ready. An epoch is a series of passes. A pass visits the
strips in number order and, for each strip that has rows left and whose
cursor row is ready, emits that row and moves the cursor. Passes repeat
until one pass emits nothing. The walker waits for a cursor's probes
when it reaches the strip, which costs time only.

A row whose lines span more than 23 is emitted once its first line
would otherwise leave the window, and its pixels outside the window are
padding. The supported range is a worst front-face row of at most 22
source lines. With the reference lens that is a roll of about 1 degree.
The reference model finds no pixel outside the window up to 1 degree and
66 pixels at 1.5 degrees.

Frame start and configuration commit
------------------------------------

The walker starts a frame when the fill has seen the frame's
``cam_sof``. If a commit is pending, the walker first waits until the
lanes, the coordinate FIFOs, the filter and the output FIFO are empty,
then copies every shadow register into the active set in one cycle and
clears PENDING. The frame is then rendered entirely with the active set.
The fill writes no line of a frame into the cache before the walker has
started that frame, so a short line is completed with the padding value
of the set that renders its frame.
The first segment of a frame has the frame-start flag in its header and
the last has the frame-end flag.

Any write to a shadow register clears PENDING, so only a COMMIT after
the last write arms the copy. If a shadow write and the copy fall in the
same cycle, the write wins: the copy is skipped and PENDING clears.

Ray-mapping lanes
-----------------

The lanes map a face pixel ``(u, v)`` to a source coordinate. All values
are two's-complement integers; ``>>`` is an arithmetic shift (floor),
``sat16`` clamps to -32768..32767, and an angle unit is 2^-14 radian.
``model/lane.py`` is the executable form of this section.

1. Ray. For face ``f`` with origin ``o`` (26-bit, 14 fraction bits),
   column step ``a`` and row step ``b`` (16-bit, 14 fraction bits), each
   component is ``d = sat16((o + u * a + v * b) >> 8)``, in Q10.6.
2. Azimuth. CORDIC vectoring on ``x = dx << 2``, ``y = dy << 2`` with
   20-bit ``x`` and ``y``. For ``x < 0`` the vector is first turned by a
   quarter turn: ``(y, -x)`` with ``z = 25736`` when ``y >= 0``,
   ``(-y, x)`` with ``z = -25736`` otherwise. Fourteen iterations
   ``i = 0..13``: if ``y >= 0`` then ``x += y >> i``, ``y -= x >> i``,
   ``z += ATAN[i]``, else the opposite signs, with both updates using the
   old ``x`` and ``y`` and wrapping to the register width.
   ``ATAN[i] = round(atan(2^-i) * 16384)``. The result is the scaled
   length ``L = x`` and the azimuth ``phi = z``.
3. Incidence. ``x = ((dz << 2) * 26981) >> 14``, ``y = L``, ``z = 0``;
   for ``x < 0`` the start is ``(L, -x)`` with ``z = 25736``. The same
   vectoring with 22-bit ``x`` and ``y`` gives ``theta = z`` clamped to
   0..65535.
4. Lens. ``t = (theta * theta) >> 16``; ``p = k4``; then three times
   ``p = sat16(k + ((p * t) >> 12))`` with ``k = k3, k2, k1``; and
   ``r = sat16((p * theta) >> 15)``, in Q10.6. Coefficients are Q9.7.
5. Projection. ``x = ((r * 9949) >> 14) << 2``, ``y = 0``, ``z = phi``.
   For ``z > 25736`` the start is ``(0, x)`` with ``z -= 25736``; for
   ``z < -25736`` it is ``(0, -x)`` with ``z += 25736``. Fourteen
   rotation iterations: if ``z >= 0`` then ``x -= y >> i``,
   ``y += x >> i``, ``z -= ATAN[i]``, else the opposite signs, 20-bit.
6. Source. ``sx = cx + (x >> 2)``, ``sy = cy + (y >> 2)``, Q10.6.

A pixel takes image data if ``0 <= r <= r_max``, ``0 <= sx``,
``sx >> 6 <= 639``, ``0 <= sy`` and ``sy >> 6 <= 479``. Otherwise it is
padding and takes the padding value. The lane pipeline is fixed length
and accepts one token every cycle.

Fetch and filter
----------------

For a pixel that takes image data, ``x0 = sx >> 6``, ``fx = sx & 63``,
``y0 = sy >> 6``, ``fy = sy & 63``, ``x1 = min(x0 + 1, 639)`` and
``y1 = min(y0 + 1, 479)``. The pixel needs the words holding ``x0`` and
``x1`` on lines ``y0`` and ``y1``: up to four banks, one word each.

If ``y0`` or ``y1`` is outside the epoch's resident lines, the pixel is
padding and sets the sticky OUT_OF_WINDOW status bit. If both lines are
in the window and either is missing (a short frame), the pixel is
padding without the status bit.

The output is

::

    h0 = p00 * (64 - fx) + p01 * fx
    h1 = p10 * (64 - fx) + p11 * fx
    pixel = (h0 * (64 - fy) + h1 * fy + 2048) >> 12

with ``p00 = I(x0, y0)``, ``p01 = I(x1, y0)``, ``p10 = I(x0, y1)`` and
``p11 = I(x1, y1)``.

With two lanes, fetch issue reads for both lanes in one cycle when their
words do not collide. Two reads of the same bank address merge into
one. Two lines on the same slot can meet there only when one of them is
outside the window, and that pixel is padding anyway. Two different
addresses in one bank, or a bank taken by a fill write, hold the later
lane (and everything behind it) until its banks are free, which is
normally the next cycle. Pixels leave in issue order. From the source
coordinate at fetch issue to the filtered pixel takes four cycles when
there is no conflict.

Partition link
--------------

A segment goes to the top on the 16-bit ``rect_`` stream as two header
beats (header bits 15:0, then 31:16) and then ``ceil(length / 2)``
pixel beats, with pixel ``2i`` in bits 7:0 and pixel ``2i + 1`` in bits
15:8 (zero past the end). ``rect_last`` marks the last beat.

.. list-table:: Segment header
   :header-rows: 1

   * - Bits
     - Field
   * - 31:29
     - face code
   * - 28:20
     - row
   * - 19:11
     - first column
   * - 10:4
     - length, 1 to 64
   * - 3
     - frame start
   * - 2
     - frame end
   * - 1:0
     - zero

``rect_flush`` is high while the partition's soft reset runs, and
``rect_valid`` stays low meanwhile. The top then drops any part of a
segment that it holds from that partition and takes the next beat as a
header. A segment already complete in the top's buffer is still sent,
while beats that wait in the top's two-beat input queue are dropped
even when they end a segment.

Top level
---------

Output arbiter
^^^^^^^^^^^^^^

Each partition has a segment buffer of 64 pixels and a header. A
segment is granted only when it is complete. Grants go round robin over
the partitions with complete segments, starting after the last granted.
A granted segment leaves on ``pix_`` as one header beat and then
``ceil(length / 8)`` pixel beats. The header beat carries the segment
header in bits 31:0 and the camera number in bits 33:32, other bits
zero, with ``pix_header`` set. Pixel ``j`` of a pixel beat is in bits
``8j+7:8j``, zero past the end, and ``pix_last`` marks the last beat. A
partition's buffer takes the next segment once the previous one has
left.

Corner detector
^^^^^^^^^^^^^^^

The detector sees each partition's front-face segments (face code 0) as
they enter the top. It takes their pixel beats two at a time, a pair of
four pixels starting at a column that is a multiple of four, and each
camera gathers two pairs into a group of eight columns. It runs FAST-9
on each camera's 328x328 front face, in raster order. A segment with frame-start or row 0 of the front
face starts that camera's detector at row 0. The detector needs the
front face in ascending row order, so ORDER bit 0 must be clear in every
partition while the detector is enabled.

For a centre ``p = I(x, y)`` with ``3 <= x <= 324`` and ``3 <= y <= 324``
and the 16 circle points, in order,

::

    (0,-3) (1,-3) (2,-2) (3,-1) (3,0) (3,1) (2,2) (1,3)
    (0,3) (-1,3) (-2,2) (-3,1) (-3,0) (-3,-1) (-2,-2) (-1,-3)

a point is bright if ``I > p + t`` and dark if ``I < p - t``, with the
threshold ``t`` from the FAST_THRESHOLD register. The centre is a corner
if nine circularly contiguous points are bright, or nine are dark. Its
score is the larger of the sum of ``I - p - t`` over the bright points
and the sum of ``p - t - I`` over the dark points (all of them, not only
the arc). A non-corner, and every position outside the range above, has
score 0.

A corner ``(x, y)`` is reported if its score is greater than the scores
at ``(x-1,y-1)``, ``(x,y-1)``, ``(x+1,y-1)`` and ``(x-1,y)``, and at least
the scores at ``(x+1,y)``, ``(x-1,y+1)``, ``(x,y+1)`` and ``(x+1,y+1)``.
The record is ``{camera[1:0], y[8:0], x[8:0], score[11:0]}`` in bits
31:0. Records of one camera leave in raster order. Records of different
cameras interleave in any order. A full corner FIFO holds the detector,
which holds the front-face beats of the partitions; no record is lost.
With the detector disabled (CONTROL bit 0 low) front-face beats pass
freely and no record is made.

Clearing CONTROL bit 0 stops the detector at once. Once it is set
again, each camera's detector waits for its next segment with
frame-start or row 0.

The six line delays of each camera and its suppression row share three
512x64 macros. Group ``k`` (0 to 40) covers columns ``8k`` to ``8k + 7``.
Each camera has a collection buffer of one group, which takes a pair
whenever it is not full, so the partitions' beats keep moving while a
group waits. A step handles one group of one camera and lasts four
cycles.

Each group has three words in every macro, at addresses ``128c + 3k``
to ``128c + 3k + 2`` for camera ``c``, so the highest address used is
506. The roles of the macros turn with the group: macro ``k mod 3`` is
the score macro S of the group, macro ``(k + 1) mod 3`` is A and macro
``(k + 2) mod 3`` is B. Row ``y`` is kept in slot ``y mod 6``, and a
slot word holds column ``8k + i`` in bits ``8i+7:8i``.

.. list-table:: Words of group ``k``, camera ``c``
   :header-rows: 1

   * - Macro
     - ``128c + 3k``
     - ``128c + 3k + 1``
     - ``128c + 3k + 2``
   * - A
     - slot 0
     - slot 1
     - slot 2
   * - B
     - slot 3
     - slot 4
     - slot 5
   * - S
     - suppression word, first half
     - suppression word, second half
     - unused

For each column the suppression keeps ``M``, the largest score of the
column and its two neighbours in the row, and a candidate bit ``C``, set
where the score beats the three above (the ``M`` of the row above) and
the left neighbour and ties or beats the right one. A candidate's ``M``
is its own score, so a candidate of row ``r`` is reported when its ``M``
is at least the ``M`` of its column in row ``r + 1``. Suppression word
``j`` (0 to 40) holds columns ``8j - 4`` to ``8j + 3`` of one centre
row. Column ``8j - 4 + i`` keeps ``M`` in bits ``13i+11:13i`` and ``C``
in bit ``13i+12`` of the first half for ``i`` below 4, and at ``i - 4``
in the second half otherwise. Bits 63:52 are zero.

The step of group ``k`` in row ``y`` rewrites word ``k - 2`` of centre
row ``y - 3``, and groups 0 and 1 rewrite words 39 and 40 of centre row
``y - 4``. A word therefore stays at the place of the group that
rewrites it, and a row needs no closing step. Word ``j`` needs the
scores of columns ``8j - 5`` to ``8j + 4``, which come from the
camera's steps three and two back (groups ``j - 1`` and ``j``). Each
camera keeps the scores of its last two steps for this.

Each step of camera ``c``, group ``k``, row ``y``, starting in cycle
``s``, goes through these cycles. Its centres are ``(8k - 3 + i, y - 3)``
for ``i`` = 0 to 7.

.. list-table::
   :header-rows: 1

   * - Cycle
     - A and B
     - S
     - Detector
   * - ``s``
     - read slots 0 and 3
     - read the first half of the old word
     - takes the group from the collection buffer
   * - ``s + 1``
     - read slots 1 and 4
     - read the second half
     -
   * - ``s + 2``
     - read slots 2 and 5
     - write the first half of the new word
     - slots 0 and 3 registered, first half of the new word and its
       reports
   * - ``s + 3``
     - write row ``y`` into its slot
     - write the second half
     - slots 1 and 4 registered, second half and its reports
   * - ``s + 4``
     -
     -
     - window loaded (six slots, row ``y`` and six columns of history),
       first record to the corner FIFO
   * - ``s + 5`` to ``s + 8``
     -
     -
     - FAST-9 on centres ``2p`` and ``2p + 1`` in cycle ``s + 5 + p``,
       records go on one a cycle up to ``s + 7``
   * - ``s + 7`` to ``s + 10``
     -
     -
     - two scores a cycle kept for the camera

The old word is read two cycles before its half is written, since read
data is registered at the macro pins. Every macro does at most one
operation in each of a step's four cycles and none outside them, so a
step can start four cycles after the one before, whatever the cameras.
A step's first four scores are kept by cycle ``s + 9`` and all eight
by ``s + 11``. The camera's step two later writes them in its cycles 2
and 3, no earlier than ``s + 10`` and ``s + 11``. The detector therefore
takes eight pixels in four cycles, two pixels per cycle, against the
0.54 per cycle that four front faces need at 160 frames per second.
The schedule model ``model/fast9_schedule.py`` steps whole frames of the
four cameras through the round robin, checks every macro cycle and
every word that is read, and gives 2.0000 pixels per cycle over the
cycles in which a group waits or a step with pixels runs.

Words 0 to 40 cover columns -4 to 323. Each camera keeps ``M`` and ``C``
of column 324 in registers, which the step of word 40 updates. Its
record would be a fifth in that step, so it waits for the camera's next
step (word 0 of the next centre row) and goes out ahead of column 3,
which keeps raster order. No two adjacent positions are both reported,
so a step gives at most four records. A step reports only rows 3 to 324
and columns 3 to 324, so words left from an earlier frame report
nothing.

The records that a step reports are loaded into the emitter in cycle
``s + 3``, together with the waiting record of column 324, and leave it
one a cycle. From release 1.1 each record is judged as it is loaded: a
record whose score is below MIN_SCORE is not loaded, so it never reaches
the corner FIFO and is never counted in CORNER_COUNT. Suppression is
decided before this, so a dropped record still suppresses its
neighbours. Release 1.0 has no MIN_SCORE and loads every reported
record, which release 1.1 does with MIN_SCORE at 0.

After group 40 of row 327 the camera runs a blank row 328 of 41 steps
and a row 329 of three steps (groups 0 to 2), with no pixels and all
scores zero. They write words 39 and 40 of centre row 324, report row
324 against a zero row and send the waiting column 324 of row 324. A
blank step starts only when no camera has a full collection buffer, so
it never delays a waiting group. The camera's next frame waits in its
buffer until the blank steps are done.

The detector's rate over whole faces is measured by the ``fast9rate``
bench run, which streams the front faces of all four cameras back to
back with ``pix_ready`` and ``corner_ready`` high, and it must be at
least 1.998 pixels per cycle. That is two pixels per cycle less 0.1%,
about 215 of the run's 215,000 cycles. The figure averages over whole
faces, so it also counts what no step with pixels can fill: the blank
row that closes each camera's frame (41 steps, 164 cycles), which at
the end of the run no other camera overlaps, and the frame starts. A
detector that lost one cycle in each 164-cycle row would read
2 x 164 / 165 = 1.988 and fail.

Corner FIFO
^^^^^^^^^^^

The corner FIFO holds 256 records in a 256x32 single-port macro, and a
record written takes the port before a read. The FIFO is not
show-ahead: it reads the oldest record only while ``corner_valid`` is
low, and the register at the macro's read pins drives ``corner_data``
two cycles later. It therefore sends at most one record every three
cycles, while the detector makes up to one a cycle where corners are
dense. The FIFO then fills and holds the detector, which starts no step
while 240 or more records wait. A step sends its records in cycles
``s + 4`` to ``s + 7``, so when a step starts, only its own records and
those of the step before are still to come. That is at most eight, and
240 + 8 fits in 256, so no record is lost.

Register port
^^^^^^^^^^^^^

The register port is a four-phase request/acknowledge handshake on
``reg_clk``. The master holds ``reg_we``, ``reg_addr`` and
``reg_wdata`` while ``reg_req`` is high. The block performs the access in
the core clock domain and raises ``reg_ack`` with ``reg_rdata`` valid.
The master then lowers ``reg_req`` and the block lowers ``reg_ack``.
Addresses are word addresses. ``reg_addr[11:8]`` selects the top (0) or
partition ``k`` (``k + 1``). Other values read 0 and ignore writes. A
partition access goes over that partition's ``cfg_`` bus. The
acknowledge of a write carries ``reg_rdata`` 0.

Test controller
^^^^^^^^^^^^^^^

``test_mode`` selects, through one clock mux per group, the test clock
for every group: partitions 0 to 3 and the top (core and register
domains). In shift (``scan_en`` high) group ``k`` sees ``test_clk``
through a clock gate that a one-hot ring counter opens one cycle in
five, partition ``k`` on phase ``k`` and the top on phase 4. The ring
counter runs on ``test_clk``, holds phase 0 while ``scan_en`` is low and
advances every cycle while it is high, so the first ``test_clk`` cycle
after ``scan_en`` rises pulses phase 0. In capture (``test_mode`` high,
``scan_en`` low) every gate is open. The reset synchronizers work as in
functional mode and stay out of the chains, since shifting them would
pulse their domains' resets. SRAM enables are forced off while
``scan_en`` is high.

Each of the 16 chains enters at ``scan_in[k]``, passes a segment of the
top, then partitions 3, 2, 1 and 0, and leaves at ``scan_out[k]``. Every
segment ends in a lockup latch on its own group's clock.
