Mudstone-LDC verification
=========================

The top-level testbench ``mudstone_tb`` (``tb/mudstone_tb.sv``, with
the formulas it shares in ``tb/mudstone_tb_pkg.sv``) places
``mudstone_ldc`` once as ``dut`` and tests the four partitions where
they stand. It was written from ``doc/specification.rst`` and
``doc/interface.rst`` alone. It drives the camera ports with the test
image, the register port with the writes of a test case, and the test
ports, and it checks everything that leaves the block against the
reference model's case files in ``tests/cases/``. It reaches into no
module, overrides no parameter and writes no file, so the same runs
work on RTL and on netlists.

Test cases
----------

A case folder holds ``case.json`` and the files that
``model/gen_case.py`` makes from it: the register writes after reset
(``regs.hex``), later writes tied to camera lines (``updates.hex``),
the lines each camera sends (``camK_lines.hex``), the expected segments
as header and CRC-32 of their pixels (``expected_camK.hex``), the
expected corner records (``corners_camK.hex``) and the expected STATUS,
ERRORS and FRAMES of each partition (``summary.hex``). The testbench
computes every camera pixel from the image formula. A run names its
case with ``+case=DIR`` and takes ``tests/cases/TEST`` otherwise.

The expected files hold the checked frames only, and these are always
the last frames that a camera is sent. The testbench counts the frames
in both files and checks from the first checked frame on. A frame whose
lines stop early and that no later ``cam_sof`` closes is checked as far
as the walker gets, which is how a run checks the first 120 lines of a
frame without paying for the whole of it.

A frame costs about 450,000 core cycles in the RTL with ``LANES`` = 1,
whatever the camera does, because a partition renders about 0.73 face
pixels a cycle. So the
runs share each frame time between the four cameras: each camera of a
run tests something else, and only the workload sends whole frames on
all four.

What every run checks
---------------------

The segment checker follows ``pix_``. Each segment must be a header
beat with zero reserved bits and a length of 1 to 64, followed by
``ceil(length / 8)`` pixel beats with zeros past the end and
``pix_last`` on the last beat only. Segments are sorted by the camera
field and compared in order with that camera's expected header and
CRC. A frame-start segment takes the next frame that the camera was
sent since its last reset, which is how segments are matched to frames
after a reset. The corner checker compares each camera's records in
order. Both checkers require a stalled beat to stay unchanged until it
is taken.

Throughout a run the testbench also checks these rules.

* ``camK_ready``, ``pix_valid`` and ``corner_valid`` are low from the
  second core cycle of a core reset, and ``reg_ack`` from the second
  register cycle of a register-port reset.
* The same four outputs are low while ``test_mode`` is high.
* ``reg_ack`` rises only while ``reg_req`` is high, every access is
  acknowledged exactly once, and ``reg_ack`` falls after ``reg_req``.
* No camera line other than the first of a frame waits more than
  100,000 cycles to be taken (the first may wait for the walker to
  finish the previous frame), and a run fails when nothing moves for
  200,000 cycles.
* In the workload, whose cameras keep to a frame time, a frame start
  is taken at most one line time (1,524 cycles) after it is due. A
  camera cannot hold its frame start, so a walker that has not
  finished the frame before then fails the run.

When the expected output is complete the testbench waits 4,000 cycles
for anything extra, then reads back every register it wrote, ID,
CORNER_COUNT against the records it took, and FRAMES, ERRORS and
STATUS of each partition. It counts the framing errors from the lines
it actually sent, and for a camera that saw no reset these counts must
agree with ``summary.hex``.

Runs
----

Every run starts with all three resets asserted together 0.5 ns after
time zero (see Random start states below),
each held for its minimum length (16 core cycles, 8 register cycles, 4
test cycles), and the first register access starts in the first
register cycle after ``reg_rst_n`` rises. Apart from the workload, each
camera also sends three beats without ``cam_sof`` before its first
frame, which the block must take and drop. The core clock period comes
from ``+period_ns``. ``reg_clk`` (20 ns) starts 3.3 ns after the core
clock. ``test_clk`` (10 ns) starts 1.7 ns after it and stops after the
power-on reset in the runs that do not use it, as in functional
operation.

.. list-table::
   :header-rows: 1
   :widths: 14 40 30 16

   * - Run
     - Drives
     - Checks
     - Covers
   * - ``+test=workload``
     - Case ``workload``: all four cameras at 160 fps with 45 blank
       lines in 525, as in the usual VGA timing (line ``y`` of frame
       ``f`` due ``f * 800,000 + y * 800,000 / 525`` cycles after the
       camera's start, cameras 400 cycles apart, a late line sent as
       soon as the block takes it), one frame each and the first three
       lines of the next, ready always high. Cameras 0 and 1 have the
       reference geometry. Cameras 2 and 3 have equidistant lenses of
       153 and 140 pixels per radian, r_max 511 and faces 163.5 face
       pixels out with unit steps, whose up face runs against the
       camera's scan and leaves many rows for the last epochs.
     - Segments and corners; each frame start on time (see above);
       prints ``FIGURE face_px_per_cycle`` (see Sustained rate below).
       It also prints, for each camera and each half of the frame, the
       line whose first beat was taken furthest behind the camera's
       pace, which is the walker's backlog as the camera sees it. Its
       activity is the power workload.
     - DR-3, DR-10, R4-4
   * - ``+test=backpressure +seed=2``
     - Case ``backpressure``, cameras unpaced, random ``pix_ready`` and
       ``corner_ready`` whose duty changes every 64 to 1,023 cycles
       (stalls included). Camera 2 has a lens with nonzero k2, k3 and
       k4. After camera 0 has sent line 60 of frame 0, a register read
       and then a core reset, with every camera holding a beat on its
       port; the cameras finish their line, send two more (dropped)
       and wait while the registers are loaded again. During frame 1,
       a register-port reset during a write, a test-controller reset
       during a partition read, and both together, each followed by an
       ID read in the first register cycle after it.
     - The first 80 lines of frame 1 on every camera, which outlast
       the port resets (the run fails if the output ends first); the
       read across the core reset answered once with the ID;
       CORNER_COUNT and FRAMES counted from the reset.
     - core, register-port and test-controller resets alone
   * - ``+test=geometry``
     - Case ``geometry``, threshold 0, one open frame on each camera.
       Cameras 0 and 3 send their front faces alone, with the densest
       corners that the test image gives, adjacent corners and tied
       scores. Camera 1 emits the first rows of its up face in
       descending order, and camera 2 the half faces of a field of view
       widened by 1.9 with the largest k1, which reach past both sides
       of the image. ``corner_ready`` is held low from the first
       record until no front-face segment has left for 4,000 cycles,
       then made random. Once camera 0's front-face row 318 has left
       ``pix_``, ``corner_ready`` is held low again until no front-face
       segment has left for 1,000 cycles, and then it is high one cycle
       in sixteen until camera 0's last record.
     - Segments and 21,663 corner records, none lost and in order;
       after the first stall at least 200 records must drain, which
       shows that the FIFO was full and held the detector. The run
       prints how many cycles the first 256 records of the drain took.
       Camera 0's row 327 must still be held at the second stall, so
       the FIFO is full through the camera's last rows and its blank
       rows.
     - DR-4, R4-6, ORDER bit 1, steps held by the corner FIFO in the
       blank rows
   * - ``+test=frames``
     - Case ``frames``. Camera 0 sends a frame with 642 pixels on lines
       0 to 259 (long lines, except line 240 of 400 pixels and line 250
       of 720), a 12-pixel line 300 and two lines after line 479.
       Camera 1 has a lens of 150 pixels per radian, r_max 511,
       padding 0x6A and faces 163.5 face pixels out with unit steps,
       and sends a frame cut short after line 135, so that the first
       missing line takes slot 16 and slot 15 still holds line 135.
       Its up-face rows of epochs 135 to 140 read the oldest line of
       the window. Camera 0 is followed by the first 32 lines of a
       correct frame and camera 1 by the first 78, which bring its
       first segments.
       Camera 2 gets a second configuration whose
       writes start after line 100 of frame 0, a SOFT_RESET when a
       front-face segment of it that starts a row leaves ``pix_``
       after line 120 (so the partition is in the middle of that
       row), then frame 1, during which the last writes and, after
       line 400, a COMMIT arrive, then 32 lines of frame 2. Writes
       tied to lines that the reset skips are made at once, and the
       camera waits after a triggering line until its writes are
       acknowledged. PENDING is polled every 2,000 cycles after the
       COMMIT. Once three segments of camera 2's frame 1 are left,
       ``pix_ready`` is held low for 2,000 cycles, so that the last
       segments wait in the partition while the walker reaches the
       frame start with the COMMIT pending. Camera 3 is rolled 5
       degrees, beyond the supported range, and sends 632 pixels on
       lines 0 to 259.
     - All checked frames; ERRORS reads 0x01FF0200 on camera 0, 1 on
       camera 1 and 0x0000FF00 on camera 3 (LONG_LINES and
       SHORT_LINES saturated), and 0 after a write; a CENTRE read
       during the soft reset; frame 1 of camera 2 entirely in the
       first set and frame 2 in the new one; PENDING and frame in
       progress read in the middle of the stall, and PENDING clears
       only after a later frame start; image data from every received
       line of camera 1's short frame, the oldest line of the window
       included; OUT_OF_WINDOW on cameras 1 and 3 only, cleared by a
       write of 1; no camera line stalled.
     - DR-5, DR-7, DR-8, soft reset alone, counter saturation, a
       copy that waits for the output queue
   * - ``+test=descending``
     - Case ``descending``, detector off: every camera sends the first
       96 lines of a frame turned by 180 degrees and widened by 1.9,
       with ORDER 0x19 (front, left and right faces descending), and
       0x1D on camera 1 (the down face too).
     - Segments, 40 full front-face segments on each camera, no corner
       record.
     - ORDER bits 0, 2, 3 and 4, detector off
   * - ``+test=extremes``
     - Case ``extremes``, detector off, one open frame of 8 to 32 lines
       on each camera. Camera 0 has a lens whose last Horner step
       saturates high and camera 1 one whose middle step saturates
       low, each with the image centre moved so that the saturated
       pixels come in the first lines and take image data. Camera 2
       has face origins of its own: front-face pixel (164, 0) looks
       along the optical axis, where the incidence CORDIC ends below 0
       and the angle is clamped, and the left and right faces lie 600
       pixels out, beyond the range of a ray component. Camera 3 has
       the reference geometry. Every camera sends a line of 2 to 6
       pixels, all in one word, whose padding can wait behind that
       word's write until the walker lets the line in, and a line of
       634 to 638 pixels, which ends inside the last word.
     - Segments; ERRORS and STATUS against the model.
     - lens and ray saturation, incidence clamp, short lines
   * - ``+test=fast9rate``
     - Case ``fast9rate``: every camera narrows its field of view to a
       tenth and turns the half faces down, so that the first 48 lines
       of an open frame bring the front face alone, row after row. The
       cameras are unpaced, and ``pix_ready`` and ``corner_ready`` stay
       high.
     - Segments and corners; prints ``FIGURE fast9_px_per_cycle`` (see
       below).
     - the detector's rate
   * - ``+test=peak``
     - Case ``peak``, detector off. Every front-face pixel of camera 0
       has the same ray, which maps near the top of the image, so all
       328 front-face rows are ready in epoch 10, and the half faces
       wait for lines that the open frame of 12 lines never brings.
       Cameras 1 to 3 send one line each. ``pix_ready`` stays high.
     - Segments; prints ``FIGURE peak_px_per_cycle`` and fails below
       0.95 (see Partition peak below).
     - the partition's peak of one face pixel per lane per cycle
   * - ``+test=registers``
     - Reset values, two write patterns over every writable register,
       unlisted and read-only addresses, COMMIT, PENDING and
       SOFT_RESET, with writes to unlisted partition addresses while
       PENDING is set; three writes in capture (FAST_THRESHOLD, a
       CENTRE and an ORDER), read back once ``test_mode`` has fallen;
       then for 14 offsets across a register transfer, a
       register-port reset, a core reset, all three together and a
       test-controller reset.
     - The register map of ``doc/interface.rst``, sign extension,
       address aliasing, PENDING kept by ignored writes, capture
       clocks of the top and the partitions, and which access survives
       each reset.
     - resets in each cycle of a transfer, register loads in capture
   * - ``+test=shift``
     - ``test_mode`` high from time zero, then 600 shift cycles of five
       ``test_clk`` cycles with random ``scan_in``, with a beat waiting
       on every camera port.
     - The functional ports stay quiet and ``scan_out`` is never
       unknown. This run gives the shift activity for power.
     - shift power

Sustained rate
--------------

The ``workload`` run measures the rate that each partition keeps up
while its camera runs at 160 frames per second. A frame start is
taken only once the walker has finished the frame before, so the
cycles between a camera's first two frame starts are the time that
its partition needed for the whole frame, or the frame time of
800,000 cycles if the partition kept up. ``FIGURE face_px_per_cycle``
is the lowest over the cameras of the face pixels of the first frame
(328,000) divided by those cycles. A partition that keeps up reads
328,000 / 800,000 = 0.41, and the sign-off goal asks for at least
0.4. The frame-start check fails the run whenever a start comes more
than a line time late, since a camera cannot wait.

The reference geometry on cameras 0 and 1 leaves little to do after
the last line, and its cameras fall at most 3.2 lines behind their
pace. Cameras 2 and 3 are the ones that show whether the walker keeps
up. Their up faces become ready in a burst around epoch 140, which
holds the camera up to 69 lines behind its pace, and many of their
rows wait for the last epochs, which must be done within the 45 blank
lines. About 40,000 of their pixels are out of window, since the outer
up-face rows are emitted after their lines have left it. All four
cameras start their second frame 800,000 cycles after the first, and
the run reads 0.4100.

Partition peak
--------------

The ``peak`` run measures the rate at which one partition emits face
pixels when every row it visits is ready. Camera 0's front face is the
only work, 1,968 segments back to back. ``FIGURE peak_px_per_cycle``
is the pixels of its front-face segments 300 to 1,799 divided by the
cycles from the header beat of segment 300 on ``pix_`` to that of
segment 1,800, which leaves out the first and last rows. Each
front-face row is 328 pixels in six segments. One lane takes one token
a cycle, and a row needs 328 pixel tokens, six header tokens and three
probes, so a walker that keeps the lane busy reads 328 / 337 = 0.973.
The bound allows one idle lane cycle per segment on top of that, which
gives 328 / 343 = 0.956, rounded down to 0.95.

The partition's own bench ``ldc_partition_peak`` (see Unit benches
below) measures the same face at ``rect_`` with one and with two
lanes. Two lanes are held by the link instead, whose six segments a
row take 12 header beats and 164 pixel beats, 328 / 176 = 1.864, and
with the same allowance the bound is 328 / 182 = 1.80. The run reads
0.9676 (328 pixels in 339 cycles a row, the three probes, six headers,
the visit and the cursor update), and the unit bench 0.9676 and 1.8636.

Detector rate
-------------

The ``fast9rate`` run measures how fast the corner detector takes
front-face pixels while it has work. The testbench sees the detector
only through ``pix_``, so the measurement rests on the segment buffer
that the top keeps for each partition. A front-face segment can only be
granted once the detector has taken all of its pixel beats, and the
buffer takes the beats of the next segment only after the previous
segment of its partition has left. We therefore say that a front-face
segment is open at the detector from the cycle after the last beat of
the previous segment of the same camera is taken on ``pix_`` up to the
cycle before its own header beat is taken. A cycle counts as waiting
when at least one camera has a front-face segment open. The pixels
taken are the lengths of the front-face segments whose header beats
come after the first front-face header beat of the run, and the window
ends with the last front-face header beat.

``FIGURE fast9_px_per_cycle`` is the pixels taken divided by the
waiting cycles in the window. The open time also holds the
partition's delay in producing the segment and the wait for a grant,
and the window's ends are set by header beats, so the figure is close
to the detector's rate but is not a bound on it either way. The case keeps the error small:
each partition offers its front face at about 0.97 pixels per cycle,
so the four together offer more than the detector can take, and the
few corners never fill the corner FIFO. The ends of the run are the
exception. Once a camera has sent its last front-face segment, fewer
partitions share the detector, and when only one or two cameras still
have segments open (about 400 cycles at the end) a partition's lane,
at one pixel per cycle, cannot keep a detector of two pixels per cycle
fed. The run must read at least 1.998, the bound that the
specification derives in its corner detector section, and reads 2.0007
(run 062).

The chain flush (every chain shifted through and compared) needs the
chain definition of a netlist, so the project's scan shift simulation
checks it on the netlist, not this testbench. The coordinate-to-pixel
latency of DR-2 is an assertion in the RTL that is active in every run.
It and the RTL's other assertions are disabled while ``test_mode`` is
high, where the function they check is not required (the unit benches
``ldc_partition_scan`` and ``mudstone_ldc_scan`` below).
The round-robin order of the output arbiter cannot be seen at the
ports and is not checked.

Coverage
--------

The sign-off coverage check builds the bench with line coverage, runs
every run on the RTL and counts the lines and the branches (both arms
of every ``if`` and ``?:``, and every case item) of each module once,
however often it is placed. Each level needs 90% of both. We measured
it with ``signoff run signoff/NAME.toml --only coverage -j 4`` on the
seven runs of commit 8ad1532 (with the RTL of 6fc452f, whose reset
synchronizers have no test-mode bypass), and with ``--only
bench,coverage`` once the ``extremes`` run and the stall in ``frames``
were added, on the RTL of commit 2db8d57. The last rows are from
``--only design,bench,coverage`` on the testbench and cases of commit
169adb0 with the RTL of commit ee0af25, after the runs were shortened,
with ``fast9rate`` among the top's runs only.

.. list-table::
   :header-rows: 1

   * - Level
     - Runs
     - Lines
     - Branches
   * - ``ldc_partition``
     - seven
     - 99.16% (948 of 956)
     - 97.14% (407 of 419)
   * - ``mudstone_ldc``
     - seven
     - 99.29% (1,408 of 1,418)
     - 97.89% (603 of 616)
   * - ``ldc_partition``
     - eight
     - 100% (955 of 955)
     - 99.04% (413 of 417)
   * - ``mudstone_ldc``
     - eight
     - 99.86% (1,416 of 1,418)
     - 99.19% (611 of 616)
   * - ``ldc_partition``
     - eight, shortened
     - 100% (955 of 955)
     - 99.04% (413 of 417)
   * - ``mudstone_ldc``
     - nine
     - 99.86% (1,416 of 1,418)
     - 99.19% (611 of 616)

The seven runs left these points of specified behaviour unreached, and
these checks now reach them:

.. list-table::
   :header-rows: 1

   * - Point
     - Behaviour
     - Check
   * - ``cam_fill.sv`` 232
     - a short line whose last beat falls inside word 79 needs no
       padding word after it
     - ``extremes``, lines of 634, 636 and 638 pixels
   * - ``cam_fill.sv`` 240
     - the padding words of a short line wait while the line may not
       be written yet
     - ``extremes``, lines of 2 to 6 pixels while the walker is behind
   * - ``ldc_lens_poly.sv`` 78 and 80
     - ``sat16`` of a Horner step, high and low
     - ``extremes``, cameras 0 and 1
   * - ``ldc_ray.sv`` 65 and 67
     - ``sat16`` of a ray component, high and low
     - ``extremes``, camera 2, left and right faces
   * - ``ray_lane.sv`` 177
     - theta clamped to 0 when the incidence CORDIC ends below 0
     - ``extremes``, camera 2, front-face pixel (164, 0)
   * - ``face_walker.sv`` 218
     - the copy of a pending COMMIT waits for an empty datapath and
       output queue
     - ``frames``, the stall of ``pix_ready`` at the end of camera 2's
       frame 1

The other four points cannot be reached by any input. Their
``[[coverage.exclude]]`` entries, with the reasons below, belong in the
sign-off configuration of each level (the ``out_arbiter`` one at the
top level only). With them both levels read 100% of lines and
branches, measured on a copy of each configuration with the entries
added.

.. list-table::
   :header-rows: 1

   * - Module and text
     - Reason
   * - ``face_walker``: ``if (init_strip[k] <= LAST_STRIP) begin``,
       ``if (32'(probe_next) + k < 3) begin`` and
       ``if (7'(pixel) + 7'(k) < length) begin``
     - With ``LANES`` = 1 these guard only a second lane. INIT ends in
       the cycle its strip reaches 64, PROBE ends at the third probe
       and PIXELS at the last pixel of the segment, so the else arms
       never run.
   * - ``out_arbiter``: ``if (final_beat && tail != 3'd0 && 3'(j) >= tail) begin``
     - The strips make every segment 8, 16 or 64 pixels long, so the
       last pixel beat of a segment is always full.

Mutation check
--------------

The sign-off mutation check runs these runs against single-bit
mutants of the RTL. At the top level a mutant sits in one instance, and
at the partition level in every copy of ``ldc_partition``. Each level
must catch 26 of 30 mutants drawn over all modules and 14 of 20 drawn
in control logic. Several checks were added for mutants that the first
six runs let through:

.. list-table::
   :header-rows: 1

   * - Check
     - Run
     - What it covers
   * - Writes to unlisted partition addresses (0x09 just past ORDER,
       0x0F, 0x19, 0x39, 0x5F, 0x60, 0xFF) between a COMMIT and a read
       of STATUS
     - ``registers``
     - the upper bound of the shadow-write decode, since such a write
       must leave PENDING set
   * - FAST_THRESHOLD, partition 0's CENTRE and partition 3's ORDER
       written in capture and read back once ``test_mode`` has fallen
     - ``registers``
     - the capture clock of the top (phase 4 of the test controller)
       and of the partitions
   * - Front-face segments with the detector off
     - ``descending``
     - the single-beat path of every link's segment buffer, whose
       slots 8 to 31 only front-face segments reach
   * - Front, left, right and down faces in descending order
     - ``descending``
     - the first row of a descending face of 328 rows, and ORDER bits
       that no other run sets
   * - A 12-pixel line on camera 0
     - ``frames``
     - a short line whose last beat waits for the write of its first
       word, which must still count once
   * - Camera 1's frame cut after line 207
     - ``frames``
     - the missing-line flag of each slot, because slot 15 still holds
       line 207 when the first missing line (208) is marked
   * - LONG_LINES on camera 0 and SHORT_LINES on camera 3 at 0xFF
     - ``frames``
     - saturation of the error counters
   * - The corner FIFO kept full through camera 0's last rows and
       blank rows
     - ``geometry``
     - the blank-row counter, whose errors show only in a step that
       starts an odd number of cycles after the camera's step before

With these checks the top level caught 26 of 30 and 19 of 20, and the
partition level 27 of 30 and 16 of 20. The eight runs on the RTL of
commit 2db8d57, with the ``extremes`` run (``signoff run
signoff/NAME.toml --only mutants -j 4``) catch the same counts, and
the same mutants survive. So did a run with ``--only bench,mutants``
at each level on the RTL of commit 4a10012, in which the bench took
30 s at the top level and 34 s at the partition level. With the shortened runs of commit 169adb0 and the ``fast9rate`` run
at the top, on the RTL of commit ee0af25 (``signoff run
signoff/NAME.toml --only design,bench,mutants -j 4``, with coverage at
the partition level), the top level caught 26 of 30 and 19 of 20 and
the partition level 27 of 30 and 16 of 20, and the same mutants
survive. The top's survivors were the same on commit ee0af25 before
the change.

With the two-pixel corner detector (commit 99e894f and later), the
mutation check of the top's whole sign-off run (run 029) and a run of
``--only design,mutants`` before it both caught 26 of 30 and 19 of 20.
The four survivors drawn over all modules are four of those below
(``cam_fill.sv:212``, ``ldc_error_counter.sv:15``,
``ldc_sram_512x64.sv:21``, ``ldc_sync.sv:13``). The control survivor
was new: bit 0 of camera 0's blank-row counter inverted at the
register's output (``fast9.sv:148``, ``blank_third``).

The counter gives a blank step its macro roles, as ``gathered_third``
does for a step with pixels: ``k mod 3`` for group ``k`` names the
macro that holds the suppression word, and the other two hold the line
slots. With a wrong value a blank step of row 328 reads the old word
from a line macro, or from none, and writes the new word there. The
records of centre row 324, and those of row 323 in columns 308 to 323
that the steps of groups 0 and 1 send, are then lost, or made up from
the pixel bits of a slot word. The waiting record of column 324 comes
from registers and does not depend on the counter. The next frame
cannot see a wrong value. Its row 0 rewrites every suppression word
with zeros before the first report (row 7), and its rows 0 to 5
rewrite every line slot before the first scored row.

The mutant also inverts the value that the register holds, so the
value seen flips in every cycle in which camera 0 starts no step, and
a step of the camera sees the right value exactly when it starts an
even number of cycles after the camera's step before. Steps start four
cycles apart as long as some camera wants one, and in the blank rows a
camera always does. The spacing becomes irregular only while the
corner FIFO holds the detector, which no run did in a blank row. A run
in which one camera sends two frames back to back does not show the
mutant either (cameras 0 and 1 of ``frames`` run their blank rows
before a second frame).

We planted the mutant by hand in a copy of the RTL (every read of the
register inverted, its hold included), and every run passed from an
all-ones start. The ``geometry`` run now keeps the corner FIFO full
through camera 0's last rows and blank rows, so that each of their
steps waits for a record to leave. With the mutant that run fails on
the records of row 324 (camera 0's record 11,510 has x 104 where the
model has x 98, and the run stops at its limit of 20 errors) with
seeds 1 to 4, and the clean RTL passes with the same seeds. The check
rests on the FIFO's hold moving the steps by an odd number of cycles,
which the seeds tried gave, rather than on a direct check of the
counter.

On the testbench of commit b5e5468 (``signoff run signoff/NAME.toml
--only design,bench,coverage,mutants -j 4``, run 036) the top level
caught 26 of 30 and 20 of 20, with the blank-row counter caught by
``geometry``, and the partition level 27 of 30 and 16 of 20. Coverage
is unchanged at both levels (top 99.87% of lines and 99.23% of
branches, partition 100% and 99.04%). The survivors at both levels are
among those argued below.

On the RTL of run 062 (``signoff run signoff/NAME.toml --only
bench,mutants,coverage -j 4``), the top level catches 26 of 30 and 20 of
20, with ``cam_fill.sv:212``, ``ldc_error_counter.sv:15``,
``ldc_sram_512x64.sv:21`` and ``ldc_sync.sv:13`` surviving, and the
partition level 28 of 30 and 17 of 20, with ``rect_out.sv:95``,
``ldc_config.sv:290``, ``face_walker.sv:287`` and the two of
``cam_fill.sv:195`` surviving. Every one is argued below; the line
numbers are those of the current RTL.

No check of specified behaviour can catch the survivors. We planted
each of them except the LONG_FRAMES counter by hand in a copy of the
RTL of commit 4a10012 and ran the eight runs from an all-ones start, as
the mutation check does, with a copy of the testbench that hashes every
output port in every cycle. Ten of the eleven left every output
unchanged in every cycle of every run. They are equivalent, because no
input at the ports can show them:

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Why no port can show it
   * - top
     - ``cam_fill.sv:212``, ``slot`` not cleared at a frame start
     - The fill enters START only from reset, which clears the slot,
       or from DONE, after line 479 has wrapped the slot back to 0
       (480 lines are 20 rounds of 24 slots).
   * - top
     - ``ldc_sram_512x64.sv:21``, read enable held high in one cache
       bank
     - The macro then also shows written data at its output, but fetch
       issue never issues a pixel that needs a bank in a cycle that
       writes the bank, and the filter takes a bank's output only in
       the cycle after an issued read.
   * - top
     - ``ldc_sync.sv:13``, output of the done synchronizer not reset
     - Its first stage is reset, and the register domain's reset
       synchronizer keeps the reset for two ``reg_clk`` edges after
       the pin rises, so the output is 0 before the register port
       leaves any reset.
   * - top
     - ``fast9.sv:211``, idle row 510 instead of 511
     - Both rows lie outside the rows that are scored (6 to 327) and
       reported (7 to 328), and the next row start takes either of
       them to 511.
   * - partition
     - ``ldc_config.sv:290``, ``cfg_rdata`` not reset
     - It copies ``read_data``, which is reset, on every clock edge,
       the partition's reset synchronizer gives it two edges in every
       reset, and the top reads it only with ``cfg_ack``.
   * - partition
     - ``face_walker.sv:287``, INIT branch of ``valid_next`` lost
     - The default branch then raises lane 0's valid, as INIT does for
       every strip from 0 to 64 when ``LANES`` is 1.
   * - partition
     - ``cam_fill.sv:195``, ``long_frame_seen`` not reset
     - Only DONE reads it, and the fill reaches DONE only through
       START, which clears it.
   * - partition
     - ``cam_fill.sv:195``, ``starting`` not reset
     - Only LINE reads it, and the fill reaches LINE only through
       START, which sets it.
   * - partition
     - ``fetch_issue.sv:194``, pair end never set
     - Every segment is 8, 16 or 64 pixels long and the soft reset
       clears the filter's pairing, so the filter pairs the same pixels
       without the flag.

Two survivors are not equivalent. LONG_FRAMES of partition 2 without
saturation (``ldc_error_counter.sv:15``) shows only at the 256th long
frame. A long frame needs all 480 lines of a frame written, 80 words a
line at one word a cycle, so 256 of them take at least 9.8 million
core cycles even with a SOFT_RESET after each, which spares the walker
its rendering. At the speed of the ``workload`` run (814,807 cycles in
12 to 13 s) that is about 150 s, several times the 40 s that the
sign-off command allows for all runs together.

The unit bench of the configuration block
(``tests/unit/ldc_config_tb.sv``) drives the counters' increments
directly and reads ERRORS after 258 short lines, so it shows the same
mutant of ``ldc_error_counter`` in a few hundred cycles: with the
saturation taken out of line 15 in a copy of the RTL, ``make unit
UNITS="ldc_config reg_port"`` fails on ``ldc_config`` (``read 02: got
02010203 expected 0201ff03``), and with the clean RTL every bench passes
(run 059). The sign-off command's mutation check runs only the top-level
bench, so its figure still counts the mutant as a survivor.

The output register of ``rect_out.sv:95``, loaded only while
``rect_ready`` is high, keeps a beat one cycle longer in the partition
when the beat arrives while that register is empty and the top's
two-beat link queue is full. Segments keep their values and their
order, and only the cycles in which they reach ``pix_`` move. The
hashes differed in ``workload``, ``backpressure``, ``geometry``,
``frames`` and ``descending``, and every check passed. The
specification fixes the order and values of the output but not its
cycles, so a check of those cycles would test this implementation
rather than the specification.

Running
-------

``tests/run_bench.sh`` builds the testbench once with Verilator in
``/var/cache/mudstone/h5`` (``BENCH_BUILD_DIR`` moves it), takes the
sources and runs from ``designs/mudstone_ldc.json``, and prints each
run's verdict and time. It exits non-zero if any run fails. With
``START=random`` it builds a second model in which every register
and memory starts at random (``SEED``, default 1), and with
``START=ones`` one in which they start at all ones. Named runs can be
given instead of the list, for example ``tests/run_bench.sh
'+test=frames'``. A run passes when its last line is ``BENCH PASS``.

Unit benches
------------

``make unit`` builds and runs every unit bench in ``tests/unit``
(``NAME_tb.sv``, each with its sources in ``tests/unit/run.sh``) in
Verilator, against the RTL of ``rtl/``; CI runs it beside the sign-off
command's function checks. A bench that does not build, or whose run
does not end with ``PASS NAME``, fails the target. The sixteen benches
take about three and a half minutes in all on an idle machine (run 074).

The fill's bench (``cam_fill``) checks every write against the epochs
released and, for a short frame, that a missing line ``n`` is marked
only once epoch ``n - 2`` has been released and that the missing
flags of an epoch's 23 window lines match what was sent at every
release. Its short frames are cut inside line 300, after line 1,
after line 135 with a walker slower than the camera, after line 143
(the last line of slot 23), inside line 24 of a frame that follows a
short one, and before line 479. The peak bench (``ldc_partition_peak``)
places the partition with one and with two lanes, sends each the
first 12 lines of the ``peak`` case's camera 0 and checks every
segment and the rate at ``rect_`` against 0.95 and 1.80.

Two of them check the MIN_SCORE register of *Mudstone-LDC interface*,
section "Registers":

.. list-table::
   :header-rows: 1

   * - Bench
     - MIN_SCORE checks
   * - ``reg_port``
     - ID 0x4C444302 at every read. MIN_SCORE reads 0 after reset,
       keeps bits 11:0 of a write and reads 0 above them, is cleared by
       a core reset and kept by a register-port reset. A write to word
       0x004 sends exactly one strobe with the held data, and the
       detector holds the value when ``reg_ack`` rises. Writes to 14
       other words (among them 0x00C, 0x084 and 0x104 to 0xF04, which
       share low bits with 0x004) send none. The bench keeps the
       detector's register itself and feeds it back.
   * - ``fast9``
     - MIN_SCORE is written before the detector starts, at 1680, a
       score that every camera's records reach exactly, so that a
       ``>`` in place of ``>=`` changes the records. The expected
       records come from the model's ``loaded``. The cameras keep 5,667
       of 11,548, 220 of 4,536, 190 of 859 and 5,590 of 14,327 records.

Each was seen to fail on a planted fault (run 060): ``>`` in the
emitter's compare (``FAIL fast9: 11295 errors``, the first at camera
0's record 13, score 1680), MIN_SCORE read back as 11 bits (``FAIL
reg_port: 9 errors``), and the strobe sent for word 0x005 (``FAIL
reg_port: 609 errors``). A MIN_SCORE write while the detector runs is
not tested at unit level, since the specification names no record at
which it takes effect.

The bench ``reg_port_skew`` tests the register port under a core reset
that a reset tree delivers 0.3 ns later, or earlier, to the request
synchronizer (``u_request_sync``) than to the port's other core flops.
By *Mudstone-LDC interface*, section "Resets", an access in progress is
then still acknowledged exactly once. A read that the core had finished
must return the data it read, and an access that it had not finished
is carried out once after the reset. The instance's reset pin shares
one net with the port's, so the bench can't delay it alone. While the
reset has reached only one branch, the bench forces the synchronizer's
two flops instead. In the late case it clocks them itself on
``core_clk``, and in the early case it holds them cleared. A check in
the bench fails every trial if the forced flops don't follow.

Each trial first reads FAST_THRESHOLD, so that stale read data in the
port can't pass for a right answer, and then makes one access during
which a reset of 16 core cycles arrives. The sweep takes 49,000 trials
and about 20 s:

.. list-table::
   :header-rows: 1

   * - Dimension
     - Values
   * - Access
     - partition read of word 0x205 (0xCAFEF00D), CORNER_COUNT read
       (37 corners), ID read, partition write, FAST_THRESHOLD write
   * - Late branch
     - the request synchronizer, or the other core flops
   * - Clock phase
     - all 25 (the clocks come back to the same phase every 25
       ``reg_clk`` cycles)
   * - Core edge
     - 0 to 27 after ``reg_req`` rises, from before the core sees the
       request until after ``done`` falls
   * - Arrival of the first branch
     - 0.35, 0.25, 0.2, 0.15, 0.1 and 0.05 ns before the edge, and
       0.1 ns after it

A trial is judged by what the reset found. If ``reg_ack`` had risen, or
the register side's done synchronizer had taken ``done``, the access
counts as finished. A read must then return the value read and a write
must hold the reset value, and no partition request may follow the
reset. If ``done`` was low, a read must return the value after the
reset (0 for the partition register and CORNER_COUNT), a write must
hold its data, and a partition access must send exactly one request
after the reset. If ``done`` was high but not yet taken, the access may
end either way, because the register side can't tell it from one in
progress. The port then carries it out again after the reset, so a
finished write can take effect twice.

It passes on the current RTL (run 062), and fails on the register port of release 1.1 (1263 errors, run 062). It was also seen to fail on planted faults: without the forces
(``request synchronizer not held apart from the reset``), with
``start`` not waiting for ``done`` to fall (``3 partition requests
after the reset (not finished)``), with ``done`` set by the reset
(``0 partition requests after the reset (not finished)``), with a core
reset of one cycle (``1 partition requests after the reset
(finished)``), and with the acknowledge count taken before the
FAST_THRESHOLD read (``2 acknowledges``).

Two benches take a block from a busy datapath into scan test and back.
``ldc_partition_scan`` places the partition with one and with two
lanes. Each gets a lens of 150 pixels per radian centred at (320, 240),
r_max 511 and faces 163.5 face pixels out with unit steps (camera 1's
geometry in the ``frames`` case), a frame of random pixels and
``rect_ready`` high. In each of 16 trials per lane count, 20,000 to
120,000 cycles after the COMMIT, ``test_mode`` and ``scan_en`` rise in
one cycle. Two to four shift bursts of 250 to 1,250 cycles follow, each
followed by one to eight capture cycles, with random ``scan_in``
throughout. The port reset is then asserted in test mode,
``test_mode`` falls and the reset ends. The bench loads the registers
again, sends the first 100 lines of the test image and checks their
170 segments against the model (``tests/unit/scan_vectors.py``), and
STATUS and ERRORS.

``mudstone_ldc_scan`` runs the same case at the top under the test
protocol of *Mudstone-LDC interface*, section "Test protocol". All four
cameras have that geometry and send random frames, the detector is
enabled, and ``pix_ready`` and ``corner_ready`` are high. Each of four
trials enters test mode 160,000 to 400,000 core cycles after the
set-up, while front-face rows and corner records are flowing. A shift
cycle is five ``test_clk`` cycles with ``scan_in`` changed once, and
the three resets are asserted in test mode and released after it. The
bench then reads ID, loads the registers again, sends the first 360
lines of each camera's test image, which complete the front faces, and
checks the 49,312 segments and 775 corner records against the model,
CORNER_COUNT, and each partition's STATUS and ERRORS. While
``test_mode`` is high it checks that ``camK_ready``, ``pix_valid``,
``corner_valid`` and ``reg_ack`` stay low.

``mudstone_ldc_reset`` asserts the core reset alone while a corner
record waits at ``corner_``. It shares with ``mudstone_ldc_scan`` the
file ``tests/unit/mudstone_ldc_bench.svh``: clocks, ports, the register
port master, the vectors, the segment and corner checkers, the cameras,
the resets and the check of the test image after a reset. By
*Mudstone-LDC interface*, section "Resets", ``corner_valid`` stays low while the core is in reset and
records in flight are lost. The bench loads the registers of
``mudstone_ldc_scan`` and sends the test image on all four cameras. In
trial 0 ``corner_ready`` is low from the start, and the reset comes 0 to
3,000 cycles after the first record reaches the port, while the corner
FIFO fills behind it. In trial 1 ``corner_ready`` is high, and the reset
is asserted in a cycle in which ``corner_valid`` is high, after 1 to 400
records. ``corner_ready`` keeps its level through the reset and for
2,000 cycles after it, while the cameras are idle and the registers
hold their reset values. From the second core cycle of the reset
``camK_ready``, ``pix_valid`` and ``corner_valid`` must be low, in those
2,000 cycles ``corner_valid`` must stay low and no record may be taken,
and CORNER_COUNT must then read 0. The bench then loads the registers
again, sends the first 360 lines of each camera's test image and
checks the 49,312 segments and 775 corner records against the model,
CORNER_COUNT, and each partition's STATUS and ERRORS. Outside a reset,
a waiting record must stay unchanged until it is taken. It passes on
the RTL, and with the corner FIFO's reset of ``corner_valid`` removed it
fails in each trial run alone (``+trial=0``: 2,211 errors, from the
reset's second cycle on; ``+trial=1``: 21 errors, 15 in the reset and
the stale record taken after it; run 074).

The top-level testbench does not show that fault from its usual start,
in which every register starts at zero. It does from a start of all
ones (``START=ones tests/run_bench.sh``), where nine of its ten runs
fail on ``corner_valid not low in reset`` in the power-on reset and the
RTL passes all ten (run 074).

The four-state reset check of ``make checks`` (``scripts/reset_x.sh``)
does not show it either: its RTL run of the top passes with the fault
(run 074). That check holds ``pix_ready`` and ``corner_ready`` high and
samples the control outputs only after every reset has ended, and by
then the first cycle with ``corner_ready`` high has cleared the unknown
``corner_valid``. It asks only that no control output be unknown, not
that the outputs be low in a reset.

A failed assertion stops either simulation, and ``run.sh`` then
reports the unit as failed. ``+seed``, ``+trials`` and ``+trial`` (and
``+lanes`` at the partition) choose the trials, so that one trial can
be run alone. Memories and registers without a reset keep their values
from one trial to the next, so a trial run alone can differ from the
same trial in a full run.

The RTL has no scan chains, so a shift burst in these benches leaves
every register to the function. Only the clock gates that ``scan_en``
opens, the SRAM enables that it turns off and the test controller's
shift clocks act. The top's own assertions therefore see consistent
state in test mode, and the netlist's behaviour after the reset, where
registers without a reset hold chain data, is not covered here.

Results
-------

The sign-off bench check (``signoff run signoff/mudstone_ldc.toml
--only design,bench -j 4 -v``) on the testbench of commit 73b9d9f with
the RTL of commit ee0af25, on a machine with a load of 16 to 19 on its
15 cores:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Core cycles
     - Seconds
   * - ``test=workload``
     - pass, ``face_px_per_cycle`` 0.4120
     - 812,810
     - 9.3
   * - ``test=backpressure,seed=2``
     - pass
     - 85,501
     - 2.1
   * - ``test=geometry``
     - pass
     - 218,627
     - 2.4
   * - ``test=frames``
     - pass
     - 723,325
     - 8.9
   * - ``test=descending``
     - pass
     - 65,455
     - 1.0
   * - ``test=extremes``
     - pass
     - 26,392
     - 0.5
   * - ``test=fast9rate``
     - pass, ``fast9_px_per_cycle`` 1.3177
     - 344,039
     - 4.5
   * - ``test=registers``
     - pass
     - 46,167
     - 1.0
   * - ``test=shift``
     - pass
     - 3,867
     - 0.0

The sign-off command allows 40 s for all runs together. These nine
runs took 29.6 s. The same runs took 31.7 s and 34.6 s in the coverage
and mutation checks of commit 169adb0, while other simulations shared
the machine. Before this change the eight runs took 2.63 million core
cycles and 41 s under a similar load. A run costs about 13 us per core
cycle whatever the design does, since the simulator evaluates the
whole design on every clock edge, so only simulated cycles count. We
cut them as follows, with every run and check kept:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Core cycles before and after
   * - ``geometry``
     - Open frames. The corner checks need only the front faces, so
       cameras 0 and 3 send their front faces alone and stop after the
       last front row, camera 1 stops after the first rows of its
       descending up face, and camera 2 after 100 lines.
     - 746,192 and 218,627
   * - ``frames``
     - 32 lines instead of 120 after the long and short frames, and 32
       instead of 80 of camera 2's frame 2.
     - 758,476 and 723,325
   * - ``backpressure``
     - 64 checked lines instead of 120, which still outlast the resets
       in traffic (the run now fails if the output ends first).
     - 164,861 and 85,501
   * - every functional run
     - 2,000 cycles instead of 4,000 for extra output at the end, and
       4,000 instead of 10,000 without a front-face segment to end the
       stall in ``geometry``.
     - 12,000 and 6,000 in all

The workload is a whole frame of four cameras paced at 160 frames per
second (812,810 cycles), and ``frames`` needs a whole frame on every
camera, so together they hold two thirds of the time. Camera 2 of
``frames`` sets that run's length: its soft reset must fall in a
front-face row, which the reference geometry first emits in epoch 137,
and a whole frame follows. The ``fast9rate`` run needs the four whole
front faces at the detector's rate, and on a detector that takes two
pixels per cycle it will need about 110,000 cycles fewer.

With the two-pixel detector and the ``geometry`` run's blank-row stall
(testbench of commit b5e5468) the nine runs take 2.17 million core
cycles. The sign-off bench check read 27.3 s at the top level and
21.5 s at the partition level, with a load of about 13 on the
machine's 15 cores (run 036), and 33.4 s at the top on the testbench
before the blank-row stall under a heavier load. The figure moves by
about a third with the load, and on a fully loaded machine it is still above
30 s. Shorter runs that were tried gave up checks (a narrow front face
in place of camera 2's whole frame after its soft reset, fewer checked
lines of the lens with nonzero k2 to k4) and still read 34 s under
load, so they were not kept.

In ``make signoff`` from a clean checkout (run 040, testbench of commit
b5e5468) all nine runs passed at the top and the partition's eight at
its level, inside whole sign-off runs that used 8 jobs: the bench check
read 39.2 s at the top, 33.5 s at the partition (while a second
sign-off run shared the machine) and 27.9 s at the partition in its
shift configuration. ``fast9_px_per_cycle`` read 1.9993 and
``face_px_per_cycle`` 0.4120.

In the release runs on the same testbench (runs 042, 044, 045 and 046,
each alone on the machine at 8 jobs) the bench check read 25.9 s at the
partition and 30.9 s at the top, and 20.5 s and 24.2 s in their shift
configurations, with every run passing and the same figures. In the
release runs of the signed-off release 1.0 (runs 047 to 050, each at 8
jobs with at most two single-threaded jobs beside it) it read 24.0 s
and 24.7 s, and 25.7 s and 26.8 s in the shift configurations.

Random start states
-------------------

Seed 11 once stopped every run except ``shift`` at 4 ns on the FAST-9
assertion that the select copies follow ``stage[3]``
(``rtl/top/fast9.sv``). The cause was in the testbench. It held the
three resets low from time zero, so in a two-state simulation that
starts every register at random the reset pins never fall, and no
asynchronous clear acts before the first clock edge. At that edge the
top's reset synchronizer still holds its random start, which releases
the assertion's ``disable iff``, while ``stage`` and ``second_pair``
still hold random values, and the comparison fails. On silicon an
asserted reset clears these registers at once, so the design has no
fault there. The testbench now lowers the resets 0.5 ns after time zero,
so every asynchronous clear sees its edge. A copy of the testbench that
holds the resets low from time zero again stops ``extremes`` at 4 ns
from seed 11 (Verilator, random start), and seed 3 passes.

The project's simulator runs the testbench in four states, so there a
reset that is low from time zero still falls from unknown, and the copy
passes. Its trial mode that runs the design alone in two states from a
random start (see the tool notes) is the check that matters for this
fault:

.. list-table::
   :header-rows: 1

   * - Simulator and start
     - Seeds
     - Runs
     - Result
   * - the project's simulator, design in two states from a random start
     - 11, 3, 7, 29
     - ``extremes``, ``registers``, ``descending``,
       ``backpressure,seed=2``, ``geometry``
     - all pass, no assertion fails
   * - the project's simulator, design in two states from a random start
     - 11
     - ``fast9rate``, ``shift``, ``frames``, ``workload``
     - all pass, no assertion fails
   * - Verilator as the sign-off command builds it, every register and
       memory at random (``+verilator+rand+reset+2``)
     - 11, 5
     - all nine
     - all pass, no assertion fails

These runs used the testbench of commit 169adb0 with the RTL of commit
ee0af25.

MIN_SCORE
---------

The detector's MIN_SCORE register (*Mudstone-LDC interface*, Registers)
is checked by these parts of the testbench and model:

.. list-table::
   :header-rows: 1

   * - Check
     - What it covers
   * - ``workload`` case: MIN_SCORE written to 1009 after FAST_THRESHOLD.
       Seven of the case's records score exactly 1009 (1, 3, 2 and 1 on
       cameras 0 to 3), with records below and above it on every camera.
       The model drops a record below MIN_SCORE after suppression.
     - every record against the model, so a ``>`` in place of ``>=``
       changes the records, and CORNER_COUNT against the records taken
   * - ``registers`` run: ID reads 0x4C444302; MIN_SCORE's reset value,
       both write patterns (bits 11:0 kept, 31:12 read 0), a write in
       capture, and its value across each of the 14 reset offsets (kept
       by a register-port or test-controller reset, cleared by a core
       reset, old or new after a core reset during its write)
     - the register map and its resets
   * - Model: ``tests/model/test_min_score.py``
     - the filter on hand-made records at m - 1, m and m + 1, the
       workload case regenerated with and without MIN_SCORE, and that
       an absent MIN_SCORE writes nothing

A write of MIN_SCORE while the detector runs is not tested, since the
specification does not name the record at which it takes effect.
