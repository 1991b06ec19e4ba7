Release 1.1 ECO (eco-1 to eco-5, signoff-11)
=============================================

Release 1.1 adds the ``low_rounding`` field of the configuration record as an ECO
on the final database of release 1.0, as the release 1.1 ECO plan describes.
Release 1.0 was first rebuilt by ``make gds views`` from the committed files at
8 threads, and its views came out equal to those committed under ``views/``. Each
ECO run is ``make eco-layout`` on that database, and signoff-11 is ``signoff run
signoff/trq_eco.toml --record`` in the working checkout on the ECO files of commits
9b5b632 and 4ae81ee, in 76 minutes at 4 jobs.

Cells added
-----------

The goal on ``cells_added`` was set before signoff-11 from the change report of
eco-5: 11 new flops and 145 copied gates make the synthesis difference, and the
new flops bring 33 hold ends (the data and scan inputs of each new flop and the scan
input of the flop behind it in its chain), each of which may take one buffer. That
gives at most 189. The run added 170 cells (14 hold buffers on 12 ends) and sign-off
counted the same.

Equivalence
-----------

Eco-1 synthesized the patched copy with the synthesis script alone. The routed ECO
then left 131 registers undecided in sign-off's equivalence check, in adder trees of
both transforms and the predictor that synthesis had built in other forms. Eco-2
synthesized with the operator choices and registers of release 1.0 (292 of 353
operators as told), and the check then found one register different::

  fail registers: 1 of 23353 registers' next states differ from the synthesised netlist: u_unpack.low_rounding

The cone of ``u_unpack.low_rounding`` had been joined to a net of the database whose
4,096-pattern signature equalled that of the patched netlist's load enable, while
the two functions differ under a record type match that random values never hit. In
eco-3 each reuse is proved by exhaustive simulation over the registers and ports
that both nets read (at most 18), and refused otherwise (30 refusals, 145 gates
copied instead of 101). The difference is gone, and 80 registers of the forward
transform's lane 0 sums stay undecided::

  error registers: 80 of 23353 registers' next states are undecided: u_fwd.u_engine.g_pair[0].g_lane[0].group_sum[0][10], ...

Eco-4 dropped the register hint: the unchanged RTL then repeats release 1.0's
netlist exactly, but the patched copy left 175 registers undecided, so the hint
stayed. With the sign-off configuration's patience at 6 on eco-3, 65 of the 80 were
still undecided after 58 minutes. These sums multiply coefficient and sample
registers, and two structures of one product sum are beyond the check's SAT search.
``make eco-equiv`` (the equivalence checker of ``make equiv``) proves the routed ECO
netlist equal to the resynthesized patched netlist in about 9 minutes, and that
netlist equal to the patched RTL. The item stays open under a ``tool:`` row of
``signoff/pending``, so signoff-11 ends in SIGNOFF OPEN.

Equiv-eco-2 ran the equivalence check alone (``--only equiv``, 702 s) on a layout
rebuilt from the committed files, with the same sign-off version:
the same 80 registers stay undecided. Synthesis of the patched copy was then run on
variants of the change, with the reference's operator choices, to find what moves
these sums: the patch with the RTL's line numbers kept (292 of the 353 operator
choices followed, the same netlist as eco-5), the field carried to the requantizer but
not used (302), only the requantizer changed, its choice taken from a descriptor bit
that it already has (301), the reference's choices written under the register hint as
well (298), and the patched copy without the register hint (293). In each of the runs
whose operators were listed, the two 28-bit sums of 20 rows of lane 0 came out in a
form whose output the synthesis estimate puts 10 to 17 ps later than in release 1.0.
So a change of the text rebuilds them, even one inside the requantizer, and none of
the forms tried keeps them. Copying their cones from the resynthesized netlist instead would replace some 4,350 cells of the
densest timing region, 25 times the ECO, for a proof that ``make eco-equiv`` already
gives, so that was not done.

Eco-5 is eco-3 with fill counted apart in its report and the equivalence netlist
written. It gave the layout of signoff-11::

  registers added 11, changed 36, dead and left out 36
  gates copied 145
  eco: cells added 170, removed 62, resized 0, moved 0, nets rerouted 303; fill added 505, removed 867
  hold round 1: -6.3 ps at u_ctrl.held[73]$_DFFE_PP_/SI, buffer eco_hold_017121
  hold round 2: 5.3 ps at u_ctrl.held[73]$_DFFE_PP_/SI, buffer eco_hold_1217133

Sign-off
--------

::

  PASS  frozen       6 of 6 items passed, 442 s
        note: placement: frozen.except allows 62 changes
  PASS  bench        16 of 16 items passed, 1172 s
  PASS  slack        45 of 45 items passed, 1638 s
  OPEN  equiv        5 of 6 items passed, 1836 s
  PASS  rtl          7 of 7 items passed, 2166 s
        note: not a full proof: 1546 of 71423 compare points rest on 20000 random cycles (u_fwd.u_engine.g_pair[0].g_lane[0].group_sum[0][10], ...)
  PASS  ir           2 of 2 items passed, 2936 s
  PASS  drc          3 of 3 items passed, 4079 s
  PASS  mutants      2 of 2 items passed, 4558 s
  PASS  goals        10 of 10 items passed, 0 s
  SIGNOFF OPEN trq_eco (not signed off): 29 passed; open: equiv; not applicable: antenna, levels, faults, record

.. image:: eco_1_1.png
   :alt: ECO layout with the added cells highlighted
   :width: 560

The picture (``make eco-picture``) shows the ECO layout of eco-5, the layout of
signoff-11, with the 170 cells that the ECO added highlighted over the placed cells
and macros. They lie within x = 132 to 184 µm and y = 8 to 121 µm, right of the
die's centre and mostly below it: the 11 new flops of the control, unpacker,
predictor and forward transform at x = 157 to 175 µm and y = 43 to 73 µm, the
requantizer's at (179, 34) µm, and the 159 gates and buffers around them.

Sign-off counted 170 cells added, 62 removed (the swept gates, each listed in the
frozen table), none resized or moved, and 401 nets rerouted, against 303 in the
ECO's own report, which counts only the nets that it rerouted by name.

.. list-table:: Release 1.0 (signoff-9) against the ECO (signoff-11)
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - signoff-9
     - signoff-11
   * - setup, func at SS
     - +38.2 ps, ``u_inv`` operand register to adder tree sum
     - +38.2 ps, the same end
   * - hold at FF, func and shift
     - +6.1 ps, scan hop into ``u_inv.u_tpose.extent[0]/SI``
     - +6.1 ps, the same end
   * - static IR drop, VDD and VSS
     - 1.19%, 1.16%
     - 1.19%, 1.15%
   * - power, workload at TT
     - 67.7 mW
     - 67.4 mW
   * - cells at synthesis, placed
     - 98,403, 110,442
     - 99,226, 110,550
   * - SLVT share, utilization
     - 19.29%, 59.72%
     - 19.28%, 59.74%
   * - scan chains on ``clk``
     - 15 of 1,520 or 1,521 (22,802)
     - 15 of 1,520 to 1,525 (22,813)
   * - mixed, small and transform rates
     - 0.960, 0.637, 1.906
     - 0.956, 0.637, 1.906
   * - 4x4 luma chain
     - 45 cycles
     - 45 cycles
   * - mutants, main and control
     - 29 of 30, 19 of 20
     - 30 of 30, 19 of 20

Setup and hold keep their ends and values, because every new path is short and
the ECO's hold ends were buffered to 10 ps over the uncertainty. The mixed rate and
the power moved because the workload now draws the field at random, which changes
its records and run length (96,432 cycles against 95,991), not because of the
layout. The new flops joined chains 2 to 5 (1, 1, 5 and 4 flops), which are now 1,521,
1,522, 1,525 and 1,524 flops long. A chain of odd length inverts the shifted bit,
so chains 2 and 4 now invert it and chain 3 no longer does.

Project checks on the ECO layout
--------------------------------

``make eco-checks`` passed::

  tests/cases/eco/expected_without_flop.txt: failed as it must
  reserved_m7_tracks 0
  clock_trunk_layers 0
  padding 0
  slvt share 19.28% is within 32%
  utilization 59.74%
  PASS abstract: 14060 obstructions, 304 pins, ... no obstruction on a reserved M7 track or in the keep-out
  PASS .../eco/flow/views/trq_func_ss.lib matches the layout within 2.0 ps
  PASS scan shift: 16 chains, 1653 cycles at 10.0 ns
  PASS reset: 16 cycles of in_clk in reset, control outputs known and out_valid 0

The model check gave the figures of release 1.0 at every point. The clock tree
report gave 22,817 ``clk`` flops with 40.3 ps of late skew at SS.

Tests on release 1.0's RTL
--------------------------

The patched testbench and model were run once against the unpatched RTL (``signoff
run --only design,bench`` on a copy), and the four runs that draw the field failed::

  fail run/test=workload: BENCH FAIL: 10 errors in test workload, after: BENCH ERROR at 378.500 ns, clk cycle 379: output beat 1 of record 10 (TU plane 2 size 4 at (0,4) mode 10 qp 34) differs
  fail run/test=edges,seed=5: ... output beat 1 of record 5 (TU plane 0 size 8 at (8,0) mode 10 qp 34) differs
  fail run/test=resets,seed=7: ... output beat 3 of record 2 (TU plane 0 size 16 at (0,0) mode 1 qp 35) differs
  fail run/test=config,rounding,seed=9: ... output beat 1 of record 959 (TU plane 0 size 16 at (16,0) mode 23 qp 17) differs

Repeat on a clean clone
-----------------------

``make eco-layout eco-gds eco-views`` on a clean clone of commit e9609a2, with an
empty environment, rebuilt release 1.0 and the ECO in 4.3 minutes. Its final DEF has
the checksum of eco-5's, and its text views and frozen table equal the committed
ones.

Stage cases
-----------

The run record first said that the bench would not catch a requantizer that takes
the field a stage early, since the field changes only between TUs. That was
reasoning, not a run, and it was wrong. Two copies of the patched RTL were then run
through the rounding test (``+test=config,rounding +seed=9``): one whose offset
reads the descriptor's field before it is registered, a stage early, and one whose
field passes one more register, a stage late. The early copy passed the workload,
edges and resets runs but failed the rounding test, where the field flips between
TUs that follow each other without a stall; the late copy failed all four::

  tests/cases/eco/offset_early.patch: failed as it must: BENCH ERROR at 58955.500 ns, clk cycle 58956: output beat 32 of record 843 (TU plane 0 size 16 at (16,16) mode 4 qp 17) differs
  tests/cases/eco/offset_late.patch: failed as it must: BENCH ERROR at 406.500 ns, clk cycle 407: output beat 1 of record 2 (TU plane 0 size 32 at (0,0) mode 1 qp 35) differs

``make eco-stage-cases`` runs both copies and fails unless each fails, and is part of
the continuous run. Given a copy that changes only a comment, it failed as it must::

  tests/cases/eco/offset_noop.patch: the rounding test did not fail on a wrong offset stage
  failed: offset_noop

Not checked
-----------

Release 1.1 is not signed off: signoff-11 is OPEN on the equivalence item, and
signoff-12, ``make signoff`` with the release bars on a clean clone of commit
9a90931, FAILS on it alone (run record of release 1.1). The 36 dead flops that
synthesis of the patched copy keeps (x bits 8 to 11 of the descriptor copies) are not carried. DRC ran
on the command's sample of 103 windows, as for release 1.0.
