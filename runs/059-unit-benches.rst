Run 059: the unit benches in CI
===============================

``make unit`` (new) builds and runs every bench ``tests/unit/NAME_tb.sv``
with ``tests/unit/run.sh``, on 2026-12-26 in the main checkout, beside a
CI trial. Before this run no target ran them.

First pass, at commit 78f2d23 with each bench run alone through
``tests/unit/run.sh``: ten of eleven passed; ``reg_port`` failed to
build::

   %Error-PINNOTFOUND: tests/unit/reg_port_tb.sv:38:6: Pin not found: 'test_mode'
   %Error-PINNOTFOUND: tests/unit/reg_port_tb.sv:45:6: Pin not found: 'test_mode'

The bench still tied the test-mode pin of ``ldc_reset_sync``, which the
RTL dropped at its freeze (commit 6fc452f). With those two port lines
taken out, and nothing else changed, the bench passes.

Second pass, ``make unit`` with that change: 11 of 11 pass in 64 s of
wall time (148 s of CPU; Verilator builds at 4 threads)::

   PASS unit cam_fill
   PASS unit face_walker
   PASS unit fast9
   PASS unit fetch_issue
   PASS unit ldc_config
   PASS unit ldc_partition
   PASS unit out_arbiter
   PASS unit ray_lane
   PASS unit rect_out
   PASS unit reg_port
   PASS unit test_ctrl

The target seen to fail: in a scratch worktree with the saturation taken
out of ``rtl/partition/ldc_error_counter.sv`` line 15 (the top level's
surviving LONG_FRAMES mutant, in the shared counter module), ``make unit
UNITS="ldc_config reg_port"`` printed::

   FAIL unit ldc_config, log build/unit/ldc_config.log
   PASS unit reg_port
   make: *** [Makefile:551: unit] Error 1

with ``ERROR: read 02: got 02010203 expected 0201ff03`` in the bench's
log: 258 increments wrapped the counter to 2 where it must stay at 255.

CI runs ``make unit`` as the step ``unit`` in its function branch, after
the model's tests; the branch ends well before the layout branch, so CI
takes no longer.
