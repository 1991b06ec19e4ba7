Release 3.0, the 1.2 GHz grade (grade-base to grade-3)
======================================================

Release 3.0 runs ``clk`` at 833 ps, with the outline, pins, uncertainties, derates,
corners and port budgets of release 2.0. The 4x4-only rate is set by the loop of
dependent 4x4 luma TUs (K_EDGE + K_PRED = 37 cycles), so no cycle can be added on
that loop, and at 1.2 GHz its 0.637 samples a cycle give 0.76 Gsamples/s. The
constraints, design.json and the locked limits took the grade in commit df57bf8,
and the power goal became 60.0 mW (50 pJ a cycle).

Two flow fixes closed release 2.0's RTL at 833 ps (grade-3), and the RTL changes of
commit 01bf832 then gave the layout of release 3.0 (grade-4) more margin with fewer
low-Vt cells. The plan was reviewed before the RTL freeze (design review, findings G1
to G9).

Measurement
-----------

Run grade-base is release 2.0's RTL and flow with the 833 ps constraints, through
synthesis, placement, the clock tree and the timing repair after it, at 8 threads in
two minutes. Scan flops, clock gates, OCV derates and uncertainty are in. Synthesis
gave 103,243 cells (97,335 at 1.0 GHz) and estimated the clock met with 0 ps to
spare. After the tree and its repair the design held 115,161 cells, 31.07% of them
SLVT. The tree's insertion delay was 295 to 317 ps, with 21.6 ps of skew.

``make path-classes`` sorts the failing ends by unit and stage. On grade-base, at SS
with placement parasitics and propagated clocks, 427 ends failed:

.. list-table:: Failing ends after the clock tree, grade-base
   :header-rows: 1
   :widths: 34 10 12 10 34

   * - Class
     - 4x4 loop
     - Worst (ps)
     - Ends
     - Worst path
   * - reset synchronizers
     - no
     - -58.3
     - 4
     - in_rst_n to u_in_side_rst_sync bypass
   * - u_inv engine partial sums
     - yes
     - -50.1
     - 149
     - v1_even_inverted to group_sum
   * - u_requant multipliers
     - yes
     - -49.4
     - 12
     - scale_d to requant_product
   * - u_fwd engine partial sums
     - yes
     - -44.5
     - 84
     - odd_coef to group_sum
   * - u_pred prediction stages
     - yes
     - -29.4
     - 26
     - s2_y to s3_sum_n
   * - u_fwd transpose staging
     - no
     - -20.8
     - 67
     - extent to stage_word
   * - u_pred reference line
     - yes
     - -12.4
     - 43
     - state to g_ref inverted_q
   * - u_fwd operand registers
     - yes
     - -11.8
     - 32
     - u_tpose take_bank to g_v2_even
   * - u_inv transpose staging
     - no
     - -6.4
     - 7
     - extent to stage_word
   * - u_pred DC sum
     - yes
     - -5.8
     - 1
     - u_nbr_ram read data to dc_sum_q

The transpose classes are outside the loop because 4x4 TUs never use the transpose
memory. Before any setup repair (detailed placement, ideal clocks) 814 ends failed,
worst -104.8 ps in the forward transpose staging, -102.1 ps in the inverse engine's
partial sums and -90.6 ps in its lane sums.

On the engine paths the launching flops are clocked about 40 ps after the capturing
ones. Most of it is the 5% OCV derate on about 300 ps of insertion delay, less the
17 ps of reconvergence credit, so the tree itself is not the cause.

Read data and ports
-------------------

The SRAMs' clock-to-output of 218 ps at SS reads 239.8 ps under the 1.10 late
derate. The macro clock pins see the clock at about 330 ps (late) and the capturing
flops at about 280 ps (early), so the read data leaves the macro at about 570 ps and
must arrive by about 1,075 ps. That leaves 490 to 510 ps for logic and wire. On
grade-1 after the clock tree, the neighbour SRAM's read into u_pred.dc_sum_q used it
all but 12.7 ps, the inverse transpose memory left 155.5 ps, and the line SRAMs, the
forward transpose memory and the level ring 376 to 496 ps.

At the ports, ``out_data`` (450 ps output delay) kept 168.9 ps and ``out_ready``
(400 ps input delay) 30.5 ps into u_pack.buffer_count. The ``in_clk`` side keeps
its 1.25 ns period: ``in_data`` into the FIFO kept 411.6 ps and ``in_ready`` 167.4 ps.

Causes and fixes
----------------

.. list-table:: Fix of each class, estimated and measured gain
   :header-rows: 1
   :widths: 24 40 18 18

   * - Class
     - Fix
     - Estimate
     - Measured
   * - reset synchronizers
     - The synchronizers of ``in_rst_n`` stood 190 µm from the port, which leaves
       116 ps from the pin to them after the 500 ps budget and the ``in_clk``
       insertion. ``flow/reset_syncs.tcl`` places each synchronizer beside its
       port after global placement (commit 613d091).
     - +100 ps
     - met (grade-1)
   * - engine, requantizer and predictor classes
     - The reset miss, over 4% of the period, had kept the repair from closing the
       others. With it gone the repair met setup after the tree, but with 41.37%
       SLVT cells against the cap of 32%. ``flow/vt_recover.tcl`` returns each
       SLVT cell with more than 60, then 30, then 15 ps in hand to LVT, and back
       to SLVT where that leaves it under 5 ps.
     - SLVT under 32%
     - 17.42% SLVT at +3.5 ps (grade-1)
   * - requantizer, predictor and transpose staging classes
     - RTL changes that shorten the requantizer's multiplies, the predictor's
       product stage, reference line and DC sum and the transpose staging without
       adding a cycle (commit 01bf832, section RTL changes below).
     - 20 ps and more each at placement
     - +2.4 ps at sign-off, SLVT 14.14% to 10.41% (grade-4)
   * - engine partial sums
     - No RTL change. An attempt on the engines made them slower (below).
     - none
     - met by repair, +11.0 ps (grade-4)

Grade-1 is grade-base with the synchronizers at their ports, through the repair after
the tree: +3.6 ps of setup slack, 0 failing ends, hold +5.0 ps. The recovery, run on
its database, moved 27,700 cells to LVT and left 20,139 SLVT (17.42%) at +3.5 ps.

Grade-2 is the flow with both fixes (commit 1875e20) on release 2.0's RTL, from
synthesis to GDS in 14 minutes at 4 threads. In the flow's timing it ends the clock
tree stage at +0.9 ps (17.44% SLVT), global routing at +3.3 ps, detailed routing at
-0.7 ps and the repair on extracted wires at +2.3 ps, with hold at +8.2 ps, no
router DRC marker and no antenna fault. The final layout holds 117,768 cells, 14.15%
of them SLVT, with 28,435 µm² of cell area. Sign-off's slack check
(``--only slack,electrical``) on grade-2 met setup at +7 ps but found hold failing in
mode shift at every corner, -44.4 ps at SS: the removal of ``in_rst_n`` at the
asynchronous pins of u_wr_in_rst_sync, which beside the port is reached in about
30 ps and is clocked from a late ``in_clk`` leaf. The functional SDC, which the
repairs read, false-paths hold from both reset ports. A fixed chain of four buffers
ahead of the pins put the 833 ps bound from the port 12.4 ps short after the clock
tree, so that fix was dropped. Commit 0d2cd91 instead keeps the removal at the
asynchronous synchronizers in the flow's view of the SDC (``scan_en_free``), so the
hold repair pads it as far as it must and no further. Sign-off and the views read
the SDC without that flag, unchanged.

Grade-3 is that flow on release 2.0's RTL, from synthesis to GDS in 10.5 minutes at
6 threads. The flow's timing ends at +1.6 ps with hold at +8.3 ps, no router DRC
marker, 117,530 cells with 14.14% SLVT and 28,407 µm² of cell area. Sign-off's
slack and electrical checks pass on it (45 of 45 and 13 of 13 items):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 772 s
   PASS  slack        45 of 45 items passed, 774 s
   figures: period_ns=0.833 setup_slack_ns=0.009066 hold_slack_ns=0.008223

The worst setup ends are the inverse engine's partial sums (+9.1 ps, func SS) and
the predictor's reference line (+10.0 ps), and the removal of ``in_rst_n`` now
keeps +15.6 ps at FF and +32.9 ps at SS in mode shift. So release 2.0's RTL meets
833 ps with the two flow fixes, with no margin to spare, and the RTL changes are
for margin, low-Vt cells and power rather than for closure.

Sign-off's power and IR checks (``--only power,ir``) pass on grade-3 as well:

.. code-block:: text

   PASS  power        4 of 4 items passed, 792 s
   PASS  ir           2 of 2 items passed, 1117 s
   figures: power_mw=56.945

The workload draws 56.94 mW at TT with ``clk`` at 1.2 GHz, 47.5 pJ a cycle (release
2.0: 47.15 mW, 47.2 pJ a cycle), 24 mW of it the specification's scaled macro power.
The static drop is 1.19% on VDD and 1.28% on VSS. The rest of sign-off (function,
coverage, mutants, equivalence, layout, DRC, LVS and corners) has not been run on
grade-3.

A first RTL attempt on the transform engines (grade-rtl-1, not taken) registered each
coefficient as its radix-4 digits in place of the coefficient, folded the sixteen
increment bits of a group into one word, registered the forward transform's
rounding flags from ``tag_s0``, copied the inverse's even select for each operand
half and formed the forward even sums as single four-operand sums. The locked
testbench passed with every rate and the chain unchanged, and so did the transforms'
unit tests. After the repair the SLVT share fell from 41.37% to 35.84% (before any
recovery) and every engine class passed with more slack, but at detailed placement
the inverse partial sums fell from -102.1 to -135.1 ps and the forward operand
registers from -57.9 to -88.0 ps. Synthesis, which estimates these paths met at
833 ps, spent the shorter logic on smaller and slower adder trees.

Changes to the requantizer, the predictor and the transpose staging were tried at
the same time, each on its own from release 2.0's RTL, and none is in yet. Each kept
the locked testbench's rates and chain and the unit tests of its unit. At detailed
placement with ideal clocks:

.. list-table:: RTL attempts, worst slack at detailed placement (ps)
   :header-rows: 1
   :widths: 26 44 15 15

   * - Class
     - Change
     - Before
     - After
   * - u_requant multipliers
     - partial products reduced in carry-save form, a two-operand quantizer sum,
       level scale digits registered a stage early, residual split at bit 8
     - -25.4
     - +19.4
   * - u_requant other
     - the same
     - -20.4
     - +0.2
   * - u_pred prediction stages
     - index products as counters, weights and selects decided a stage early
     - -43.5
     - -9.2
   * - u_pred reference line
     - strong smoothing written a cycle later, pass block and state flags registered
     - -42.6
     - +1.8
   * - u_fwd transpose staging
     - head tile fields and head address registered, stage choice split
     - -104.8
     - +16.0
   * - u_inv transpose staging
     - the same (shared module)
     - -22.7
     - +14.2

Each moved the SLVT share after the repair by less than the 1 to 3 points that it
moves between runs of unrelated RTL, except the predictor's (41.37% to 36.04%).
RTL changes
-----------

The three changes were merged in commit 01bf832, which is the RTL freeze of release
3.0. Grade-4 is that RTL on the flow of grade-3, from synthesis to GDS in 7.8 minutes
at 8 threads, the thread count of ``make`` and of the release run. Synthesis gave
104,874 cells and estimated the clock met with 2 ps to spare. The flow's timing ends
the clock tree stage at +3.6 ps, global routing at -3.7 ps and the repair on
extracted wires at +4.0 ps, with hold at +8.0 ps. The final layout holds 118,764
cells, 10.41% of them SLVT, with 28,494 µm² of cell area (61.59% utilization).
Sign-off's checks on grade-4, each with its own output folder:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 703 s
   PASS  slack        45 of 45 items passed, 705 s
   figures: period_ns=0.833 setup_slack_ns=0.011529 hold_slack_ns=0.006941
   PASS  power        4 of 4 items passed, 793 s
   PASS  ir           2 of 2 items passed, 1166 s
   figures: power_mw=57.719
   PASS  bench        16 of 16 items passed, 330 s
   PASS  coverage     3 of 3 items passed, 368 s
   PASS  mutants      2 of 2 items passed, 1180 s

The worst end of each class after routing, from ``make path-classes`` on the final
layout with sign-off's SS parasitics (flow timing, which reads the worst end 0.5 ps
below sign-off), against grade-base after the clock tree:

.. list-table:: Worst slack of each class at SS (ps)
   :header-rows: 1
   :widths: 40 12 24 24

   * - Class
     - 4x4 loop
     - grade-base, after the tree
     - grade-4, final
   * - reset synchronizers
     - no
     - -58.3
     - +25.3
   * - u_inv engine partial sums
     - yes
     - -50.1
     - +11.0
   * - u_requant multipliers
     - yes
     - -49.4
     - +11.9
   * - u_fwd engine partial sums
     - yes
     - -44.5
     - +13.6
   * - u_pred prediction stages
     - yes
     - -29.4
     - +17.1
   * - u_fwd transpose staging
     - no
     - -20.8
     - +26.9
   * - u_pred reference line
     - yes
     - -12.4
     - +17.9
   * - u_fwd operand registers
     - yes
     - -11.8
     - +17.3
   * - u_inv transpose staging
     - no
     - -6.4
     - +28.5
   * - u_pred DC sum
     - yes
     - -5.8
     - +19.9

Below 20 ps the final layout also has u_inv's other paths (+11.9 ps, the transpose
take bank into the even coefficients), the forward transpose control (+13.3 ps), the
controller's counters (+15.4 ps), the neighbour SRAM's inputs (+16.3 ps), the forward
lane sums (+16.5 ps) and ``out_ready`` into u_pack.buffer_count (+17.0 ps). The
neighbour SRAM's read data keeps +144.6 ps into the reference line, the inverse
transpose memory's +194.8 ps, and the other macros more than 200 ps.

The repair after the tree and the SLVT recovery spend most of the RTL's gain on fewer
low-Vt cells rather than on slack: sign-off's setup rose from +9.1 to +11.5 ps, while
the SLVT share fell from 14.14% to 10.41%. The power rose from 56.94 to 57.72 mW with
1,234 more cells, and the static drop fell to 1.03% on VDD and 1.01% on VSS.

Mutants and coverage pass as in release 2.0, with two survivors. Survivor 107 is the
reconstruction's ``remaining == 5'd0`` term held at 0, the survivor of every release
(108 in release 2.0). Survivor 6 is new: the inverse transpose staging's window test
``extent_value > 5'd8`` inverted, which places a 32x32 block that follows smaller
ones at offset 0 instead of 128. The busy bits keep the result right, so it changes
only the cycle in which words leave, which the testbench does not compare. On the
testbench it moved ``test=out_stall`` from 50,519 to 47,103 cycles and
``test=workload`` from 97,183 to 97,171, and left ``test=xform_rate`` at 25,784
cycles. The transform unit tests, which sign-off does not run, already failed on it
through their rate check (the inverse fell from 2.041 to 1.773 samples a cycle).
They now also hold the first write of every block to its window as the specification
gives it, and ``make unit-xform-cases`` shows the inverse test reporting this mutant
as a misplaced block. Both run in the continuous run. Sign-off still counts it as a
survivor, within its bars.

The faster ``test=out_stall`` under the mutant suggests that the offset of 128 for a
32x32 block after smaller ones costs cycles when the output stalls. That was not
followed further, since the rates that the limits set do not move.

Sign-off
--------

Run signoff-15 is ``make signoff`` in the working checkout at commit da17310, on the
layout of grade-4, in 54 minutes with ``SIGNOFF_CORES=8`` and ``--record``, which
renewed ``runs/signoff.csv``. Every sign-off check but one passed, and every project
check passed with its spoiled cases:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 1226 s
   PASS  power        4 of 4 items passed, 1272 s
   PASS  ir           2 of 2 items passed, 1908 s
   PASS  drc          3 of 3 items passed, 2553 s
   FAIL  rtl          5 of 6 items passed, 2765 s
         fail registers: 86 of 24304 registers' next states differ from the RTL:
         u_requant.part_carry[0][10], ...
   PASS  mutants      2 of 2 items passed, 2914 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF FAIL trq (not signed off): 28 passed; failed: rtl

The 86 registers are 28 bits of each lane's ``u_requant.part_carry`` (bits 2 to 29)
and the 15 bits of each lane's ``quant_sum``. ``part_sum`` agrees bit for bit. The
rtl check pairs registers one to one, and synthesis builds the last carry-save row
of the quantizer's product with other carry bits than the RTL's, while the sum that
``quant_sum`` registers is the RTL's. The check proved all 132 outputs equal to the
RTL, and the equivalence check (``make equiv``), which leaves registers free, proved
the synthesized and placed netlists equal to the RTL. The two registers are now
listed under ``[[retimed]]`` in ``signoff/trq.toml``, as the notes on synthesis for
this machine advise for registers that the equivalence check proves. The rtl check
then passed on the same layout (``signoff run --only rtl``, 7 of 7 items, 983 s),
with 1,411 of 73,284 compare points, most of them in the forward transform's partial
sums, resting on its 20,000 random cycles.

The cause given above was found wrong in release 3.1. Synthesis keeps every bit of
``part_carry`` as written. The rtl check reads the words of ``part_carry``, declared
``[30:1]``, as bits 0 to 29, so its pairing by name compared netlist bit k with RTL
bit k+1, and ``quant_sum`` reads those bits. Release 3.1 declares the words
``[29:0]`` and drops the ``[[retimed]]`` entry (record of release 3.1).

.. list-table:: Release 3.0 against release 2.0 and the measurement
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - release 2.0 (signoff-14)
     - grade-base
     - release 3.0 (signoff-15)
   * - ``clk`` period
     - 1,000 ps
     - 833 ps
     - 833 ps
   * - setup at SS (worst end)
     - +30.6 ps (predictor state to reference line)
     - -58.3 ps after the tree (reset synchronizers, flow timing)
     - +11.5 ps (u_inv partial sums); each class in the table above
   * - hold at FF
     - +6.3 ps
     - +3.1 ps at SS after the tree (flow timing)
     - +6.9 ps (a line SRAM's write data)
   * - workload power at TT
     - 47.15 mW, 47.2 pJ a cycle
     - not run
     - 57.72 mW, 48.1 pJ a cycle
   * - static IR drop, VDD and VSS
     - 1.06%, 1.05%
     - not run
     - 1.03%, 1.01%
   * - cells at synthesis, placed
     - 97,335, 109,504
     - 103,243, 115,161 after the tree
     - 104,866, 118,764
   * - SLVT share
     - 23.65%
     - 31.07%
     - 10.41%
   * - utilization
     - 59.39%
     - not measured
     - 61.59%
   * - ``clk`` insertion at SS, flops (late mean, skew)
     - 306.2 ps, 27.9 ps (power-2)
     - 295 to 317 ps, 21.6 ps skew (the tree builder's report)
     - 302.8 ps, 34.1 ps
   * - ``clk`` insertion at SS, SRAM clock pins (late)
     - 303.1 to 313.5 ps (power-2)
     - not measured
     - 299.9 to 308.7 ps
   * - ``clk`` insertion at FF, flops (late mean, skew)
     - 187.0 ps, 27.4 ps (power-2)
     - not measured
     - 184.5 ps, 24.0 ps
   * - ``clk`` insertion at FF, SRAM clock pins (late)
     - 185.6 to 192.0 ps (power-2)
     - not measured
     - 180.2 to 194.0 ps
   * - scan chains
     - 16 chains, 1,649 shift cycles
     - not built
     - 16 chains, 1,690 shift cycles
   * - rates (mixed, 4x4, transform), samples a cycle
     - 0.956, 0.637, 1.906
     - 0.956, 0.637, 1.906 (bench at 833 ps)
     - 0.956, 0.637, 1.906
   * - the same in Gsamples/s
     - 0.956, 0.637, 1.906
     - not applicable
     - 1.147, 0.764, 2.287
   * - 4x4 chain (limit 48)
     - 45 cycles
     - 44 cycles
     - 44 cycles
   * - coverage, lines and branches
     - 99.7%, 99.2%
     - not run
     - 99.7%, 99.3%
   * - mutants, all and control
     - 30 of 30, 19 of 20
     - not run
     - 29 of 30, 19 of 20

The chain counts ``clk`` cycles from the first ``clk`` edge after the ``in_clk`` edge
that transfers the record's last beat, so its FIFO crossing depends on the ratio of
the clocks: the testbench gives 44 cycles at 833 ps on release 2.0's RTL, which gave 45 at
1,000 ps, and K_EDGE + K_PRED stay 37.

Four-state miss
---------------

The unknown output bits of ``test=malformed`` (seeds 2, 10, 11 and 12) were traced.
A bad TU whose record ends early leaves part of its span in the level ring unwritten.
The requantizer reads those words with the TU's scale of 0, and a four-state
multiply of an unknown word by 0 is unknown. The unknown residual is written into
the neighbour store as edges, and later TUs predict from it. Every multiply of an
unknown level in the four failing seeds belongs to a bad TU with scale 0, so the
values are masked in the design, and the specification now says so (Pipeline,
Stages and streams). Masking the words before the multiply made all four seeds pass
in a trial, but it adds a gate on the requantizer's critical multiply for a
simulation effect, so it was not taken, and the run stays a listed miss.

Release
-------

Release 3.0 is commit f859be6. Signoff-16, ``make signoff SIGNOFF_FLAGS=--release``
on a clean clone of that commit with an empty environment, rebuilt the layout of
grade-4 and ended in SIGNOFF PASS with every project check passing
(`release 3.0 <release_3_0.rst>`_). The period of 833 ps is met, so no pending row
was needed.
