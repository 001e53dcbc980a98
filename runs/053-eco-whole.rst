Run 053: release 1.1's configuration, whole
===========================================

``signoff run signoff/mudstone_ldc.eco.toml -j 8`` in the main checkout
at commit f6cf650, on the ECO's layout of run 052 with the partition of
run 027, whose report of run 047 the level check reads. It started at
06:11 and ended at 07:01, 50 minutes, with ``make eco-checks`` and a
``--only equiv`` trial beside it for the first 35. No ``--record``.

Verdict: **SIGNOFF FAIL**, 28 checks passed; failed: equiv, record;
open: slack, goals. The report's lines::

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 5 s
   PASS  structure    7 of 7 items passed, 19 s
   PASS  bench        14 of 14 items passed, 74 s
   PASS  placement    3 of 3 items passed, 85 s
   PASS  antenna      1 of 1 items passed, 101 s
   PASS  grid         7 of 7 items passed, 104 s
   PASS  crossings    9 of 9 items passed, 129 s
   PASS  parasitics   3 of 3 items passed, 173 s
   PASS  electrical   28 of 28 items passed, 182 s
   PASS  corners      15 of 15 items passed, 184 s
   OPEN  slack        71 of 72 items passed, 186 s
           fail setup/func/slow_1p08V_125C: -0.053179 ns (at least 0), u_fast9.emit[6]$_DFFE_PN0P_/Q to u_corner_fifo.u_memory.u_macro/A_DIN[0]; 2 of 16973 endpoin
   PASS  frozen       4 of 4 items passed, 226 s
   ERROR equiv        5 of 6 items passed, 257 s
           error registers: 16 of 7646 registers' next states are undecided: u_fast9.g_unit[1].u_point.bright_half[14], u_fast9.g_unit[1].u_point.bright_half[15], 
   PASS  coverage     3 of 3 items passed, 319 s
   PASS  constrained  26 of 26 items passed, 514 s
   PASS  clocks       18 of 18 items passed, 514 s
   PASS  exceptions   3 of 3 items passed, 522 s
   PASS  sdc          34 of 34 items passed, 532 s
   PASS  routing      6 of 6 items passed, 1078 s
   PASS  lvs          12 of 12 items passed, 1413 s
   PASS  rtl          7 of 7 items passed, 1468 s
   PASS  power        5 of 5 items passed, 1513 s
   PASS  macros       15 of 15 items passed, 1712 s
   PASS  ir           2 of 2 items passed, 1967 s
   PASS  gatesim      18 of 18 items passed, 2333 s
   PASS  mutants      2 of 2 items passed, 2641 s
   PASS  drc          3 of 3 items passed, 2893 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        9 of 10 items passed, 0 s
           fail setup_slack_func_slow_1p08V_125C_ns: -0.053179 (at least 0.05) [open: the ECO's own goal of +0.05 ns setup at slow in every mode is missed in func 
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for mudstone_ldc-eco: run once with --record, and commit it
   SIGNOFF FAIL mudstone_ldc-eco (not signed off): 28 passed; failed: equiv, record; open: slack, goals; not applicable: rebuilt, faults

What it adds to run 052: DRC (the kit's extra rules included, as this
is not a release run) and LVS are clean on the ECO's GDS; gatesim passes
all 18 runs on the patched synthesis and the ECO's netlist; the rtl
check, which compares the ECO's netlist with the patched RTL, passes 7
of 7; power is 326.74 mW with the partitions stated (326.44 in release
1.0) and the IR drop 0.181%; the bench check 23.0 s.

Failures and open items:

* equiv: 16 registers of one score unit, ``u_fast9.g_unit[1].u_point``
  ``bright_half`` and ``dark_half`` bits 14 to 21, are undecided. The
  patched synthesis builds that unit's sums anew, while the ECO's
  netlist keeps release 1.0's, and the command's proof stops at a fixed
  conflict limit; a trial at ``patience = 3`` left the same 16. The
  project's own proof (``make equiv-mudstone_ldc_eco``) proves the ECO's
  netlist equal to the patched RTL through the patched synthesis, and
  the rtl check passes, so the row in ``signoff/pending`` starts with
  ``tool:``.
* record: ``runs/signoff.csv`` has no row for ``mudstone_ldc-eco``
  until a whole run with ``--record``, which was not made.
* slack and goals: the func miss of run 052, as listed.
