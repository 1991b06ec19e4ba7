Release 2.0 (signoff-14)
========================

Release 2.0 is commit a06f821. Run signoff-14 is ``make signoff
SIGNOFF_FLAGS=--release`` on a clean clone of that commit, with an empty environment
(``env -i`` with only ``PATH``, ``TMPDIR`` and a new empty ``HOME``), and with the run
named for the manifest (``HANDOFF_RUN``). The make target rebuilt the design from the
committed files (synthesis, every layout stage, the views and the abstract), ran the
sign-off command with the release bars, and then the project's own checks with their
spoiled cases. It took 78 minutes, mutants 4,222 s of them.

Result: release 2.0 is signed off. The make target ended with exit 0, and the
sign-off command ended::

  PASS  mutants      2 of 2 items passed, 4222 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS trq: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The goals include the workload power of at most 50.0 mW (47.15 mW), the three rates,
the 4x4 chain and the outline. The record check compared the run's figures with
``runs/signoff.csv`` as renewed from the layout of signoff-13, and all 20 agree.
The final DEF has the checksum of the working checkout's (the layout of power-2).

The lock check needs the specification's locked files beside the checkout, which a
clone elsewhere lacks. ``signoff lock`` passed in the working checkout on commit
a06f821::

  pass files: 0 of 9 locked files are missing or changed
  LOCK PASS

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - signoff-14
     - release 1.1 (signoff-12)
   * - workload power at TT
     - 47.15 mW
     - 67.43 mW
   * - setup, func at SS
     - +30.6 ps
     - +38.2 ps
   * - hold, FF
     - +6.3 ps
     - +6.1 ps
   * - static IR drop, VDD and VSS
     - 1.06%, 1.05%
     - 1.19%, 1.15%
   * - cells at synthesis, placed
     - 97,335, 109,504
     - 99,226, 110,550
   * - SLVT share, utilization
     - 23.65%, 59.39%
     - 19.28%, 59.74%
   * - rates (mixed, 4x4, transform), 4x4 chain
     - 0.956, 0.637, 1.906, 45 cycles
     - 0.956, 0.637, 1.906, 45 cycles
   * - coverage, lines and branches
     - 99.7%, 99.2%
     - 99.7%, 99.2%
   * - mutants, all and control
     - 30 of 30, 19 of 20 (survivor 108)
     - 30 of 30, 19 of 20

Why setup and the SLVT share moved is given in the run record of the release 2.0
power work.

Project checks
--------------

Every project check passed, and every spoiled case failed as it must::

  reserved_m7_tracks 0
  clock_trunk_layers 0
  padding 0
  slvt share 23.65% is within 32%
  utilization 59.39%
  PASS the new abstract keeps the frame of the one in use
  PASS .../views/trq_func_ss.lib matches the layout within 2.0 ps
  PASS .../views/trq_func_ff.lib matches the layout within 2.0 ps
  PASS .../views/trq_shift_ss.lib matches the layout within 2.0 ps
  PASS .../views/trq_shift_ff.lib matches the layout within 2.0 ps
  GATING PASS test workload: 8 macros with 140658 clock edges for 140658 accesses, 69506 reads checked over 415487 held cycles; 576 gates ...
  PASS scan shift: 16 chains, 1649 cycles at 10.0 ns
  PASS reset: 16 cycles of in_clk in reset, control outputs known and out_valid 0

The gating line is the check on the final netlist. The drop-in comparison found 0
differences from release 1.1's abstract.

Hand-off
--------

``make handoff`` wrote ``build/handoff/`` with this manifest (checksums shortened)::

  Periclase-TRQ hand-off views, release 2.0
  commit: a06f8218b03eb765ebecf0a8be8abd6cfd797b15
  run: signoff-14, make signoff with the release bars on a clean clone of commit a06f821
  9a6ceef1...  192941122  trq.gds
  48f80a1a...     613515  trq.lef
  9cc3f85b...     824978  trq_func_ss.lib
  fda6fc5e...     826644  trq_func_ff.lib
  ad23ad40...     828208  trq_shift_ss.lib
  9e5774d6...     830039  trq_shift_ff.lib
  81e015b0...   40052597  trq.v
  8c487bb6...  133869836  trq.spef
  0a74310e...       4980  trq_func.sdc
  d2ce2848...       4601  trq_shift.sdc
  90e61bfb...      20877  count_rules.tcl
  75bfa17b...      38118  integration.rst

The abstract and both SDC views have the checksums of release 1.1's.

Not checked
-----------

DRC ran on 103 of the die's 513 windows that the command drew. ASAP7 has no LVS deck
and no antenna rules. The SRAMs' views are typical only, so every power, drop and
timing figure that involves them is an estimate. The continuous run on a clean clone
of commit a06f821, with an empty environment, passed all eleven pieces in 10.2
minutes.

Targets and results
-------------------

.. image:: layout_2_0.png
   :width: 320px
   :alt: routed design of release 2.0, run power-2

The picture is the routed design of release 2.0 (run power-2).

Release 2.0 is commit a06f821, with its RTL frozen at commit 825505e. Run
signoff-14, ``make signoff`` with the release bars (``SIGNOFF_FLAGS=--release``) on a
clean clone of that commit with an empty environment, ends in SIGNOFF PASS with every
project check passing, in 78 minutes. ``signoff lock`` passes
in the working checkout on the same commit. The layout is that of run power-2, which
``make`` rebuilds exactly (the same final DEF at 4 and at 8 threads, and on the clean
clone). The power work, with its baseline, estimates and results, is recorded in
``runs/power_2_0.rst``. It is rebuilt from its commit with ``git checkout a06f821``, then
``make signoff SIGNOFF_FLAGS=--release``.

.. list-table::
   :header-rows: 1

   * - Target
     - Bar
     - Measured
     - Run
   * - Workload power at TT
     - at most 50.0 mW
     - 47.15 mW (release 1.1: 67.43 mW)
     - signoff-14
   * - Mixed-content rate
     - at least 0.8 samples per cycle
     - 0.956
     - signoff-14, bench ``test=workload``
   * - 4x4-only rate
     - at least 0.3 samples per cycle
     - 0.637
     - signoff-14, bench ``test=small``
   * - 4x4 luma chain
     - at most 48 cycles
     - 45
     - signoff-14, bench ``test=small``
   * - Transform rate (plan review R4)
     - at least 1.9 samples per cycle
     - 1.906
     - signoff-14, bench ``test=xform_rate``
   * - Setup, 1.0 GHz at SS, 5% OCV, both modes
     - no negative slack
     - +30.6 ps (func, SS; release 1.1 +38.2 ps)
     - signoff-14
   * - Hold at SS, TT and FF, both modes
     - no negative slack
     - +6.3 ps (func and shift, FF; release 1.1 +6.1 ps)
     - signoff-14
   * - Drop-in for release 1.1
     - same outline, keep-out, pins, power pins and reserved M7 tracks
     - 0 differences; a moved pin fails
     - power-2, ``make dropin``, ``make dropin-cases``
   * - Clock gating seen
     - every macro clock edge an access, read data held while stopped, every gate under its ceiling
     - 140,658 edges for 140,658 accesses, 69,506 reads held; three spoiled cases fail
     - ``make gating``, ``make gating-cases``, and on the final netlist in signoff-14
   * - Size
     - planned 100,000 cells at synthesis, 1.5 times allowed
     - 97,335 at synthesis, 109,504 placed
     - signoff-14
   * - Outline
     - fixed, 48,530 to 48,531 µm²
     - 260.496 µm x 186.300 µm
     - signoff-14
   * - SLVT share
     - at most 32% of cells
     - 23.65%
     - signoff-14, ``make vt-mix``
   * - Utilization
     - 52% at the floorplan
     - 59.39% final
     - signoff-14, ``make utilization``
   * - Static IR drop
     - at most 3% per rail
     - VDD 1.06%, VSS 1.05%
     - signoff-14
   * - Product rules
     - 0 of each
     - 0, 0, 0
     - signoff-14, ``make rules``
   * - DRC and LVS
     - clean
     - clean (DRC on 103 of the 513 windows that the command sampled)
     - signoff-14
   * - Coverage
     - 90% of lines and branches
     - 99.7% and 99.2%
     - signoff-14
   * - Mutants
     - 26 of 30 and 14 of 20
     - 30 of 30 and 19 of 20 (survivor listed below)
     - signoff-14
   * - Timing models
     - within 2 ps beyond the measured setup allowance
     - pass at five points; setup shortfall at slow input edges up to 8.5 ps
     - signoff-14, ``make model-check``
   * - Sign-off
     - SIGNOFF PASS with the release bars on a clean clone
     - SIGNOFF PASS: 29 checks pass, 5 not applicable
     - signoff-14


Setup fell by 7.6 ps against release 1.1, and nearly all of it came with the new
implementation, not with the gates. Release 1.1 is release 1.0's layout with an ECO,
while release 2.0 is synthesized and laid out anew. Power-base, the same flow on the
folded RTL without any gate, already ended at +31.5 ps, with its worst end in the
predictor (``u_pred.s2_left`` to ``u_pred.s3_sum_n``). Power-2 ends at +30.6 ps, also
in the predictor (its state register to a reference register), while the inverse
transform's adder trees, release 1.1's worst ends, stand at +32.6 ps. The timing
repair stops at no margin, so its last picoseconds fall where the placement puts
them. No worst end lies on a new enable: every macro gate's enable has at least
137.5 ps of setup slack at SS in the flow's timing of power-2. Hold is +7.2 ps in
power-base and +6.3 ps in power-2, against +6.1 ps in release 1.1, each on a scan
shift hop. The clock tree's skew at the flops at SS is 40.4 ps in release 1.1, 35.9 ps
in power-base and 27.9 ps in power-2, and its mean insertion 296.8, 303.6 and 306.2 ps.

Open points and weaknesses of release 2.0:

- Mutant 108 (reconstruction's ``remaining == 5'd0`` term held at 0, mutant 109 of
  release 1.0) survives, as in releases 1.0 and 1.1.
- 20 mW of the power figure is the specification's fixed macro power, which sign-off
  adds to every macro whatever its activity, so the rest of the block draws 27.2 mW.
  The macros' power rests on their typical-only Liberty view, so the power figures
  are estimates.
- The SLVT share rose from 20.0% to 23.7% in the timing repair after the clock tree,
  which sizes every cell for slack and area at once, and about 400 more hold buffers
  were placed there. Leakage rose by 0.02 mW.
- The timing models are optimistic for setup at slow input edges by the growth of
  each input's own wire, up to 8.5 ps at SS within the checked range, so the
  integration notes ask the chip for more setup slack into the inputs than before.
- The requantizer's output register gate (``u_requant.u_dres_gate``) is open in 95% of
  the cycles, and a tighter enable was not made, since its saving is under 0.05 mW.
- The testbench's run ``test=malformed`` fails in the project's own simulator in
  four-state mode for seeds 2, 10, 11 and 12 (not 1 and 3), on release 1.1's RTL as
  on release 2.0's: after a malformed record some output levels carry unknown bits.
  With the block started from three random two-state states the same runs pass, as
  they do in sign-off's simulator. The bits come from level-ring words that a bad
  TU's short record never wrote, which the requantizer multiplies by the TU's scale
  of 0. The specification (Pipeline, Stages and streams) says why the value is
  masked, and the run stays a listed miss.
- The unpack unit test (``tests/unit/stream/trq_unpack_tb.sv``, outside the continuous
  run) fails with 36 errors, all on descriptor bit 111, the ``low_rounding`` bit that
  release 1.1 added as the descriptor's first member: its reference still expects 0
  there. Seen on the RTL of release 2.0, which the locked testbench passes.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``trq.gds``
   * - Abstract
     - ``trq.lef``, obstructions by query, reserved M7 tracks and keep-out free
   * - Timing models
     - ``trq_func_ss.lib``, ``trq_func_ff.lib``, ``trq_shift_ss.lib``, ``trq_shift_ff.lib``
   * - Netlist and parasitics
     - ``trq.v``, ``trq.spef``
   * - Constraints
     - ``trq_func.sdc``, ``trq_shift.sdc``, with the port budgets
   * - Product rules
     - ``count_rules.tcl``
   * - Integration notes
     - ``integration.rst``: pins, keep-out, reserved tracks, power, drop, clocks, gated macro clocks, resets, scan, margins, Vt mix, chain latency and what was not checked


``make handoff`` gathers these, each with its SHA-256 checksum, the commit and the run
in ``MANIFEST``. The LEF, Liberty and SDC views are also committed under ``views/``, and
release 1.1's abstract is kept as ``views/trq_release_1_1.lef`` for the drop-in
comparison.
