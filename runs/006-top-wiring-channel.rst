Run 006: top global route and the wiring channel
================================================

The first global route of the top failed:

::

   [WARNING GRT-9012] 6% of the die asks for more than detailed routing can fill, up to 232% near (1713.6, 1771.2) um.
   [WARNING GRT-1285] 1377 nets must cross the edge of the area from (1634.4, 21.6) to (4118.4, 1920.2) um,
     but at these settings the router counts 1071 tracks across it, so the route can't finish.
   [ERROR GRT-0116] Global routing finished with congestion.

The three line-delay macros fill 191 um of the 276 um band, and only
Metal5 runs east-west over them, so where they stand the band's logic
has a strip of 77 um for every east-west wire. The worst places were
over macro 0, where the detector's first unit sits. Lighter layer
adjustments did not help enough:

.. list-table::
   :header-rows: 1

   * - Setting
     - Overflow (tracks)
     - Die above 100%
   * - No channel, adjustments 0.3, 0.15, 0.15, 0.1, 0.1
     - 18,802
     - 5.5%
   * - No channel, adjustments 0.1, 0.05, 0.05, 0.05, 0.05
     - 9,796
     - 5.5%
   * - 80 um channel, adjustments 0.3, 0.15, 0.15, 0.1, 0.1
     - 123, all on free tracks
     - 1.1%
   * - 98 um channel, same adjustments
     - 1, on free tracks
     - 1.8%

The top die now has a wiring channel of 24 rows (90.7 um) between the
core and its north edge. It holds no rows, so the band's utilization
and the partitions are unchanged, and the output pins sit on its edge.
The die grows from 1920.24 um to 2010.96 um high (11.06 to 11.58 mm2).
The top's layer adjustments are the lighter ones above, since the
band's wires need most of Metal3.

With the channel the final global route leaves 30 gcell edges 33
tracks over the adjusted capacity, all on free tracks, and detailed
routing ends with no marker.
