Run 035: hand-off, timing models and antennas on the final layouts
==================================================================

``make handoff HANDOFF_RUN=035`` at commit 8a3e03d and later, on the
layouts of runs 027 and 028, with the IR reports of the whole runs 033
and 034 and of the shift runs.

Capture-mode models
-------------------

The top's models are written in the functional mode with ``scan_en``
free, and in capture they carry ``scan_en`` only to the shift phase
gates, not to the functional clock gates and registers that
``test_clk`` reaches through the group clock muxes. On the final layout
the functional model is up to 360 ps optimistic there (``make
check-views``, functional models for every mode)::

   slow  capture  setup  scan_en  fall  0.7848  0.9738  -189.0  listed
   fast  capture  setup  scan_en  rise  0.5302  0.7825  -252.3  listed
   fast  capture  setup  scan_en  fall  0.4844  0.8447  -360.3  listed

The hand-off now also writes a capture-mode model of the top at each
corner, each in a session of its own, from the capture constraints
(commit af5d442), and the check times capture on it. Every arc is then
within 2.2 ps, the capture arcs within 1.6 ps::

   fast  capture  setup  scan_en  fall  0.8431  0.8447  -1.6  pass
   liberty check: 28 arcs, 0 beyond 20 ps, 0 of them listed in the pending list: PASS

The partition's 24 arcs agree within 1.2 ps, as in run 030. The pending
row for the top's capture timing was removed.

Antennas with the diode judged layer by layer
---------------------------------------------

The kit's antenna deck, which the sign-off command runs, gives a net
its diode if any diffusion joins it through any layer, so a gate in the
top whose wire reaches a partition's driver only from above would pass.
``make check-antenna`` derives a stricter deck from the kit's at run
time and runs it on the top's GDS. The first run from make failed with
no report, since the deck reads a relative report path from the
layout's folder (fixed in commit db6a70d); run again with the fix, the
top had no marker in 35 minutes::

   rule                      markers  worst ratio
   no markers
   PASS

On the test layout of ``make check-antenna-bad`` (two inverters with a
0.3 x 400 um Metal2 wire each, the second joined to a diode only through
Metal3) the check gives 4 markers at a ratio of 496.9 on each metal
rule and fails, where the kit's deck flags only the first wire.

Not done in this run: the partition's shift IR report waited for the
partition's whole shift run, and the manifest was written after it.
