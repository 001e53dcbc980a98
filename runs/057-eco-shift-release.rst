Run 057: release 1.1's shift configuration at the release bars, its hand-off and the remaining checks
======================================================================================================

``signoff run signoff/mudstone_ldc.eco-shift.toml --release -j 8`` in
the main checkout at commit d571d72, on the layout of run 054, from 10:12
to 10:56, 44 minutes, with nothing else running. Power and IR drop come
from the testbench's scan-shift run; every other check is that of run
056.

Verdict: **SIGNOFF FAIL**, 31 checks passed; failed: equiv, the same 16
undecided registers as run 056. The report's last lines::

   PASS  lvs          12 of 12 items passed, 866 s
   PASS  power        5 of 5 items passed, 910 s
   PASS  rtl          7 of 7 items passed, 999 s
   PASS  routing      6 of 6 items passed, 1127 s
   PASS  ir           2 of 2 items passed, 1164 s
   PASS  drc          3 of 3 items passed, 1316 s
   PASS  macros       15 of 15 items passed, 1318 s
   PASS  gatesim      18 of 18 items passed, 1858 s
   PASS  mutants      2 of 2 items passed, 2020 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL mudstone_ldc-eco-shift (not signed off): 31 passed; failed: equiv; not applicable: rebuilt, faults

Figures: 77.95 mW in scan shift, IR drop 0.052% (VDD) and 0.048% (VSS);
bench 24.1 s; setup, hold, goals, coverage and mutants as in run 056.

Checks of the project on the same layout, run beside runs 056 and 057
or after them:

.. list-table::
   :header-rows: 1

   * - Check
     - Figures
     - Verdict
   * - ``make eco-power`` (the power and IR checks of both 1.1
       configurations with ``--only``)
     - 326.72 mW and 0.181%; 77.95 mW and 0.052%
     - pass
   * - ``make eco-ir-merged``, the four partitions placed flat in the
       top, fed at the six taps
     - workload 0.456% (VDD, 5.47 mV) and 0.444% (VSS); shift 0.104%
       and 0.097%; limit 1.6%
     - pass
   * - ``make eco-antenna``, the diode judged layer by layer, on the
       ECO's GDS (``ed729a19aaff...``), 27 minutes
     - 0 markers
     - pass
   * - ``make handoff-1.1 HANDOFF_RUN=057``: 39 files with a manifest
       that names release 1.1, run 057 and commit d571d72
     - the top's abstract equals release 1.0's line for line; the
       models' check: 28 arcs at slow and fast, func and capture, within
       2.0 ps of flat timing (bound 20 ps); the partition's files as
       release 1.0 hands them off
     - pass

Release 1.1 therefore meets every bar of its configurations but the
command's own equivalence proof, which the ``tool:`` row lists; at the
release bars that row cannot hold it.
