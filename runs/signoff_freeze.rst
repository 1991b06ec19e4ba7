Sign-off at RTL freeze
======================

These runs take the design from the inverse transform split to the RTL freeze (at
commit ed4f866) and its sign-off. Every layout run is ``make gds``
at 8 threads, and the sign-off runs are ``make signoff`` on a clean clone at 4 cores.

Scan order and hold buffers
---------------------------

On route-6 the final design held 12,096 hold buffers, 8,992 of them in front of scan
inputs. The chains are stitched by location before the clock tree, and 16,655 of the
chain hops ran between flops of two different leaf nets, whose skew the hold repair
then covered. Route-7 orders each chain again after the tree, so that the flops of one
leaf net follow each other (``flow/scan_reorder.tcl``). The hops between leaves fall to
2,347.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Run
     - Hold buffers
     - Before scan inputs
     - Final cell area (µm²)
     - Setup, hold (ps)
   * - route-6
     - 12,096
     - 8,992
     - 27,383
     - +19.9, +5.6
   * - route-7
     - 3,809
     - 1,407
     - 26,722
     - +24.2, +7.0

The scan shift and reset simulations now run on the final netlist in ``make signoff``,
since the chain order changes after placement. Both pass with their spoiled cases.

Sign-off of a clean clone (signoff-4)
-------------------------------------

Signoff-4 is ``make signoff`` on a clean clone of commit 3eef8ee, the first run of the
whole target as one command. It rebuilt synthesis, every layout stage, the GDS and the
views, and ran the sign-off command and the project's checks in 52 minutes. The
verdict was SIGNOFF FAIL, with 23 checks passing:

.. code-block:: text

   FAIL  rtl    fail loops: only in the RTL: the loop through u_inv.v2_even_next[222], ...
   FAIL  slack  fail hold/shift/FF: -0.004572 ns (at least 0), in_rst_n to u_in_fifo.rd_rst$_SDFF_PP1_/D
   FAIL  ir     fail drop/VDD: 3.6769 % (at most 3), 25.7 mV at clkbuf_leaf_171_clk (130.302, 71.55)
   OPEN  goals  fail bench_transform_rate: 1.888 (at least 1.9)
   FAIL  record fail synth_cells: 94952, recorded as 1.0042e+05

- rtl. The inverse transform wrote a 4x4 block's even operands into v2_even_next at
  permuted positions inside a loop. Sign-off's reading of the RTL took that for a
  combinational loop through every element. Each position now reads its block element
  directly (commit 54cf67d). The rtl check passes on that commit.
- slack. With ``test_mode`` high, ``in_rst_n`` reaches ``u_in_fifo.rd_rst`` through the
  kit-cell bypass, from the ``in_clk`` port budget into the later ``clk`` tree. The
  functional constraints, which the repairs read, do not time that path. The clock tree
  stage now puts two buffers ahead of the bypass input, which gives +12.2 ps by the
  flow's own timing in mode shift at FF.
- ir. The rail pieces east of ``u_nbr.u_nbr_ram`` and ``u_nbr.u_line_cb`` started
  15 µm from their first via stack and were fed from that side only. The drop along
  the row at y = 71.55 µm fell from 0.7 V at x = 158 µm to 0.674 V at the SRAM's side.
  The power grid now adds a core strap of each supply within 10 µm of every SRAM side
  that faces rows (commit 827b8f4). The sign-off ir check then gives 1.64% (VDD) and
  1.36% (VSS).
- goals and record. The transform rate and the recorded figures are taken up below.

Placement timing
----------------

Placement timing of the split netlist was -93.7 ps, at the inverse engine's partial
sums behind an even-operand select register that drove 26 to 39 loads. Commit cbe50d2
gives every tap its own select copy, recodes the registered coefficient into four
radix-4 digits so that the late operand meets only a choice and an inversion, feeds
the block rounding from per-lane flags, and splits the transpose's read-address choice
from its busy lookup. On its own branch that took placement from -93.7 to -58.4 ps
(TNS -14.2 to -2.1 ns) for 2,400 more cells.

Synthesis moves these paths a good deal on small RTL changes. Across eleven variants of
that change the engines' worst slack at placement ranged from -30 to -80 ps and the
cell count from 95,368 to 99,375, and the merged RTL with the loop fix above gave
99,889 cells before the rate change and 97,937 after it. The frozen netlist misses the
placement target at -71.3 ps, in the forward engine's partial sums. It stays in
``signoff/pending``. Registering the operand choice a stage earlier in every lane would
likely settle it, for an estimated 700 to 1,500 cells.

Transform rate
--------------

The testbench's transform-rate run should take 768 cycles for each 32x32 luma TU with
its two 16x16 chroma TUs. Counts of each unit's idle cycles showed three causes, which
commit fbb199d removes:

- the requantizer's residual queue held 8 entries, one more than its stages in flight,
  so a stall of about six cycles at the inverse transform's input reached back to the
  forward transform once in each block (150 cycles in the run). It now holds 14;
- in the second CTU row, a CTU's above-row copy started only with its first TU, which
  held its issue for about 76 cycles. The copy for the CTU to the right now starts as
  soon as its frontier is written back;
- pack lost two cycles of level intake between TU records. It now takes the next TU's
  header with the last levels.

The rate rose from 1.888 to 1.904, and the mixed rate from 0.967 to 0.968. A block
still takes 797 to 800 cycles. The forward transform's 32x32 first pass, when it
follows the 16x16 chroma blocks, finds free transpose words only near the end of their
column reads, because the 8x8 and 16x16 windows are laid out row by row and read by
column pairs. That was not changed.

RTL freeze
----------

The RTL was frozen at commit ed4f866: 97,937 cells at
synthesis, 22,583 of them registers. Route-9 takes it through the flow, and the
outline that 52% gives for it (core 4,784 sites by 682 rows, 51.9%) is fixed in the
flow's settings from then on.

Sign-off of the frozen RTL (signoff-5)
--------------------------------------

Signoff-5 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
5fa136f, with an empty environment. It rebuilt synthesis (97,937 cells) and every
layout stage with the same figures as route-9, and took 52 minutes. 26 checks passed
and rtl failed:

.. code-block:: text

   FAIL  rtl    fail registers: 208 of 22665 registers' next states differ from the RTL:
                u_inv.u_engine.g_pair[0].g_lane[1].group_sum[0][0], ...
   PASS  slack  45 of 45 items passed
   PASS  ir     2 of 2 items passed
   PASS  goals  4 of 4 items passed

The differing registers are every bit of the inverse transform's odd-lane partial sums.
Those lanes read the 16 per-tap copies of the odd operand choice (``u_inv.source_s0``),
which hold equal values from the first clock on. In the netlist some copies drive 2
loads and the others 17, so synthesis let one copy stand in for another. The check
compares next states one register at a time, from any register values, and cannot
follow that. The equivalence check proves the placed netlist equal to the RTL from
reset (``make equiv`` in the continuous run). The copies are now listed as registers
that synthesis moved, and the rtl check then passes, with the logic they feed resting
on its random runs:

.. code-block:: text

   PASS  rtl    6 of 6 items passed
     note: not a full proof: 1483 of 69037 compare points rest on 20000 random cycles

.. list-table:: Sign-off figures of signoff-5
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - setup, func at SS
     - +24.8 ps
   * - hold, func and shift at FF
     - +7.6 ps
   * - clock skew, clock slew at TT
     - 25.6 ps, 24.7 ps
   * - static IR drop
     - VDD 1.19%, VSS 1.33%
   * - power, workload at TT
     - 66.9 mW (SRAMs 42.7 mW)
   * - cells at synthesis, placed
     - 97,929 and 110,066 by sign-off's count
   * - coverage, lines and branches
     - 99.7%, 99.2%
   * - mutants caught
     - 29 of 30
   * - DRC markers judged, router markers
     - 0, 0

The project's checks on the same layout give reserved M7 tracks 0, clock trunk
layers 0, padding 0, SLVT 23.9% and utilization 59.1%, and the scan shift and reset
simulations of the final netlist pass with their spoiled cases.

Sign-off pass (signoff-6)
-------------------------

Signoff-6 is ``make signoff`` on a clean clone of commit 67489eb, which adds only the
entry for the moved registers to signoff-5. It rebuilt everything with the same
figures and ended in SIGNOFF PASS, the design's first:

.. code-block:: text

   PASS  rtl          6 of 6 items passed
   PASS  slack        45 of 45 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 103 of the die's 513 windows; --seed draws others
   PASS  mutants      2 of 2 items passed
           note: survivor 23 (all): rtl/trq_pred.sv:99: bit 10 of a constant inverted ...
   PASS  record       ...
   SIGNOFF PASS trq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock is not applicable in a clone outside the project tree, and the main checkout
compares it. The DRC deck ran on a sample of 103 of the die's 513 windows, as the
command chooses, and the rest of the die was not checked by it in this run.

The project's checks after the sign-off command passed but one. The Vt-mix spoiled
case swaps every other LVT cell to SLVT and stopped on the dont-touch shift-hold
buffers (ODB-0368), so it could not run and ``make signoff`` failed on it. The case now
leaves dont-touch cells alone (commit ea97a51), and all five rule cases then fail as
they must on the same layout.

Mutant 23 survives again. Its note names the line of the constant 315, but the mutated
netlist flips bit 10 of the table's default value (256 to 1280), which serves the
angles that never take projected references: ``inverse`` is read only to preload the
projection sum, and only TUs with a negative angle other than -32, each with its own
entry, enter the projection state. The check's proof of it timed out. A bench built
against an RTL copy with the default at 1280 passed, and one with 315 at 1339 failed in
the edges and workload runs. The edges run now also holds 8x8 to 32x32 TUs in modes
17 and 19 with varied side references (commit 725668a), which catch the second change
alone.

Signoff-7 is ``make signoff`` on a clean clone of commit 7e5c8f8, with an empty
environment, the first whole run of the target to pass. It took 54 minutes, ended in
SIGNOFF PASS with the figures of signoff-6, and every check of the project after it
passed: the three rule counts at 0 with their spoiled cases, the Vt mix and
utilization with theirs, and the scan shift and reset simulations of the final netlist
with theirs.
