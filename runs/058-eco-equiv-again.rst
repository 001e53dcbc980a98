Run 058: the sign-off command's equivalence proof of release 1.1, tried again
============================================================================

The ``tool:`` row ``mudstone_ldc-eco*:equiv`` of ``signoff/pending`` was
tried again on 2026-12-26 at commit adb5c91, on the layout of run 054,
with the installed sign-off command (version 1.6d, the same as in runs
056 and 057), alone on the machine::

   signoff run signoff/mudstone_ldc.eco.toml --only equiv --out <scratch>

Verdict: SIGNOFF PARTIAL, with equiv open on its pending row, in 106 s.
The report's lines::

   OPEN  equiv        5 of 6 items passed, 106 s
           error registers: 16 of 7646 registers' next states are undecided: u_fast9.g_unit[1].u_point.bright_half[14], u_fast9.g_unit[1].u_point.bright_half[15], u_fast9.g_unit[1].u_point.bright_half[16], u_fast9.g_unit[1].u_point.bright_half[17], u_fast9.g_unit[1].u_point.bright_half[18] and 11 more [open: tool: ...]
           note: compared only with scan_en = 0, u_part*/scan_in* = 0

The same 16 registers as in runs 053 to 057 stay undecided: bits 3 to 10
of the second half-sums (``bright_half[1]`` and ``dark_half[1]``, flat
bits 14 to 21) of score unit 1. Each is a sum of eight 8-bit terms. The
command's proof stops at its fixed conflict limit, which ``patience``
does not raise.

What was read to find the cause, in the two synthesized netlists
(``build/synth/mudstone_ldc/synth.v`` of release 1.0 and
``build/eco/synth/mudstone_ldc/synth.v`` of the patched RTL): the
fan-in cone of ``u_fast9.g_unit[1].u_point.bright_half[21]`` has 316
cells in release 1.0 and 317 in the patched synthesis, over the same 72
register outputs; unit 0's cone has 316 and 315 and is proved. The RTL
of ``fast9_point`` is not patched. Synthesis builds the whole top flat
and trades spare time for area over the whole netlist, so a change
anywhere in the text can move the form of unchanged logic: the patch
adds 244 cells, and the trees of units 0 and 1 came out one cell apart
from release 1.0's. Which trees the proof decides depends on their
form. The ECO's netlist keeps release
1.0's cells for the score units (no release 1.0 cell is removed,
resized or moved), so that form cannot follow the patched synthesis
without breaking the ECO's own targets.

What stands in: ``make equiv-mudstone_ldc_eco`` proves the patched RTL
equal to its synthesis and that synthesis equal to the ECO's final
netlist (runs 054 and 056), and the sign-off command's rtl check, which
compares the ECO's netlist with the patched RTL, passes 7 of 7 (runs
056 and 057). The row stays in ``signoff/pending``; at the release bars
no open row may stand, so release 1.1 cannot give SIGNOFF PASS with
this command.
