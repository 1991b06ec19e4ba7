Release 1.1 (signoff-12)
========================

Release 1.1 is commit 9a90931. Run signoff-12 is ``make signoff
SIGNOFF_FLAGS=--release`` on a clean clone of that commit, with an empty environment
(``env -i`` with only ``PATH``, ``TMPDIR`` and a new empty ``HOME``), and with the
run named for both manifests (``HANDOFF_RUN`` and ``ECO_HANDOFF_RUN``). The make
target rebuilt release 1.0 from the committed files (synthesis, every layout stage,
the views and the abstract), ran the sign-off command on it with the release bars and
the project's own checks with their spoiled cases, then built the ECO on release 1.0's
final database and ran the ECO's own sign-off configuration with the release bars and
the project's checks on the ECO layout. It took 170 minutes: the sign-off of release
1.0 about 73 (mutants 4,406 s), that of the ECO about 76 (mutants 4,573 s), the
ECO's two equivalence jobs about 10.

Result: release 1.0 is signed off again, and release 1.1 is not. The make target
ended with ``failed: eco-signoff``, and only the ECO's sign-off command failed in it::

  SIGNOFF PASS trq: 29 passed; not applicable: lock, frozen, antenna, levels, faults
  SIGNOFF FAIL trq_eco (not signed off): 29 passed; failed: equiv; not applicable: lock, antenna, levels, faults
  failed: eco-sign-off

Under the release bars nothing may stay open, so the ``tool:`` row of
``signoff/pending`` that holds the equivalence item open in a plain run does not
apply, and the item fails. The lock check needs the specification's locked files
beside the checkout, which a clone elsewhere lacks. ``signoff lock`` was run in a
checkout of commit 9a90931 beside the working checkout, and in the working checkout,
and passed in both::

  pass files: 0 of 1 locked files are missing or changed
  LOCK PASS

Release 1.0 in the same run
---------------------------

The sign-off of release 1.0 gave the figures of signoff-9: setup +38.2 ps, hold
+6.1 ps, IR drop 1.19% and 1.16%, power 67.7 mW, rates 0.960, 0.637 and 1.906, chain
45 cycles, 98,403 cells at synthesis, mutants 29 of 30 and 19 of 20. Its final DEF
has the checksum of the working checkout's, and the committed views under ``views/``
equal the rebuilt ones (``rebuilt``, 7 items). Every project check passed with its
spoiled cases failing as they must: rule counts 0, 0 and 0, SLVT 19.29%,
utilization 59.72%, the abstract, the model check of the four models, the clock tree
report, the per-tap copy count, the hand-off, scan shift (16 chains, 1,649 cycles)
and the reset simulation.

The ECO in the same run
-----------------------

The ECO rebuilt on the clone gave the final DEF of eco-5 (the same checksum), and
its report::

  eco: cells added 170, removed 62, resized 0, moved 0, nets rerouted 303; fill added 505, removed 867

Its sign-off, with the locked limits, the frozen table and the ECO's goals::

  PASS  rebuilt      8 of 8 items passed, 1 s
  PASS  frozen       6 of 6 items passed, 427 s
  FAIL  equiv        5 of 6 items passed, 1005 s
        error registers: 80 of 23353 registers' next states are undecided: u_fwd.u_engine.g_pair[0].g_lane[0].group_sum[0][10], ... and 75 more
  PASS  slack        45 of 45 items passed, 1080 s
  PASS  rtl          7 of 7 items passed, 1936 s
        note: not a full proof: ... compare points rest on 20000 random cycles (u_fwd.u_engine.g_pair[0].g_lane[0].group_sum[0][10], ...)
  PASS  bench        16 of 16 items passed, 2167 s
  PASS  ir           2 of 2 items passed, 2663 s
  PASS  drc          3 of 3 items passed, 4121 s
  PASS  mutants      2 of 2 items passed, 4573 s
  PASS  goals        10 of 10 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF FAIL trq_eco (not signed off): 29 passed; failed: equiv; not applicable: lock, antenna, levels, faults

The figures equal those of signoff-11: setup +38.2 ps and hold +6.1 ps at the ends
of release 1.0, IR drop 1.19% (VDD) and 1.15% (VSS), power 67.43 mW, 99,226 cells at
synthesis, rates 0.956, 0.637 and 1.906, chain 45 cycles, cells added 170 against
the goal of at most 189, coverage 99.7% and 99.2%, mutants 30 of 30 and 19 of 20
(survivor 109, as in release 1.0). The table against signoff-9, with what moved and
why, is in the run record of the release 1.1 ECO.

``make eco-checks`` passed on the ECO layout. The equivalence checker found both
comparisons equivalent (exit 0), with ``scan_en`` held at 0 and from a reset, and
the rest of the checks printed::

  tests/cases/eco/expected_without_flop.txt: failed as it must
  reserved_m7_tracks 0
  clock_trunk_layers 0
  padding 0
  slvt share 19.28% is within 32%
  utilization 59.74%
  PASS abstract: 14060 obstructions, 304 pins, ... no obstruction on a reserved M7 track or in the keep-out
  PASS .../eco/flow/views/trq_func_ss.lib matches the layout within 2.0 ps
  PASS .../eco/flow/views/trq_func_ff.lib matches the layout within 2.0 ps
  PASS .../eco/flow/views/trq_shift_ss.lib matches the layout within 2.0 ps
  PASS .../eco/flow/views/trq_shift_ff.lib matches the layout within 2.0 ps
  PASS scan shift: 16 chains, 1653 cycles at 10.0 ns
  PASS reset: 16 cycles of in_clk in reset, control outputs known and out_valid 0

The first equivalence job proves the routed ECO netlist equal to the resynthesized
patched netlist, the second that netlist equal to the patched RTL. They stand in for
the failed item, as the ``tool:`` row says.

Hand-off
--------

``make eco-handoff`` wrote ``build/handoff_1_1/`` with this manifest (checksums
shortened)::

  Periclase-TRQ hand-off views, release 1.1
  commit: 9a90931044256e2ce7d3b1312701c7e4a1d818cd
  run: signoff-12, make signoff with the release bars on a clean clone of commit 9a90931
  eb1b5e46...  195678070  trq.gds
  48f80a1a...     613515  trq.lef
  3a81c689...     848038  trq_func_ss.lib
  5a7d977a...     852249  trq_func_ff.lib
  6da47e0b...     851326  trq_shift_ss.lib
  041380d9...     855594  trq_shift_ff.lib
  8887cc1f...   39997475  trq.v
  130b7b84...  138757673  trq.spef
  0a74310e...       4980  trq_func.sdc
  d2ce2848...       4601  trq_shift.sdc
  90e61bfb...      20877  count_rules.tcl
  84033114...      30094  integration.rst

The LEF and both SDCs have the checksums of release 1.0's, as the ECO keeps pins,
outline and constraints. The integration notes in the hand-off are those of commit
9a90931, with the release 1.1 section.

What failed or went unchecked
-----------------------------

- Sign-off's equivalence check of the ECO layout against the resynthesized patched
  netlist: 80 registers undecided, so release 1.1 is not signed off. The causes
  tried are in the run record of the release 1.1 ECO (equiv-eco-2): any change of the
  text makes synthesis rebuild those sums.
- DRC ran on 103 of the die's 513 windows, the sample that the command draws, for
  both layouts.
- The SRAMs are black boxes with a typical view only, so their timing, power and
  drop are estimates.
- Mutant 109 survives in both releases, mutant 23 in release 1.0.
- The block has not been timed flat inside a chip. The models' setup shortfall at
  slow input edges (up to 7.9 ps at SS) and the late clock-to-output term of the
  model writer stand as in release 1.0.

Targets and results
-------------------

Release 1.1 adds the configuration field ``low_rounding`` (bit [25] of the
configuration record), which selects the requantizer's rounding offset, 171 or 85.
It was made as an ECO on the final database of release 1.0, with the RTL and
testbench changes as patches that make applied to a copy and the ECO's own sign-off
configuration (``doc/eco_1_1.rst`` at that commit).

Release 1.1 is commit 9a90931. It is handed off, but it is not signed off. Run
signoff-12, ``make signoff`` with the release bars (``SIGNOFF_FLAGS=--release``) on a
clean clone of that commit with an empty environment, took 170 minutes.
It rebuilt release 1.0, whose sign-off ended in SIGNOFF PASS
with every project check passing and the figures of signoff-9, and then the ECO, to
the same final DEF as in the working checkout. The ECO's own sign-off ended in
SIGNOFF FAIL on one item alone: sign-off's equivalence check leaves 80 registers of
the forward transform's lane 0 product sums undecided against the resynthesized
netlist. Under the release bars the ``tool:`` row in that commit's ``signoff/pending``
cannot hold it open. ``make eco-equiv`` stood in (the equivalence checker proved the
routed ECO netlist equal to the resynthesized netlist and that netlist equal to the
patched RTL, both EQUIVALENT in signoff-12), and the other 29 checks and every
project check on the ECO layout passed. ``signoff lock`` passed in the working
checkout on commit 9a90931, and ``make eco-handoff`` there gathers the views with a
manifest that names the commit and the run.

Both releases are rebuilt from their own commits: ``git checkout 5a6e71b`` or
``git checkout 9a90931``, then ``make signoff SIGNOFF_FLAGS=--release``. From commit
9a90931 that command rebuilds release 1.0 first and then the ECO of release 1.1.

Later commits hold the function of release 1.1 in the RTL itself: ``rtl/``, the
testbench and the reference model are those that the ECO's patches gave, and the
ECO build is no longer part of the Makefile.

.. list-table::
   :header-rows: 1

   * - Release 1.1 target
     - Bar
     - Measured in signoff-12
   * - Cells added by the ECO
     - at most 189 (derived before the run)
     - 170 added, 62 removed, 0 resized, 0 moved
   * - Start cells moved, pins, outline
     - none moved, all kept
     - frozen check passes (6 of 6)
   * - Mixed-content rate
     - at least 0.8
     - 0.956
   * - 4x4-only rate
     - at least 0.3
     - 0.637
   * - 4x4 luma chain
     - at most 48 cycles
     - 45
   * - Transform rate
     - at least 1.9
     - 1.906
   * - Setup, func at SS
     - no negative slack
     - +38.2 ps, the end of release 1.0
   * - Hold at FF
     - no negative slack
     - +6.1 ps, the end of release 1.0
   * - Static IR drop
     - at most 3% per rail
     - VDD 1.19%, VSS 1.15%
   * - Product rules, SLVT share, utilization
     - 0 each, at most 32%, measured
     - 0, 0, 0; 19.28%; 59.74%
   * - Coverage
     - 90% of lines and branches
     - 99.7%, 99.2%
   * - Mutants
     - caught
     - 30 of 30 and 19 of 20
   * - Equivalence with the resynthesized patched netlist
     - proved
     - open: 80 registers undecided by sign-off (``tool:`` row); proved by the ECO's own equivalence run
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF FAIL under the release bars, on equivalence alone
