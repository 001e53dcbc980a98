Run 032: the top's whole run stopped at LVS, and a stream that repeats
======================================================================

The top's whole sign-off run at commit 35d4387 (8 jobs, ``--record``),
on the layouts of runs 027 and 028, passed its first twenty checks and
then gave an error in LVS::

   PASS  slack        72 of 72 items passed, 214 s
   PASS  coverage     3 of 3 items passed, 237 s
   PASS  sdc          34 of 34 items passed, 998 s
   ERROR lvs          12 of 13 items passed, 1029 s
         error inside/ldc_partition: nothing shows that this macro is clean:
         give its SPICE as netlist, or give its gds and sign that off first

The partition's own whole run (run 027) had passed, and its report names
each input by its checksum. Of its 40 inputs, 39 still matched. The
partition's GDS did not: the report names ``3d852b10...``, and the build
held ``a89ea5ae...``, streamed again at 01:51 from the same final
database. The two files have the same size and differ in 3,276 bytes,
all of them dates in the library and structure headers, because the
stream wrote the time of writing into each header. So the top could not
find its partition signed off, and ``levels`` would have failed the same
way. Each earlier stream of the partition in the project's build folders
had a checksum of its own.

The stream now leaves the dates out (commit 9c5346a). Two streams of the
partition's final database then gave the same file (``9e57016e...``).
That change streams both levels again, so the partition's whole run was
repeated on the new file (run 033), and the top's after it (run 034).
The run was stopped after 22 minutes, before its DRC, gate-level
simulation, mutation, power, IR, routing and RTL checks had finished.

A change to the views script in the same landing (capture-mode models,
run 035) took the top's layout stages through again, since their keys
hold it. The top's final DEF was byte for byte the one before
(``7f608e51...``), as the pinned thread count makes it.
