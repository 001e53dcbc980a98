Run 026: why the final partition netlist simulates slowly
=========================================================

In run 021 the gate-level check of the partition gave no verdict within
20 minutes on the final netlist, while the synthesized netlist passed
every run. We looked for the cause in the netlist and in the code that
Verilator makes from it, and tried one change in the layout flow. The
scan chains turn out to be the whole cause. Changing their order did not
help, so the flow is unchanged.

What the check simulates
------------------------

Sign-off does not read ``build/pnr/ldc_partition/final.v``. It writes its
own netlist from ``final.def`` with every cell that has no signal pin
removed, flattens it and maps each cell to a few lines of Verilog.
Buffers and delay cells become plain connections, so the clock tree, the
hold cells, the port buffers and the scan_en tree leave nothing behind.
Fill cells never reach the simulator, and this layout has no decap,
antenna or tap cells. Writing ``final.v`` differently would therefore
change nothing.

.. list-table:: Partition netlists, layout rebuilt after run 021 (RTL before ee0af25)
   :header-rows: 1

   * - Cells
     - Synthesized
     - Final
   * - Flip-flops (scan flops in the final netlist)
     - 9,004
     - 9,002 + 2
   * - Clock gates
     - 194
     - 194
   * - Buffers (clock tree, repair, scan_en tree)
     - 0
     - 7,486
   * - Hold delay cells
     - 0
     - 58
   * - Tie cells
     - 18
     - 846
   * - Lockup latches
     - 0
     - 16
   * - Fill cells (DEF only)
     - 0
     - 63,310
   * - Clock events after flattening
     - 195
     - 195

What does change is the scan path. Every scan flop computes
``scan_en ? SCD : D``, and scan_en is an input that the testbench drives,
so the simulator cannot drop the ``SCD`` term. Each flop then reads its
predecessor on the chain in every cycle, and Verilator schedules the
2,250 or so flops of a chain through all four partitions as one ordered
sequence. It evaluates each of these flops in two steps under two
different trigger sets, so the generated code splits into one or two
small blocks per flop, each behind its own trigger test::

   synthesized  active region: 2,919 guarded calls, 1,382 trigger changes
   final        active region: 41,507 guarded calls, 38,254 trigger changes
   C++ from the final netlist: 52.4 MB in 96 files, against 31.5 MB in 71

A profile of a running final workload run spends 61% of its time in the
active-region dispatcher alone, against 9.5% for the synthesized netlist.

To confirm the cause, we tied scan_en to 0 inside a copy of the
flattened final netlist and built the same testbench around it. This
copy is a diagnosis and not a fix, since it cannot shift. The code
returned to the size and shape of the synthesized netlist's (31.4 MB,
2,911 guarded calls), and the backpressure run took as long as on the
synthesized netlist.

Figures
-------

Backpressure run (``+test=backpressure +seed=2``, 164,861 core cycles,
start seed 1), repeated from its ``.cmd`` file, one thread each. The
machine was shared and timings moved by up to 15% between batches, so
only runs of one batch are compared.

.. list-table::
   :header-rows: 1

   * - Batch and layout
     - Synthesized
     - Final
     - Final, scan_en tied to 0
   * - 1: rebuilt after run 021
     - 43.3 s
     - 232.9 s
     - not built
   * - 2: ee0af25
     - 38.4 s
     - 226.1 s
     - not built
   * - 3: ee0af25
     - 61.7 s
     - 247.3 s
     - 64.4 s

Every run printed ``BENCH PASS`` and ``FIGURE cycles 164861``.

In the sign-off run of the layout rebuilt after run 021 (``--only
design,gatesim``, -j 4), the synthesized workload runs took 196 to 205 s, backpressure 46
to 48 s and geometry 187 s, and building the two models took 58 s and
79 s of translation before compiling. The four final workload runs had
gone 13.8 minutes without a verdict when that run was stopped from
outside this work at 23:01, so it gave no verdict for the final netlist.

Chains ordered by clock gate
----------------------------

The change we tried keeps the chains in their columns, but walks each
column one clock and reset domain after another and puts every domain of
up to a fifth of a chain into one chain whole. It cut the changes of
domain along the chains from 1,878 to 238. In a small testbench with two
partitions, whose flops Verilator schedules in its later (NBA) region,
the trigger changes went from 2,174 to 463, against 227 for the
synthesized netlist of the earlier RTL. The real testbench gained
nothing. There every flop of every partition lands in the active region,
for both netlists, and each chain link gives two blocks under two
trigger sets whatever the domains.

.. list-table:: Both layouts from ee0af25, the flow run to the final stage
   :header-rows: 1

   * - Figure
     - Chains by location
     - Chains by domain
   * - Changes of clock or reset along the chains
     - 1,878
     - 238
   * - Guarded calls, active region
     - 38,863
     - 37,739
   * - Backpressure run, same batch
     - 226.1 s
     - 228.0 s
   * - Scan distance, flop to flop
     - 291.7 mm
     - 354.4 mm
   * - Routed wire
     - 2,861,206 um
     - 2,919,082 um
   * - Worst hold slack, fast corner
     - 0.052 ns
     - 0.044 ns

No speed was gained for 2% more wire, so the change was not kept.

Open points
-----------

Why every partition flop sits in the active region of the full
testbench, but not in a small testbench with the same netlist, is not
known. The small testbench kept them in the later region when we added a
test-mode clock multiplexer, a reset synchronizer, sign-off's probes,
inputs from registers and a process that reads the outputs. If the flops
could be moved to the later region, ordering the chains by domain would
pay. Until then the final netlist takes four to six times the
synthesized run time. The workload run then needs about 18 minutes at
the load of these runs, inside the 40 minutes that ``patience = 2``
gives, but with less margin on a loaded machine.

Not run: a whole gate-level check with a verdict on either layout, the
project's scan shift and reset simulations on the trial layout, and the
top. Only the partition's chain check (``check_chains.py`` on the trial
placement, 560 to 564 flops a chain) was run on it.
