Release 3.0 (signoff-16)
========================

Release 3.0 is commit f859be6, with its RTL frozen at commit 01bf832. Run signoff-16
is ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of that commit, with an
empty environment (``env -i`` with only ``PATH``, ``TMPDIR`` and a new empty
``HOME``), and with the run named for the manifest (``HANDOFF_RUN``). The make target
rebuilt the design from the committed files (synthesis, every layout stage, the
views and the abstract), ran the sign-off command with the release bars, and then
the project's own checks with their spoiled cases. It took 100 minutes, beside a
continuous run on another clean clone for 14 of them.

Result: release 3.0 is signed off. The make target reported no failed target, every project
check passed and each of the 26 spoiled cases failed as it must, and the sign-off
command ended::

  PASS  mutants      2 of 2 items passed, 5072 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS trq: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The goals include the workload power of at most 60.0 mW (57.72 mW), the three rates,
the 4x4 chain and the outline. The record check compared the run's figures with
``runs/signoff.csv`` as renewed by signoff-15, and all 20 agree. The manifest of
``make handoff`` names release 3.0, commit f859be6 and run signoff-16.

The final DEF has the checksum of the working checkout's, the layout of grade-4 and
signoff-15, and the synthesized netlists are the same file. The GDS files differ. Two
streams of the same DEF in the working checkout differ only in the dates of the
library and cell records (1,266 bytes, all in those records), which is taken as the
cause, though the clone's GDS was not compared byte by byte.

The lock check needs the specification's locked files beside the checkout, which a
clone elsewhere lacks. ``signoff lock`` passed in the working checkout on commit
f859be6::

  pass pending: 0 pending rows are not on the locked list
  LOCK PASS

The continuous run (``.ci/run``) on a clean clone of commit f859be6, with an empty
environment, passed all 13 pieces, the transform unit tests and their placement case
among them, in 13.8 minutes.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - signoff-16, 833 ps
     - release 2.0 (signoff-14), 1,000 ps
   * - workload power at TT
     - 57.72 mW, 48.1 pJ a cycle
     - 47.15 mW, 47.2 pJ a cycle
   * - setup, func at SS
     - +11.5 ps
     - +30.6 ps
   * - hold, FF
     - +6.9 ps
     - +6.3 ps
   * - static IR drop, VDD and VSS
     - 1.03%, 1.01%
     - 1.06%, 1.05%
   * - cells at synthesis, placed
     - 104,866, 118,764
     - 97,335, 109,504
   * - rates (mixed, 4x4, transform), 4x4 chain
     - 0.956, 0.637, 1.906; 44 cycles
     - 0.956, 0.637, 1.906; 45 cycles
   * - coverage, lines and branches
     - 99.7%, 99.3%
     - 99.7%, 99.2%
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 30 of 30, 19 of 20

Targets and results
-------------------

.. image:: layout_3_0.png
   :width: 320px
   :alt: routed design of release 3.0, run grade-4

The picture is the routed design of release 3.0 (run grade-4, signal wires on M2 to
M7), with the eight SRAMs and the process-monitor keep-out at the south-west corner.

Release 3.0 is commit f859be6, with its RTL frozen at commit 01bf832. Run
signoff-16, ``make signoff`` with the release bars (``SIGNOFF_FLAGS=--release``) on a
clean clone of that commit with an empty environment, ends in SIGNOFF PASS with
every project check passing, in 100 minutes. ``signoff lock``
passes in the working checkout on the same commit. The layout is that of run
grade-4, which ``make`` rebuilds exactly at the default of 8 threads (the same final
DEF on the clean clone). Run signoff-15, the whole sign-off in the working checkout
before the release commit, gave the same figures. It is rebuilt from its commit with
``git checkout f859be6``, then ``make signoff SIGNOFF_FLAGS=--release``.

.. list-table::
   :header-rows: 1

   * - Target
     - Bar
     - Measured
     - Run
   * - Core clock
     - ``clk`` at 833 ps (1.2 GHz) in mode ``func``
     - 833 ps; ``in_clk`` 1.25 ns, scan shift 10 ns
     - signoff-16
   * - Setup at SS, 5% OCV, both modes
     - no negative slack
     - +11.5 ps (func, SS, the inverse transform's partial sums); release 2.0 +30.6 ps at 1.0 GHz
     - signoff-16
   * - Hold at SS, TT and FF, both modes
     - no negative slack
     - +6.9 ps (func and shift, FF); release 2.0 +6.3 ps
     - signoff-16
   * - Workload power at TT
     - at most 60.0 mW (50 pJ a cycle)
     - 57.72 mW, 48.1 pJ a cycle, 24 mW of it the scaled macro power; release 2.0 47.15 mW, 47.2 pJ a cycle
     - signoff-16
   * - Mixed-content rate
     - at least 0.8 samples per cycle
     - 0.956 (1.147 Gsamples/s)
     - signoff-16, bench ``test=workload``
   * - 4x4-only rate
     - at least 0.625 samples per cycle
     - 0.637 (0.764 Gsamples/s)
     - signoff-16, bench ``test=small``
   * - 4x4 luma chain
     - at most 48 cycles
     - 44 by the testbench (45 by the specification's budget)
     - signoff-16, bench ``test=chain``
   * - Transform rate
     - at least 1.9 samples per cycle
     - 1.906 (2.287 Gsamples/s)
     - signoff-16, bench ``test=xform_rate``
   * - Drop-in for release 1.1 and 2.0
     - same outline, keep-out, pins, power pins and reserved M7 tracks
     - 0 differences; a moved pin fails
     - signoff-16, ``make dropin``, ``make dropin-cases``
   * - Clock gating seen
     - every macro clock edge an access, read data held while stopped, every gate under its ceiling
     - 140,658 edges for 140,658 accesses, 69,506 reads held, 576 gates
     - ``make gating`` and on the final netlist in signoff-16
   * - Size
     - planned 100,000 cells at synthesis, 1.5 times allowed
     - 104,866 at synthesis, 118,764 placed
     - signoff-16
   * - Outline
     - fixed, 48,530 to 48,531 µm²
     - 260.496 µm x 186.300 µm
     - signoff-16
   * - SLVT share
     - at most 32% of cells
     - 10.41% (release 2.0 23.65%)
     - signoff-16, ``make vt-mix``
   * - Utilization
     - 52% at the floorplan
     - 61.59% final
     - signoff-16, ``make utilization``
   * - Static IR drop, scaled macro powers
     - at most 3% per rail
     - VDD 1.03%, VSS 1.01%
     - signoff-16
   * - Product rules
     - 0 of each
     - 0, 0, 0
     - signoff-16, ``make rules``
   * - DRC and LVS
     - clean
     - clean (DRC on 103 of the 513 windows that the command sampled)
     - signoff-16
   * - Coverage
     - 90% of lines and branches
     - 99.7% and 99.3%
     - signoff-16
   * - Mutants
     - 26 of 30 and 14 of 20
     - 29 of 30 and 19 of 20 (survivors listed below)
     - signoff-16
   * - Timing models
     - within 2 ps beyond the measured setup allowance
     - pass at five points; setup shortfall at slow input edges up to 8.9 ps
     - signoff-16, ``make model-check``
   * - Clock tree at SS
     - (for the chip)
     - ``clk`` flops 302.8 ps late mean, 34.1 ps skew; SRAM clock pins 299.9 to 308.7 ps
     - signoff-16, ``make clock-report``
   * - Scan
     - (for the chip)
     - 16 chains, 1,690 shift cycles at 100 MHz
     - signoff-16, ``make dft``
   * - Sign-off
     - SIGNOFF PASS with the release bars on a clean clone
     - SIGNOFF PASS: 29 checks pass, 5 not applicable
     - signoff-16


The grade was measured first: release 2.0 at 833 ps failed 427 ends in ten path
classes after the clock tree, worst -58.3 ps at the reset synchronizers of
``in_rst_n``. The flow now places each reset synchronizer beside its port, returns
SLVT cells with slack to spare to LVT after every setup repair, and lets hold repair
pad the reset removal that mode ``shift`` checks. That met 833 ps with release 2.0's
RTL (run grade-3, +9.1 ps, 14.1% SLVT). The RTL of release 3.0 (frozen at commit
01bf832) then shortened the requantizer's multiplies, the predictor's product stage,
reference line and DC sum and the transpose staging without adding a cycle, which
gave +11.5 ps at 10.4% SLVT. The inverse transform's partial sums, which no RTL
attempt shortened, stay the worst class. The plan was reviewed before the freeze
(``doc/design_review.rst``, findings G1 to G9). The record is ``runs/grade_3_0.rst``.

Open points and weaknesses of release 3.0:

- Sign-off's rtl check pairs the netlist's registers with the RTL's one by one.
  Synthesis rebuilds the requantizer's carry-save rows, so 56 bits of
  ``u_requant.part_carry`` and the 30 of ``u_requant.quant_sum`` differ from the RTL
  register by register while their sum is the RTL's. They are listed under
  ``[[retimed]]`` in ``signoff/trq.toml``, and what they feed rests on the check's random
  runs. The equivalence check (``make equiv``) proves the synthesized and placed
  netlists equal to the RTL with registers free. Release 3.1 found the cause in the
  check's reading of the RTL, which numbers the words of ``part_carry``
  (``[30:1]``) from bit 0, and not in synthesis (record of release 3.1).
- Mutant 107 (reconstruction's ``remaining == 5'd0`` term held at 0, 108 in release 2.0)
  survives, as in every release. Mutant 6, the inverse transpose staging's window
  test inverted, changes only the cycle in which words leave, which the testbench
  does not compare; the transform unit tests (``make unit-xform``, in the continuous
  run) fail on it, and ``make unit-xform-cases`` shows that.
- The synchronizers on ``clk`` have a sixth less time to resolve at 833 ps. No MTBF
  was computed, because the kit gives no resolution constant for its flops.
- Only 833 ps was run on this layout. Release 2.0 is the signed-off part at 1.0 GHz.
- 24 mW of the power figure is the specification's macro power scaled to 1.2 GHz,
  which sign-off adds to every macro whatever its activity. The macros' power and
  timing rest on their typical-only Liberty view, so those figures are estimates.
- The timing models are optimistic for setup at slow input edges by the growth of
  each input's own wire, up to 8.9 ps at SS within the checked range, so the
  integration notes ask the chip for that much setup slack into the inputs.
- The testbench's run ``test=malformed`` fails in the project's own simulator in
  four-state mode for seeds 2, 10, 11 and 12: after a malformed record some output
  levels carry unknown bits. They come from level-ring words that a bad TU's short
  record never wrote, which the requantizer multiplies by the TU's scale of 0. The
  specification (Pipeline, Stages and streams) says why the value is masked, and the
  run stays a listed miss. The same runs pass in two states and in sign-off's
  simulator.
- The unpack unit test (``tests/unit/stream/trq_unpack_tb.sv``, outside the continuous
  run) fails with 36 errors, all on descriptor bit 111, the ``low_rounding`` bit that
  release 1.1 added: its reference still expects 0 there.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``trq.gds``
   * - Abstract
     - ``trq.lef``, obstructions by query, reserved M7 tracks and keep-out free, the same file as release 2.0's
   * - Timing models
     - ``trq_func_ss.lib``, ``trq_func_ff.lib``, ``trq_shift_ss.lib``, ``trq_shift_ff.lib``, at 833 ps
   * - Netlist and parasitics
     - ``trq.v``, ``trq.spef``
   * - Constraints
     - ``trq_func.sdc``, ``trq_shift.sdc``, with the port budgets at 833 ps
   * - Product rules
     - ``count_rules.tcl``
   * - Integration notes
     - ``integration.rst``: pins, keep-out, reserved tracks, power and rail currents, drop, clocks, port budgets at 1.2 GHz, rates in Gsamples/s, gated macro clocks, resets, scan, margins, timing models and what was not checked


``make handoff`` gathers these, each with its SHA-256 checksum, the commit and the run
in ``MANIFEST``. The LEF, Liberty and SDC views are also committed under ``views/``, and
release 1.1's abstract is kept as ``views/trq_release_1_1.lef`` for the drop-in
comparison.

The limits of the grade are locked, so an older commit's own lock check compares its
limits file with them and fails: ``signoff lock`` on a checkout of commit a06f821
reports ``signoff/trq.limits.toml`` changed and ends in LOCK FAIL. A rebuild of
release 1.0, 1.1 or 2.0 from its commit therefore fails that check in its sign-off
run, while its other checks stand as its section records.
