Clock trunk layers
==================

Runs route-4 and route-5 take the netlist of commit 8de70bd (inverse transform split,
kit-cell reset bypass, 95,020 cells at synthesis) through ``make gds`` at 8 threads.
Route-4 uses the flow of that commit and route-5 adds the layer hook of commit 18594bf.
The counts come from ``make rules`` on the final database.

Cause
-----

On route-4 the product-rules counter found 927 trunk shapes below M5 or on M7, on 254
of the 857 trunk nets. They fall into two groups:

.. code-block:: text

   clock_trunk_layers: clknet_leaf_29_clk wire on M7 at 31.424 139.584 to 31.456 149.216
   clock_trunk_layers: _022955_ wire on M2 away from the tree's pins at 198.252 39.726 to 198.756 39.744

The first group (about 740 shapes) lies on the nets from the last buffers of the
``clk`` tree into clock gates and further buffers. These nets reach no flop. The
router keeps a clock net to its clock layers only where the net reaches no register
clock pin, and it counts a clock gate's clock pin as one, so it routed these nets as
leaves on M2 to M7. Their global-route guides already held M7 segments.

The second group lies on the short nets from a clock gate's output to the first
buffer of its own tree, one or two microns apart. These are local to one or two
gcells and took M2 and M3 between the two cells.

An earlier trial on route-2 requested M5 and M6 for the first group with the router's
per-net command and moved 11 of 849 shapes. The command reads its nets as one list
argument, and with the nets given as separate arguments it took only the first.

Fix
---

The global route and routed repair stages list every clock net that feeds a buffer,
an inverter or a clock gate (``flow/clock_trunk.tcl``) and pass the list in one
argument to the router's per-net layer command (the layer hook in ``tools/``). With
that, the trunk nets' guides hold M5 and M6 only, apart from the via stacks and
pin access at their own cells:

.. code-block:: text

   clknet_leaf_29_clk guides before: M1 1 M2 10 M3 17 M4 16 M5 15 M6 22 M7 11
   clknet_leaf_29_clk guides after:  M1 1 M2 10 M3 10 M4 10 M5 32 M6 24

.. list-table::
   :header-rows: 1
   :widths: 14 18 16 14 14 12

   * - Run
     - Trunk shapes off M5 and M6
     - Setup, final (ps)
     - Hold, final (ps)
     - Router markers
     - Other rules
   * - route-4
     - 927
     - +16.7
     - +5.4
     - 0
     - 0 and 0
   * - route-5
     - 0
     - +25.2
     - +5.7
     - 0
     - 0 and 0

The change in setup was not traced to particular paths. Leaf nets into the flops keep the router's signal layers, which the rule allows.
