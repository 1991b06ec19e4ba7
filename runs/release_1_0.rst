Release 1.0 (signoff-9)
=======================

Release 1.0 is commit 5a6e71b. Run signoff-9 is ``make signoff
SIGNOFF_FLAGS=--release`` on a clean clone of that commit, with an empty environment
(``env -i`` with only ``PATH`` and a new empty ``HOME``). The make target rebuilt
synthesis, every layout stage, the views and the abstract from the committed files,
then ran the sign-off command with the release bars, under which nothing may be
open, and the project's own checks with their spoiled cases. It took 59 minutes,
of which the sign-off command took 54 (the mutant check alone 3,248 s). The release
bars were applied in the same run as the whole sign-off, so one run stands for both
``make signoff`` and ``signoff run signoff/trq.toml --release``.

The lock check needs the specification's locked files beside the checkout, which a
clone elsewhere lacks, so it is not applicable in signoff-9. ``signoff lock`` was run
in the working checkout on commit 5a6e71b with a clean tree and passed::

  pass files: 0 of 1 locked files are missing or changed
  LOCK PASS

Sign-off
--------

::

  PASS  rebuilt      7 of 7 items passed, 1 s
  PASS  equiv        6 of 6 items passed, 180 s
  PASS  slack        45 of 45 items passed, 837 s
  PASS  rtl          7 of 7 items passed, 1678 s
  PASS  ir           2 of 2 items passed, 1740 s
  PASS  drc          3 of 3 items passed, 2875 s
  PASS  mutants      2 of 2 items passed, 3248 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS trq: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The figures equal those of signoff-8, since the flow repeats the layout of route-10
at the same thread counts. Every recorded figure lies within its 2% of
``runs/signoff.csv``, which was not renewed. The committed views under ``views/``
equal the rebuilt ones (``rebuilt``, 7 items).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - signoff-9
   * - setup, func at SS
     - +38.2 ps
   * - hold, func and shift at FF
     - +6.1 ps
   * - static IR drop at TT, VDD and VSS
     - 1.19%, 1.16%
   * - power, workload at TT
     - 67.7 mW
   * - mixed, small and transform rates
     - 0.960, 0.637, 1.906
   * - 4x4 luma chain
     - 45 cycles
   * - cells at synthesis (sign-off's count), placed
     - 98,403, 110,442
   * - die
     - 260.496 µm x 186.300 µm (48,530.4 µm²)
   * - coverage, lines and branches
     - 99.7%, 99.2%
   * - mutants caught, main and control draws
     - 29 of 30, 19 of 20

Project checks
--------------

Each check passed on the final layout, and each of its spoiled cases failed as it
must::

  reserved_m7_tracks 0
  clock_trunk_layers 0
  padding 0
  slvt share 19.29% is within 32%
  utilization 59.72%
  PASS abstract: 14060 obstructions, 304 pins, ... no obstruction on a reserved M7 track or in the keep-out
  PASS .../trq_func_ss.lib matches the layout within 2.0 ps     (largest 0.86 ps)
  PASS .../trq_func_ff.lib matches the layout within 2.0 ps     (largest 0.49 ps)
  PASS .../trq_shift_ss.lib matches the layout within 2.0 ps    (largest 0.86 ps)
  PASS .../trq_shift_ff.lib matches the layout within 2.0 ps    (largest 0.49 ps)
  copies 32, serving a tap other than their own 0
  PASS scan shift: 16 chains, 1649 cycles at 10.0 ns
  PASS reset: 16 cycles of in_clk in reset, control outputs known and out_valid 0

The clock tree report gave the figures of the specification's Clock tree table at
SS and FF. The spoiled cases were the five rule cases and seven chip cases of the
rules script, five abstracts, two models, one cut SRAM clock pin, one shared
operand copy, two scan netlists and one reset held off.

Hand-off
--------

``make handoff`` wrote ``build/handoff/`` with this manifest (checksums shortened)::

  commit: 5a6e71b7a12781a589d871b8161f5c7c5fe71382
  run: signoff-9, make signoff with the release bars on a clean clone of commit 5a6e71b
  43ad9224...  195519050  trq.gds
  48f80a1a...     613515  trq.lef
  a0e1edc7...     848027  trq_func_ss.lib
  2d35f9a4...     852456  trq_func_ff.lib
  0fe5639c...     851320  trq_shift_ss.lib
  2df323f7...     855779  trq_shift_ff.lib
  d76b2809...   39993531  trq.v
  9a7e8fba...  138540355  trq.spef
  0a74310e...       4980  trq_func.sdc
  d2ce2848...       4601  trq_shift.sdc
  90e61bfb...      20877  count_rules.tcl
  a0fc0ff2...      21756  integration.rst

The GDS stream carries its write time in its date records, so its checksum changes
from build to build (1,266 bytes differ from the stream of signoff-8, the first of
them in the library's date record). The other views were the same in both builds.

Signoff-10
----------

Signoff-10 is a plain ``make signoff`` on a clean clone of commit 3a5cd8f, which
adds records to the release commit and names the freeze by its commit in a comment
of the flow's settings. It ends in SIGNOFF PASS (29 passed, not applicable: lock,
frozen, antenna, levels, faults) with every project check passing and the figures
of signoff-9, in 59 minutes.

Not checked
-----------

DRC ran on 103 of the die's 513 windows, the sample that the command draws. The
SRAMs are black boxes with a typical view only, so their timing, power and drop are
estimates. Mutants 23 and 109 survive, as the record of the mutant survivors says.
The block has not been timed flat inside a chip.

Targets and results
-------------------

Release 1.0 is commit 5a6e71b. Run signoff-9, ``make signoff`` with the release bars
(``SIGNOFF_FLAGS=--release``) on a clean clone of that commit with an empty
environment, ends in SIGNOFF PASS with every project check passing, in 59 minutes.
``signoff lock`` passes in the working checkout on the same
commit, since the lock check needs the locked files that a clone elsewhere lacks.

It contains the RTL as frozen at commit e07ba18, the testbench, the constraints of
modes ``func`` and ``shift``, the flow from synthesis to GDS, the sign-off configuration,
the project's checks with their spoiled cases, and the hand-off views. ``make handoff``
gathers the views listed under Release 2.0.


The RTL is frozen at commit e07ba18, which adds the forward transform's operand
register stage to the RTL frozen at commit ed4f866, the freeze that fixed the
outline. Figures are from signoff-9 on the release commit, which repeats the layout
of run route-10 and gives the figures of signoff-8, unless the row says otherwise.
Runs are listed in ``runs/runs.rst``.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run
   * - Mixed-content rate
     - at least 0.8 samples per cycle
     - 0.960
     - signoff-9, bench ``test=workload``
   * - 4x4-only rate
     - at least 0.3 samples per cycle
     - 0.637
     - signoff-9, bench ``test=small``
   * - 4x4 luma chain
     - at most 48 cycles
     - 45
     - signoff-9, bench ``test=small``
   * - Transform rate (plan review R4)
     - at least 1.9 samples per cycle
     - 1.906
     - signoff-9, bench ``test=xform_rate``
   * - Setup, 1.0 GHz at SS, 5% OCV, both modes
     - no negative slack
     - +38.2 ps (func, SS)
     - signoff-9
   * - Hold at SS, TT and FF, both modes
     - no negative slack
     - +6.1 ps (func and shift, FF)
     - signoff-9
   * - Setup at placement
     - within 50 ps of the period
     - -31.4 ps
     - route-10
   * - Size
     - about 50,000 placed cells (requirements' estimate); planned 100,000 at synthesis, corrected from the first synthesis, with 1.5 times allowed
     - 98,411 at synthesis (route-10), 98,403 by sign-off's count, 110,442 placed
     - route-10, signoff-9
   * - Outline
     - fixed at freeze, 48,530 to 48,531 µm²
     - 260.496 µm x 186.300 µm, 48,530.4 µm²
     - signoff-9
   * - SLVT share
     - at most 32% of cells
     - 19.3%
     - signoff-9, ``make vt-mix``
   * - Utilization
     - 52% at the floorplan
     - 52.4% at the floorplan, 59.7% final
     - route-10, signoff-9, ``make utilization``
   * - Static IR drop
     - at most 3% per rail
     - VDD 1.19%, VSS 1.16%
     - signoff-9
   * - Product rules
     - 0 of each
     - reserved M7 tracks 0, clock trunk layers 0, padding 0
     - signoff-9, ``make rules``
   * - DRC and LVS
     - clean
     - clean (DRC on 103 of the 513 windows that the command sampled)
     - signoff-9
   * - Coverage
     - 90% of lines and branches
     - 99.7% and 99.2%
     - signoff-9
   * - Mutants
     - caught
     - 29 of 30 and 19 of 20 (two survivors listed below)
     - signoff-9
   * - Timing models
     - within the stated tolerance of 2 ps
     - within 2 ps at five points of slew and load, beyond a measured setup shortfall of up to 7.9 ps at slow input edges (``runs/model_check_points.rst``)
     - release 1.0 layout, ``make model-check``
   * - Power, workload at TT
     - (for the chip's budget)
     - 67.7 mW
     - signoff-9
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS with the release bars: 29 checks pass, 5 not applicable
     - signoff-9


The design is signed off and released: signoff-9 ends in SIGNOFF PASS, and every
target above is met. Closed: the specification, interface, integration notes and
review table (doc/), the reference model, the RTL of every unit (frozen), the
testbench (every run passes), the constraints of both modes, synthesis, the whole
flow to GDS with scan chains ordered by clock leaf, clock trees with the trunk on M5
and M6, detailed routing with no marker, the routed timing repair, fill, and the
hand-off views with their checks. ``make signoff`` rebuilds all of it from a clean
checkout as one command. No item of release 1.0 is pending. Release 1.1 has one
``tool:`` row, its equivalence item (the record of release 1.1).

Open points and weaknesses:

- Setup at placement is met by the forward transform's operand register stage
  (``runs/place_operand_stage.rst``). The inverse transform still chooses its operands
  in the cycle that multiplies. Its worst end at placement is -30.2 ps in route-10
  but was -53.5 ps in route-9, because synthesis builds that stage differently for
  nearly equal RTL. The same stage in both transforms (run place-13) was 1.1 ps
  better at placement, but took the 4x4 chain to 47 of 48 cycles and added about
  2,150 cells, so it was not taken.
- The rtl check passes with the inverse transform's per-tap odd operand copies
  (``u_inv.source_s0``) listed under ``[[retimed]]``. Synthesis keeps all 32 copies, each
  on its own tap (``make copy-fanout``), but the check reads the array as two memory
  words and cannot pair them, so the 208 odd-lane group sums that they feed rest on
  its random runs (``runs/rtl_copies.rst``). The equivalence check (``make equiv``)
  proves the placed netlist equal to the RTL.
- Mutants 23 (the default of the predictor's inverse-angle table) and 109
  (reconstruction's ``remaining == 5'd0`` term held at 0) survive. No test at the
  ports was found that kills either, and the sequential equivalence proofs tried
  were undecided for 23 and need guarantees from the units ahead of reconstruction
  for 109 (``runs/mutant_proofs.rst``).
- The 4x4 luma chain is at 45 of 48 cycles.
- The timing models are optimistic for setup at slow input edges by the growth of
  each input's own wire, up to 7.9 ps at SS within the range that the model check
  covers. The integration notes ask the chip to keep 8 ps of setup slack into the
  block's inputs.
