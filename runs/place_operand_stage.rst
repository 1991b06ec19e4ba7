Operand register stage
======================

At the RTL freeze (run route-9) the worst setup slack at detailed placement was
-71.3 ps against the target of -50 ps. Every end below -50 ps was a partial sum of a
transform engine (``u_fwd.u_engine`` and ``u_inv.u_engine``, ``group_sum``). The
path runs from a select register through its buffers, the choice between the first
and second pass vector registers, the radix-4 digit choice, the adder tree and its
carry network, all in one cycle::

  u_fwd.even_select_s0[5][3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)    67.7   67.7 ^
  rebuffer326/Y (BUFx3_ASAP7_75t_SL)                           29.3   97.0 ^
  rebuffer5466/Y (BUFx3_ASAP7_75t_SL)                          45.4  142.4 ^
  _114833_/Y (OA331x2_ASAP7_75t_SL)                            47.7  245.9 ^
  ...
  _181957_/Y (AO332x1_ASAP7_75t_SL)                            36.6 1017.0 v
  u_fwd.u_engine.g_pair[0].g_lane[0].group_sum[1][26]$_DFF_P_/D         1017.0 v
  slack (VIOLATED)                                                      -71.3

Synthesis sizes each stage to its own estimate of the layout, which gave this stage
0 to 4 ps of slack. The placed design misses that estimate by 60 to 100 ps on these
paths, mostly in the full adders' weak outputs and in the select nets, whose
buffers synthesis leaves to layout.

Trials
------

Each of runs place-7 to place-15 is the frozen RTL with one change, run through
detailed placement at 8 threads. Runs place-7 to place-10 left the pipeline as it
was. Runs place-11 and place-12 put a register between the operand choice and the
engine without moving the coefficients, tags or flow control with it, so they were
timed but do not work. Runs place-13 to place-15 hold the working stage in both
transforms. Place-13 passed the testbench (chain latency 47 cycles on an earlier
state) and place-15 the transforms' unit tests.

.. list-table::
   :header-rows: 1
   :widths: 8 44 12 12 12 12

   * - Run
     - Change
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Area (µm²)
   * - route-9
     - frozen RTL
     - 97,937
     - -71.3
     - -4,373
     - 26,416
   * - place-7
     - a copy of each select for every six operand bits
     - 97,507
     - -68.8
     - -13,823
     - 26,485
   * - place-8
     - place-7 with one-hot two-way selects
     - 97,237
     - -69.8
     - -3,770
     - 26,490
   * - place-9
     - place-8 with the copies kept apart in synthesis
     - 108,145
     - -58.5
     - -2,234
     - 27,220
   * - place-10
     - place-7, with synthesis told that layout lengthens register paths by 5%
     - 98,837
     - -61.9
     - -772
     - 26,537
   * - place-11
     - place-7 with an operand register (timing only)
     - 100,851
     - -37.2
     - -1,647
     - 27,135
   * - place-12
     - frozen RTL with an operand register (timing only)
     - 98,978
     - -41.2
     - -2,066
     - 26,937
   * - place-13
     - the operand stage in both transforms
     - 100,565
     - -30.3
     - -429
     - 27,021
   * - place-14
     - place-13, with synthesis keeping the best of four builds
     - 99,014
     - -52.6
     - -1,689
     - 26,969
   * - place-15
     - place-14, with the coefficients registered as radix-4 digits
     - 97,291
     - -80.4
     - -3,292
     - 27,039
   * - route-10
     - the operand stage in the forward transform (commit e07ba18)
     - 98,411
     - -31.4
     - -2,067
     - 26,677

The select copies moved the worst end from one transform to the other without lifting
it. Run place-10 changes a synthesis setting and was not a candidate, since long paths
are fixed in the RTL. It shows that a tighter estimate alone costs 1,330 cells for 7 ps.
Only a register ahead of the engine cleared every end below -50 ps. In place-12 the
forward transform's worst end is -28.7 ps and the inverse's -41.2 ps, where the
coefficient register's digit decode now leads.

With the stage in both transforms (place-13) synthesis gives 100,565 cells. The
stage itself costs about 1,550 registers. Synthesis varied the rest, with 97,291 to
100,565 cells for the same function in place-13 to place-15. Keeping the best of four
builds (place-14, a synthesis setting) gave fewer cells but lost the placement target,
and registering the coefficients' radix-4 digits (place-15) moved the worst end to the
digit registers, each of which drives 17 to 19 gates through one buffer.

This record first turned place-13 down as over a ceiling of 100,000 cells at
synthesis. The specification's limits give 100,000 as the planned size at synthesis,
with 1.5 times that allowed by the size check, so there is no such ceiling. Judged on
timing, the 4x4 chain and area, the choice stands. Place-13 is 1.1 ps better than
route-10 at placement (-30.3 ps against -31.4 ps), which is within the spread that
synthesis alone gives, while it takes the 4x4 luma chain from 45 to 47 of its 48
cycles and adds about 2,150 cells. The stage
in the forward transform alone meets the placement target with 3 cycles of chain
margin.

Fix
---

The forward transform registers the chosen operands of each lane pair in a stage of
their own, clock-gated by the pair's stage-0 valid, and the engine runs one stage
later. The selects are decoded from the stage-0 tag, so the per-tap select copies
are gone. The coefficient table reads the stage-0 tag and the registers are held as
the complement, since the scan flop has only an inverted output. The word queue grows
from 4 to 5 words and the beat queue from 5 to 6 beats, which keeps the transform
rate. A 4x4 block's first column step issues while row 3 is still in the engine, so
the block takes one cycle more, not two (K_PRED from 19 to 20).

The inverse transform keeps its one-cycle operand choice. In this netlist its worst
end is -30.2 ps, but it rests on how synthesis builds that stage, which put it at
-53.5 ps in route-9.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - route-9 (commit ed4f866)
     - route-10 (commit e07ba18)
   * - Cells at synthesis, registers
     - 97,937, 22,583
     - 98,411, 23,342
   * - Setup at placement, worst and TNS
     - -71.3 ps, -4,373 ps
     - -31.4 ps, -2,067 ps
   * - Worst end at placement
     - ``u_fwd`` engine partial sum
     - ``u_pred.s3_sum_n``; ``u_inv`` -30.2 ps, ``u_fwd`` -27.7 ps
   * - Setup after the clock tree
     - +28.8 ps
     - +29.4 ps
   * - Setup and hold on the routed design (SS)
     - +10.6 ps, +7.8 ps
     - +26.3 ps, +6.2 ps
   * - Router markers
     - 0
     - 0
   * - Transform rate, mixed, small
     - 1.904, 0.968, 0.657
     - 1.906, 0.960, 0.637
   * - Chain latency (limit 48)
     - 43
     - 45

The rates and the chain latency are from ``make function`` on the RTL of tag
commit e07ba18. Its mutant run caught 29 of the 30 mutants of its main draw, with
3 more set aside by the command's rule, and 19 of the 20 of its control draw. Survivor 23 is the
predictor's table default described in the README. Survivor 109 holds the term
``remaining == 5'd0`` at 0 where reconstruction takes a TU's last beat with no write
pending. That beat always wants the left, above and diagonal writes, so at least two
remain after the first and the term is never true. A probe on it in all 16 testbench
runs never fired, so no test can catch the mutant. This was not proved.

Signoff-8, ``make signoff`` on a clean clone of commit 9e4efc7, ends in SIGNOFF PASS
with every project check passing::

  PASS  slack        45 of 45 items passed, 829 s
  PASS  rtl          7 of 7 items passed, 1584 s
  PASS  ir           2 of 2 items passed, 1848 s
  PASS  mutants      2 of 2 items passed, 3259 s
  figures: bench_mixed_rate=0.96 bench_small_rate=0.637 bench_chain_latency_cycles=45
    bench_transform_rate=1.906 synth_cells=98403 power_mw=67.7 setup_slack_ns=0.038221
    hold_slack_ns=0.006132
  SIGNOFF PASS trq: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
    faults, record

The worst setup end at sign-off is in the inverse engine (+38.2 ps, func at SS) and
the worst hold end a scan hop in the inverse transpose memory (+6.1 ps at FF). The
figures are recorded in ``runs/signoff.csv``.
