Run 051: trials of the release 1.1 ECO stage
============================================

The ECO stage (``flow/eco_place.tcl`` and ``flow/eco_route.tcl``) was
developed on copies of release 1.0's routed top, single-threaded and
pinned to one core while runs 047 to 050 used the machine, and at the
flow's 8 threads after them. Each trial was judged on the router's own
report and on the extraction that sign-off uses, with the worst paths
read against the same paths in release 1.0. These are the trials that
decided something, in order.

.. list-table::
   :header-rows: 1

   * - Trial
     - Setup at slow func after routing
     - What it showed
     - What followed
   * - Edits, placement in fillers, router free
     - -0.131 ns
     - The router moved the wires of 1,181 release nets that gained no
       pin (a comparison of the two DEFs), and the emitter's path to the
       corner FIFO, +0.176 ns in release 1.0, lost 0.31 ns to the moved
       wires and a longer scan link on ``emit[6]``.
     - Release wires held fixed while the router runs.
   * - Release wires fixed
     - none: routing stopped
     - The router found no way into 149 pins of new cells placed under
       fixed Metal1 and Metal2 wires (DRT-0073).
     - New cells kept out of stretches of rows under those wires, later
       also of stretches that six or more Metal3 wires fill, and a site
       away from every release cell.
   * - Ripple compare in every slot
     - -0.78 ns after three repair rounds
     - The scores of slots 5 to 8 come from the suppression macro's read
       data late in the cycle, and a twelve-stage ripple from MIN_SCORE
       took up to 4 ns with the new cells spread out. Repair rounds on
       the extracted layout made it worse each round.
     - Carry-lookahead trees of four levels in every slot; at most one
       repair round after routing.
   * - Trees, new registers on one clock leaf
     - -0.485 ns
     - Twelve new registers on one leaf delayed its subtree by 0.11 to
       0.13 ns, so release paths launched from it (``deferred``, the
       line-delay macros' write data) lost their margin; score taps two
       gates back on weak drivers slowed the macros' write data by 0.6
       ns.
     - Each new register on a leaf whose registers keep 1 ns of slack
       and that has room for a load; score bits taken only from nets with
       1 ns of slack and room for two loads, else through a buffer.
   * - Twice the spacing for every changed net
     - -0.082 ns
     - The router left 21,087 to 23,202 violations (shorts and spacing
       beside fixed wires); the figure rests on broken wires.
     - Not kept.
   * - Twice the spacing for the new nets alone
     - -0.093 ns
     - The router left 14,338 violations, so the rule was dropped.
     - Not kept.
   * - Scan enable from a leaf with room
     - capture at slow -0.275 ns
     - A new register's scan-enable load on a leaf whose other pins had
       little capture slack (``history`` registers) cost them 0.28 ns.
     - Reset and scan-enable leaves taken only where every pin keeps
       0.5 ns of slack; capture then met with +0.300 ns.
   * - Compare trees among their leaves
     - none: routing stopped
     - A repair buffer had no way into its pins (DRT-0073).
     - Not kept; the trees stay by the emitter.
   * - Repair free on changed release nets
     - -0.63 ns in the third round
     - Buffers on the reset and scan-enable leaves that new registers
       joined moved the recovery of the release's registers on them by
       0.36 ns, and one more repair round left a pin without access.
     - Every release net marked so that repair leaves it alone; loads
       on release nets kept within eight and 0.15 pF, else through a
       buffer; one repair round after routing.

The trials ran from the stage scripts as they stood at each step, so
none of them is rebuilt by a committed target; their logs are not
kept. The stage as committed is run 052.
