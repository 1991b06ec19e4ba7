Runs
====

Each row is one run of the flow on the full design at ``TRANSFORM_WIDTH`` = 4. Timing is
setup in mode ``func`` at SS with 5% derates and 30 ps of uncertainty, with ideal clocks
and placement parasitics, so it is an estimate ahead of the clock tree and routing.
Hold is at SS under ideal clocks. Area is the cell area that placement reports,
macros included. Runs that decided something have a record of their own.

.. list-table::
   :header-rows: 1
   :widths: 16 14 10 12 9 9 7 11 12

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (µm²)
     - Record
   * - synth-1
     - synthesis
     - +0 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 28,808
     - `synthesis at W = 4 <synth_w4.rst>`_
   * - place-1
     - detailed placement
     - -588.4
     - -535,092
     - not run
     - not run
     - not run
     - 32,014
     - `scan chain split <place_chains.rst>`_
   * - place-2
     - detailed placement
     - -129.3
     - -33,999
     - not run
     - not run
     - not run
     - 31,840
     - `scan chain split <place_chains.rst>`_
   * - place-3
     - detailed placement
     - -147.5
     - -47,884
     - not run
     - not run
     - not run
     - 31,942
     - `transpose SRAM orientation <place_fwd_tpose.rst>`_
   * - place-4
     - detailed placement
     - -104.7
     - -26,785
     - +24.8
     - not run
     - not run
     - 32,046
     - `placement timing <place_timing.rst>`_
   * - place-5
     - detailed placement
     - -128.5
     - -48,322
     - +19.2
     - not run
     - not run
     - 30,240
     - `placement timing <place_timing.rst>`_
   * - place-6
     - detailed placement
     - -122.2
     - -49,558
     - not run
     - not run
     - not run
     - 30,461
     - none; the continuous run on a clean clone
   * - cts-1
     - clock tree
     - +12.1
     - 0
     - +5.1
     - not run
     - not run
     - 31,583
     - `first clock tree and global route <route_first.rst>`_
   * - groute-1
     - global route (overflow)
     - +12.1 (at the tree)
     - 0
     - +5.1
     - 15,362 gcell edges short, peak 179%
     - not run
     - 31,583
     - `first clock tree and global route <route_first.rst>`_
   * - groute-2
     - global route (overflow)
     - +19.5 (at the tree)
     - 0
     - +5.5
     - 5,968 gcell edges short, peak 155%
     - not run
     - 31,408
     - `first clock tree and global route <route_first.rst>`_
   * - groute-3
     - global route (overflow)
     - +18.1 (at the tree)
     - 0
     - +5.1
     - 717 gcell edges short, peak 153%
     - not run
     - 31,562
     - `first clock tree and global route <route_first.rst>`_
   * - groute-4
     - global route (overflow)
     - +16.5 (at the tree)
     - 0
     - +5
     - 41 gcell edges short, peak 142%
     - not run
     - 29,835
     - `scan chain order and the first routed design <route_stitch.rst>`_
   * - route-trial
     - detailed route (stopped)
     - n/a
     - n/a
     - n/a
     - as groute-4
     - 283,334 after two passes
     - 29,835
     - `scan chain order and the first routed design <route_stitch.rst>`_
   * - route-1
     - GDS
     - +18.3
     - 0
     - +6.6
     - 0
     - 0
     - 29,810
     - `scan chain order and the first routed design <route_stitch.rst>`_
   * - signoff-1
     - sign-off on route-1
     - +29.4 (func, SS)
     - 0 in func, mode shift fails
     - +6.4 (FF)
     - 0
     - 0
     - 29,810
     - `first full sign-off <signoff_first.rst>`_
   * - route-2
     - GDS
     - +12.7
     - 0
     - +6.8
     - 0
     - 0
     - 27,522
     - `sign-off of the integrated design <signoff_final.rst>`_
   * - signoff-2
     - sign-off on route-2 (stopped)
     - +12.7 (func), shift fails
     - n/a
     - n/a
     - 0
     - 0
     - 27,522
     - `sign-off of the integrated design <signoff_final.rst>`_
   * - split-1 to split-3
     - GDS (trial, not taken)
     - -76.3 to +10.6
     - -76,966 to 0
     - +1.6 to +6.0
     - 0
     - 10 to 0
     - 27,448
     - `inverse transform split in layout <route_inverse_split.rst>`_
   * - route-3
     - GDS
     - +19.5
     - 0
     - +5.8
     - 0
     - 0
     - 27,526
     - `sign-off of the integrated design <signoff_final.rst>`_
   * - signoff-3
     - sign-off on route-3, SIGNOFF OPEN
     - +25.4 (func, SS)
     - 0
     - +5.3 (FF)
     - 0
     - 0
     - 27,526
     - `sign-off of the integrated design <signoff_final.rst>`_
   * - route-4
     - GDS
     - +16.7
     - 0
     - +5.4
     - 0
     - 0
     - not kept
     - `clock trunk layers <clock_trunk.rst>`_
   * - route-5
     - GDS
     - +25.2
     - 0
     - +5.7
     - 0
     - 0
     - not kept
     - `clock trunk layers <clock_trunk.rst>`_
   * - route-6
     - GDS
     - +19.9
     - 0
     - +5.6
     - 0
     - 0
     - 27,383
     - `sign-off at RTL freeze <signoff_freeze.rst>`_
   * - route-7
     - GDS
     - +24.2
     - 0
     - +7.0
     - 0
     - 0
     - 26,722
     - `sign-off at RTL freeze <signoff_freeze.rst>`_
   * - signoff-4
     - ``make signoff`` on a clean clone, SIGNOFF FAIL
     - +24.9 (func, SS)
     - 0
     - -4.6 (shift, FF)
     - 0
     - 0
     - not kept
     - `sign-off at RTL freeze <signoff_freeze.rst>`_
   * - route-8
     - GDS
     - +10.6
     - 0
     - +6.5
     - 0
     - 0
     - not kept
     - `sign-off at RTL freeze <signoff_freeze.rst>`_
   * - route-9
     - GDS
     - +10.6 (placement -71.3)
     - 0 (placement -4,373)
     - +7.8
     - 0
     - 0
     - 27,316
     - `sign-off at RTL freeze <signoff_freeze.rst>`_
   * - signoff-5
     - ``make signoff`` on a clean clone, SIGNOFF FAIL (rtl)
     - +24.8 (func, SS)
     - 0
     - +7.6 (FF)
     - 0
     - 0
     - 27,316
     - `sign-off at RTL freeze <signoff_freeze.rst>`_
   * - signoff-6
     - ``make signoff`` on a clean clone, SIGNOFF PASS
     - +24.8 (func, SS)
     - 0
     - +7.6 (FF)
     - 0
     - 0
     - 27,316
     - `sign-off at RTL freeze <signoff_freeze.rst>`_
   * - signoff-7
     - ``make signoff`` on a clean clone, SIGNOFF PASS, every project check passes
     - +24.8 (func, SS)
     - 0
     - +7.6 (FF)
     - 0
     - 0
     - 27,316
     - `sign-off at RTL freeze <signoff_freeze.rst>`_
   * - place-7
     - detailed placement
     - -68.8
     - -13,823
     - not run
     - not run
     - not run
     - 26,485
     - `operand register stage <place_operand_stage.rst>`_
   * - place-8
     - detailed placement
     - -69.8
     - -3,770
     - not run
     - not run
     - not run
     - 26,490
     - `operand register stage <place_operand_stage.rst>`_
   * - place-9
     - detailed placement
     - -58.5
     - -2,234
     - not run
     - not run
     - not run
     - 27,220
     - `operand register stage <place_operand_stage.rst>`_
   * - place-10
     - detailed placement
     - -61.9
     - -772
     - not run
     - not run
     - not run
     - 26,537
     - `operand register stage <place_operand_stage.rst>`_
   * - place-11
     - detailed placement
     - -37.2
     - -1,647
     - not run
     - not run
     - not run
     - 27,135
     - `operand register stage <place_operand_stage.rst>`_
   * - place-12
     - detailed placement
     - -41.2
     - -2,066
     - not run
     - not run
     - not run
     - 26,937
     - `operand register stage <place_operand_stage.rst>`_
   * - place-13
     - detailed placement
     - -30.3
     - -429
     - not run
     - not run
     - not run
     - 27,021
     - `operand register stage <place_operand_stage.rst>`_
   * - place-14
     - detailed placement
     - -52.6
     - -1,689
     - not run
     - not run
     - not run
     - 26,969
     - `operand register stage <place_operand_stage.rst>`_
   * - place-15
     - detailed placement
     - -80.4
     - -3,292
     - not run
     - not run
     - not run
     - 27,039
     - `operand register stage <place_operand_stage.rst>`_
   * - route-10
     - GDS
     - +26.3 (placement -31.4)
     - 0 (placement -2,067)
     - +6.2
     - 0
     - 0
     - 27,625
     - `operand register stage <place_operand_stage.rst>`_
   * - signoff-8
     - ``make signoff`` on a clean clone, SIGNOFF PASS, every project check passes
     - +38.2 (func, SS)
     - 0
     - +6.1 (FF)
     - 0
     - 0
     - 27,625
     - `operand register stage <place_operand_stage.rst>`_
   * - signoff-10
     - ``make signoff`` on a clean clone, SIGNOFF PASS, every project check passes
     - +38.2 (func, SS)
     - 0
     - +6.1 (FF)
     - 0
     - 0
     - 27,625
     - `release 1.0 <release_1_0.rst>`_
   * - signoff-9
     - ``make signoff`` with the release bars on a clean clone, SIGNOFF PASS, every
       project check passes (release 1.0)
     - +38.2 (func, SS)
     - 0
     - +6.1 (FF)
     - 0
     - 0
     - 27,625
     - `release 1.0 <release_1_0.rst>`_
   * - eco-5
     - release 1.1 ECO on the final database of release 1.0 (170 cells added, 62
       removed, none moved)
     - +26.3 (flow's timing)
     - 0
     - +6.2 (flow's timing)
     - 0
     - 0
     - 27,638
     - `release 1.1 ECO <eco_1_1.rst>`_
   * - signoff-11
     - sign-off of the ECO with ``--record`` in the working checkout, SIGNOFF OPEN
       (equivalence, tool row), every project check passes
     - +38.2 (func, SS)
     - 0
     - +6.1 (FF)
     - 0
     - 0
     - 27,638
     - `release 1.1 ECO <eco_1_1.rst>`_
   * - equiv-eco-2
     - equivalence check of the ECO alone (``--only equiv``) on a layout rebuilt from
       commit 29f03a4's files, the same 80 registers undecided
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - 27,638
     - `release 1.1 ECO <eco_1_1.rst>`_
   * - signoff-12
     - ``make signoff`` with the release bars on a clean clone of commit 9a90931:
       release 1.0 SIGNOFF PASS, the ECO SIGNOFF FAIL on equivalence alone, every
       project check passes on both layouts (release 1.1)
     - +38.2 (func, SS)
     - 0
     - +6.1 (FF)
     - 0
     - 0
     - 27,638
     - `release 1.1 <release_1_1.rst>`_
   * - power-base
     - release 1.1 folded into the RTL, flow to GDS and sign-off's power check
       (67.53 mW)
     - +22.5 (flow's timing)
     - 0
     - +7.3 (flow's timing)
     - 0
     - 0
     - 27,677
     - `release 2.0 power <power_2_0.rst>`_
   * - power-1
     - gated RTL, flow to GDS with the pin placer, sign-off's power (47.11 mW),
       slack and electrical checks pass; drop-in comparison fails on 151 pins
     - +5.7 (flow's timing)
     - 0
     - +6.2 (flow's timing)
     - 0
     - 0
     - 27,449
     - `release 2.0 power <power_2_0.rst>`_
   * - power-2
     - gated RTL, pins from release 1.1's frame and macro gates at their clock
       pins, flow to GDS, sign-off's power check (47.15 mW), drop-in passes
     - +21.4 (flow's timing)
     - 0
     - +6.4 (flow's timing)
     - 0
     - 0
     - 27,472
     - `release 2.0 power <power_2_0.rst>`_
   * - signoff-13
     - ``make signoff`` on the layout of power-2 in a working copy: every check but
       ``record`` (figures of release 1.0) passes, every project check passes
     - +30.6 (func, SS)
     - 0
     - +6.3 (FF)
     - 0
     - 0
     - 27,472
     - `release 2.0 power <power_2_0.rst>`_
   * - signoff-14
     - ``make signoff`` with the release bars on a clean clone of commit a06f821,
       SIGNOFF PASS, every project check passes (release 2.0)
     - +30.6 (func, SS)
     - 0
     - +6.3 (FF)
     - 0
     - 0
     - 27,472
     - `release 2.0 <release_2_0.rst>`_
   * - grade-base
     - RTL and flow of release 2.0 at 833 ps, through the repair after the clock tree;
       427 failing ends in 10 classes, 31.07% SLVT
     - -58.3 (after the tree)
     - -6,603
     - +3.1 (SS)
     - n/a
     - n/a
     - 28,035
     - `release 3.0 grade <grade_3_0.rst>`_
   * - grade-1
     - grade-base with the reset synchronizers at their ports, through the repair after
       the clock tree, 41.37% SLVT; 17.42% after the SLVT recovery on its database
     - +3.6 (after the tree)
     - 0
     - +5.0 (SS)
     - n/a
     - n/a
     - not recorded
     - `release 3.0 grade <grade_3_0.rst>`_
   * - grade-2
     - grade-1 with the SLVT recovery, flow to GDS at 4 threads, 14.15% SLVT;
       sign-off's slack check fails on shift-mode removal at u_wr_in_rst_sync
     - +2.3 (flow's timing)
     - 0
     - +8.2 (flow's timing)
     - 0
     - 0
     - 28,435
     - `release 3.0 grade <grade_3_0.rst>`_
   * - grade-3
     - grade-2 with the reset removal kept for hold repair, flow to GDS at 6 threads,
       14.14% SLVT; sign-off's slack (+9.1 ps, hold +8.2 ps) and electrical pass
     - +1.6 (flow's timing)
     - 0
     - +8.3 (flow's timing)
     - 0
     - 0
     - 28,407
     - `release 3.0 grade <grade_3_0.rst>`_
   * - grade-4
     - the RTL of commit 01bf832 on the flow of grade-3, to GDS at 8 threads, 10.41%
       SLVT; sign-off's slack (+11.5 ps, hold +6.9 ps), power (57.72 mW), IR, bench,
       coverage and mutants pass
     - +4.0 (flow's timing)
     - 0
     - +8.0 (flow's timing)
     - 0
     - 0
     - 28,494
     - `release 3.0 grade <grade_3_0.rst>`_
   * - signoff-15
     - ``make signoff`` on the layout of grade-4 in a working checkout at commit
       da17310: every check but ``rtl`` passes, every project check passes
     - +11.5 (func, SS)
     - 0
     - +6.9 (FF)
     - 0
     - 0
     - 28,494
     - `release 3.0 grade <grade_3_0.rst>`_
   * - signoff-16
     - ``make signoff`` with the release bars on a clean clone of commit f859be6,
       SIGNOFF PASS, every project check passes (release 3.0)
     - +11.5 (func, SS)
     - 0
     - +6.9 (FF)
     - 0
     - 0
     - 28,494
     - `release 3.0 <release_3_0.rst>`_
   * - grade-5
     - the RTL of commit bcb7a75 (``part_carry`` renumbered, same logic) on the flow
       of grade-4, to GDS at 8 threads in 8.5 minutes, 11.59% SLVT
     - +0.9 (flow's timing)
     - 0
     - +7.6 (flow's timing)
     - 0
     - 0
     - 28,445
     - `release 3.1 <release_3_1.rst>`_
   * - signoff-17
     - ``make signoff`` on the layout of grade-5 in a working checkout at commit
       bcb7a75 with 8 cores: every check but ``rebuilt`` passes (the views of
       grade-5 not yet committed), every project check passes
     - +9.5 (func, SS)
     - 0
     - +7.5 (FF)
     - 0
     - 0
     - 28,445
     - `release 3.1 <release_3_1.rst>`_
   * - signoff-18
     - ``make signoff`` with the release bars on a clean clone of commit 725aac0:
       SIGNOFF PASS, but ``make handoff`` fails on the views' missing GDS
     - +9.5 (func, SS)
     - 0
     - +7.5 (FF)
     - 0
     - 0
     - 28,445
     - `release 3.1 <release_3_1.rst>`_
   * - signoff-19
     - ``make signoff`` with the release bars on a clean clone of commit dc02759,
       SIGNOFF PASS, every project check passes (release 3.1)
     - +9.5 (func, SS)
     - 0
     - +7.5 (FF)
     - 0
     - 0
     - 28,445
     - `release 3.1 <release_3_1.rst>`_
   * - grade-6
     - the RTL of commit 1d3c9b8 (neighbour reads and unpack mended) on the flow of
       grade-5, to GDS at 8 threads, 11.60% SLVT
     - +2.1 (flow's timing)
     - 0
     - +6.8 (flow's timing)
     - 0
     - 0
     - 28,731
     - `release 3.2 <release_3_2.rst>`_
   * - signoff-20
     - ``make signoff`` with ``--record`` on the layout of grade-6 in a working
       checkout at commit 21689b9, SIGNOFF PASS, every project check passes
     - +10.3 (func, SS)
     - 0
     - +6.6 (FF)
     - 0
     - 0
     - 28,731
     - `release 3.2 <release_3_2.rst>`_
   * - signoff-21
     - ``make signoff`` with the release bars on a clean clone of commit 81c4dac,
       SIGNOFF PASS, every project check passes, the same DEF and GDS as grade-6,
       but the hand-off manifest names release 3.1 and carries release 3.1's
       integration notes
     - +10.3 (func, SS)
     - 0
     - +6.6 (FF)
     - 0
     - 0
     - 28,731
     - `release 3.2 <release_3_2.rst>`_
   * - signoff-22
     - ``make signoff`` with the release bars on a clean clone of commit e21f37e,
       SIGNOFF PASS, every project check passes (release 3.2)
     - +10.3 (func, SS)
     - 0
     - +6.6 (FF)
     - 0
     - 0
     - 28,731
     - `release 3.2 <release_3_2.rst>`_

The continuous run (``.ci/run``) on a clean clone of commit 21689b9, with an empty
environment, failed two of its 20 pieces: ``gating`` had no ceilings for the 58 clock
gates of the predictor's top-row corners, and ``dft`` ran the reset tests' RTL
patches as netlist reset arguments, because two make includes used the same variable
name. Commit a01f153 mends both. On a clean clone of commit 81c4dac, the release 3.2
commit, it passed all 20 pieces (the loop and reset tests and the reset cases among
them) in 14.7 minutes, and on a clean clone of commit e21f37e, the release 3.2 commit,
20 of 20 pieces in 15.1 minutes, each beside a release run.

The continuous run (``.ci/run``) on a clean clone of commit 725aac0, with an empty
environment, passed all 16 pieces (the stream unit tests and their cases and the SDC
view cases among them) in 12.8 minutes, and on a clean clone of commit dc02759, the
release 3.1 commit, in 12.0 minutes, both beside a release run.

The continuous run (``.ci/run``) on a clean clone of commit f859be6, the release 3.0
commit, with an empty environment, passed all 13 pieces (the transform unit tests
and their placement case among them) in 13.8 minutes, beside the release run.

The continuous run (``.ci/run``) on a clean clone of commit 36e76e8, with an empty
environment, passed all ten pieces (the patched testbench and the ECO's stage cases
among them) in 10.5 minutes. On commit e9609a2 it had passed nine in 10.1 minutes. ``make eco-layout eco-gds eco-views`` on that clone rebuilt release 1.0 and
the ECO in 4.3 minutes to the same final DEF as eco-5, with views and frozen table
equal to the committed ones.

Runs groute-4 to signoff-1 read the RTL of commit 8abcb7c (109,374 cells at synthesis), runs
route-2 to signoff-3 the RTL of commit 0c5a40f and a81f20a (100,433 cells), and the split
runs the RTL of commit 003b0ff (97,194 cells). Route-4 and route-5 read commit 8de70bd
(inverse split with the kit-cell reset bypass, 95,020 cells), route-6, route-7, signoff-4
and route-8 commits 04df15a to 827b8f4 (94,960 cells), and route-9 and the later runs
the RTL frozen at commit ed4f866 (97,937 cells). Runs place-7 to place-15
change that RTL as their record says, and route-10 and the later runs read the RTL
frozen at commit e07ba18 (98,411 cells). Signoff-9 is ``make signoff`` with ``SIGNOFF_FLAGS=--release`` on a clean clone of
commit 5a6e71b, with an empty environment, in 59 minutes, and repeats the layout of
route-10. The continuous run on a clean clone of commit bd6fd15, with an empty
environment, passed all eight pieces in 8.4 minutes. Signoff-10 is ``make signoff`` on a clean clone of commit 3a5cd8f, the last commit
that changed a flow file, with an empty environment, in 59 minutes. Signoff-8 is ``make signoff`` with ``SIGNOFF_FLAGS=--record`` on a
clean clone of commit 9e4efc7, with an empty environment, in 58 minutes. The
continuous run on a clean clone of commit 6e59011, with an empty environment, passed
all eight pieces in 8.3 minutes. ``make test`` on commit
d985e32 passed all eight pieces in 9.1 minutes at 4 threads, beside a sign-off run, and
the continuous run (``.ci/run``) on a clean clone of commit ea97a51, with an empty
environment, passed all eight in 5.9 minutes. Their
timing is on extracted wires from route-1 on, and the DRC column counts the router's markers,
with the sign-off DRC deck clean on signoff-1. Hold of cts-1 and
groute-1 is at SS with propagated clocks, and of groute-2 and groute-3 at SS and FF; the global route runs give
the setup and hold of their clock tree stage, since routing did not finish. Runs synth-1 to place-3 read the RTL as it stood in the checkout
when the top first elaborated, with changes that were not yet committed. Run place-4
reads the committed RTL, up to the commit that keeps reconstruction's saved-sample
inputs named ``save_valid`` and ``save_data``. Run place-5 reads the committed RTL up
to the commit that holds the transforms' queues inverted (122,241 cells), with the
level SRAM turned to R0. Run place-6 is `make test` on a clean clone of commit
2fd4fc1 (140,014 placed cells, 27.6% SLVT, 56.5% utilization after placement),
which passed all seven pieces in 17.5 minutes. `make test` on a clean clone of commit
96dec5e, with an empty environment, passed all eight pieces (the sign-off piece now
runs beside the flow) in 7.2 minutes.

Power-base reads the tree of commit 5f74942, release 1.1 folded into the RTL.
Power-1 reads the RTL of commit 825505e, the RTL of release 2.0, with that flow, and
power-2 and signoff-13 read the same RTL with the pin frame and macro gate placement
of commit 43aa6ab. Signoff-13 ran in a working copy of commit 4972be9, and a rebuild
of that layout in the working checkout at 4 threads gave the same final DEF, as did
signoff-14 on a clean clone of commit a06f821, with an empty environment, in 78
minutes. The continuous run on a clean clone of commit 59c6381 passed all eleven
pieces in 12.0 minutes, and on a clean clone of commit a06f821 in 10.2 minutes.

The equivalence of place-4 with the RTL is recorded in `equivalence <equivalence.rst>`_:
both steps are proved on place-5.

Grade-base and grade-1 read the RTL of release 2.0 (commit 825505e) with the 833 ps
constraints of commit df57bf8, and grade-1 the reset synchronizer placement of commit
613d091. Their timing is the flow's, at SS with placement parasitics and propagated
clocks after the clock tree. Grade-2 adds the SLVT recovery of commit 1875e20 and
grade-3 the constraints of commit 0d2cd91, both on release 2.0's RTL; their timing
is the flow's on extracted wires after the repair on the routed design. The
continuous run on a clean clone of commit 613d091 passed all eleven pieces in 14.0
minutes, on a clean clone of commit 0d2cd91 in 12.0 minutes, and on a clean clone
of commit 2152af6 in 10.9 minutes.
