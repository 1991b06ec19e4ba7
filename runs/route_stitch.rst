Scan chain order and the first routed design
============================================

Runs groute-4, route-trial, groute-5 and route-1 take the netlist of commit 8abcb7c
(109,374 cells at synthesis, 24,514 registers) through the layout flow. Run groute-4
uses the flow of commit e888284, run route-1 the flow of commit 7732cf8. Timing is in
mode ``func`` at SS for setup and SS and FF for hold, with propagated clocks.

Global route before the fix
---------------------------

Run groute-4 had the outline of groute-3 and the SRAM origins on the M4 and M5 track
grid. Global routing still failed, with 41 gcell edges short of tracks and half of the
die above what detailed routing can fill:

.. code-block:: text

   [WARNING GRT-9012] 49% of the die asks for more than detailed routing can fill,
   up to 142% near (231.4, 87.8) um.
   [WARNING GRT-1285] 13216 nets must cross the edge of the area from (0.0, 0.0) to
   (268.5, 80.9) um, but at these settings the router counts 11429 tracks across it

Lower layer adjustments made it worse (0.15 on every layer gave 72 edges short, 0.1
on M5 and M7 gave 86). A trial detailed route on that global route
(route-trial, 8 threads) still had 283,334 markers after its second pass, 104,000 of
them M7 shorts, and was stopped as not converging.

Diagnosis
---------

A global route of the global placement alone (before scan stitching) used 24% of the
tracks with no area above 100%, and routed 1,144,000 um of wire. The same netlist after
stitching and detailed placement used 70%, with 3,106,000 um. The half-perimeter wire
length shows where it came from:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Database
     - HPWL (um)
     - Nets over 100 um
     - Nets over 1,000 um
   * - global placement
     - 824,955
     - 18,423
     - 499
   * - scan stitch
     - 1,985,430
     - 30,764
     - 4,518

The stitch script meant to walk the flops in horizontal bands of 10.8 um, west to
east and back. Its two sorts were nested the wrong way round, so the order was by x
alone, across every band, and nearly every one of the 24,514 chain hops ran up or
down the die. The fix sorts by position along the band first and by band last.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - groute-4
     - route-1
   * - Gcell edges short of tracks after global route
     - 41
     - 0 (59 over the adjusted capacity, all with free tracks)
   * - Wire after detailed route (um)
     - not routed
     - 1,021,874
   * - Router markers
     - 283,334 (stopped)
     - 0
   * - Antenna violations
     - not run
     - 0
   * - Setup WNS (ps), extracted
     - +16.5 (clock tree estimate)
     - +18.3
   * - Hold WNS (ps), SS and FF, extracted
     - +6 (clock tree estimate)
     - +6.6
   * - Hold buffers, tree stage, global route and repair after routing
     - about 4,700
     - 9,270, 2,305 and 2,196

The first detailed route left one marker, an M4 spacing fault between the
back-to-back line SRAMs ``u_line_y1`` and ``u_line_cb``, whose obstructions stood
0.032 um apart. The pairs now stand a halo (1.08 um) apart. Hold after routing missed
by up to 43.8 ps on extracted wires, mostly on scan hops, so a repair stage on the
routed database (``10_route_eco``) now fixes hold and setup on extracted parasitics
and routes the changed nets again.

The short chain hops cost hold buffers: the tree stage now inserts 9,270 where it
inserted about 4,700 before, since each scan input is fed straight from the flop
beside it. They are placed cells, not counted at synthesis, but they add to the
routing and to the 59% utilization after the tree.

Not run in this record: the sign-off command on route-1 is recorded in the table of
runs with its own excerpt.
