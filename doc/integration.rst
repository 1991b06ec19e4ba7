=============================
Periclase-TRQ integration
=============================

Periclase-TRQ (cell ``trq``) is a hardened ASAP7 block with eight SRAM macros inside
it. It runs its core at 1.2 GHz on ``clk`` (an 833 ps period) and takes its input
stream on the entropy decoder's 800 MHz ``in_clk``. The chip top receives the views
listed under Views, places the block as one macro, feeds its power grid on M9 and
routes over it on M7 tracks that the block leaves free. The ports and the record
formats are defined in the Periclase-TRQ interface, and the design in the
Periclase-TRQ specification.

This document describes release 3.2, which mends three defects of release 3.1, the
corrected hand-off of the 1.2 GHz grade. Its rates, outline, keep-out, pins, power
pins, reserved M7 tracks, abstract and SDC views are those of release 3.1, so it is a
drop-in at the pins for releases 3.1, 3.0, 2.0 and 1.1. Its SDC views are plain SDC,
its timing models are raised to the layout wherever the model writer was optimistic,
its GDS is written without dates, and the synchronizers' MTBF is given (section
Synchronizers). The workload power at TT is 57.98 mW, 48.3 pJ a cycle (signoff-20),
against 47.15 mW, 47.2 pJ a cycle, for release 2.0 at 1.0 GHz (power-2 and
signoff-13). The section Releases says how the releases differ and how to tell them
apart.

The RTL of release 3.2 (commit 1d3c9b8) differs from release 3.1's in the three mends
given under Releases. The flow of release 3.1 took it to a new layout, run grade-6 at
8 threads, and figures from its flow reports are quoted under its name. Run signoff-20
is the whole sign-off of that layout, ``make signoff`` in a working checkout at commit
21689b9, which ended in SIGNOFF PASS with every project check passing. It gives the
margins, power, static IR drop, clock trees, scan chains, model check and the other
sign-off figures. Each measured figure names its run, and a figure that was not read
again on this layout is marked with its own run. Figures that rest on the SRAMs'
typical-only views are estimates.

Outline and pins
================

The block is a rectangle of 260.496 µm x 186.300 µm (48,530.4 µm²) with its origin at
the south-west corner. Its core starts 1.08 µm inside every edge. The views and the checks below
are for the block placed R0. In another orientation the chip must check again that
the pins lie on its tracks and that the reserved M7 tracks fall on its own.

Signal pins are 0.024 µm wide on the track pitch of their layer and reach 0.084 µm
into the block. Positions are the pin centres, measured from the block's south-west
corner along the edge.

.. list-table:: Pins (run grade-6)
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

The floorplan places every signal pin from a frame written from release 1.1's
abstract, which is kept as ``views/trq_release_1_1.lef``. ``make dropin`` compares
the new abstract with it: the outline, every pin with its order, direction, layers
and shapes, the power pins, the keep-out, and the obstructions of M1 to M3 and M6 to
M8, which hold the reserved M7 tracks. In signoff-20 the abstract of the grade-6
layout passes with no difference (304 pins, keep-out 37.26 µm). ``make dropin-cases`` moves the ``out_valid`` pin
in a copy, and the comparison fails on it as it must (signoff-20).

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
(y = 1.07 µm to 185.23 µm), 22 of VDD and 19 of VSS (grade-6), and every one is a pin. The
chip's M9 or bump layer must connect to every strap. The cell rails on M1 and M2
reach M9 through via stacks, and the SRAM supply stripes on M4 reach it through M8.

The workload is the testbench's mixed content at 0.956 samples per cycle (signoff-20), run on the
final netlist with extracted parasitics at TT and ``clk`` at 833 ps. The current per
rail is the power over 0.7 V. Sign-off adds the specification's macro powers, 3 mW
for each 256x128 macro and 2 mW for each 256x64 macro at 1.0 GHz, scaled to 3.6 mW
and 2.4 mW at 1.2 GHz (24 mW in all), to the Liberty power of the macros, whatever
their activity, so the SRAM figures below contain that fixed part.

.. list-table:: Power and current (run signoff-20)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (TT, 0.7 V)
     - Power
     - Current per rail
   * - workload
     - 57.98 mW (48.3 pJ a cycle)
     - 82.8 mA
   * - of which SRAMs (Liberty 5.84 mW plus the fixed 24 mW)
     - 29.84 mW
     - 42.6 mA
   * - of which clock tree (clock buffers and clock gates)
     - 7.55 mW
     - 10.8 mA

The workload power is below the goal of 60.0 mW (50 pJ a cycle). The split by class
is ``make power-breakdown`` on the power run of signoff-20, with the fixed macro
power set to 24 mW. Release 2.0's figures are at 1.0 GHz.

.. list-table:: Workload power by class, mW
   :header-rows: 1
   :widths: 46 27 27

   * - Class
     - Release 2.0 (power-2, 1.0 GHz)
     - Release 3.2 (signoff-20, 1.2 GHz)
   * - macros, Liberty
     - 5.04
     - 5.84
   * - macros, fixed power of the specification
     - 20.00
     - 24.00
   * - flops without a clock gate
     - 4.38 (3,170)
     - 6.07 (3,721)
   * - flops behind a clock gate
     - 4.54 (20,183)
     - 5.53 (20,722)
   * - clock gates
     - 0.30 (576)
     - 0.39 (626)
   * - clock buffers
     - 5.71
     - 7.16
   * - logic
     - 7.18
     - 8.98
   * - total
     - 47.15
     - 57.98

The macros' clocks are gated by their own enables, so each macro draws its leakage
(0.13 mW) and the clock charge of its accesses, from 0.13 mW for a line SRAM to
1.67 mW for the levels memory (signoff-20).

No peak power was estimated for release 3.0, 3.1 or 3.2. Release 2.0's estimate of
about 70 mW (100 mA) was made at 1.0 GHz from the figures of power-2 and does not
hold at 1.2 GHz, so the chip must size its grid from its own estimate of the block's
peak.

Static IR drop
==============

Static drop adds up through the levels of a hierarchy, so the 3% per rail of the
specification is shared between the block and the chip. Sign-off measured the
block's own drop at the workload's power with ideal supplies on its M9 pins.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Rail
     - Block's own drop (signoff-20)
     - Limit
     - Left for the chip's grid, to the block's M9 pins
   * - VDD
     - 1.30% (9.10 mV, at a ``clk`` leaf buffer, x = 91.4 µm, y = 84.5 µm)
     - 3% (21 mV)
     - 1.70% (11.9 mV)
   * - VSS
     - 1.47% (10.28 mV, at a ``clk`` leaf buffer, x = 51.9 µm, y = 125.8 µm)
     - 3% (21 mV)
     - 1.53% (10.7 mV)

The average drop is 0.902 mV on VDD and 0.968 mV on VSS (signoff-20). Release 2.0 had 1.06% on VDD
and 1.05% on VSS at 1.0 GHz (signoff-13). Both runs include the specification's
fixed macro power at their own clock rate.

Resets
======

``rst_n`` resets the core and ``in_rst_n`` the input side. Both are active low and
may be asserted and released at any time, asynchronously to both clocks, and in
either order. Each must stay low for at least 10 ns, and both clocks must run while
either is low. After power-up ``rst_n`` must be asserted before the first record.
``in_ready`` falls within gate delays of either assertion and rises within 10 ns of
the later release. The chip's reset controller needs no sequencing between the two.
What each reset alone does to the streams is defined in the Periclase-TRQ interface,
section Clocks and resets. In signoff-20 a four-state simulation of the final netlist
(``make dft``) held both resets for 16 ``in_clk`` cycles from an unknown state and
found every control output known and ``out_valid`` at 0 after release.

Port budgets
============

In the block's own constraints the budgets count from the mean clock arrival at its
registers (section Clocks). The SDC views count them from the clock at the block's pins, since
the Liberty models' arcs already hold the insertion delay. Every input is driven by the chip, and every
output loads the chip with 5 fF in the block's constraints. Every output but
``in_ready`` comes straight from a flop.

The budgets are those of release 2.0. On ``clk`` they are now taken from an 833 ps
period, so the block keeps less inside. The time left inside is the period less the
budget and the 30 ps setup uncertainty, counted from the mean clock arrival.

.. list-table::
   :header-rows: 1
   :widths: 28 10 10 30 22

   * - Ports
     - Clock
     - Edge
     - Budget outside the block, mode ``func``
     - Left inside the block
   * - ``in_data``, ``in_valid``, ``in_first``, ``in_last``
     - ``in_clk``
     - west
     - input delay 500 ps
     - 720 ps
   * - ``in_ready``
     - ``in_clk``
     - west
     - output delay 550 ps
     - 670 ps
   * - ``out_data``, ``out_valid``, ``out_first``, ``out_last``
     - ``clk``
     - east
     - output delay 450 ps
     - 353 ps
   * - ``out_ready``
     - ``clk``
     - east
     - input delay 400 ps
     - 403 ps
   * - ``rst_n``, ``in_rst_n``
     - none
     - south, west
     - 400 ps and 500 ps, and at most 833 ps to the reset synchronizers
     - the rest of the 833 ps bound
   * - ``test_mode``, ``scan_en``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - south
     - 400 ps in ``func`` (48% of the period), 4 ns in ``shift`` (40%)
     - 403 ps in ``func``
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``in_clk``
     - south
     - 500 ps in ``func``, 4 ns in ``shift`` (40% of the period)
     - 720 ps in ``func``

``out_ready`` is the tightest port. It drives the load enable of the output register
directly, a gate and a buffered select over 131 flops, and in signoff-20 that path
(``out_ready`` to ``u_pack.buffer_count``) has +19.6 ps of setup slack at SS, against
+10.3 ps at the worst end of the block. The chip must keep ``out_ready`` within its
400 ps budget, because the block has little to spare on that path.

The SDC views (``trq_func.sdc``, ``trq_shift.sdc``) hold the block's own constraints
with these budgets, as plain SDC commands with every port and cell list written out.
They contain no variable, condition, procedure or sourced file, so the chip's tools
read them as they stand. The functional view holds ``scan_en`` and ``test_mode`` at 0
and cuts hold from ``rst_n`` and ``in_rst_n``, and every port budget counts from the
clock at the block's pins. Against release 2.0 they differ in the ``clk`` period of
833 ps and in the 833 ps maximum delay of the reset ports and of the FIFO's
crossings. Each minimum delay is 0, so the hold check at a port assumes the chip's
path is at least as early as the clock at the port registers.

Rates and latency
=================

The block's rates are counted in samples per ``clk`` cycle, and the testbench gives
the same figures as for release 2.0. At 1.2 GHz they give the rates below. A 4K60
4:2:0 stream needs 0.746 Gsamples/s.

.. list-table:: Rates (signoff-20, testbench)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Content
     - Samples per cycle
     - At 1.2 GHz
     - Limit, samples per cycle
   * - mixed content, 4x4 TUs at most a tenth of the luma area (``test=workload``)
     - 0.956
     - 1.147 Gsamples/s
     - at least 0.8
   * - 4x4 TUs only (``test=small``)
     - 0.637
     - 0.764 Gsamples/s
     - at least 0.625
   * - both transforms, independent 32x32 luma and 16x16 chroma TUs
       (``test=xform_rate``)
     - 1.906
     - 2.287 Gsamples/s
     - at least 1.9

On 4x4-only content the rate is set by the loop of dependent 4x4 luma TUs, in which
each TU predicts from the previous one's rebuilt edge. The chain latency of that loop
is 44 cycles in the testbench (signoff-20), against the specification's budget of 45
and the limit of 48, and one cycle less than release 2.0's 45 (signoff-13). Release
2.0 at 1.0 GHz gave 0.637 Gsamples/s on 4x4-only content (signoff-13), short of the stream, which
is why release 3.0 runs ``clk`` at 1.2 GHz.

Scan
====

Every flop is a scan flop but the eight flops of the four reset synchronizers, which
``test_mode`` bypasses. Mode ``shift`` holds ``scan_en`` and ``test_mode`` at 1 and
runs both clocks at 100 MHz. Every clock gate passes the clock while ``scan_en`` is
1, the gates of the SRAM macros included.

.. list-table:: Scan chains (run signoff-20)
   :header-rows: 1
   :widths: 30 20 50

   * - Chains
     - Clock
     - Length
   * - ``scan_in[14:0]`` to ``scan_out[14:0]``
     - ``clk``
     - 1,594 flops, but chains 1, 3, 5, 7, 9, 11 and 13 with 1,593 (23,903 in all)
   * - ``scan_in[15]`` to ``scan_out[15]``
     - ``in_clk``
     - 532 flops

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. Each scan flop has only an
inverted output, so a chain of odd length inverts the shifted bit. This holds for
the seven chains of 1,593 flops (1, 3, 5, 7, 9, 11 and 13), while the eight chains of
1,594 flops and chain 15 return the bit as it was shifted in. The tester must shift
at least 1,594 cycles to load the longest chain. No chain crosses a clock domain, and
both clocks must be pulsed during shift. The chain order follows the placement, so
the chain lengths, their order and the patterns differ from those of release 2.0.

The SRAM macros are clocked at every shift cycle with whatever enable, write enable
and address the chains hold, so their contents are undefined after shift. Their read
data reaches no flop that is shifting.

``make dft`` traces every chain of the final netlist and shifts a pattern through
all of them in the simulator. In signoff-20 its trace reached the ``scan_out`` pin of
every chain with the lengths and inversions above, and the shift passed
(``PASS scan shift: 16 chains, 1722 cycles at 10.0 ns``).

Clocks
======

``clk`` enters at the south edge and ``in_clk`` at the west edge. Each has its own
tree inside the block, built from the pin, and the two are asynchronous. The chip
should drive each pin from a point of its own tree and balance that point to the
block's insertion delay, so that the block's registers see the chip's clock at the
mean arrival below. The block's own constraints count its port budgets from that
mean arrival, and the Liberty models' arcs include the insertion delay.

``scripts/clock_tree_report.tcl`` (``make clock-report``) measured the trees on the
final layout in run signoff-20, one corner per session. Late arrivals carry the 1.05
derate of the constraints and early arrivals the 0.95 derate. Times are in ps from
the block's clock pin. The flops of ``clk`` are the 23,903 scan flops and the four
flops of the two reset synchronizers of that domain, and clock gates are not counted
as sinks.

.. list-table:: Insertion delay and skew (run signoff-20)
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
     - 23,907
     - SS
     - 284.6, 301.3, 321.3
     - 36.7
     - 252.7
   * - ``clk``
     - SRAMs
     - 8
     - SS
     - 300.8, 306.2, 314.3
     - 13.5
     - 257.5
   * - ``in_clk``
     - flops
     - 536
     - SS
     - 198.9, 200.9, 203.9
     - 5.1
     - 166.4
   * - ``clk``
     - flops
     - 23,907
     - FF
     - 172.4, 183.0, 199.5
     - 27.0
     - 155.6
   * - ``clk``
     - SRAMs
     - 8
     - FF
     - 178.4, 187.3, 198.6
     - 20.2
     - 159.4
   * - ``in_clk``
     - flops
     - 536
     - FF
     - 124.8, 126.8, 131.2
     - 6.4
     - 106.2

The latency that the chip balances to is sign-off's mean clock arrival, taken
midway between early and late over the registers of each clock. Signoff-20 reports
it as 274.3 ps (``clk``) and 183.8 ps (``in_clk``) at SS and 168.3 ps and 117.3 ps at
FF. In mode ``func`` the port registers lay within 8.7 ps (``clk``) and 3.7 ps
(``in_clk``) of that mean at SS, and within 9.2 ps and 2.3 ps at FF (signoff-15, not
read again on the layouts of releases 3.1 and 3.2). Release 2.0 had 281 ps and 183 ps
at SS (signoff-13) and release 3.1 had 288.7 ps and 170.7 ps (signoff-17), so a chip
that balanced to either must balance again.

Synchronizers
=============

Every crossing inside the block ends in a two-flop synchronizer, and the chip needs
no constraint or check of its own for them. Their mean time between failures at SS
is given below against the bar of the Periclase-TRQ specification (section
Synchronizers): at most one expected failure in a million chips of eight blocks over
ten years, a chip MTBF of 1.0e7 years. The resolution time t_r is the setup slack of
the path between the two flops on the routed layout, with the constraints'
uncertainty. The cells' τ and T_w were simulated from the kit's extracted netlists
at SS (0.63 V, 100 °C).

.. list-table:: Synchronizer MTBF at SS (make mtbf on run grade-6)
   :header-rows: 1
   :widths: 28 8 20 10 12 11 11

   * - Synchronizer
     - Clock
     - First flop
     - Bits
     - Worst t_r
     - MTBF (years)
     - Bar (years)
   * - ``u_in_fifo.u_wr_gray_sync``
     - ``clk``
     - SDFHx1, τ 12.64 ps, T_w 6.77 ps
     - 3
     - 680.8 ps
     - 8.4e9
     - 2.9e8
   * - ``u_in_fifo.u_rd_gray_sync``
     - ``in_clk``
     - SDFHx1
     - 3
     - 1,104.6 ps
     - 4.3e24
     - 2.9e8
   * - ``u_in_fifo.u_rd_rst_sync``
     - ``in_clk``
     - SDFHx1
     - 1
     - 1,097.9 ps
     - 7.6e31
     - 8.8e8
   * - ``u_core_rst_sync``
     - ``clk``
     - DFFHQNx1, τ 12.40 ps, T_w 5.85 ps
     - 1
     - 661.9 ps
     - 3.5e17
     - 8.8e8
   * - ``u_in_side_rst_sync``
     - ``clk``
     - DFFHQNx2, τ 12.62 ps, T_w 5.32 ps
     - 1
     - 706.8 ps
     - 5.2e18
     - 8.8e8
   * - ``u_wr_core_rst_sync``, ``u_wr_in_rst_sync``
     - ``in_clk``
     - DFFASRHQNx1 (release of ``RESETN``), τ 14.84 ps, T_w 13.66 ps
     - 1 each
     - 1,096.7 ps
     - 3.6e26
     - 8.8e8

The Gray bits change at 1/2, 1/4 and 1/4 of 140.0 million beats a second, the
beat rate of a 4K60 stream of 4x4 TUs, and each reset port is taken to change once a
second. A chip of eight blocks reaches 1.1e9 years. The write pointer into ``clk``,
the tightest, keeps a factor of 29 over its bar, and each picosecond of its t_r is
worth about 8% of MTBF. At TT τ is 7.7 ps to 9.3 ps.

Gated SRAM clocks
=================

The clock of each SRAM macro is gated inside the macro's wrapper by the macro's own
enable (``ce``), so the macro is clocked only in cycles in which it is read or
written. The gate is an ``ICGx1_ASAP7_75t_L`` (``u_gate.u_cell`` in the wrapper, for
example ``u_nbr.u_nbr_ram.u_gate.u_cell``) with its test enable on ``scan_en``, and it
is placed beside the macro's clock pin. The clock tree builder placed a
``BUFx16f_ASAP7_75t_L`` behind each gate to drive the macro's 25 fF clock pin (run
grade-6). The
tree balances each macro clock pin with the flops that launch the macro's inputs and
capture its read data.

.. list-table:: Clock arrival at each SRAM clock pin, ps from ``clk`` (run signoff-20)
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Macro
     - SS late
     - SS early
     - FF late
     - FF early
   * - ``u_nbr.u_line_y0``
     - 304.2
     - 256.3
     - 188.2
     - 160.2
   * - ``u_nbr.u_line_y1``
     - 302.9
     - 255.3
     - 187.1
     - 159.4
   * - ``u_nbr.u_line_cb``
     - 305.5
     - 257.4
     - 189.7
     - 161.4
   * - ``u_nbr.u_line_cr``
     - 314.3
     - 264.0
     - 198.6
     - 168.8
   * - ``u_nbr.u_nbr_ram``
     - 304.1
     - 254.5
     - 182.6
     - 154.7
   * - ``u_unpack.u_level_ram``
     - 309.0
     - 259.4
     - 185.9
     - 158.1
   * - ``u_fwd.u_tpose_ram``
     - 308.6
     - 259.1
     - 188.1
     - 159.9
   * - ``u_inv.u_tpose_ram``
     - 300.8
     - 253.7
     - 178.4
     - 152.4

The gates, and the ten gated register banks, lie inside the block, and the Liberty
models' arcs include them. The chip sees them only in the supply current, which
follows the block's traffic, and in scan, where every gate passes the clock while
``scan_en`` is 1 and the macros' contents are undefined after shift (section Scan).
In signoff-20 the check of the gating on the final netlist (``make gating-netlist``)
counted 140,367 macro clock edges for 140,367 accesses in the workload, with every
gate under its ceiling. The SRAM clock pins lie inside the spread of the flops at
both corners, except the early arrival at FF of ``u_nbr.u_line_cr``, which comes
0.1 ps after that of the latest flop.

Margins
=======

Sign-off timed both modes at SS, TT and FF on the extracted parasitics of the final
layout, with ``clk`` at 833 ps in mode ``func``, 30 ps of setup and 8 ps of hold
uncertainty, 5% derates on cells and wires and 10% on the SRAMs, whose views are
typical only.

.. list-table:: Worst setup and hold slack (run signoff-20)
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
     - +10.3 ps
     - inverse transform register to register, second-pass operand
       (``u_inv.g_v2_entry[4].odd_inverted``) to an adder tree partial sum
       (``u_inv.u_engine``)
     - +21.1 ps
     - scan chain shift, QN to SI from a second-pass operand flop of the inverse
       transform (``u_inv.g_v2_entry[13].odd_inverted``) to a flop of its read
       bank (``u_inv.u_tpose.g_bank[0]``)
   * - func
     - TT
     - +95.6 ps
     - input port ``in_rst_n`` to the asynchronous reset of the write side's reset
       synchronizer (``u_wr_in_rst_sync``), a recovery check under the 833 ps
       max-delay bound of the reset ports
     - +12.2 ps
     - scan chain shift, QN to SI between two coefficient flops of the forward
       transform (``u_fwd.g_table[1].even_coef``)
   * - func
     - FF
     - +139.5 ps
     - input port ``in_rst_n`` to ``u_wr_in_rst_sync``, as at TT
     - +6.6 ps
     - scan chain shift, as at TT
   * - shift
     - SS
     - +187.1 ps
     - input FIFO entry to unpack register (``u_in_fifo.entry`` to
       ``u_unpack.end_y``), under the 833 ps max-delay bound of the FIFO crossing
     - +21.1 ps
     - scan chain shift, as in ``func``
   * - shift
     - TT
     - +374.9 ps
     - input FIFO entry to unpack register, as at SS
     - +12.2 ps
     - scan chain shift, as in ``func``
   * - shift
     - FF
     - +474.1 ps
     - input FIFO entry to unpack register, as at SS
     - +6.6 ps
     - scan chain shift, as in ``func``

Only the SS setup slack in ``func`` is a register-to-register path at the clock. In
signoff-20 its next ends are partial sums of the forward transform (+10.4 ps to
+11.9 ps), the predictor's product sum (``u_pred.s3_sum_n``, +12.2 ps) and other
partial sums of the inverse transform (from +13.0 ps), and ``out_ready`` into
``u_pack.buffer_count`` has +19.6 ps. At TT and FF, and in ``shift`` with its 10 ns
period, the worst setup ends are paths under the 833 ps max-delay bounds of the reset
ports and the FIFO crossing. The worst hold end at FF is the scan chain hop of TT. The
worst write data input of a line SRAM at FF (``u_nbr.u_line_cb``, ``wd_in[16]``) has
+7.5 ps, and its hold time rests on the typical-only view, so that margin is an
estimate. Hold at FF is +6.6 ps on top of the 8 ps hold uncertainty, so the end has
14.6 ps before the uncertainty is taken. Release 2.0 had +30.6 ps of setup at SS and
+6.3 ps of hold at FF at 1.0 GHz (signoff-13).

The hold margin at FF is small. The block has not been timed flat inside a chip, so
the chip should time it flat at FF from the netlist and SPEF views at least once,
with its own clock arrival at the block's pins.

Other clock rates
=================

Release 3.0 was signed off with ``clk`` at 833 ps only, and no other ``clk`` period
was run on its layout. Its margins at 1.0 GHz or any other rate were not measured.
Release 2.0 is the signed-off 1.0 GHz part. ``in_clk`` was timed at 1.25 ns only.

Timing models
=============

The block is timed at the chip by its Liberty models, one for each mode at SS and
FF (``trq_func_ss.lib``, ``trq_func_ff.lib``, ``trq_shift_ss.lib``,
``trq_shift_ff.lib``). Each was written from the final netlist with its extracted
parasitics, in a session that loaded only its own corner and mode, from the block's
constraints without the port driving cell, so that no driver of the block's is
counted into the arcs. The arcs count from the block's clock pins and include the
clock trees inside the block, the gated SRAM clocks among them. The chip supplies its
own drivers and loads, and reads the SDC view of the same mode for the port budgets.
Mode ``shift`` has its own pair because its case analysis differs (``scan_en`` and
``test_mode`` at 1), so its arcs through the scan paths are not those of ``func``.

Setup and hold values contain the block's clock insertion and its 5% OCV, and leave
out clock uncertainty. Clock-to-output arcs contain the insertion delay but no
derate, so the chip must time the block with propagated clocks and apply its own
early and late derates to the block as to any cell. Output tables are indexed by the
total net load, in which the block's own wire on the port appears as the pin's
capacitance (up to about 2 fF).

Each input's setup and hold tables are indexed by the slew at its clock pin, from
0 ps to about 319 ps, and by the slew at the input pin, from 0 ps to the pin's
``max_transition`` (257 ps to 320 ps). Edges at the block's pins must stay within
those ranges, which the chip's transition check reports.

The model writer times each input's own wire as under a step at the port, while the
late delay of that wire grows with the port's slew, from ln 2 of the wire's time
constant under a step towards the whole of it. The flow therefore times every setup
and hold table of the inputs again in the final layout, at each pair of the table's
clock and data slews and at quarters of each clock step and eighths of each data
step between them. An entry that lies below the layout is raised to it, and the four
corners of each table cell are raised by the largest shortfall of the linear reading
inside that cell. The models are then not optimistic anywhere in their tables, and
the chip needs no setup slack for the block's input wires beyond what it times.

.. list-table:: Largest raise of the input tables (flow log of the views, run grade-6)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Ports
     - Setup, SS
     - Setup, FF
     - Hold, SS and FF
   * - ``in_data``
     - 9.71 ps (``in_data[10]``), 1.92 ps of it for interpolation
     - 9.18 ps (``in_data[10]``), 1.22 ps of it for interpolation
     - at most 0.09 ps
   * - ``in_first``, ``in_last``
     - 0.07 ps, 7.03 ps
     - 0.07 ps, 6.91 ps
     - 0.06 ps
   * - ``in_valid``, ``out_ready``, ``scan_in``
     - at most 0.57 ps
     - at most 0.52 ps
     - at most 0.09 ps

Hold tables rose almost wholly by interpolation, because the early delay of the wire
does not grow (at most 0.09 ps, on ``in_data[61]`` at SS, 0.08 ps of it for
interpolation). Func and shift rose alike. In mode ``func`` the arcs of ``rst_n`` and
``in_rst_n`` are left as written, since their paths end at the 833 ps maximum delay
bound. Release 3.0 asked the chip for 8.9 ps of setup slack into every input instead,
and that request is withdrawn.

``make model-check`` compares, for every port class, the models' setup, hold and
clock-to-output arcs with the flow's own timing of the final netlist and SPEF at
the same corner and mode, with the same constraints. The output arcs of the model
are scaled by the constraints' derates before they are compared. Every difference
must lie within 2 ps, a quarter of the 8 ps hold uncertainty, with no allowance.

The chip drives every input and loads every output, and the block's constraints
stand for it with ``BUFx2_ASAP7_75t_R`` at every input and 5 fF at every output. The
check takes the chip's own net at a port to add from nothing up to that 5 fF. An
input then sees the output slew of the driving cell, itself driven at 0 ps as in the
constraints, into the pin's capacitance in the model alone (light) or with 5 fF more
(heavy). An output sees nothing beyond its pin (light) or 5 fF (heavy). The clock
pins are driven in the same way into their own capacitance. The ideal point has 0 ps
at every input and 5 fF at every output, and three more points put every input at
the last data slew of its own setup table (slowest) under an ideal, light or heavy
clock. The layout is given the same slews and loads.

.. list-table:: Points of the model check (run signoff-20)
   :header-rows: 1
   :widths: 18 16 18 16 16 16

   * - Point (clock/data)
     - Clock slew, SS
     - Input slew, SS
     - Clock slew, FF
     - Input slew, FF
     - Output load
   * - ideal/ideal
     - 0 ps
     - 0 ps
     - 0 ps
     - 0 ps
     - 5 fF
   * - light/light
     - 20.0 to 24.4 ps
     - 11.1 to 130.0 ps
     - 10.6 to 12.1 ps
     - 5.2 to 55.8 ps
     - 0 fF
   * - light/heavy
     - 20.0 to 24.4 ps
     - 34.8 to 165.3 ps
     - 10.6 to 12.1 ps
     - 17.1 to 70.6 ps
     - 5 fF
   * - heavy/light
     - 43.8 to 59.0 ps
     - 11.1 to 130.0 ps
     - 22.5 to 26.6 ps
     - 5.2 to 55.8 ps
     - 0 fF
   * - heavy/heavy
     - 43.8 to 59.0 ps
     - 34.8 to 165.3 ps
     - 22.5 to 26.6 ps
     - 17.1 to 70.6 ps
     - 5 fF
   * - ideal, light and heavy/slowest
     - 0 to 59.0 ps
     - 35.3 to 319.9 ps
     - 0 to 26.6 ps
     - 17.5 to 319.9 ps
     - 5 fF

.. list-table:: Largest and lowest difference, model against the flow's timing (run signoff-20)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Model
     - Largest
     - Lowest input arc
     - Outputs
   * - ``trq_func_ss``, ``trq_shift_ss``
     - 1.80 ps (``in_data[73]`` setup, heavy/light)
     - -0.04 ps (``in_data[27]`` setup, light/heavy in ``func``, heavy/heavy in
       ``shift``)
     - 0.99 ps (``in_ready``) to -0.66 ps (``out_data``, ``scan_out``)
   * - ``trq_func_ff``, ``trq_shift_ff``
     - 0.76 ps (``in_data[10]`` setup, light/heavy)
     - -0.03 ps (``in_data[54]`` setup, light/heavy)
     - 0.55 ps (``in_ready``, ``scan_out``) to -0.40 ps (``out_data``)

The raises make setup arcs up to 1.80 ps longer than the layout at SS, which is
pessimistic. Between the measured slews the linear reading of a table can still fall
below the layout by a few hundredths of a picosecond. Late clock-to-output lies above
the layout by up to 0.99 ps at SS, also pessimistic. On the layout of release 1.0
(signoff-9) about 0.8 ps of that remained at the tables' own load points, with the
derates, the port's wire and the clock slews ruled out as its cause. The model
writer computes its late clock-to-output arcs apart from the delays of the timing
graph, and its term was not traced further.

Output loads above 5 fF and edges slower than a pin's ``max_transition`` are not
checked. The reset ports (``rst_n``, ``in_rst_n``) and the clock pins have no
compared arcs, and the test controls are held constant in both modes.

Each spoiled model fails the check: one with the setup tables of ``in_valid``
lengthened by 20%, one without the hold arcs of ``out_ready``, one with the setup
tables of ``in_last`` 10 ps shorter in their row at a 20 ps clock edge, and one with
the setup tables of ``in_valid`` 4 ps shorter at the slowest data slew, which fails
only at the three slowest points (-3.96 ps to -3.98 ps in signoff-20).

Views
=====

``make handoff`` gathers the views in ``build/handoff/`` with a manifest that gives
each file's SHA-256 checksum and size, the release, the commit and the run it was
built from. The text views are also committed under ``views/``, written by the flow
and marked as generated, and sign-off holds them equal to the rebuilt ones.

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

Against release 2.0, the abstract is unchanged, both SDC views change only as given
under Port budgets, and the GDS, the Liberty models, the netlist and the SPEF are
new. The abstract obstructs M1 to M6 over the die, the keep-out and pin openings
aside, and M7 in strips that leave every reserved track free. M8 and M9 carry the grid's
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
(0 and 0 in signoff-20).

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
own layout, flattened and as a macro, and each failed as it must in signoff-20. It
has not been run on a chip routed by a chip flow.

Note for the chip top
=====================

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - Figure
     - Measured
     - Limit
     - Run
   * - ``clk`` period
     - 833 ps (1.2 GHz)
     - no other period was run
     - signoff-20
   * - SLVT share (``make vt-mix``)
     - 11.60% of 119,087 cells, the rest LVT
     - at most 32%
     - signoff-20
   * - static IR drop, block alone
     - VDD 1.30%, VSS 1.47%
     - 3% per rail, shared with the chip
     - signoff-20
   * - worst slack, setup at SS and hold at FF
     - +10.3 ps, +6.6 ps
     - at least 0
     - signoff-20
   * - ``out_ready`` to the output register, setup at SS
     - +19.6 ps
     - at least 0
     - signoff-20
   * - 4x4 luma chain latency
     - 44 cycles
     - at most 48
     - signoff-20, bench ``test=small``
   * - power, workload at TT
     - 57.98 mW (48.3 pJ a cycle)
     - at most 60.0 mW
     - signoff-20

Releases
========

Each release is built from its own commit, and the manifest of its hand-off names
the release, the commit and the run. The releases have the same outline, pins,
keep-out, power pins and reserved M7 tracks, and the same abstract. The SDC views of
releases 1.0 to 2.0 are the same, those of release 3.0 set ``clk`` to 833 ps, and
those of release 3.1 hold the same constraints as release 3.0's as plain SDC, as do
those of release 3.2. A
chip tells the releases apart by the manifest, by the netlist, which differs in every
release, or by the ``clk`` period of the SDC views. The netlists of releases 2.0 and
3.0 have a clock gate in each SRAM wrapper (``u_gate.u_cell``), and the earlier ones
do not.

.. list-table::
   :header-rows: 1
   :widths: 10 14 40 36

   * - Release
     - Commit
     - Change
     - Build and sign-off
   * - 1.0
     - 5a6e71b
     - first release
     - full flow from the RTL, SIGNOFF PASS (signoff-9)
   * - 1.1
     - 9a90931
     - configuration field ``low_rounding``
     - ECO on the final layout of release 1.0, not signed off (signoff-11)
   * - 2.0
     - a06f821
     - low power: gated SRAM clocks and ten gated register banks, function of
       release 1.1
     - full flow from the RTL (power-2), SIGNOFF PASS with the release bars on a
       clean clone (signoff-14)
   * - 3.0
     - f859be6 (RTL frozen at 01bf832)
     - 1.2 GHz grade: ``clk`` at 833 ps, shorter paths in the requantizer,
       predictor and transpose staging, function of release 2.0
     - full flow from the RTL (grade-4), SIGNOFF PASS with the release bars on a
       clean clone (signoff-16)
   * - 3.1
     - dc02759
     - hand-off corrections of release 3.0: plain SDC views, timing models raised
       to the layout, synchronizer MTBF, GDS without dates; ``part_carry`` bits
       renumbered, same logic
     - full flow from the RTL (grade-5), SIGNOFF PASS with the release bars on a
       clean clone (signoff-19)
   * - 3.2
     - e21f37e (RTL at 1d3c9b8)
     - neighbour words owed by several TUs, top-row corners and a TU header cut by
       a flush mended, function of release 3.1 otherwise
     - full flow from the RTL (grade-6), SIGNOFF PASS with the release bars on a
       clean clone (signoff-22)

Release 1.1 added the configuration field ``low_rounding`` (bit [25] of the
configuration record), which selects the requantizer's rounding offset, 171 at 0 as
in release 1.0 or 85 at 1 (Periclase-TRQ interface, configuration record). Release
1.0 ignores bit [25], so a stream that leaves that bit at 0 gives the same output on
every release, while a decoder that leaves other values in the ignored bits gets a
different output from release 1.0. The field is cleared by ``rst_n`` and kept through
``in_rst_n`` alone, like the QP deltas. Release 1.1 was made by an ECO that added 11
scan flops, 145 gates and 14 hold buffers to the layout of release 1.0 (eco-5), and
``make eco-handoff`` at its commit rebuilds its views. Its sign-off (signoff-11) left 80 registers
of the forward transform's product sums undecided in the equivalence check against
the resynthesized netlist, and every other check passed. The ECO's own equivalence
run proved the ECO netlist equal to the resynthesized netlist and to the patched RTL.

Release 2.0 carries the field in its RTL and behaves as release 1.1 at the ports. Its
scan chains differ from those of both earlier releases (release 2.0 has chains of
1,520 or 1,521 flops on ``clk`` in signoff-13, release 1.1 chains of 1,520 to 1,525
in signoff-11, release 1.0 chains of 1,520 or 1,521 in signoff-9), so scan
patterns must be generated for each release from its own netlist.

Release 3.0 behaves as release 2.0 at the ports, with ``clk`` at 833 ps. Its RTL
(commit 01bf832) changes three units without adding a cycle. The requantizer reduces
its quantizer products to two carry-save rows and its dequantizer to four shifted
terms of levelScale digits registered a stage early, and drops a residual clip that
never acts. The predictor registers its index products step by step, decides its
weights and selects in the window stage, registers the block pass a cycle ahead and
keeps the DC sum in carry-save form. The transpose write queue keeps the head's tile
fields in registers worked out a cycle ahead. The layout is new (grade-4): the reset
synchronizers stand beside their reset ports, and SLVT cells with slack to spare
go back to LVT after each setup repair. Its scan chains differ from those of release
2.0 (chains of 1,561 or 1,562 flops on ``clk`` in signoff-15, section Scan), so scan patterns
must be generated from its own netlist.

Release 3.1 behaves as release 3.0 at the ports. Its RTL (commit bcb7a75) declares
the requantizer's carry-save register ``u_requant.part_carry`` as ``[29:0]`` instead
of ``[30:1]``, with the same logic. Sign-off's comparison of the netlist with the RTL
reads the words of an unpacked array from bit 0 whatever their declared range, so
with ``[30:1]`` it paired netlist bit k with RTL bit k+1 and found those registers
different (signoff-15). Its layout is new (grade-5), and its scan chains were
stitched anew on it (1,561 or 1,562 flops on ``clk`` in signoff-17), so scan
patterns must be generated from its own netlist. The views differ from
release 3.0's in the raised input tables of the timing models, the plain SDC views
and the GDS, whose records carry no dates, so two streams of the same layout have
the same checksum.

Release 3.2 mends three defects of release 3.1 that gave wrong output on input that
the interface allows. Its RTL (commit 1d3c9b8) takes a neighbour word that several TUs
in flight owe from the last write owed to it. It takes the corner of a TU on a CTU's
top row from the above-row copy, which the predictor keeps in 58 top-row corner
registers of 10 bits, and reconstruction no longer has its 8-entry saved-corner queue.
Unpack completes as bad a TU header that it takes in the cycle in which an
``in_rst_n`` flush starts (Periclase-TRQ specification, sections Dependency
scoreboard, Word maps and Resets). Its layout is new (grade-6), and its scan chains
were stitched anew on it (1,593 or 1,594 flops on ``clk`` in signoff-20), so scan
patterns must be generated from its own netlist.

Not checked
===========

- Sign-off's comparison of the final netlist with the RTL pairs every register one
  to one, except the inverse transform's per-tap operand copies
  (``u_inv.source_s0``), which it reads as two memory words. In signoff-20, 1,435
  of 74,725 compare points (751 in the inverse transform, 351 in the forward
  transform and 248 in the predictor) rest on 20,000 random cycles rather than on a
  proof. The equivalence check, with registers
  free, proves the synthesized and placed netlists equal to the RTL.
- DRC ran on the sample of windows that the sign-off command draws (103 of the die's
  513 windows in signoff-20), not on the whole die. The 38,197 markers of signoff-20
  in the 15 rules that stock blocks also break were not judged.
- ASAP7 has no LVS deck. Sign-off traced the GDS's metal and vias to the cells' pins,
  and extracted no devices. The SRAMs are black boxes with their LEF pins.
- The SRAMs have a typical view only, used at every corner under a 10% derate, and
  their power comes from the same view. Every timing, power and drop figure that
  involves them is an estimate. In signoff-20 the worst hold end at FF is a scan
  hop, and the worst SRAM write data input has +7.5 ps.
- The clock gating is checked in simulation only, cycle by cycle and without delays.
  The timing of the gate enables rests on static timing.
- Sign-off's power figures count no glitches, because their activity comes from a
  simulation without cell delays.
- ASAP7 has no antenna rules, so no antenna check applies.
- Current density (electromigration) was not judged.
- No peak power or current was estimated for release 3.0, 3.1 or 3.2.
- ``clk`` was run at 833 ps only. No other period was timed on the layout of
  release 3.2.
- The timing models are checked up to output loads of 5 fF and up to each input's
  ``max_transition``. The reset ports and the clock pins have no compared arcs.
- The block has not been timed flat inside a chip, and the rules script has not run
  on a chip routed by a chip flow.
