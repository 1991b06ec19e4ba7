First clock tree and global route
=================================

Run cts-1 takes the placed design of run place-6 (the RTL of commit acdddef) through the clock tree stage, and run groute-1 through
global routing, with the flow scripts of commit 275aec1 except that these two runs
loaded the SS corner alone. Runs groute-2 and groute-3
are trials of the outline on the same netlist, described below, and groute-3 uses
the flow scripts of the commit that adds this record. Runs groute-2 and groute-3 load SS
and FF, and repair hold at both. Timing is by placement estimates after the tree, in mode ``func``, with propagated clocks.

Clock tree
----------

The tree of ``clk`` has 24,390 sinks and 1,596 LVT buffers over 8 to 9 levels, with
latency 308.5 to 330.5 ps and 22.0 ps of skew as built. ``in_clk`` has 1,064 sinks
and 34 buffers, latency 158.4 to 160.1 ps. The trunk nets are held to M5 and M6 by the
routing layer rule of the clock nets that reach no register pin. Timed with OCV, the
registers of ``clk`` see 172 to 347 ps of latency, since the clock gates are reached
about 150 ps before the last register.

Setup was repaired with ``scan_en`` held at 0, as sign-off holds it in mode ``func``.
A first try that left ``scan_en`` free for both repairs stopped at -613 ps on the
``scan_en`` to scan-enable paths, whose 40% input budget has no meaning in that mode.
Hold was repaired with ``scan_en`` free, so that the shift paths got it
too.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - place-6
     - cts-1
   * - WNS (ps)
     - -122.2
     - +12.1
   * - TNS (ps)
     - -49,558
     - 0
   * - Hold WNS at SS (ps)
     - not run
     - +5.1
   * - Hold buffers added
     - none
     - 4,700
   * - Utilization, core less keep-out
     - 56.5%
     - 59%

Global route
------------

Global routing does not converge. After 50 rounds the vertical layers are full and
the router reports 56% of the die above what detailed routing can fill:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              974465        560606           57.53%             5 /  0 / 6579
   M3             1598005       1413010           88.42%             0 /  8 / 117804
   M4             1187325        790208           66.55%             4 /  0 / 6875
   M5             1405738       1214777           86.42%             0 /  6 / 111493
   M6              944031        628105           66.53%             4 /  0 / 16635
   M7              750166        679140           90.53%             0 /  5 / 89940
   [WARNING GRT-9012] 56% of the die asks for more than detailed routing can fill,
   up to 179% near (200.6, 85.5) um.

The overflow is vertical (M3, M5, M7) and lies mostly in the strip east of the level
SRAM and the forward transpose SRAM, between x = 200 um and the east edge and from
y = 55 to 130 um. About 13,000 cells placed there belong to the forward transform's
engine, coefficient tables and gather banks, with the requantizer and output
packing. The two SRAMs stand at x = 187 to 204 um and block M1 to M4, so the forward
transform is held in a strip 52 um wide against the east edge, and its nets to the
rest of the design cross over the SRAMs on M5 to M7 alone. M7 has a quarter of its
tracks reserved. The horizontal layers are about two thirds full.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Run
     - Change
     - Global route
   * - groute-1
     - none, aspect ratio 1.2, die 255.9 x 213.3 um
     - 56% of the die over, peak 179%, 15,362 gcell edges short
   * - groute-2
     - aspect ratio 1.4, die 276.6 x 197.6 um
     - 54% of the die over, peak 155%, 5,968 gcell edges short
   * - groute-3
     - aspect ratio 1.4, and the forward transpose and level SRAMs moved to the
       east edge (north-east and south-east corners, R0)
     - 50% of the die over, peak 153%, 717 gcell edges short; setup +18.1 ps and
       hold +5.1 ps after the tree

Diagnosis and next steps
------------------------

The netlist is 2.4 times the planned cell count, and the outline follows it at 52%
utilization, so the wiring per unit of area is set by the logic. The forward and
inverse transforms are the densest part: 64 multiplier taps each, fed by 32 operands
of 16 bits from two banks of 32 transpose words. The flow now takes the outline of groute-3, whose
aspect ratio of 1.4 moves demand from the full vertical layers to the horizontal
ones, and whose SRAMs at the east edge no longer stand in front of the forward
transform. The remaining overflow is to be removed by the reduced netlist
(transform engines, predictor and stream units). Detailed
routing waits until global routing ends without overflow.

Two faults wait for detailed routing. A trial detailed route of the clock nets
alone on a copy of the cts-1 database stopped with DRT-0073, because 421 SRAM pins
lie off the M4 tracks, so the macros must be placed with their pins on track. In the
same trial, with the clock layer rule set, most trunk wire came out on M2 to M4
(the product-rules counter found 6,003 shapes on 362 of 614 trunk nets), so the rule
must be checked on the real route and, if it holds there too, given to the router
per net.

Not run: detailed routing, fill, GDS and the sign-off run on a routed design.
