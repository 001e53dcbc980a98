Run 072: timing models and hand-off of release 1.2
==================================================

``make check-views`` on the layouts of run 063, beside run 068, and
``make handoff HANDOFF_RUN=072
HANDOFF_IR_SHIFT_ldc_partition=build/signoff/ldc_partition-shift
HANDOFF_IR_SHIFT_mudstone_ldc=build/signoff/mudstone_ldc-shift`` after
run 071, on 2026-12-27. The IR reports come from the whole release runs
068 to 071, the workload's from the functional configurations and
shift's from the shift configurations.

Each level's Liberty models, written one corner to a session, are timed
against the level's own flat timing on the same parasitics::

   ldc_partition: liberty check: 24 arcs, 0 beyond 20 ps, 0 of them listed in the pending list: PASS
   mudstone_ldc:  liberty check: 28 arcs, 0 beyond 20 ps, 0 of them listed in the pending list: PASS

The largest differences are 2.0 ps at the partition (``rect_valid``,
slow, minimum output delay) and 6.0 ps at the top (``pix_valid`` fall,
slow, func)::

   slow  func  output      pix_valid   fall  5.4833  5.4773  +6.0  pass
   slow  func  output_min  rect_valid  rise  2.4910  2.4930  -2.0  pass

The hand-off holds 39 files with a manifest. The DEFs are those of run
063 (partition fd073bbf, top 3d77b064 by SHA-256), and the IR reports
read 0.043% and 0.0067% at the partition and 0.179% and 0.056% at the
top, workload and shift, all passing.

Not run: ``make integration-figures``, so the integration notes'
figures of pins, tap currents and insertion delay spread stay release
1.0's, as they say.
