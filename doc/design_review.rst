Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below has its failing case, the
fix made to the plan and the test or run that covers it. Findings R2-1
to R2-4 come from a second reading of the plan and the requirements.
Findings R3-1 to R3-3 were found while the units were built, and they
change the plan. Findings R4-1 to R4-7 come from a review of the changed
plan by a reviewer who had only the requirements and the plan.
Findings R5-1 to R5-12 come from a review of the plan after its outline
and the corner detector's schedule changed, by one reviewer who had only
the requirements and the changed plan. Findings ECO-1 to ECO-4 come from a review of
the release 1.1 ECO plan by one reviewer who had the requirements, the
plan and the released design. Findings W-1 to W-6 come from a review of
the plan after the face walker came to take its output credit per beat
and to skip strips with nothing to do, by one reviewer who had only the
requirements and the changed plan.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The 512x64 macro's slow clock-to-output of 6.42 to 6.56 ns
       leaves 0.37 to 0.50 ns after OCV, uncertainty and setup, so any
       byte select or long wire before the first register fails on
       every read bit.
     - High
     - Read data is registered at the macro pins with nothing in front,
       and the SRAM clock pins run about 0.5 ns early.
     - Placed slow-corner timing at both levels, with the SRAM read
       paths in the run record.
   * - DR-2
     - An address-copy register, a FIFO without bypass and a separate
       select stage make coordinate-to-pixel six or seven cycles
       against the walker's five.
     - High
     - The macro's input register ends the issue loop, FIFOs bypass
       when empty, and select merges with the first interpolation:
       four cycles.
     - The assertion ``latency_four`` in ``ldc_partition``, active in
       every bench run.
   * - DR-3
     - An arbiter that streams a segment at its partition's rate gives
       about 1.68 pixels per cycle against 1.54 needed, less 11% of
       headers.
     - High
     - One complete 64-pixel segment is buffered per partition and only
       complete segments are granted, at eight pixels a beat.
     - ``face_px_per_cycle`` of the workload run, at least 0.4 for
       every camera.
   * - DR-4
     - The 3x3 suppression needs two score rows per stream, about
       11,800 bits, and the three line-delay macros have no bandwidth
       left for them.
     - High
     - Rotating line slots written under bit masks, with the score rows
       in the two macros idle in each write cycle.
     - The cycle table in the specification; the ``geometry`` run
       against the reference model, with adjacent corners and ties. The
       fix changed in implementation (R3-2).
   * - DR-5
     - A 3 degree roll or a 20 degree pitch makes a front-face row span
       25 to 30 source lines, so the fill either overwrites a needed
       line or waits forever.
     - High
     - Supported range stated (at most 22 lines); the walker never waits
       for a line the window cannot hold; such pixels are padding with
       a sticky status bit.
     - The ``frames`` run, camera 3 at 5 degrees of roll: padding,
       OUT_OF_WINDOW and a flowing camera.
   * - DR-6
     - A shift burst that starts at another phase loses a bit at a
       partition crossing.
     - High
     - The ring counter holds phase 0 while ``scan_en`` is low; bursts
       are whole five-phase cycles.
     - The chain shift simulation (``make checks``) with no capture and
       one, two and three capture cycles between loads, through the
       partition, the top and the whole block on the final netlists
       (run 030: 218,240 bits through the block).
   * - DR-7
     - A configuration update of about 50 writes straddles a frame
       start about 2% of the time and renders a mixed frame.
     - High
     - Shadow registers, a commit applied at the next frame start, a
       pending bit.
     - The ``frames`` run, camera 2, with PENDING polled.
   * - DR-8
     - A short frame leaves the walker waiting forever, the only reset
       drops all cameras, and a long line writes into the next line.
     - High
     - Start of frame closes a frame with padding, end of line closes a
       line, error counters, a per-partition soft reset.
     - The ``frames`` run, cameras 0 and 1: short line, long line, long
       frame and short frame, each followed by a correct frame.
   * - DR-9
     - In capture, ``scan_out`` comes from a latch that opens on the
       falling edge and misses a 40% output budget by about 1.8 ns.
     - Medium
     - ``scan_out`` is strobed only in shift; its capture-mode timing
       has a written exception at both levels.
     - Capture-mode timing at both levels.
   * - DR-10
     - Power from unpaced cameras runs a partition about four times
       faster than 150 fps and overstates IR drop.
     - Medium
     - The workload run paces all cameras at 160 fps.
     - The workload run, and the power and IR checks at both levels.
   * - DR-11
     - The top's 18,000 cells do not fit a 0.28 mm band at 63%.
     - Medium
     - A band sized from cell area, 10 um channels, a 15 um south
       strip; utilization defined over the placeable core. The outline
       changed with the measured size (R3-1, R4-2, R5-2): the released
       band holds 62.6% of its rows.
     - The project's utilization script at both levels
       (``make check-floorplan``, run 030).
   * - DR-12
     - A separate register-domain shift group of about 85 flops cannot
       be balanced within 5% over 16 segments.
     - Medium
     - One top group on phase 4 for both domains, with a lockup where a
       segment passes from the register tree to the core tree.
     - The chain balance and lockup check.
   * - DR-13
     - SRAM input hold costs about 29,000 um2 of delay cells, most of
       the 2% hold-buffer budget.
     - Medium
     - Early SRAM clocks, bit masks tied high on whole-word writes, and
       the register tree built to the core tree's delay in test mode.
     - The hold-buffer area script in every mode (``make checks``, run
       030): 0.09% of cell area at the partition and 0.93% at the top,
       against 2%.
   * - R2-1
     - A soft reset in mid-segment leaves the top waiting for the rest
       of a segment that never comes, and it then reads pixels as
       headers.
     - High
     - The partition raises ``rect_flush`` during its soft reset, and
       the arbiter and detector drop that partition's partial segment.
     - The ``frames`` run, with a soft reset at the sixth beat of a
       front-face segment.
   * - R2-2
     - Writing a new set while a commit is pending renders a frame with
       a mix of both sets.
     - High
     - Any shadow write cancels a pending commit; a write in the copy
       cycle wins.
     - The ``frames`` run and the configuration unit test.
   * - R2-3
     - A copy at a frame start changes pixels of the previous frame that
       are still in the lanes.
     - High
     - The walker waits for an empty datapath before the copy.
     - The ``frames`` run, camera 2, with frames back to back.
   * - R2-4
     - The north-south drop in the partitions' straps, between the
       TopMetal2 taps, is counted by neither level's IR run.
     - Medium
     - An IR run on the merged grid of both levels, fed only at the six
       taps per rail and held to 1.6% at workload and shift power.
     - ``make ir-merged`` and ``make ir-merged-shift`` on the released
       layouts (run 031): 0.456% at workload and 0.104% at shift power,
       0.570% and 0.130% at 1.25 times, against 2%. Passes.
   * - R3-1
     - One bit-exact ray lane synthesizes to about 26,000 cells, so two
       lanes put the partition at 81,000 cells, over its limit, and a
       one-lane partition of 52,000 cells needs 2.3 mm2 at 63%, not
       1.4.
     - High
     - ``LANES`` is 1, which still peaks at one pixel per cycle against
       0.41. The released partition is 1.19 mm by 2.01 mm (2.393 mm2) and
       the block 4.80 mm by 2.49 mm, 11.975 mm2, within the locked
       12.0 mm2. The area against the specification's estimate of about
       6.8 mm2 stays open (``block-area`` in ``signoff/pending``).
     - Run 001; the workload run's ``face_px_per_cycle`` (0.4120, run
       044); the floorplan check and the die goals (runs 027, 028, 044).
   * - R3-2
     - Two score rows per camera need 656 free words where the line
       delays leave 552, and the two macros idle in a write cycle
       change from row to row, so DR-4's fix does not fit.
     - High
     - One suppression row per camera of three-column maxima with a
       candidate bit. It first took a macro cycle of its own, which
       held the detector at 1.33 pixels per cycle. The released detector
       takes groups of eight columns in four-cycle steps, with the line
       slots in two macros and the suppression word in the third,
       turning with the group, and peaks at two pixels per cycle
       (specification, corner detector). Closed.
     - The ``geometry`` run and the detector unit bench against the
       reference model; the ``fast9rate`` run reads 1.9993 against the
       specification's bound of 1.998 (runs 044 and 046).
   * - R3-3
     - A row's source curve bulges about one line beyond its three
       probes, so the reference geometry itself put 37 pixels outside
       the window.
     - Medium
     - The footprint is widened by one line at each end. The supported
       roll with the reference lens is then about 1 degree, not the
       planned 2.5.
     - The model's tests, and the ``workload`` run with no pixel out of
       the window.
   * - R4-1
     - The plan's 0.90 mm partition holds 0.49 mm2 of cells at 63%,
       about 10 um2 a cell, where the one-lane netlist averages about
       18 um2: 115% utilization.
     - High
     - The plan now gives the built 1.43 mm by 1.63 mm partition and
       derives its width from the measured cell area.
     - The floorplan check (utilization) at both levels.
   * - R4-2
     - The block is 5.76 mm by 1.92 mm, 3:1 against about 2:1, and
       11.06 mm2 against about 6.8.
     - High
     - A taller partition keeps the placeable area. Built at 1.19 mm by
       2.01 mm, it gives a block of 4.80 mm by 2.49 mm, 1.92:1, so the
       shape is closed. The area, 11.975 mm2 within the locked 12.0,
       stays open against the estimate of about 6.8 (R3-1).
     - The floorplan check and the die goals of the outline, in the
       locked limits since RTL freeze (runs 027, 028, 044).
   * - R4-3
     - The cell limit of 52,000 leaves 3.9% over the 50,070 synthesized
       cells, less than what hold, tree and repair buffers add.
     - Medium
     - The limit is judged on the synthesized netlist, which may hold
       1.5 times it (78,000), buffers and ties aside.
     - The sign-off size check at both levels.
   * - R4-4
     - Front-face rows bunch near the face's top and bottom edges: in 20
       epochs four cameras bring about 37,800 detector cycles at 1.33
       pixels per cycle against 33,340, so the cameras are held for
       about two lines twice a frame.
     - Medium
     - Closed with the two-pixel detector (R3-2). On the RTL of commit
       ee0af25 the cameras were held up to 4.3 lines behind their pace
       at line 181 and up to 6.5 lines at line 368. On the released RTL
       no camera falls behind in the upper half of the frame (1 cycle at
       line 0), and in the lower half each falls at most 3.73 to 3.76
       lines behind at line 368, in the band where rows bunch near the
       face's lower edge (R4-5). Every camera is back on pace by its
       last line, the workload reads 0.4120 face pixels per cycle, and
       nothing is lost (run 044).
     - The workload run, which prints how far each camera's lines fall
       behind the 160 fps pace in each half of the frame and checks
       every segment and record.
   * - R4-5
     - The throughput budget counted two lanes and no probes; one lane
       issues 1,667 tokens a line against about 775 on average and
       about 2,300 in the worst epoch.
     - Low
     - The plan's budget now counts one lane and the probes, and says
       the walker can fall about a line behind in such bands.
     - The workload run.
   * - R4-6
     - Corners in alternating columns give two records per group, which
       the FIFO, sending one record every three cycles, cannot drain at
       the detector's peak; the detector then slows to half its rate.
     - Low
     - Open. No record is lost, since a full FIFO holds the detector.
       The test image gives at most about 0.12 records per front-face
       pixel (the reference model over 300 geometries and thresholds),
       so it cannot fill the FIFO by rate alone, which needs a quarter
       at 1.33 pixels per cycle and a sixth at two.
     - The ``geometry`` run: two front faces with the densest corners
       of the test image (21,663 records), a stall of ``corner_ready``
       that fills the FIFO and holds the detector, a drain at one
       record every three cycles, then random ``corner_ready``. Every
       record is checked in order.
   * - R4-7
     - ``scan_en`` must reach every scan-enable pin within one 10 ns
       ``test_clk`` cycle before phase 0 pulses, so the 40% budget of
       the shift period cannot apply to it.
     - Low
     - Fixed in the constraints and the flow. Capture mode times
       ``scan_en`` as a port into every scan-enable pin within the 10 ns
       test clock period, with 4.0 ns for the tester at the top and
       7.0 ns outside the partition's pin. The tree carries only
       scan-enable pins, and the phase gates' enables hang on the port
       buffer.
     - Capture setup at both levels (run 011) and flat capture timing
       (``make checks``).
   * - R5-1
     - The top's grouped line-delay macros had no routed run behind them;
       the only run cited (023) is the one whose abutted macros
       overflowed at partition 1's pins, and the plan still put each
       group clock mux north of a macro.
     - High
     - The arrangement was routed with the two-pixel detector (run 028):
       no overflow left after detailed routing, no router violation. The
       outer macros stand about 1 mm from the middle one, and their read
       data is captured at their own pins. Each mux stands in the logic
       strip north of the macros' row in line with its partition's
       clock pin, whether or not a macro is below it, and the plan
       says so.
     - Run 028 (flow) and the top's whole sign-off run (run 029):
       routing, slack at slow and fast in every mode.
   * - R5-2
     - The band height did not follow from its own inputs (341.5 um, not
       335) and came from a netlist without the two-pixel detector, which
       is larger.
     - High
     - The band is sized by the floorplan script from the synthesized
       netlist that it reads, so it follows the detector; the plan's
       figures are those of run 028.
     - ``make check-floorplan``: 63% +/- 1 point on the final layout at
       both levels (run 028).
   * - R5-3
     - The 91 um wiring channel on the north edge costs about 0.44 mm2,
       its stated reason does not follow, and the utilization it leaves
       is ambiguous.
     - Medium
     - The channel has no rows (the core ends below it, run 007), so
       utilization counts only the band's rows. It carries the band's
       east-west wires over the line-delay macros, where only Metal5
       runs. It was cut from 24 to 15 rows (56.7 um) in run 028, which
       keeps the die under the locked 12.0 mm2 with the larger detector.
     - Global and detailed routing of run 028; ``make check-floorplan``;
       the die area goal in sign-off.
   * - R5-4
     - The detector needs each front face's rows in order, and the walker
       emits a row's middle before its corners, so six line slots could
       not hold the rows.
     - High
     - No fault. The front face is one strip, and a strip is emitted a
       whole row at a time, as six segments in column order, with rows
       in ascending order while ORDER bit 0 is clear (specification,
       faces and output order, and corner detector).
     - Every bench run checks each record against the model's FAST-9 on
       whole faces, the ``geometry`` run at roll and zoom and the
       ``fast9rate`` run over four whole faces.
   * - R5-5
     - The requirement asks for two pixels per cycle across the four
       streams without saying front faces; over all faces the need is
       about 1.6 pixels per cycle, and the front-face arrival is bursty.
     - Medium
     - The architecture puts the detector on the front faces, and the
       specification says so. The detector takes two pixels per cycle
       whenever beats wait, and a collection buffer per camera lets the
       partitions' beats move while a group waits.
     - The ``fast9rate`` run (1.9993 pixels per cycle over four whole
       front faces, runs 044 and 046, against the bound of 1.998 that
       the specification derives in its corner detector section) and the
       workload run with all four cameras at 160 frames per second.
   * - R5-6
     - The suppression word's fields are not shown, a streaming 3x3
       suppression seems to need more than 8 bits a column, and the read-
       to-write turnaround is not stated.
     - Low
     - The specification gives the word: 13 bits a column (12-bit M and
       the candidate bit) in two 52-bit halves, read two cycles before
       each half is written, with read data registered at the macro pins.
     - The schedule model's tests
       (``tests/model/test_fast9_schedule.py``), bit-exact records in
       every bench run including dense corners, and sign-off setup at
       slow on the macro paths (run 029).
   * - R5-7
     - With the FIFO draining one record every three cycles and the
       detector making up to 0.5 a cycle, the hold policy and how far it
       stalls upstream are not defined.
     - Medium
     - The specification defines it: a full corner FIFO holds the
       detector, the detector holds the front-face beats, and the
       partitions hold their cameras. No record is dropped.
     - The ``geometry`` run: ``corner_ready`` held low until the FIFO
       fills, then drained; every record and segment checked in order.
   * - R5-8
     - The plan's probe count does not follow from its own figures: three
       probes for each of 43,800 strip rows a frame is about 274 a line,
       not 92, and the line time assumes no vertical blanking.
     - Medium
     - Closed. The 43,800 are the probes themselves, three for each of
       the 14,600 strip rows of a frame, which is 91 a source line as the
       plan had it; the plan now gives that count. It also says that the
       line time of 1,667 cycles holds for lines sent evenly over the
       frame, and that one lane keeps up on average while the lines take
       more than 47% of the frame. The measured rate does not rest on it.
     - The workload run: 0.412 face pixels per cycle at 160 frames per
       second, and the walker's backlog of at most 6.5 lines (R4-4).
   * - R5-9
     - The taps are on the north and south edges and TopMetal2 runs east-
       west, so north-south current rides TopMetal1 through the
       partitions, which neither level's IR run may count.
     - High
     - The merged-grid IR run places both levels' grids and cells and
       feeds them only at the six taps per rail.
     - ``make ir-merged`` and ``ir-merged-shift`` (review case R2-4):
       0.456% and 0.104% against 1.6% on the released layouts (run
       031); the sign-off grid check connects every SRAM supply pin at
       both levels.
   * - R5-10
     - In the taller partition fetch issue cannot be near all four banks,
       and the early SRAM clock takes 0.5 ns from every path into the
       macros.
     - Medium
     - No change; the paths meet timing.
     - The partition's whole sign-off run (run 027): setup +0.649 ns func
       and +0.420 ns capture at slow, every path into the banks included.
   * - R5-11
     - The plan gives no clock latency and spread, minimum input delays,
       pin map, chain figures, or a capture-mode scan_en budget redone
       for the wider block.
     - Low
     - These are in the integration notes (insertion delay and spread per
       corner, pins by edge, chains, port budgets by mode). Hold at the
       ports is timed with the interfaces' minimum delays.
     - ``make integration-figures``, sign-off hold at fast in every mode,
       and flat capture timing (``make checks``).
   * - R5-12
     - Small inconsistencies: a 1.96 um margin written as 1.92 um, 781
       and 786 clock gates, and the planned cell figure against the
       measured one.
     - Low
     - The plan's margin and gate counts are corrected; the planned size
       is stated as the measured one with the specification's figure
       beside it.
     - Reading of the plan against the floorplan log and the synthesis
       log.
   * - ECO-1
     - MIN_SCORE's bits must cross about 1.1 to 2.4 mm from the register
       port to the detector, no release cell can carry them, and a
       compare on the corner FIFO's write path would sit in front of the
       macro's pins with their early clock.
     - High
     - The compare masks a record as the emitter loads it, so the FIFO
       push stays a register output. MIN_SCORE stands by the emitter and
       its strobe and write data come on new nets with repeaters. The
       new paths are timed at slow after placement and before routing.
       The late scores of slots 5 to 8 take a carry-lookahead compare.
     - The ECO placement stage's report of the new paths at slow (runs
       051 and 052); the 1.1 configurations' slack and electrical
       checks, which pass at the release bars with +0.093 ns at slow
       func once release 1.0's critical wires are guarded while the new
       nets are routed (runs 054, 056).
   * - ECO-2
     - The common top configuration names release 1.0's RTL and
       synthesis, and included files cannot be overridden; synthesizing
       the patched copy into release 1.0's folder would rebuild its
       layout.
     - High
     - The patched copy has its own design file
       (``designs/mudstone_ldc_eco.json``), synthesis target and folder
       (``build/eco``), and the 1.1 configurations a common file of their
       own that names them.
     - ``make flow`` stage keys and the release layouts' checksums,
       unchanged after ``make eco`` (runs 052, 054); the equivalence of
       the ECO netlist with the patched RTL (``make
       equiv-mudstone_ldc_eco``, runs 052, 054) and the rtl check of the
       1.1 configuration (runs 053, 056); CI, which rebuilds release
       1.0 and the ECO byte for byte.
   * - ECO-3
     - Every row is filled, and the flow's repair rounds remove and
       replace every filler, so the flow's own pattern would remove and
       add tens of thousands of cells.
     - High
     - The ECO removes only the fillers under each new cell and fills
       only the gaps beside it. Release 1.0's wires are held fixed while
       the router runs, so only the nets that gained or lost a pin are
       routed again, and new cells stay out of stretches whose fixed
       wires leave no way into a pin.
     - The frozen check and the cells and nets goals of the 1.1
       configurations (runs 052, 056: 676 cells added, 889 nets routed
       again, nothing else changed).
   * - ECO-4
     - A MIN_SCORE write meets records already in the emitter and the
       FIFO, the model is not cycle-timed, and with MIN_SCORE always 0 a
       mutant in the compare survives. A new bench run would push the
       bench past its 40 s.
     - Medium
     - The specification judges a record as the emitter loads it;
       records past that point are sent and counted. The workload case
       sets MIN_SCORE to 1009, the score of 8 of its 769 records, so
       ``>=`` and ``>`` give different records, and the registers run
       reads MIN_SCORE and the new ID back. No new run.
     - The patched bench on RTL (14 of 14 in the bench check), the
       patched RTL's coverage and mutants (runs 052, 056).
   * - W-1
     - Each partition now offers its front-face rows at 0.97 pixels per
       cycle, so four cameras in phase offer 3.9 against the detector's
       2.0. If a held detector holds ``pix_`` and with it the
       partitions' credits, a bunched epoch of about 2,300 tokens near
       the front face's edge takes about 4,700 cycles instead of 2,400,
       two line times at 160 frames per second with blanking, and the
       plan's "about one line behind" holds only for a partition alone.
     - Medium
     - The plan's throughput section now gives the detector's share:
       with four cameras in phase a front face gets half of the
       detector's two pixels per cycle, and the walker's lag in a
       bunched band is measured, not derived. The workload run paces
       all four cameras alike with 45 blank lines in 525 and reports
       each camera's largest lag.
     - The ``workload`` run (run 062): every frame starts on time, and
       the largest lag is given there.
   * - W-2
     - The requirement's peak is one face pixel per lane per cycle; the
       plan gives 0.97 for one lane (a 328-pixel row takes 339 cycles)
       and 1.86 for two, which the 16-bit link caps at 328 / 176.
     - Low
     - None needed in the design: the lane issues one token per cycle,
       and the three probes, six headers, visit and cursor update of
       each row are tokens or walker cycles that carry no face pixel.
       The plan says so, and states that with two lanes the link sets
       the peak.
     - The ``peak`` run (one lane, in the block) and the unit bench
       ``ldc_partition_peak`` (one and two lanes), run 062.
   * - W-3
     - The two-lane peak of 1.86 needs each credit back within 48
       cycles, and the plan's latencies already use 39 of them; the
       figure was measured on a partition bench with ``rect_ready``
       high, not through the top's queue.
     - Low
     - The plan states that the two-lane figure comes from the
       partition's unit bench with ``rect_ready`` held high. The
       hardened partition has one lane, which needs about 26 credits.
     - ``ldc_partition_peak`` (run 062).
   * - W-4
     - The arbiter's margin of about five assumes 64-pixel segments,
       while most are 16-pixel strip rows of three beats on ``pix_``:
       57,240 beats a camera and frame, 0.286 beats per cycle for four
       cameras at 160 frames per second.
     - Low
     - The plan gives a margin of about 3.5 over the real mix of
       segments.
     - The ``workload`` run.
   * - W-5
     - The plan's cells and the partition floorplan rest on release
       1.0's synthesis, and the walker adds cells to a partition whose
       die is 0.7% under its locked 2.41 mm2.
     - Low
     - The Levels table gives the new synthesis. The floorplan derives
       the outline from the synthesized area, and the new partition
       came out at release 1.0's outline.
     - The layout of run 062 and the sign-off size check.
   * - W-6
     - "About 92 probe tokens per line" does not match 43,800 / 480 =
       91.
     - Low
     - The plan says 91.
     - None needed.
