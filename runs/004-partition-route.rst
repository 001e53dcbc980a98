Run 004: partition routing
==========================

The partition was routed for the first time, with signals on Metal2 to
Metal5. Global routing gives Metal2 0.65 and Metal3 0.5 of their
capacity away and the upper layers 0.15, so that wires spread upward.
It ended without overflow beyond the adjusted capacity that free tracks
could not take:

::

   [INFO GRT-9010] 18 gcell edges exceed the adjusted capacity by 19 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (576.0, 1108.8) (604.8, 1137.6) um: 94% of what detailed routing can fill

Fillers (plain, no decap) go in before detailed routing. The router
cured 103 antenna violations with metal bridges. Setup and hold are
repaired on extracted wires after the route.

The router's own closing check reports 1,581 Metal5 spacing markers,
all on VDD and VSS, one at every crossing of a TopMetal1 strap and a
Metal5 strap (51 by 31), for example:

::

   violation type: Metal Spacing
           srcs: net:VSS
           bbox = (210.9550, 4.0900) - (212.8850, 4.2700) on Layer Metal5

They are in the power grid before any signal is routed: the same check
on the clock tree stage's database, with no routing, finds them too.
Sign-off's routing check counts none of them (router_violations = 0),
and the kit's DRC deck was not run on this layout, so whether they are
real is open. No signal net has a marker. With the power grid as revised
since, the same check counts none (run 009).

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, extracted, nominal RC)
     - Clock tree stage
     - Global route
     - Final
   * - Setup WNS
     - +0.371 ns
     - +0.457 ns
     - +0.426 ns
   * - Hold WNS, fast
     - +0.103 ns
     - +0.102 ns
     - +0.135 ns
   * - Router markers, signal nets
     -
     -
     - 0

The run took about a minute from floorplan to GDS on eight threads.
