Run 060: release 1.1's unit benches
===================================

``eco/1.1-unit.patch`` brings the register port's and the detector's
unit benches to release 1.1 on the patched copy, and ``make unit-eco``
(new) runs all eleven benches there. Run on 2026-12-26 in the main
checkout with the patch in place::

   $ make eco-source
   eco: build/eco/source patched with eco/1.1-bench.patch eco/1.1-rtl.patch eco/1.1-unit.patch
   $ make unit-eco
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

11 of 11 in 78 s of wall time. Before the patch the register port's
bench failed on the patched copy (``ID: 000 reads 4c444302, expected
4c444301``), and the detector's bench passed only because the simulator
left the new MIN_SCORE ports unconnected.

The detector's vectors pick MIN_SCORE = 1680 (0x690), the lowest score
at or above the median that every camera reports::

   camera 0: MIN_SCORE 1680 keeps 5667 of 11548 records, 6 of them at exactly 1680
   camera 1: MIN_SCORE 1680 keeps 220 of 4536 records, 3 of them at exactly 1680
   camera 2: MIN_SCORE 1680 keeps 190 of 859 records, 1 of them at exactly 1680
   camera 3: MIN_SCORE 1680 keeps 5590 of 14327 records, 16 of them at exactly 1680

Seen to fail, each in a scratch copy of the patched sources:

.. list-table::
   :header-rows: 1

   * - Planted fault
     - Result
   * - emitter compare ``>`` instead of ``>=``
     - ``ERROR camera 0 record 13: 006a56d8 (x 165 y 3 score 1752), expected 0069a690 (x 154 y 3 score 1680)``, ``FAIL fast9: 11295 errors``
   * - MIN_SCORE read back as ``{21'd0, min_score[10:0]}``
     - ``ERROR ... MIN_SCORE: 004 reads 00000000, expected 00000800``, ``FAIL reg_port: 9 errors``
   * - strobe sent for word 0x005
     - ``ERROR ... MIN_SCORE strobe during an access to 005, reg_we 1``, ``FAIL reg_port: 609 errors``

Not tested at unit level: a MIN_SCORE write while the detector runs,
whose first affected record the specification leaves open. A core reset
during a MIN_SCORE write is accepted with either the written value or 0
read back, as for FAST_THRESHOLD, because the access is carried out
again after the reset only if the core had not finished it. The write
data reach the detector from the port's register-clock holding register
and rely on staying held around the strobe, which a unit bench cannot
time.
The patched synthesis, made again with the third patch in place, gave the same netlist byte for byte (sha256 49f2f64f...), so the ECO's layout and its sign-off inputs are unchanged.
