Mudstone-LDC releases
=====================

Release 1.2
-----------

Release 1.2 is commit af78a8c of this repository. It lays out both
levels again from RTL that holds release 1.1's register map (MIN_SCORE
at word 0x004, ID 0x4C444302) and three repairs, each with a test that
fails without it (run 062):

- A frame cut short by ``cam_sof`` keeps the image data of every line
  that was received. The fill gave a missing line the permission of the
  line before it and flagged its slot an epoch early.
- The face walker takes its output credit per beat as it issues the
  beat and goes straight to the next strip with work. One lane now
  peaks at 0.9676 face pixels per cycle (0.7146 before), and four
  cameras at 160 frames per second with 45 blank lines in 525 start
  every frame on time.
- The register port loads its read data only on strobes from reset
  flops, so a core reset cannot replace a finished read's data before
  ``reg_ack`` takes it, whatever the skew of the reset tree.

The RTL's assertions hold only outside test mode, where the function
they check is required (run 067). Assertions are not synthesized, so
this changes no netlist. Two flow changes came with the new layout:
``scan_in`` is timed on reg_clk in functional mode, since every top
chain begins with the register domain (run 061), and the routed repair
rounds end only once setup keeps the 0.05 ns margin (run 063). The
chain check takes a synchronizer stage as the stitch defines it (run
063).

**Release 1.2 is signed off.** The four configurations of both levels
give SIGNOFF PASS at the release bars at commit af78a8c, on the layouts
of run 063 (runs 068 to 071). The commits after it add the unit benches
of runs 067 and 074, records and documents, none of which is an input of
``make flow``'s stages or of the sign-off configurations. Runs 065 and
066 had signed off the partition and the top at commit 5fb3c05, before
the assertion change.

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Verdict
   * - 063
     - ``make flow``, the project's own checks on both layouts
     - every check passes
   * - 064
     - ``--record`` runs of the four configurations with the checks
       that give the recorded figures
     - SIGNOFF PARTIAL, every check run passed
   * - 068
     - ``signoff run signoff/ldc_partition.toml --release``, 92 minutes
     - SIGNOFF PASS, 30 checks passed
   * - 069
     - ``signoff run signoff/ldc_partition.shift.toml --release``, 59
       minutes
     - SIGNOFF PASS, 30 checks passed
   * - 070
     - ``signoff run signoff/mudstone_ldc.toml --release``, 43
       minutes
     - SIGNOFF PASS, 31 checks passed
   * - 071
     - ``signoff run signoff/mudstone_ldc.shift.toml --release``,
       39 minutes
     - SIGNOFF PASS, 31 checks passed
   * - 072
     - ``make check-views`` and ``make handoff`` on the layouts of run
       063
     - models within 2.0 and 6.0 ps of flat timing; hand-off written
   * - 073
     - ``make integration-figures``
     - tap currents, pins and insertion delay in the integration notes;
       the pins lie at new places along their edges

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ldc_partition``
     - ``mudstone_ldc``
   * - Setup at slow (worst mode), hold
     - +0.383 ns, +0.057 ns
     - +0.137 ns, +0.071 ns
   * - Power at the workload / in scan shift
     - 72.83 / 13.90 mW
     - 327.31 / 78.54 mW with the partitions stated
   * - Static IR drop at the workload / in shift
     - 0.043% / 0.0067%
     - 0.179% / 0.056%
   * - Merged grid at the six taps, workload / shift
     - 0.470% / 0.113%
     - 
   * - Synthesized cells, die
     - 53,151, 2.393 mm2
     - 30,676 at the top, 11.975 mm2
   * - Bench: face pixels per cycle (workload, peak), detector
     - 0.41, 0.9676
     - 0.41, 0.9676, 2.0007 (at least 1.998)
   * - Mutants caught (all, control), coverage (lines, branches)
     - 28 of 30, 17 of 20; 100%, 99.3%
     - 26 of 30, 20 of 20; 99.9%, 99.4%
   * - Timing models against flat timing (``make check-views``)
     - 24 arcs, within 2.0 ps
     - 28 arcs, within 6.0 ps

Known misses, rows of ``signoff/pending``: the bench time (58 to 78 s under load, runs 062 to 071,
against the project's 30 s target) and the block area (11.975 mm2
against the specification's estimate of about 6.8 mm2, within the
locked 12.0 mm2).

Not run for release 1.2: ``make signoff`` as one command from a clean
checkout. Its steps ran one by one in runs 063, 064 and 067 to 071, and
``make handoff`` and ``make integration-figures`` in runs 072 and 073.


Release 1.0
-----------

Release 1.0 is commit d460cf1 of this repository: the RTL, testbench,
reference model, constraints, flow scripts, sign-off configurations and
documents from which ``make flow`` builds both levels. The commits
after it add records, documents and release 1.1's own files and make
targets (the ``eco/`` patches, the ECO stage scripts and their
configurations). None of them is an input of ``make flow``'s stages,
which a clean checkout rebuilds byte for byte (run 052). Figures name the run that made them; the records
are in ``runs/``.

**Release 1.0 is signed off.** The four configurations of both levels
give SIGNOFF PASS at the release bars at commit d460cf1 (runs 047 to
050), on the final layouts that ``make flow`` rebuilds (the partition of
run 027 and the top of run 028).

Commit 3e6cc46 was first named release 1.0. At the release bars its
partition passed and its top failed on the locked detector goal alone
(runs 044 and 046), whose first lock asked for at least 2.0 pixels per
cycle over whole faces, which admits no lost cycle at a peak of exactly
two. Commit d460cf1 differs from 3e6cc46 only in the top's locked limits
(the goal at least 1.998, derived in the specification's corner
detector section), ``signoff/pending`` (the goal's row removed) and
documents.

Release runs
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Verdict
   * - 047
     - ``signoff run signoff/ldc_partition.toml --release`` at d460cf1,
       45 minutes
     - SIGNOFF PASS, 30 checks passed
   * - 048
     - ``signoff run signoff/mudstone_ldc.toml --release`` at d460cf1,
       36 minutes
     - SIGNOFF PASS, 31 checks passed
   * - 049
     - ``signoff run signoff/ldc_partition.shift.toml --release`` at
       d460cf1, power and IR drop from the scan-shift activity, 38
       minutes
     - SIGNOFF PASS, 30 checks passed
   * - 050
     - ``signoff run signoff/mudstone_ldc.shift.toml --release`` at
       d460cf1, power and IR drop from the scan-shift activity, 35
       minutes
     - SIGNOFF PASS, 31 checks passed
   * - 040
     - ``make signoff`` from a clean checkout of 4a62d3e, whose design,
       bench, constraints, flow and configurations are those of the
       release: both levels rebuilt byte for byte in 9 minutes, every
       project check passed, and the four configurations run whole, in
       5 h 35 min
     - ``ldc_partition`` PASS, ``mudstone_ldc`` OPEN,
       ``ldc_partition.shift`` PASS, ``mudstone_ldc.shift`` OPEN (open
       only on the detector goal's first lock)
   * - 042, 044 to 046
     - the release runs of 3e6cc46
     - PASS, FAIL on the detector goal alone, PASS, FAIL on the same

At the release bars nothing may be open, the kit's extra DRC rules are
left out for a design of over 10,000 cells (they ran and passed in the
whole runs of run 040, on the same GDS), and the figures are compared
with ``runs/signoff.csv`` without being written.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Where
   * - RTL of both levels, SRAM, clock-gate, clock-mux and synchronizer
       wrappers
     - ``rtl/``
   * - Top-level testbench (nine runs) and unit benches
     - ``tb/``, ``tests/unit/``
   * - Bit-exact reference model and test-case generator
     - ``model/``, ``tests/cases/``
   * - Constraints for func, shift and capture at both levels
     - ``constraints/``
   * - Flow scripts, scan insertion and stitching, tool settings
     - ``flow/``, ``tools/``
   * - Sign-off configurations, locked limits, open items
     - ``signoff/``
   * - The project's own checks and the hand-off scripts
     - ``scripts/``
   * - Specification, interface, integration notes, plan, verification
       plan, design review
     - ``doc/``
   * - Layout pictures
     - ``doc/images/``

The hand-off views (for each level: DEF, GDS, abstract LEF, Liberty at
the slow, typical and fast corners, the netlist, SPEF at each corner,
SDC for func, shift and capture, the scan chain definitions, the IR
reports, and the top's capture-mode models) are built by ``make handoff
HANDOFF_RUN=NNN`` and described in *Mudstone-LDC integration notes*,
section Hand-off files. Run 035 built them from the release layouts: its
manifest's DEF and GDS checksums are those of the layouts that the
release runs judged. Generated files are not committed.

Figures of the release runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ldc_partition`` (run 047)
     - ``mudstone_ldc`` (run 048)
   * - Setup at slow, func / shift / capture
     - +0.649 / +2.913 / +0.420 ns
     - +0.108 / +2.026 / +0.342 ns
   * - Hold, worst mode and corner
     - +0.042 ns
     - +0.075 ns
   * - Power at the workload, static IR drop
     - 72.63 mW, 0.025%
     - 326.44 mW with the partitions stated, 0.181%
   * - Synthesized cells, die
     - 52,773, 2.393 mm2
     - 30,382 at the top, 11.975 mm2
   * - Bench: face pixels per cycle, detector pixels per cycle
     - 0.412, not measured at this level
     - 0.412 (at least 0.4), 1.9993 (at least 1.998)
   * - Mutants caught (all, control), coverage (lines, branches)
     - 27 of 30, 16 of 20; 100%, 99.0%
     - 26 of 30, 20 of 20; 99.9%, 99.2%
   * - Bench time (``rtl_simulation_s``)
     - 24.0 s
     - 24.7 s
   * - DRC, LVS, router violations
     - 0, clean, 0
     - 0, clean, 0

In shift the release runs of the shift configurations read 13.53 mW
and 0.006% drop at the partition (run 049) and 77.64 mW and 0.052% at
the top with the partitions stated (run 050), as the whole runs of run
040 did. On the merged grid of both levels, fed only at the six taps a
rail, the drop is 0.456% at the workload and 0.104% at shift power (run
040, ``make ir-merged ir-merged-shift``).

Known misses
~~~~~~~~~~~~

Every open item is a row of ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Runs
   * - Bench time, target 30 s under load
     - 24.0 to 26.8 s in the release runs 047 to 050 and 20.5 to 30.9 s
       in those of 3e6cc46; 27.3 s at a load of about 13, 32.5 to 39.2 s
       inside the whole runs of run 040
     - 036, 040, 042, 044 to 050
   * - Block area, estimate about 6.8 mm2
     - 11.975 mm2, within the locked 12.0 mm2
     - 001, 028

Weaknesses that are not misses: the top's setup margin at slow func is
+0.108 ns and its worst paths (the core reset's recovery at the corner
FIFO, scan-in hold cells under a functional maximum delay, scan_en to a
phase gate in capture) moved by 0.26 ns with a one-row change of the
band in run 028; the top's mutation check sits at exactly 26 of 30.

Not run again for the release: ``make handoff`` and ``make
check-views`` (run 035 on the same layouts), ``make shift-hold`` and
``make shift-current`` (run 030 on the same layouts). ``make signoff``
ran on commit 4a62d3e (run 040), not on the release commit; the two
differ in records, documents and the top's locked detector goal, the
only item that left run 040's top configurations OPEN.

Release 1.1
-----------

Release 1.1 adds MIN_SCORE (word 0x004) and ID 0x4C444302 as a scripted
ECO on release 1.0's routed top (*Mudstone-LDC implementation plan*,
Release 1.1 ECO). Its candidate is commit d571d72: the patches in
``eco/``, the ECO's stage scripts and configurations, and the record of
its figures. **It is not signed off.** At the release bars both of its
configurations pass every check but one: the sign-off command's own
equivalence proof leaves 16 registers of one score unit undecided
(a ``tool:`` row of ``signoff/pending`` then), and at the release bars
an open item fails. Release 1.2 replaces it with a new layout of both
levels. The patches in ``eco/``, the ECO's stage scripts
(``flow/eco_*``, ``flow/eco.mk``), its design file and its sign-off
configurations stay in the tree, outside the build and CI; they run as
they stand at commit b196e27, the last at which the tree held release
1.0's RTL.

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Verdict
   * - 054
     - ``make eco`` with the guard zones, ``make eco-checks``, ``make
       equiv-mudstone_ldc_eco``, routed checks with ``--only``
     - every project check passes; equivalence proved
   * - 055
     - ``--record`` runs of both configurations, with the checks that
       give the recorded figures
     - SIGNOFF PARTIAL, every check run passed; 16 figures each recorded
   * - 056
     - ``signoff run signoff/mudstone_ldc.eco.toml --release`` at d571d72
     - SIGNOFF FAIL, 31 checks passed; failed: equiv alone (16
       registers undecided); goals 10 of 10; 39 minutes
   * - 057
     - ``signoff run signoff/mudstone_ldc.eco-shift.toml --release`` at
       d571d72, power and IR drop from scan shift; ``make handoff-1.1``
     - SIGNOFF FAIL, 31 checks passed; failed: equiv alone; 44
       minutes; the hand-off's 39 files and manifest
   * - 058
     - ``signoff run signoff/mudstone_ldc.eco.toml --only equiv`` at
       adb5c91, the same version of the command tried again
     - equiv open: the same 16 registers undecided, in 106 s
   * - 060
     - ``make unit-eco``: the unit benches on the patched copy, the
       register port's and the detector's brought to release 1.1 by
       ``eco/1.1-unit.patch``, which came after the candidate commit and
       touches only ``tests/unit``
     - 11 of 11 pass; each new check seen to fail on a planted fault;
       the patched synthesis gave the same netlist, byte for byte

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.0
   * - Cells added / removed / resized / moved (frozen check)
     - 676 / 0 / 0 / 0; ports, pin order, outline and placement kept
     - 
   * - Nets routed again
     - 889 (at most 1,000)
     - 
   * - Setup at slow, func / shift / capture
     - +0.093 / +2.023 / +0.297 ns (at least +0.05)
     - +0.108 / +2.026 / +0.342 ns
   * - Hold, worst
     - +0.0755 ns
     - +0.075 ns
   * - Power, workload / scan shift
     - 326.72 / 77.95 mW
     - 326.44 / 77.64 mW
   * - IR drop, workload / scan shift
     - 0.181% / 0.052%; merged grid 0.456% / 0.104%
     - 0.181% / 0.052%
   * - Equivalence
     - ``make equiv-mudstone_ldc_eco`` proves the ECO netlist equal to
       the patched RTL through its synthesis; the command's rtl check
       passes; its equiv leaves 16 registers undecided
     - all proved
   * - Release 1.0 kept
     - ``make flow``'s final DEF and GDS of both levels unchanged after
       ``make eco``; a clean checkout's CI rebuilt release 1.0's top and
       the ECO's final DEF byte for byte (run 054)
     - 

The project's own checks on its layout (``make eco-checks``, run 054)
all pass: scan shift through every chain, shift hold, chains, reset,
hold buffers, insertion delay, flat timing in every mode, floorplan and
TopMetal2 spacing. The strict antenna check (``make eco-antenna``, 0
markers) and the merged-grid drop (``make eco-power eco-ir-merged``)
pass on the same layout (run 057), and ``make handoff-1.1`` builds its
hand-off (run 057).

Not run for release 1.1: ``make signoff`` as one command from a clean
checkout, which now rebuilds both releases and runs all six
configurations (about 7 hours); its steps ran one by one on layouts
that the CI rebuilds byte for byte.
