Run 062: three RTL repairs and the tests that show them
=======================================================

Release 1.1's RTL, as its patches built it, had three defects: a frame
cut by ``cam_sof`` padded lines that had been received, the walker
peaked well under one face pixel per lane per cycle and could not keep
160 frames per second with vertical blanking, and a core reset could
replace the data of a register read that the core had finished. The
release 1.1 patches were applied to the tree, the three causes mended,
and each test below added to the project's testbench. Every test was
run on the RTL before its mend, where it fails, and after it, where it
passes, on 2026-12-27 (Verilator, 4 threads).

Fill: missing lines marked an epoch early
-----------------------------------------

``cam_fill`` gives line ``n`` the permission of its slot once epoch
``n - 2`` is released. The permission is a register of the line counter
of the cycle before. A received line needs beats before its first
write, but in the MISSING state line ``n + 1`` followed line ``n`` in
the next cycle, on line ``n``'s permission, so its slot was flagged
missing while epoch ``n - 1`` still read line ``n - 23`` from it. A
missing line now waits out the cycle after the line counter advances.

.. list-table::
   :header-rows: 1

   * - Test
     - Before
     - After
   * - ``frames``, camera 1: a short frame cut after line 135 with a
       lens of 150 pixels per radian and faces 163.5 pixels out, whose
       up-face rows of epochs 135 to 140 read the oldest line of the
       window
     - FAIL: face 1, rows 44 to 56 of two strips padded where the
       model gives image data
     - PASS
   * - unit bench ``cam_fill``: no missing line before epoch ``n - 2``
       is released, and the missing flags of every window checked at
       each release, over five more short frames
     - FAIL, 908 errors (first: missing line 302 marked with 300 epochs
       released)
     - PASS

Walker: reserved segments and visits to idle strips
---------------------------------------------------

The walker issued a segment's header only when its credits covered all
of the segment's beats (34 for 64 pixels) out of 48, and a beat gives
its credit back about 45 cycles after issue, so every header waited for
the segment before to drain. Each pass also spent a cycle on every
strip without a ready row, 64 cycles a row when only the front face had
work. The walker now takes one credit per beat as it issues it, and a
pass goes straight to the next strip with a ready row or probes to wait
for. A strip's ready epoch is compared with the epoch as its footprint
arrives and, after each new epoch, by a scan of one strip a cycle, so
the walker keeps one comparator. The output order is unchanged: every
case's expected files are the same.

.. list-table::
   :header-rows: 1

   * - Test
     - Before
     - After
   * - ``peak`` (new run): every front-face pixel on one source point
       near the top, face pixels per cycle over front-face segments 300
       to 1,799, at least 0.95 with one lane
     - FAIL, 0.7146
     - PASS, 0.9676
   * - unit bench ``ldc_partition_peak``: the same face at one and two
       lanes, at least 0.95 and 1.80
     - FAIL, 0.7146 and 0.9292
     - PASS, 0.9676 and 1.8636
   * - ``workload``: four cameras at 160 frames per second with 45
       blank lines in 525, two of them with equidistant lenses of 153
       and 140 pixels per radian and faces 163.5 pixels out; a frame
       start taken more than a line time late fails
     - FAIL, frame starts 858,857 and 856,238 cycles apart, 0.3819
     - PASS, 800,000 cycles apart on every camera, 0.4100

With the walker no longer waiting, the ``backpressure`` run's checked
output ended before its third pair of port resets, so it now checks the
first 80 lines of frame 1 instead of 64. The walker's unit bench counts
beats as the walker issues them. The ``fast9rate`` run reads 2.0007
(1.9993 before), since the partitions now offer their front faces
faster than the detector takes them.

Register port: read data replaced across a core reset
------------------------------------------------------

``read_data`` has no reset and loaded on ``start = request_sync && !done
&& !waiting``. A core reset that reaches ``done`` before the request
synchronizer raises ``start`` for the skew, and an edge inside it
reloaded a finished read with the top registers' value. The loads now
come from reset flops alone, which the reset can lower and never raise,
and a top register's access raises ``done`` in the cycle its read data
loads.

.. list-table::
   :header-rows: 1

   * - Test
     - Before
     - After
   * - unit bench ``reg_port_skew`` (new): 49,000 trials of five
       accesses under a core reset that reaches the request synchronizer
       0.3 ns later or earlier than the other core flops
     - FAIL, 1263 errors (``partition read, late request reset, phase
       1, edge 10, lead 0.05 ns: reads 00000000, expected cafef00d``)
     - PASS

A first mend loaded the top registers' read data a cycle after
``start`` while ``done`` rose at ``start``. The bench failed it with
198 errors, top register reads whose load a core reset cancelled after
the register side had taken ``done``, with any skew or none; ``done``
now rises with the load.

Whole testbench and unit benches after the repairs
--------------------------------------------------

``tests/run_bench.sh``: 10 of 10 runs pass (60.7 s together at four
runs at a time beside a layout run). ``make unit``: 13 of 13 pass in 2
minutes 25 s. ``make model-test``: 49 passed.

Synthesis of the partition: 53,133 logic cells and 9,012 registers
(52,755 and 9,004 in release 1.0); the floorplan derives the same
outline, 1.19 x 2.01 mm, from the area.
