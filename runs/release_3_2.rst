Release 3.2 (signoff-22)
========================

Release 3.2 is commit e21f37e. Run signoff-22 is ``make signoff SIGNOFF_CORES=8
SIGNOFF_FLAGS=--release HANDOFF_RUN=signoff-22`` on a clean clone of that commit,
with an empty environment (``env -i`` with ``PATH``, ``TMPDIR`` and a new ``HOME``).
It ended in SIGNOFF PASS (29 checks passed, 5 not applicable, ``lock`` among them
because the clone has no lock folder beside it) with every project check passing and
every spoiled case failing, in 89 minutes. It rebuilt the same final DEF and GDS
as the working checkout, and its hand-off manifest names release 3.2, commit e21f37e
and signoff-22, with the GDS checksum 4a87ba29. ``signoff lock`` passes in the
working checkout.

An earlier release run, signoff-21, is ``make signoff SIGNOFF_CORES=8
SIGNOFF_FLAGS=--release HANDOFF_RUN=signoff-21`` on a clean clone of commit 81c4dac,
with an empty environment (``env -i`` with ``PATH``, ``TMPDIR`` and a new ``HOME``).
It ended in SIGNOFF PASS (29 checks passed, 5 not applicable, ``lock`` among them
because the clone has no lock folder beside it) with every project check passing and
every spoiled case failing, in 82 minutes beside the continuous run, and rebuilt the
same final DEF and GDS as the working checkout (sha256 4a87ba29). Its hand-off
manifest still named release 3.1, the default of ``scripts/handoff.sh``, and carried
the integration notes of that commit, which described release 3.1. Commit e21f37e
mends both, and the continuous run passed 20 of 20 pieces in 15.1 minutes on a clean
clone of it.

Release 3.2 mends three defects of release 3.1 that gave wrong output levels on
input that the interface allows, and two checks that were weaker than stated. Each
defect has a test in the project's own unit, loop or reset tests that fails on
release 3.1 and passes on release 3.2. The rates, the 4x4 chain (K_EDGE + K_PRED = 37
cycles), the pins and the hand-off views' outline are those of release 3.1.

The new RTL gave a new layout, run grade-6: the RTL of commit 1d3c9b8 through the
flow of grade-5 at 8 threads. Run signoff-20 is the whole sign-off of that layout,
``make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` in the working checkout at
commit 21689b9. It ended in SIGNOFF PASS, 29 checks passed and 5 not applicable,
and every project check passed, the new reset tests among them. The gating ceilings
and the reset tests' variables of commit a01f153 landed while it ran, before its
gating and dft pieces::

   PASS  slack        45 of 45 items passed, 1649 s
   PASS  rtl          7 of 7 items passed, 1656 s
   PASS  ir           2 of 2 items passed, 1693 s
   PASS  mutants      2 of 2 items passed, 2614 s
   SIGNOFF PASS trq: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. image:: layout.png
   :width: 320px
   :alt: routed design of release 3.2, run grade-6

The picture is the routed design of release 3.2 (run grade-6, signal wires on M2 to
M7).

Stale neighbour words
---------------------

Control counts the writes owed to each neighbour SRAM word, and several TUs in flight
may owe the same word, because a TU that reads nothing is issued before its
predecessor's write lands. In release 3.1 the predictor took any write to a word that
it needed while it loaded, so with two writes owed it took the first, which carries
an older edge. The wrong error was then written back and carried on. The loop tests
show it in three ways: an 8x64 picture whose TUs read the row above every other TU,
narrow pictures back to back (the second TU of a picture took the previous picture's
left column), and the top row of the second CTU row of a 200-wide picture, whose
diagonal words the narrow last CTU of the first row also writes::

   ERROR alternate rows: tu 4497 plane 0 size 8 at (0,40) mode 34: 64 of 64 samples wrong, first (0,40) got 136 want 154
   ERROR narrow pictures: tu 14520 plane 2 size 8 at (8,0) mode 9: 40 of 64 samples wrong, first (8,3) got 278 want 257
   ERROR row after narrow ctu: tu 19620 plane 0 size 8 at (8,64) mode 15: 15 of 64 samples wrong, first (8,64) got 418 want 247

Control now also gives the predictor a stale view of the words that the loading TU
needs (a count of 2 or more), and the predictor takes a write only while that view is
clear, that is from the last write owed. The predictor is the only unit that takes
data from the port's activity. Control only counts it.

Top-row corner
--------------

A TU on a CTU's top row, other than the first, took its corner from a diagonal word
that only the TU to its left wrote, with that TU's own p[N-1][-1] after substitution.
When that TU left the above segment unavailable the word held a substitute, and when
it was not sent, was discarded or was lost with a flush, an older value::

   ERROR corner after unread above: tu 19874 plane 0 size 8 at (8,64) mode 18: 22 of 64 samples wrong, first (8,64) got 387 want 358
   ERROR corner after unsent left: tu 21061 plane 0 size 32 at (32,64) mode 18: 1024 of 1024 samples wrong, first (32,64) got 371 want 206

The predictor now keeps sample 3 of every above word that the copy writes into a
frontier, 15 luma and 7 of each chroma plane for each frontier (580 flops, one clock
gate a word), and loads the corner from there in the first load cycle without a
request. The saved-corner queue of reconstruction (80 flops) and its write are gone.

in_rst_n after a lone header
----------------------------

Unpack took a TU header from its beat register in the cycle in which the flush of
``in_rst_n`` started, dispatched it, and then went back to IDLE, so the TU was never
completed. From then on each TU took the completion of the one before it: the cut TU
left as a good record, and the last TU before a pause waited for the next record
until ``rst_n``. The window is the clk cycle in which the FIFO pops the header before
``rd_rst`` rises, up to one core period after the header's edge. A header taken in a
flush cycle is now completed as bad. ``make reset-header`` sweeps the assertion from
0 to 900 ps after the header edge in 25 ps steps, with the edge early and late in
the clk period (74 steps). On release 3.1, 34 steps failed, every one whose
assertion came before the next clk edge::

   FAIL step 1, in_rst_n 0 ps after the header edge, 126 ps before the next clk edge: the cut TU at (4, 0) left as an output record, beat 0 out
   FAIL step 1, in_rst_n 0 ps after the header edge, 126 ps before the next clk edge: the first record out is type 3 at (4, 0), not type 2

All 74 pass on release 3.2, with the picture start and the TU out within 115 clk
cycles of the last input beat.

Checks restored
---------------

The locked limits now name ``in_first`` and ``out_first`` in the stream port entries,
so sign-off holds both to the stream budgets, where they had fallen to the default of
40% of the period. The full-design ``in_ready`` check runs in ``make test`` and ``make
signoff`` as ``make reset-ready``, with ``clk`` at 0.833 ns and the 10 ns rise held at
every edge (worst 5.93 ns), and a copy of the RTL without the reset gating of
``in_ready`` fails it.

Figures
-------

Run signoff-20 gave these figures, and signoff-21 the same, but for the testbench's
run time (53.1 s beside the continuous run, 38.8 s in signoff-20).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - release 3.1 (signoff-17, grade-5)
     - release 3.2 (signoff-20, grade-6)
   * - setup, func at SS
     - +9.5 ps
     - +10.3 ps (the inverse transform's lane group sums)
   * - hold, FF
     - +7.5 ps
     - +6.6 ps (a scan hop in the forward transform's coefficient table)
   * - workload power at TT
     - 57.87 mW, 48.2 pJ a cycle
     - 57.98 mW, 48.3 pJ a cycle
   * - static IR drop, VDD and VSS
     - 1.09%, 1.13%
     - 1.30%, 1.47%
   * - cells at synthesis, placed
     - 104,866, 118,084
     - 105,409, 119,087
   * - SLVT share
     - 11.59%
     - 11.60%
   * - utilization, final
     - 61.49%
     - 62.11%
   * - rates (mixed, 4x4, transform)
     - 0.956, 0.637, 1.906
     - the same
   * - 4x4 luma chain
     - 44 cycles
     - 44 cycles
   * - coverage, lines and branches
     - 99.7%, 99.3%
     - 99.7%, 99.3%
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 28 of 30, 20 of 20
   * - rtl check, compare points on random cycles
     - 1,337 of 73,288
     - 1,435 of 74,725
   * - model check, inputs at SS
     - +1.58 ps to -0.05 ps
     - +1.80 ps to -0.04 ps
   * - clock at SS, ``clk`` flops late mean and skew
     - 314.9 ps, 27.7 ps
     - 301.3 ps, 36.7 ps
   * - synchronizer MTBF, tightest (write pointer into ``clk``) and chip
     - 1.7e10 and 2.1e9 years
     - 8.4e9 and 1.1e9 years, against 2.9e8 and 1.0e7
   * - scan chains
     - 15 on ``clk``, 1 on ``in_clk``
     - 15 on ``clk`` of 1,593 or 1,594 flops, 1 on ``in_clk`` of 532

The 580 flops of the top-row corners and their gates add 543 cells at synthesis and
about 290 µm² of cells after placement, the IR drop on VSS rises by a third of a
point, and setup and hold stay within a picosecond of release 3.1, because the flow
repairs to no margin and the worst ends are in the transforms, which did not change.
The mutant draw follows the RTL, so its numbers changed. Its two survivors are
mutant 5, the 32x32 window test of the inverse transpose staging inverted, on which
the inverse transform's unit test reports wrong transpose placements and a rate
below 1.9 (``make unit-xform``), and mutant 23, bit 10 of the inverse angle for -26
inverted, on which the predictor unit test reports 420 wrong samples of mode 17
(``make unit-loop``). Why the testbench's runs miss mutant 23 was not examined.

Not checked
-----------

- The continuous run's first pass on a clean clone of commit 21689b9 failed ``gating``
  (no ceilings for the 58 new gates) and ``dft`` (the reset cases' variable name
  reused); commit a01f153 mends both, and signoff-20's gating and dft pieces ran
  after it.
- DRC ran on 103 of the 513 windows that the sign-off command drew; 38,197 markers in
  15 rules that stock blocks also break were not judged.
- The defects' tests run on the RTL. The mended netlist is held to the RTL by the
  rtl and equivalence checks, and the testbench ran on it in the gatesim check.
- Only 833 ps was run on this layout.
