=============================
Periclase-TRQ integration
=============================

Periclase-TRQ (cell ``trq``) is a hardened ASAP7 block with eight SRAM macros inside
it. It runs its core at 1.0 GHz on ``clk`` and takes its input stream on the entropy
decoder's 800 MHz ``in_clk``. The chip top receives the views listed under Views,
places the block as one macro, feeds its power grid on M9 and routes over it on M7
tracks that the block leaves free. The ports and the record formats are defined in
the Periclase-TRQ interface, and the design in the Periclase-TRQ specification.

Figures below come from sign-off run signoff-8 (the layout of run route-10) unless a
row names another run. Signoff-9, the run of release 1.0, rebuilt the same layout and
gave the same figures. Release 1.1 changes the block by an ECO on that layout, and
the section Release 1.1 gives what differs. Figures that rest on the SRAMs'
typical-only timing view are estimates.

Outline and pins
================

The block is a rectangle of 260.496 µm x 186.300 µm (48,530.4 µm²) with its origin at
the south-west corner. Its core starts 1.08 µm inside every edge. The views and the checks below
are for the block placed R0. In another orientation the chip must check again that
the pins lie on its tracks and that the reserved M7 tracks fall on its own.

Signal pins are 0.024 µm wide on the track pitch of their layer and reach 0.084 µm
into the block. Positions are the pin centres, measured from the block's south-west
corner along the edge.

.. list-table::
   :header-rows: 1
   :widths: 10 8 42 40

   * - Edge
     - Layer
     - Ports
     - Position (µm)
   * - west
     - M4
     - ``in_clk``
     - y = 79.308
   * - west
     - M4
     - ``in_data[127:0]``, ``in_first``, ``in_last``, ``in_ready``, ``in_rst_n``,
       ``in_valid``
     - y = 79.404 to 92.076, on a 0.096 µm pitch
   * - east
     - M4
     - ``out_data[127:0]``, ``out_valid``, ``out_ready``, ``out_last``,
       ``out_first``
     - y = 38.508 to 52.716
   * - south
     - M5
     - ``clk``
     - x = 135.180
   * - south
     - M5
     - ``rst_n``, ``test_mode``, ``scan_en``
     - x = 131.436 to 131.724
   * - south
     - M5
     - ``scan_out[15:0]``
     - x = 113.964 to 116.940
   * - south
     - M5
     - ``scan_in[0]``, ``scan_in[10]``
     - x = 38.412 and 38.508
   * - south
     - M5
     - ``scan_in[15:11]``, ``scan_in[9:1]``
     - x = 256.716 to 259.308
   * - inside
     - M9
     - ``VDD`` (22 straps), ``VSS`` (19 straps)
     - vertical, 1.6 µm wide, y = 1.07 to 185.23

The exact shapes are in the abstract. The pins of the input stream are centred on
the input FIFO, and those of the output stream on the output packing, so the chip
should bring each stream to its edge as a bus without crossing it over the block.

Keep-out
========

A square of 37.26 µm (a fifth of the block's height) at the block's south-west
corner is kept for the chip's process monitor. The block has no rows, cells or
signal wires there on M1 to M7, and the abstract has no obstruction there on those
layers. The chip may place its monitor in the square and route to it on M1 to M7
from the west and south edges. The block's M8 and M9 power grid crosses the square
as drawn in the abstract (the M9 straps and the M8 via-stack pads under them), so
the chip must keep its own shapes on M8 and M9 clear of those.

Reserved M7 tracks
==================

M7 is vertical, with tracks at x = 0.016 µm + k x 0.064 µm from the block's west
edge. Every fourth track, at x = 0.016 µm + k x 0.256 µm, is kept for chip routing
across the block. The block's own M7 wires use only the other three tracks of each
group of four, and its abstract obstructs M7 in strips between the reserved tracks,
leaving each reserved track free by half a wire width and one spacing (0.048 µm) on
either side. The block must be placed with its x origin a multiple of 0.256 µm from the chip's
first M7 track less 0.016 µm, so that its tracks fall on the chip's and its reserved
tracks on the chip's reserved ones. Below M7 the
abstract closes M1 to M6 over the whole block, keep-out aside, and leaves openings
only in front of the pins.

Power
=====

VDD and VSS are pins on M9 only. The block's grid has vertical M9 straps of 1.6 µm
on a pitch of 20.48 µm, in VDD and VSS pairs centred between reserved M7 tracks,
with a further VDD and VSS pair over each SRAM. They run the full height of the core
(y = 1.07 µm to 185.23 µm), 22 of VDD and 19 of VSS, and every one is a pin. The
chip's M9 or bump layer must connect to every strap. The cell rails on M1 and M2
reach M9 through via stacks, and the SRAM supply stripes on M4 reach it through M8.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (TT, 0.7 V)
     - Power
     - Current per rail
   * - workload, mixed content at 0.96 samples per cycle (signoff-8)
     - 67.7 mW
     - 96.7 mA
   * - of which SRAMs (Liberty plus the specification's 3 mW and 2 mW per macro)
     - 42.7 mW
     - 61.0 mA
   * - of which clock tree
     - 6.6 mW
     - 9.4 mA
   * - peak, estimate
     - about 112 mW
     - about 160 mA

The peak figure was not simulated. It scales every part of the workload's power but
the clock tree, leakage and the fixed SRAM figures by 2 / 0.96, the ratio of the peak
rate to the workload's rate, and is meant for sizing the chip's grid, not as a
sign-off figure.

Static IR drop
==============

Static drop adds up through the levels of a hierarchy, so the 3% per rail of the
specification is shared between the block and the chip. Sign-off measured the
block's own drop at the workload's power with ideal supplies on its M9 pins.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Rail
     - Block's own drop (signoff-8)
     - Limit
     - Left for the chip's grid, to the block's M9 pins
   * - VDD
     - 1.19% (8.3 mV, at ``u_fwd.u_tpose_ram``)
     - 3% (21 mV)
     - 1.81% (12.7 mV)
   * - VSS
     - 1.16% (8.1 mV)
     - 3% (21 mV)
     - 1.84% (12.9 mV)

Resets
======

``rst_n`` resets the core and ``in_rst_n`` the input side. Both are active low and
may be asserted and released at any time, asynchronously to both clocks, and in
either order. Each must stay low for at least 10 ns, and both clocks must run while
either is low. After power-up ``rst_n`` must be asserted before the first record.
``in_ready`` falls within gate delays of either assertion and rises within 10 ns of
the later release. The chip's reset controller needs no sequencing between the two.
What each reset alone does to the streams is defined in the Periclase-TRQ interface,
section Clocks and resets.

Port budgets
============

In the block's own constraints the budgets count from the mean clock arrival at its
port registers. The SDC views count them from the clock at the block's pins, since
the Liberty models' arcs already hold the insertion delay. Every input is driven by the chip, and every
output loads the chip with 5 fF in the block's constraints. Every output but
``in_ready`` comes straight from a flop.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - Ports
     - Clock
     - Edge
     - Budget outside the block, mode ``func``
   * - ``in_data``, ``in_valid``, ``in_first``, ``in_last``
     - ``in_clk``
     - west
     - input delay 500 ps
   * - ``in_ready``
     - ``in_clk``
     - west
     - output delay 550 ps
   * - ``out_data``, ``out_valid``, ``out_first``, ``out_last``
     - ``clk``
     - east
     - output delay 450 ps
   * - ``out_ready``
     - ``clk``
     - east
     - input delay 400 ps
   * - ``rst_n``, ``in_rst_n``
     - none
     - south, west
     - 400 ps and 500 ps, and at most 1 ns to the reset synchronizers
   * - ``test_mode``, ``scan_en``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - south
     - 40% of the period (400 ps in ``func``, 4 ns in ``shift``)
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``in_clk``
     - south
     - 40% of the period (500 ps in ``func``, 4 ns in ``shift``)

The SDC views (``trq_func.sdc``, ``trq_shift.sdc``) are the block's own constraints
with these budgets. Each minimum delay is 0, so the hold check at a port assumes the
chip's path is at least as early as the clock at the port registers.

Scan
====

Every flop is a scan flop but the eight flops of the four reset synchronizers, which
``test_mode`` bypasses. Mode ``shift`` holds ``scan_en`` and ``test_mode`` at 1 and
runs both clocks at 100 MHz. Clock gates pass the clock while ``scan_en`` is 1.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Chains
     - Clock
     - Length
   * - ``scan_in[14:0]`` to ``scan_out[14:0]``
     - ``clk``
     - 15 chains of 1,520 or 1,521 flops (22,802 in all)
   * - ``scan_in[15]`` to ``scan_out[15]``
     - ``in_clk``
     - 532 flops

Each scan flop has only an inverted output, so each flop inverts the shifted bit. The
tester must shift at least 1,521 cycles to load the longest chain. No chain crosses a
clock domain, and both clocks must be pulsed during shift. The chain order follows
the placement, and ``make dft`` shifts a pattern through every chain of the final
netlist.

Clocks
======

``clk`` enters at the south edge and ``in_clk`` at the west edge. Each has its own
tree inside the block, built from the pin, and the two are asynchronous. The chip
should drive each pin from a point of its own tree and balance that point to the
block's insertion delay, so that the block's registers see the chip's clock at the
mean arrival below. The block's own constraints count its port budgets from that
mean arrival, and the Liberty models' arcs include the insertion delay.

``scripts/clock_tree_report.tcl`` (``make clock-report``) measured the trees on the
final layout of run signoff-8, one corner per session. Late arrivals carry the
1.05 derate of the constraints and early arrivals the 0.95 derate. Times are in ps
from the block's clock pin.

.. list-table:: Insertion delay and skew (run signoff-8)
   :header-rows: 1
   :widths: 10 12 8 8 30 10 22

   * - Clock
     - Sinks
     - Count
     - Corner
     - Late min, mean, max
     - Late skew
     - Early mean
   * - ``clk``
     - flops
     - 22,806
     - SS
     - 272.5, 296.8, 312.9
     - 40.4
     - 248.5
   * - ``clk``
     - SRAMs
     - 8
     - SS
     - 288.2, 293.1, 300.7
     - 12.4
     - 248.4
   * - ``in_clk``
     - flops
     - 536
     - SS
     - 196.1, 198.8, 200.4
     - 4.4
     - 164.6
   * - ``clk``
     - flops
     - 22,806
     - FF
     - 164.6, 179.1, 191.7
     - 27.1
     - 152.2
   * - ``clk``
     - SRAMs
     - 8
     - FF
     - 174.7, 178.0, 185.0
     - 10.3
     - 152.6
   * - ``in_clk``
     - flops
     - 536
     - FF
     - 119.5, 121.6, 123.5
     - 4.0
     - 102.7

The latency that the chip balances to is the mean arrival at the port registers,
which sign-off reports as 270 ps (``clk``) and 181 ps (``in_clk``) at SS and 165 ps
and 112 ps at FF. Port registers lie within 9 ps of that mean at SS and 11 ps at FF.

Margins
=======

Sign-off timed both modes at SS, TT and FF on the extracted parasitics of the final
layout, with 30 ps of setup and 8 ps of hold uncertainty, 5% derates on cells and
wires and 10% on the SRAMs, whose views are typical only. This table is the
specification's (section Margins).

.. list-table:: Worst setup and hold slack (run signoff-8)
   :header-rows: 1
   :widths: 8 8 10 32 10 32

   * - Mode
     - Corner
     - Setup
     - Worst setup end
     - Hold
     - Worst hold end
   * - func
     - SS
     - +38.2 ps
     - inverse transform register to register, operand register
       (``u_inv.g_v2_entry``) to adder tree sum (``u_inv.u_engine``)
     - +18.5 ps
     - scan chain shift, QN to SI between two control flops of the inverse
       transpose (``u_inv.u_tpose.extent``)
   * - func
     - TT
     - +210.0 ps
     - input port ``in_rst_n`` to the bypass gate of its reset synchronizer, under
       the 1 ns max-delay bound of the reset ports
     - +10.1 ps
     - scan chain shift, as at SS
   * - func
     - FF
     - +265.4 ps
     - input port ``in_rst_n`` to the reset synchronizer bypass, as at TT
     - +6.1 ps
     - scan chain shift, as at SS
   * - shift
     - SS
     - +337.8 ps
     - input FIFO entry to unpack register (``u_in_fifo.entry`` to
       ``u_unpack.end_y``), under the 1 ns max-delay bound of the FIFO crossing
     - +18.5 ps
     - scan chain shift, as in ``func``
   * - shift
     - TT
     - +531.1 ps
     - input FIFO entry to unpack register, as at SS
     - +10.1 ps
     - scan chain shift, as in ``func``
   * - shift
     - FF
     - +637.7 ps
     - input FIFO entry to unpack register (``u_unpack.end_x``)
     - +6.1 ps
     - scan chain shift, as in ``func``

Only the SS setup slack in ``func`` is a register-to-register path at the clock. At
TT and FF, and in ``shift`` with its 10 ns period, the worst setup ends are paths
under the 1 ns max-delay bounds of the reset ports and the FIFO crossing. The worst
hold end is the same scan chain hop in both modes, because the SI pin is timed
whatever ``scan_en`` holds. Hold at FF is +6.1 ps on top of the 8 ps hold
uncertainty, so the hop has 14.1 ps before the uncertainty is taken.

The hold margin at FF is small. The block has not been timed flat inside a chip, so
the chip should time it flat at FF from the netlist and SPEF views at least once,
with its own clock arrival at the block's pins.

Timing models
=============

The block is timed at the chip by its Liberty models, one for each mode at SS and
FF (``trq_func_ss.lib``, ``trq_func_ff.lib``, ``trq_shift_ss.lib``,
``trq_shift_ff.lib``). Each was written from the final netlist with its extracted
parasitics, in a session that loaded only its own corner and mode, from the block's
constraints without the port driving cell, so that no driver of the block's is
counted into the arcs. The arcs count from the block's clock pins and include the
clock trees inside the block. The chip supplies its own drivers and loads, and
reads the SDC view of the same mode for the port budgets. Mode ``shift`` has its own
pair because its case analysis differs (``scan_en`` and ``test_mode`` at 1), so its
arcs through the scan paths are not those of ``func``.

Setup and hold values contain the block's clock insertion and its 5% OCV, and leave
out clock uncertainty. Clock-to-output arcs contain the insertion delay but no
derate, so the chip must time the block with propagated clocks and apply its own
early and late derates to the block as to any cell. Output tables are indexed by the
total net load, in which the block's own wire on the port appears as the pin's
capacitance (up to about 2 fF).

``make model-check`` compares, for every port class, the models' setup, hold and
clock-to-output arcs with the flow's own timing of the final netlist and SPEF at
the same corner and mode, with the same constraints. The output arcs of the model
are scaled by the constraints' derates before they are compared. Both sides are
compared at five points of the range that the chip presents to the block.

The chip drives every input and loads every output, and the block's constraints
stand for it with ``BUFx2_ASAP7_75t_R`` at every input and 5 fF at every output. The
check takes the chip's own net at a port to add from nothing up to that 5 fF. An
input then sees the output slew of the driving cell, itself driven at 0 ps as in the
constraints, into the pin's capacitance in the model alone (light) or with 5 fF more
(heavy). An output sees nothing beyond its pin (light) or 5 fF (heavy). The clock
pins are driven in the same way into their own capacitance, and the four points pair
a clock level with a data level. The layout is given the same slews and loads.
The fifth point (ideal) is that of release 1.0, 0 ps at every input and 5 fF
at every output. Input pins carry the block's wire to their first cell, up to
16.7 fF (``in_data[101]``, 74 µm to its buffer), so their light slews are already
slow.

.. list-table:: Points of the model check
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Point (clock/data)
     - Clock slew, SS
     - Input slew, SS
     - Clock slew, FF
     - Input slew, FF
     - Output load
     - Setup allowance, SS and FF
   * - ideal/ideal
     - 0 ps
     - 0 ps
     - 0 ps
     - 0 ps
     - 5 fF
     - 0 ps
   * - light/light
     - 19.7 to 23.5 ps
     - 11.1 to 143.8 ps
     - 10.4 to 11.7 ps
     - 5.2 to 62.3 ps
     - 0 fF
     - 7.43 ps, 5.43 ps
   * - light/heavy
     - 19.7 to 23.5 ps
     - 34.9 to 179.1 ps
     - 10.4 to 11.7 ps
     - 17.1 to 77.2 ps
     - 5 fF
     - 7.67 ps, 6.24 ps
   * - heavy/light
     - 43.5 to 58.0 ps
     - 11.1 to 143.8 ps
     - 22.4 to 26.2 ps
     - 5.2 to 62.3 ps
     - 0 fF
     - 7.43 ps, 5.43 ps
   * - heavy/heavy
     - 43.5 to 58.0 ps
     - 34.9 to 179.1 ps
     - 22.4 to 26.2 ps
     - 17.1 to 77.2 ps
     - 5 fF
     - 7.67 ps, 6.24 ps

The models are optimistic for setup at slow input edges. The late delay of an input's
own wire grows with the slew at the port, from ln 2 of the wire's time constant under
a step towards the whole of it, by up to 1 / ln 2 - 1 (0.44) of its delay at 0 ps.
The models' setup tables keep that wire at its delay for a step, and the hold tables
agree with the layout because the early wire delay does not grow. At the tables'
own slews the setup tables fall short of the layout by exactly this growth (0.01 ps
rounding). With the resistance of the ``in_data[101]`` wire taken out of the SPEF, a
model written from it agrees with the layout at every slew. Within the range the
shortfall reaches 7.9 ps at SS and 6.2 ps at FF (``in_data[101]`` and
``in_data[14]``). At the slowest edges that the models accept, the wire's growth alone
comes to 7.8 ps at SS and 8.2 ps at FF (``in_data[101]``). Within the range the chip
must therefore keep at least 8 ps of setup slack on every path into the block's
inputs (``in_data``, ``in_valid``, ``in_first``, ``in_last``, ``out_ready``,
``scan_in``). With slower input edges it must time the block flat from ``trq.v`` and
``trq.spef``, which have no shortfall. The check
measures the growth at each point in the layout, port by port, and allows a setup arc
that much below the layout. Every other difference, and every setup difference beyond
that allowance, must lie within the tolerance.

The tolerance is 2 ps. At the tables' own slews and loads, hold agrees within
0.01 ps and early clock-to-output within 0.11 ps. Between them the tables are read
by linear interpolation, which is coarse where a register's setup or hold time bends
with the slew. Beyond the allowance, setup then differs by up to 1.40 ps
(``in_data[100]`` at SS, between the table's slews of 80 ps and 160 ps), hold by up
to 1.25 ps and early clock-to-output by up to 0.71 ps, all at SS. Late
clock-to-output differs by up to 0.90 ps at SS and 0.51 ps at FF, and is
pessimistic. About 0.8 ps of that remains at the tables' own load points, in the
late arcs only (0.82 ps for ``out_data[108]`` before the derate). It is not the
constraints' derates, since a model written with derates at 1.0 is the same and the
layout scales by exactly 1.05. It is not the port's wire either. It stays with the
port net's resistance taken out (0.79 ps) and on ``scan_out`` ports whose wire delay
is 0.01 ps. It is unchanged with the clock slew at every register fixed, and falls
to 0.22 ps at most with ideal clocks. With every delay of the path of
``out_data[108]`` fixed by assignment, the
early arc becomes exactly the path's 372.00 ps, while the late arc stays 0.34 ps above
it and still rises with the load at the output buffer's rate. The model writer
therefore computes its late clock-to-output arcs apart from the delays of the timing
graph, in a way of its own that adds up to 0.9 ps. Its term was not traced further.
The tolerance is a quarter of the 8 ps hold uncertainty.

The tables' points beyond the range are not checked (slews above the heavy point,
loads above 5 fF). The reset ports (``rst_n``, ``in_rst_n``) and the clock pins have
no compared arcs, and the test controls are held constant in both modes.

.. list-table:: Largest difference, model against the flow's timing (release 1.0 layout, signoff-9)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Model
     - Inputs
     - Inputs, beyond the setup allowance
     - Outputs
   * - ``trq_func_ss``
     - -7.90 ps (``in_data[101]`` setup, light/heavy)
     - -1.40 ps (``in_data[100]`` setup, light/heavy)
     - 0.90 ps (``scan_out[13]`` clock to output, heavy/light)
   * - ``trq_func_ff``
     - -6.24 ps (``in_data[14]`` setup, light/heavy)
     - -0.59 ps (``in_data[100]`` setup, light/heavy)
     - 0.51 ps (``scan_out[13]`` clock to output, heavy/light)
   * - ``trq_shift_ss``
     - -7.90 ps
     - -1.40 ps
     - 0.90 ps
   * - ``trq_shift_ff``
     - -6.24 ps
     - -0.59 ps
     - 0.51 ps

Each spoiled model fails the check: one with the setup tables of ``in_valid``
lengthened by 20% (44.6 ps over), one without the hold arcs of ``out_ready``, and one
with the setup tables of ``in_last`` 10 ps shorter in their row at a 20 ps clock
edge. The last fails only at the light clock points (8.7 ps under), and the check of
release 1.0 passed it.

Views
=====

``make handoff`` gathers the views in ``build/handoff/`` with a manifest that gives
each file's SHA-256 checksum and size, the commit and the run it was built from. The
text views are also committed under ``views/``, written by the flow and marked as
generated, and sign-off holds them equal to the rebuilt ones.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``trq.gds``
     - the final layout as streamed for sign-off, with the SRAMs as black boxes of
       their LEF
   * - ``trq.lef``
     - the abstract, with pins on their layers and obstructions from the layout
   * - ``trq_func_ss.lib``, ``trq_func_ff.lib``
     - timing models of mode ``func``
   * - ``trq_shift_ss.lib``, ``trq_shift_ff.lib``
     - timing models of mode ``shift``
   * - ``trq.v``
     - the final netlist, scan chains included
   * - ``trq.spef``
     - parasitics of the final layout. ASAP7 has one extraction rule set, so one
       file serves both corners.
   * - ``trq_func.sdc``, ``trq_shift.sdc``
     - the block's constraints of each mode with its port budgets
   * - ``count_rules.tcl``
     - the product-rules script (see Product rules in the chip)
   * - ``integration.rst``
     - this document

The abstract obstructs M1 to M6 over the die, the keep-out and pin openings aside,
and M7 in strips that leave every reserved track free. M8 and M9 carry the grid's
shapes as drawn, and every M9 strap is a pin. ``make abstract-check`` holds every
block shape on M1 to M7 inside the abstract's obstructions and pins, and checks
that no obstruction lies on a reserved track or in the keep-out. The obstructions
carry a design-rule width equal to the layer's minimum, so the chip's router spaces
its wires from them as from minimum-width metal.

Product rules in the chip
=========================

The block leaves every fourth M7 track to the chip. These reserved tracks are at
x = 0.016 µm + k x 0.256 µm from the block's west edge when it is placed R0. Its
clock trunks use M5 and M6 only, and its flops, clock gates and cells with five or
more signal pins have one site of padding on each side. ``count_rules.tcl`` counts
the violations of each rule on a routed database. It prints one count per rule and
exits with 1 when any count is above zero or when it cannot run.

On the block's own database the script needs only the layout. In a chip,
``RULES_INSTANCE`` names the block. When that name is a macro instance, the script
checks that the block's reserved tracks fall on the chip's, that the abstract leaves
each reserved track free with one spacing on each side, and that no chip M7 wire off
a reserved track meets the abstract's M7. Wires over the keep-out are allowed. The
clock trunk and padding rules cannot be seen through an abstract, so the script
reports them as not counted, and they stand as counted on the block's own database
(0 and 0 in signoff-8).

When the block's cells are flattened into the chip under the name (``u_trq/`` or
``u_trq.``), all three rules are counted on them. The block's region is the box
around its cells and the wires of its internal nets. Inside it, the block's nets and
the supplies must leave the reserved tracks free, and chip nets must keep to them. A
flattened block has no outline to count tracks from, so ``RULES_M7_ORIGIN`` must be
given.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Variable
     - Default
     - Meaning
   * - ``CHECK_DB``
     - none
     - routed database to read
   * - ``CHECK_DEF``, ``CHECK_LEFS``
     - none
     - DEF and its LEF files, technology LEF first, read when ``CHECK_DB`` is not set
   * - ``RULES_INSTANCE``
     - empty, the database is the block
     - the block's macro instance, or the prefix of its flattened cells
   * - ``RULES_M7_ORIGIN``
     - the block's west edge + 0.016 µm, or for a macro its own track from its
       placement; none when flattened
     - the x, in µm in the database's coordinates, of any one reserved M7 track, the
       others following every 0.256 µm
   * - ``RULES_DETAILS``
     - 5
     - violations listed for each rule

For a chip with the block placed as ``u_trq`` and its reserved tracks at
x = 0.144 µm + k x 0.256 µm::

   CHECK_DEF=chip.def CHECK_LEFS="asap7_tech_1x_201209.lef trq.lef" \
     RULES_INSTANCE=u_trq RULES_M7_ORIGIN=0.144 \
     openroad -exit count_rules.tcl

The script's built-in rule values are the kit's, so it needs no settings file of
this project. Its spoiled cases (``make rules-cases``) build chips from the block's
own layout, flattened and as a macro, and each fails as it must. It has not been run
on a chip routed by a chip flow.

Note for the chip top
=====================

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - Figure
     - Measured
     - Limit
     - Run
   * - SLVT share (``make vt-mix``)
     - 19.3% of cells, the rest LVT
     - at most 32%
     - signoff-8
   * - static IR drop, block alone
     - VDD 1.19%, VSS 1.16%
     - 3% per rail, shared with the chip
     - signoff-8
   * - 4x4 luma chain latency
     - 45 cycles
     - at most 48
     - signoff-8, bench ``test=small``
   * - power, workload at TT
     - 67.7 mW
     -
     - signoff-8

Release 1.1
===========

Release 1.1 adds the configuration field ``low_rounding`` (bit [25] of the
configuration record), which selects the requantizer's rounding offset, 171 at 0 as
in release 1.0 or 85 at 1 (Periclase-TRQ interface, configuration record). Release
1.0 ignored bit [25], so a stream that leaves that bit at 0 gives exactly the output
of release 1.0, while a decoder that leaves other values in the ignored bits now
changes the output. The field is cleared by ``rst_n`` and kept through ``in_rst_n``
alone, like the QP deltas. The pins, outline, keep-out, reserved tracks, power grid
and port budgets are those of release 1.0, and no start cell moved.

The change is an ECO on the final layout of release 1.0 (run signoff-11). It added
11 scan flops, 145 gates and 14 hold buffers, removed 62 gates and rerouted 401 nets.
At commit 9a90931, ``make eco-handoff`` gathers the views of the ECO layout under the
names of the section Views, with a manifest that names release 1.1, and the text
views are committed there under ``views_1_1/``. The abstract and the SDC views are
the same as those of release 1.0.

.. list-table:: Release 1.1 figures (run signoff-11 and the ECO's own checks)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Release 1.0
   * - scan chains on ``clk``
     - 1,520 to 1,525 flops (22,813)
     - 1,520 or 1,521 flops (22,802)
   * - scan chain on ``in_clk``
     - 532 flops
     - 532 flops
   * - setup, func at SS
     - +38.2 ps
     - +38.2 ps
   * - hold, func and shift at FF
     - +6.1 ps, the same scan hop
     - +6.1 ps
   * - static IR drop, VDD and VSS
     - 1.19%, 1.15%
     - 1.19%, 1.16%
   * - power, workload at TT
     - 67.4 mW
     - 67.7 mW
   * - placed cells, SLVT share
     - 110,550, 19.28%
     - 110,442, 19.29%
   * - clock tree, ``clk`` flops at SS, late
     - 272.6 to 312.9 ps (mean 296.8 ps)
     - as in the section Clocks

The chains of ``clk`` are 1,520 flops long but chain 2 (1,521), chain 3 (1,522),
chain 4 (1,525), chain 5 (1,524) and chain 11 (1,521), so the tester must shift at
least 1,525 cycles. A chain of odd length inverts the shifted bit, which now holds
for chains 2, 4 and 11. The timing models of the ECO layout pass the model check
with the figures of release 1.0 at every point. The power differs because the
workload now draws the field at random, not because of the layout.

Release 1.1 is not signed off. Sign-off's equivalence check leaves 80 registers of
the forward transform's product sums undecided against the resynthesized netlist, so
signoff-11 ends in SIGNOFF OPEN. The ECO's own equivalence run proves the ECO netlist
equal to the resynthesized netlist and to the patched RTL, and every other check
passed.

Not checked
===========

- DRC ran on the sample of windows that the sign-off command draws (103 of the die's
  513 windows in signoff-8), not on the whole die.
- ASAP7 has no LVS deck. Sign-off traced the GDS's metal and vias to the cells' pins,
  and extracted no devices. The SRAMs are black boxes with their LEF pins.
- The SRAMs have a typical timing view only, used at every corner under a 10%
  derate, and their power comes from the same view. Every timing, power and drop
  figure that involves them is an estimate.
- ASAP7 has no antenna rules, so no antenna check applies.
- Current density (electromigration) was not judged.
- The peak current is an estimate, not a simulation.
- The block has not been timed flat inside a chip, and the rules script has not run
  on a chip routed by a chip flow.
