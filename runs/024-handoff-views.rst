Run 024: hand-off files and the partition's timing models
=========================================================

``make handoff HANDOFF_RUN=022`` was run on the layouts of run 021, as
``make flow`` builds them from commit 5497c27 and later. The build folder
was a copy of the main build, whose top had stopped in its final stage
(no ``final.odb`` and no ``final.spef``), so the top's final stage and
both GDS streams ran again first. Every layout stage's key matched the
checkout. The synthesized netlists were held as they were (``make -o``),
since the later RTL commit ee0af25 only declares the lane's valid bits
as packed vectors.

What the hand-off holds
-----------------------

Each level gets its DEF, GDS, LEF, Liberty at slow, typical and fast,
final netlist, SPEF at slow, typical and fast, SDC for func, shift and
capture, the chain file and a chain table, and the IR reports of the
functional workload and of shift. ``MANIFEST.txt`` lists them with size,
checksum, run and commit.

The corner SPEF files now carry their scaled capacitances in the values
(x1.12 slow, x0.88 fast) and keep ``*C_UNIT 1 PF``. Before, the hand-off
had one nominal file. The chain table is made from ``scan_chains.def``
and the final netlist. It traces each chain in the netlist from
``scan_in[k]`` to ``scan_out[k]``, across the partitions, and fails when
the netlist's order of the level's own cells differs from the chain
file. A chain file with two cells swapped failed it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Chains, flops a chain
     - 16, 562 to 563
     - 16, 2612 to 2616 (363 or 364 in the top's two segments)
   * - Lockup latches a chain
     - 1
     - 6
   * - Shift power, IR drop VDD (limit)
     - 13.52 mW, 0.0064% (1.0%)
     - 75.81 mW, 0.053% (0.6%)
   * - Workload power, IR drop VDD (limit)
     - 72.25 mW, 0.033% (1.0%), from run 021's sign-off run
     - 326.09 mW, 0.172% (0.6%)

The IR reports are copied only when the run's own record of the final
DEF's checksum matches the DEF that is handed off. The partition's
workload report is run 021's whole sign-off run, which judged the same
DEF. The two shift reports and the top's workload report come from
``signoff run --only power,ir`` on this build. The top's shift
configuration still states 13.45 mW for each partition (run 020), against
13.52 mW here.

A power and IR run of the top's own configuration counted the partitions
at nothing, since only a whole run reads their power from the
partition's run: 37.09 mW and 0.055% drop, and both checks passed. The
top's workload report here therefore comes from a configuration in the
build folder that includes the top's and states 72.25 mW for each
partition, as the shift configuration does. The hand-off's IR reports
now carry the power check's notes, which say when a block's power is
only stated.

Timing models against flat timing
---------------------------------

``make check-views`` times a few of each level's arcs twice at the
slow and fast corners in OpenSTA: through the model, as one cell in a
wrapper with the partition's ports, and through the final netlist with
the hand-off's corner SPEF. Both read the same constraints, the
functional ones with ``scan_en`` free (as the models are written) and
the capture ones for ``scan_en``. The checked ports get plain delays of
zero from the clock edge, since the constraints' reference register has
no equivalent in the model. Clock-to-output is the arrival at the port.
Setup is the period less the slack and hold is the negative slack, so
both hold the clock uncertainty, which is the same in both views.

::

   corner  mode     arc         port         edge  model_ns  flat_ns  diff_ps  verdict
   slow    func     output      rect_valid   rise   2.1932   2.1923    +0.9   pass
   slow    func     output      rect_valid   fall   2.1720   2.1704    +1.6   pass
   slow    func     output_min  rect_valid   rise   1.9825   1.9834    -0.9   pass
   slow    func     output_min  rect_valid   fall   1.9640   1.9635    +0.5   pass
   slow    func     setup       cam_valid    rise  -0.0308  -0.0308    +0.0   pass
   slow    func     setup       cam_valid    fall  -0.1233  -0.1232    -0.1   pass
   slow    func     hold        cam_data[0]  rise   1.0330   1.0330    +0.0   pass
   slow    func     hold        cam_data[0]  fall   1.0183   1.0182    +0.1   pass
   slow    capture  setup       scan_en      rise   0.9135   0.9138    -0.3   pass
   slow    capture  setup       scan_en      fall   0.9665   0.9668    -0.3   pass
   slow    capture  hold        scan_en      rise   0.5538   0.5535    +0.3   pass
   slow    capture  hold        scan_en      fall   0.5841   0.5840    +0.1   pass
   fast    func     output      rect_valid   rise   0.9540   0.9533    +0.7   pass
   fast    func     output      rect_valid   fall   0.9458   0.9450    +0.8   pass
   fast    func     output_min  rect_valid   rise   0.8625   0.8625    +0.0   pass
   fast    func     output_min  rect_valid   fall   0.8549   0.8550    -0.1   pass
   fast    func     setup       cam_valid    rise   0.0811   0.0810    +0.1   pass
   fast    func     setup       cam_valid    fall   0.0458   0.0456    +0.2   pass
   fast    func     hold        cam_data[0]  rise   0.4952   0.4953    -0.1   pass
   fast    func     hold        cam_data[0]  fall   0.4911   0.4912    -0.1   pass
   fast    capture  setup       scan_en      rise   0.5600   0.5598    +0.2   pass
   fast    capture  setup       scan_en      fall   0.5597   0.5597    +0.0   pass
   fast    capture  hold        scan_en      rise   0.2839   0.2839    +0.0   pass
   fast    capture  hold        scan_en      fall   0.2978   0.2977    +0.1   pass
   liberty check: 24 arcs, 0 beyond 20 ps: PASS

The bound is 20 ps, 40% of the 50 ps hold uncertainty on every clock.
The largest difference is 1.6 ps. The model's output load counts the
port's own 0.0115 pF besides the constraints' 0.010 pF, as the flat
netlist's output buffer sees it, and the model is derated by the
constraints at the top as the flat cells are. With the slow model given
as the fast one, the check failed 12 of the 12 fast arcs, by 111 to
1240 ps.

The same check at the top times the block's models against the flat
top with its four partitions, each partition's parasitics read under its
instance. A flat session takes about 2.5 minutes, the whole check 11.
In the functional mode every arc agreed within 5.9 ps. In capture the
fast model is optimistic for ``scan_en`` setup::

   corner  mode     arc         port          edge  model_ns  flat_ns  diff_ps  verdict
   slow    func     output      pix_valid     rise   5.1570   5.1511    +5.9   pass
   slow    func     setup       cam0_valid    rise  -1.2413  -1.2398    -1.5   pass
   slow    func     hold        cam0_data[0]  rise   2.4248   2.4232    +1.6   pass
   slow    func     setup       reg_req       rise   2.2686   2.2686    +0.0   pass
   slow    capture  setup       scan_en       rise   0.8342   0.8342    +0.0   pass
   slow    capture  hold        scan_en       fall   3.3910   3.3903    +0.7   pass
   fast    func     output      pix_valid     rise   2.1081   2.1081    +0.0   pass
   fast    func     setup       cam0_valid    rise  -0.4736  -0.4711    -2.5   pass
   fast    func     hold        cam0_data[0]  rise   1.1284   1.1263    +2.1   pass
   fast    capture  setup       scan_en       rise   0.4892   0.8913  -402.1   listed
   fast    capture  setup       scan_en       fall   0.4412   0.9201  -478.9   listed
   fast    capture  hold        scan_en       rise   1.4447   1.4447    +0.0   pass

These are 12 of the 28 rows, and the hand-off holds the table. The flat
design's worst ``scan_en`` setup at fast ends on a functional clock gate
of the top (``clockgate$_605``), which in capture is clocked by
``test_clk`` through the core clock mux. The models are written from the
functional constraints, where that gate is on ``core_clk``, so in
capture they hold only the arcs to the shift phase gates, which are on
``test_clk`` in every mode. At slow the two views agree, which was not
traced further. This is a limit of functional-mode models,
not an error of the model writer, and it is listed in
``signoff/pending`` as ``mudstone_ldc-views-capture``. The check reports
those two arcs as listed and fails on any other. A capture-mode model of
the block, or the chip timing its test mode with the block's capture
constraints, would close it.

Integration figures
-------------------

``make integration-figures`` on the same layouts: 104 signal pins on
the north edge and 80 on the south edge on Metal4, 117 on the west edge
on Metal5, none on the east edge. The tap currents are read from the
solved grid of the workload and shift IR runs, as the current in the
resistors that leave each tap. Over each rail's six taps they add up to
271.7 mA at the workload and 63.2 mA in shift, which is the runs' power
over 1.2 V. The south taps carry 51 to 70 mA at the workload and the
north taps 25 to 41 mA. The core_clk insertion delay is 2.648
to 3.424 ns at slow, 1.679 to 2.204 ns at typical and 1.144 to 1.528 ns
at fast, the same as run 021's check.

Found on the way
----------------

* The top's abstract obstructs every layer up to TopMetal2 over the
  whole outline, and its TopMetal1 supply stripes start 0.63 um below
  the south edge, so the obstruction does too. The earlier integration
  notes said that the chip grid could run TopMetal2 over the block and
  gave an outline of 3.64 mm by 1.94 mm. Both are corrected.
* The models hold only functional-mode arcs (``scan_en`` included).
  Test-mode timing across the block's pins is not in them.

Not run here: the kit's DRC and LVS on the streamed GDS files, a timing
check of the models in shift, and a whole sign-off run.
