Release 2.0 power (power-base, power-1, power-2)
================================================

Release 1.1 drew 67.4 mW on the workload at TT (signoff-12), and release 2.0 must
draw at most 50.0 mW with every other target kept. Three runs decided the change.
Power-base is the tree with release 1.1 folded into the RTL (commit 5f74942), taken
through the flow and sign-off's power check before any power change. Power-1 is the
gated RTL (commit 825505e) with the flow of release 1.1. Power-2 adds the pin frame
of release 1.1 and the placement of the macro gates (commit 43aa6ab). Each power
figure is sign-off's ``power`` check (``--only power``, the workload on the final
netlist at TT with extracted parasitics), split by ``make power-breakdown``.

Sign-off adds the specification's macro powers, 3 mW for each 256x128 and 2 mW for
each 256x64 (20 mW in all), to the Liberty power of every macro whatever its
activity, because the locked limits give them for the IR-drop budget. No design
change reaches those 20 mW, so the target leaves 30.0 mW for everything else, which
drew 47.5 mW in power-base.

Baseline
--------

Power-base drew 67.53 mW, 0.1 mW more than signoff-12 on the same function. The
macros drew 22.68 mW of Liberty power, 21.55 mW of it on their clock pins (1.345 pJ
at each edge, enabled or not, 2.69 mW for each macro at 1 GHz), and their inputs and
the cells that drive them less than 0.1 mW. The flops that no gate reaches (4,768 of
23,389) drew 6.35 mW, 1.33 µW each, against 0.24 µW for each of the 18,621 gated ones.

.. list-table:: Power by class, mW (``make power-breakdown``)
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - Class
     - signoff-12
     - power-base
     - power-1
     - power-2
   * - macros, Liberty
     - 22.70
     - 22.68
     - 5.04
     - 5.04
   * - macros, specification's fixed power
     - 20.00
     - 20.00
     - 20.00
     - 20.00
   * - flops without a gate
     - 6.31 (4,744)
     - 6.35 (4,768)
     - 4.44 (3,170)
     - 4.38 (3,170)
   * - flops behind a gate
     - 4.60 (18,609)
     - 4.55 (18,621)
     - 4.61 (20,183)
     - 4.54 (20,183)
   * - clock gates
     - 0.29 (517)
     - 0.28 (517)
     - 0.30 (576)
     - 0.30 (576)
   * - clock buffers
     - 6.35
     - 6.45
     - 5.41
     - 5.71
   * - logic
     - 7.19
     - 7.23
     - 7.30
     - 7.18
   * - total (power_mw)
     - 67.43
     - 67.53
     - 47.11
     - 47.15

Logic cells carry the names that synthesis gave them, so the split by unit covers
only macros, flops and gates. In power-base the neighbour store drew 14.5 mW (its
five macros), the inverse transform 6.4, the forward transform 6.0, unpack 3.1, the
requantizer 1.6, the predictor 1.2 and the rest under 0.6 each.

The workload's RTL run (``make macro-activity``, 96,277 cycles, the same stimulus as
sign-off's power run) counted each macro's accesses and input transitions:

.. list-table:: Macro activity in the workload
   :header-rows: 1
   :widths: 28 14 12 16 16 14

   * - Macro
     - Accesses
     - Writes
     - Address bits
     - Data bits
     - ``ce``, ``we``
   * - ``u_unpack/u_level_ram``
     - 46,080
     - 23,040
     - 194,402
     - 223,846
     - 72,108
   * - ``u_nbr/u_nbr_ram``
     - 17,566
     - 9,594
     - 75,438
     - 191,032
     - 13,532
   * - ``u_nbr/u_line_y0``, ``y1``
     - 128, 140
     - 56, 56
     - 933
     - 16,640
     - 706, 730
   * - ``u_nbr/u_line_cb``, ``cr``
     - 164, 164
     - 56, 56
     - 933
     - 16,640
     - 778
   * - ``u_fwd/u_tpose_ram``
     - 38,208
     - 19,104
     - 109,841
     - 417,374
     - 27,370
   * - ``u_inv/u_tpose_ram``
     - 38,208
     - 19,104
     - 106,835
     - 517,004
     - 32,976

Transitions are counted between clock edges at the macro pins, with every macro
clocked at every edge as in power-base.

Changes and estimates
---------------------

Each estimate was written down before the change was made.

1. Macro clock gates. A gate in each SRAM wrapper, enabled by the macro's ``ce``,
   removes the clock pin's charge at every edge without an access. Estimate: 2.69 mW
   times the share of cycles without an access, summed over the macros: 10.74 mW for
   the four line SRAMs, 2.20 for the neighbour SRAM, 1.40 for the level ring and
   3.25 for both transpose memories, 17.59 mW in all, less about 0.01 mW for the
   eight gates.
2. Register bank gates. Ten banks that were clocked at every edge and loaded only
   under an enable (1,590 flops, 1.91 mW in power-base) go behind 51 gates whose
   enables are true in 0.1 to 11% of the cycles. Estimate: 1.6 mW in the flops and
   1.0 to 1.8 mW in the clock tree's leaves, which no longer toggle at every edge,
   2.6 to 3.4 mW in all.
3. Holding the macros' inputs between accesses. Estimate: under 0.1 mW, the whole of
   the macros' input power and of the cells that drive their inputs, while a hold
   register on each of about 600 inputs would draw more at every edge. Not made.
4. Tighter enables of gates that were already in place, such as the requantizer's
   output register (``u_requant.u_dres_gate``, open in 95% of the cycles). Estimate:
   under 0.05 mW each. Not made, because changes 1 and 2 reached the target.

Measured
--------

Power-1 drew 47.11 mW and power-2 47.15 mW, against an estimate of 44.6 to 47.4 mW.
In power-2 the macros drew 17.64 mW less (estimate 17.59), and the flops, gates and
clock buffers together 2.70 mW less (estimate 2.6 to 3.4), while logic and leakage
stayed within 0.1 mW. The eight macro gates and the buffer that the tree builder
placed behind each are counted with the clock gates and the clock buffers.

.. list-table:: Macro power, mW (Liberty part, without the specification's fixed power)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Macro
     - power-base
     - power-2
     - Enabled share
   * - ``u_unpack/u_level_ram``
     - 2.83
     - 1.42
     - 47.9%
   * - ``u_nbr/u_nbr_ram``
     - 2.83
     - 0.64
     - 18.2%
   * - ``u_nbr/u_line_y0``, ``y1``, ``cb``, ``cr``
     - 2.82 each
     - 0.13 each
     - 0.13 to 0.17%
   * - ``u_fwd/u_tpose_ram``
     - 2.89
     - 1.25
     - 39.7%
   * - ``u_inv/u_tpose_ram``
     - 2.86
     - 1.21
     - 39.7%

What is left of each macro is its leakage (0.13 mW) and the clock charge at its
accesses, which no gate removes.

Pins
----

Power-1 placed its pins with the pin placer, as releases 1.0 and 1.1 did. For the
new netlist the placer moved 151 of the 302 signal pins, among them ``clk`` (from x =
135.18 to 134.03 µm) and most of the output stream, and the drop-in comparison with
release 1.1's abstract (``make dropin``) failed on each. Power-2 places every pin from
the frame of release 1.1 (``flow/pin_frame.txt``), and its abstract equals release
1.1's in every pin, the outline, the keep-out and the obstructions of M1 to M3 and M6
to M8. Setup at placement improved from -101.9 ps in power-1 to -63.6 ps in power-2.

Before and after
----------------

Signoff-12 is release 1.1 (release 1.0's layout with the ECO). Power-base and power-2
are full implementations of the folded RTL, without and with the gates. The sign-off
figures of power-2 come from signoff-13, the whole sign-off of that layout in a
working copy. Power-base ran sign-off's power, slack and IR checks alone, and its RTL
and testbench are those that signoff-12 judged, so its rates, coverage and mutants
were not run again.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - signoff-12 (release 1.1)
     - power-base
     - power-2 (signoff-13)
   * - workload power at TT
     - 67.43 mW
     - 67.53 mW
     - 47.15 mW
   * - setup, func at SS
     - +38.2 ps, inverse transform operand register to adder tree
     - +31.5 ps, predictor ``s2_left`` to ``s3_sum_n``
     - +30.6 ps, predictor ``state`` to reference register ``g_ref``
   * - hold, FF
     - +6.1 ps, scan hop in the inverse transpose
     - +7.2 ps, scan hop in the forward coefficient table
     - +6.3 ps, scan hop in the predictor (``s2_mode26`` to ``s2_bottom_left``)
   * - static IR drop, VDD and VSS
     - 1.19%, 1.15%
     - 1.19%, 1.08%
     - 1.06%, 1.05%
   * - cells at synthesis, placed
     - 99,226, 110,550
     - 99,206, 110,867
     - 97,335, 109,504
   * - SLVT share
     - 19.28%
     - 19.97%
     - 23.65%
   * - utilization, final
     - 59.74%
     - 59.83%
     - 59.39%
   * - ``clk`` flops at SS, late min, mean, max (skew)
     - 272.5, 296.8, 312.9 ps (40.4)
     - 285.4, 303.6, 321.2 ps (35.9)
     - 293.4, 306.2, 321.2 ps (27.9)
   * - SRAM clock pins at SS, late (skew)
     - 288.2, 293.1, 300.7 ps (12.4)
     - 291.2, 299.6, 307.6 ps (16.4)
     - 303.1, 307.1, 313.5 ps (10.4)
   * - ``clk`` flops at FF, late (skew)
     - 164.6, 179.1, 191.7 ps (27.1)
     - 172.6, 186.3, 201.0 ps (28.4)
     - 174.0, 187.0, 201.4 ps (27.4)
   * - SRAM clock pins at FF, late (skew)
     - 174.7, 178.0, 185.0 ps (10.3)
     - 177.5, 187.2, 197.3 ps (19.8)
     - 185.6, 188.0, 192.0 ps (6.4)
   * - scan chains, ``clk`` and ``in_clk``
     - 15 of 1,520 to 1,525 (22,813), 532
     - 11 of 1,523 and 4 of 1,524 (22,849), 532
     - 13 of 1,521 and 2 of 1,520 (22,813), 532
   * - rates (mixed, 4x4, transform), 4x4 chain
     - 0.956, 0.637, 1.906, 45 cycles
     - not run (signoff-12's RTL)
     - 0.956, 0.637, 1.906, 45 cycles
   * - coverage, lines and branches
     - 99.7%, 99.2%
     - not run
     - 99.7%, 99.2%
   * - mutants, all and control
     - 30 of 30, 19 of 20
     - not run
     - 30 of 30, 19 of 20

Setup moved with the new implementation, not with the gates: power-base ends 6.7 ps
below release 1.1 and power-2 0.9 ps below power-base, and no worst end of power-2
lies on a gate's enable. Every macro gate's enable has 137.5 to 371.3 ps of setup
slack at SS and at least 89.0 ps of hold at FF in the flow's timing of power-2. The
tree builder drove each gated macro clock through a BUFx16f behind its gate, and the
SRAM clock pins stand within 1 ps of the flops' mean at SS. The SLVT share rose in
the timing repair after the clock tree, which sizes every cell at once: from 21.8% at
placement to 24.0% in power-2, against a fall from 21.5% to 20.3% in power-base, with
2,258 hold buffers placed there against 1,847. Leakage rose by 0.02 mW. Signoff-13
passed every check but ``record``, whose figures in ``runs/signoff.csv`` were those of
release 1.0 (power 67.7 mW, wire length 860,826 µm against 839,452 µm). They were
renewed from the same layout with ``--record`` on the checks that give them.

The gating is seen, not assumed: ``make gating`` counts 140,658 macro clock edges for
140,658 accesses in the workload and checks 69,506 reads held while their macro's
clock stood, and fails on a line SRAM gate held open, a scoreboard gate held on and a
gate without its latch, each of which the testbench passes. On the final netlist it
passed in signoff-13. Sign-off's mutant check set aside four mutants by its rule
(10, 15, 19 and 23 in signoff-13), as changing only a RAM's idle pins, unused reads
or scan mode. Mutant 10 inverts the ``HEADER`` term in the enable of the pack's gate
for the second gathered level pair. A copy of the RTL with that change gives the
same 11,520 pulses of that gate and the same output in the workload, so the term
changes neither function nor power there, and neither the testbench nor the gating
check can see it. Mutant 15 holds one gate's test enable low, which only scan shift
can show, and the scan shift simulation (``make dft``) runs on the netlist, not on
mutants. No mutant of signoff-13 holds a gate's enable on.
