Run 027: whole sign-off runs of the partition on its new outline
================================================================

Both runs judged the partition of run 023 (1.19 x 2.01 mm, the final
DEF byte-identical between the flow helper's build and the main build)
with the lane's stage-valid bits written as packed vectors. They ran
whole, at 8 jobs, beside other work on the machine.

First run (commit 4ae7b58, 77 minutes). Every check passed on its own
figures. The register check now pairs the lane's valid bits correctly,
so the row kept for the reader's fault had nothing left to excuse, and
the gate-level check finished its final-netlist runs within the doubled
patience. The verdict was still FAIL, because the command fails a row
of the pending list under which nothing fails::

   FAIL  gatesim      16 of 17 items passed, 4456 s
           fail pending/*: nothing fails under the pending row ldc_partition:gatesim: remove the row
   PASS  rtl          7 of 7 items passed, 3132 s
           note: nothing fails under the pending row ldc_partition:rtl:registers in signoff 1.6d: remove the row if its fault is mended
   SIGNOFF FAIL ldc_partition (not signed off): 28 passed; failed: gatesim

Both rows were removed (commit 5b9c8db) and the run repeated.

Second run (commit 5b9c8db, 61 minutes)::

   PASS  gatesim      16 of 16 items passed, 3659 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS ldc_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Figures of the second run
   :header-rows: 1

   * - Figure
     - Run 021 (old outline)
     - Run 027
   * - Die
     - 1.43 x 1.63 mm, 2.330 mm2
     - 1.19 x 2.01 mm, 2.393 mm2 (goal at most 2.41)
   * - Setup at slow, func / shift / capture
     - +0.465 ns (worst)
     - +0.649 / +2.913 / +0.420 ns
   * - Hold, worst (fast)
     - +0.055 ns
     - +0.042 ns
   * - Workload power, IR drop
     - 72.3 mW, 0.033%
     - 72.6 mW, 0.025%
   * - Synthesized cells
     - 52,921
     - 52,773
   * - Coverage, lines and branches
     - 100%, 99.0%
     - 100%, 99.04%
   * - Mutants, all and control
     - 27 of 30, 16 of 20
     - 90%, 80%
   * - Clock latency at slow, skew
     - not recorded
     - 1.541 ns, 0.162 ns

The gate-level check's final-netlist runs are still four to six times
slower than the synthesized netlist's (run 026), and took about an hour
of the run at 8 jobs. The partition's layout is unchanged by every later
commit of this session that touches the flow; ``make flow`` rebuilds the
same final DEF.
