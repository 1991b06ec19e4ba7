# Periclase-TRQ

Periclase-TRQ requantizes the intra pictures of an HEVC stream to a coarser quantizer
and compensates the drift that the change would carry through intra prediction. One
block serves one 4K60 4:2:0 stream of a cloud transcoder. It takes transform-unit
records from the entropy decoder on a 128-bit stream at 800 MHz and gives
requantized records to the entropy encoder at the 1.2 GHz core clock. It is built
flat on ASAP7 as level `trq` with eight SRAM macros. Release 3.0 is its 1.2 GHz
grade: `clk` runs at 833 ps, so 4x4-only content, at 0.637 samples a cycle, now
keeps up with a 4K60 stream (0.76 against 0.75 Gsamples/s). It keeps the function,
the outline, the pins and every other target of release 2.0, the low-power base, and
draws 57.7 mW at TT.

<img src="runs/layout.png" alt="routed design of release 3.0, run grade-4" width="320">

The picture is the routed design of release 3.0 (run grade-4, signal wires on M2 to
M7, `make picture`), with the eight SRAMs and the process-monitor keep-out at the
south-west corner.

## Release 3.0

Release 3.0 is commit f859be6, with its RTL frozen at commit 01bf832. Run
signoff-16, `make signoff` with the release bars (`SIGNOFF_FLAGS=--release`) on a
clean clone of that commit with an empty environment, ends in SIGNOFF PASS with
every project check passing, in 100 minutes (`runs/release_3_0.rst`). `signoff lock`
passes in the working checkout on the same commit. The layout is that of run
grade-4, which `make` rebuilds exactly at the default of 8 threads (the same final
DEF on the clean clone). Run signoff-15, the whole sign-off in the working checkout
before the release commit, gave the same figures. It is rebuilt from its commit with
`git checkout f859be6`, then `make signoff SIGNOFF_FLAGS=--release`.

| Target | Bar | Measured | Run |
|---|---|---|---|
| Core clock | `clk` at 833 ps (1.2 GHz) in mode `func` | 833 ps; `in_clk` 1.25 ns, scan shift 10 ns | signoff-16 |
| Setup at SS, 5% OCV, both modes | no negative slack | +11.5 ps (func, SS, the inverse transform's partial sums); release 2.0 +30.6 ps at 1.0 GHz | signoff-16 |
| Hold at SS, TT and FF, both modes | no negative slack | +6.9 ps (func and shift, FF); release 2.0 +6.3 ps | signoff-16 |
| Workload power at TT | at most 60.0 mW (50 pJ a cycle) | 57.72 mW, 48.1 pJ a cycle, 24 mW of it the scaled macro power; release 2.0 47.15 mW, 47.2 pJ a cycle | signoff-16 |
| Mixed-content rate | at least 0.8 samples per cycle | 0.956 (1.147 Gsamples/s) | signoff-16, bench `test=workload` |
| 4x4-only rate | at least 0.625 samples per cycle | 0.637 (0.764 Gsamples/s) | signoff-16, bench `test=small` |
| 4x4 luma chain | at most 48 cycles | 44 by the testbench (45 by the specification's budget) | signoff-16, bench `test=chain` |
| Transform rate | at least 1.9 samples per cycle | 1.906 (2.287 Gsamples/s) | signoff-16, bench `test=xform_rate` |
| Drop-in for release 1.1 and 2.0 | same outline, keep-out, pins, power pins and reserved M7 tracks | 0 differences; a moved pin fails | signoff-16, `make dropin`, `make dropin-cases` |
| Clock gating seen | every macro clock edge an access, read data held while stopped, every gate under its ceiling | 140,658 edges for 140,658 accesses, 69,506 reads held, 576 gates | `make gating` and on the final netlist in signoff-16 |
| Size | planned 100,000 cells at synthesis, 1.5 times allowed | 104,866 at synthesis, 118,764 placed | signoff-16 |
| Outline | fixed, 48,530 to 48,531 µm² | 260.496 µm x 186.300 µm | signoff-16 |
| SLVT share | at most 32% of cells | 10.41% (release 2.0 23.65%) | signoff-16, `make vt-mix` |
| Utilization | 52% at the floorplan | 61.59% final | signoff-16, `make utilization` |
| Static IR drop, scaled macro powers | at most 3% per rail | VDD 1.03%, VSS 1.01% | signoff-16 |
| Product rules | 0 of each | 0, 0, 0 | signoff-16, `make rules` |
| DRC and LVS | clean | clean (DRC on 103 of the 513 windows that the command sampled) | signoff-16 |
| Coverage | 90% of lines and branches | 99.7% and 99.3% | signoff-16 |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 (survivors listed below) | signoff-16 |
| Timing models | within 2 ps beyond the measured setup allowance | pass at five points; setup shortfall at slow input edges up to 8.9 ps | signoff-16, `make model-check` |
| Clock tree at SS | (for the chip) | `clk` flops 302.8 ps late mean, 34.1 ps skew; SRAM clock pins 299.9 to 308.7 ps | signoff-16, `make clock-report` |
| Scan | (for the chip) | 16 chains, 1,690 shift cycles at 100 MHz | signoff-16, `make dft` |
| Sign-off | SIGNOFF PASS with the release bars on a clean clone | SIGNOFF PASS: 29 checks pass, 5 not applicable | signoff-16 |

The grade was measured first: release 2.0 at 833 ps failed 427 ends in ten path
classes after the clock tree, worst -58.3 ps at the reset synchronizers of
`in_rst_n`. The flow now places each reset synchronizer beside its port, returns
SLVT cells with slack to spare to LVT after every setup repair, and lets hold repair
pad the reset removal that mode `shift` checks. That met 833 ps with release 2.0's
RTL (run grade-3, +9.1 ps, 14.1% SLVT). The RTL of release 3.0 (frozen at commit
01bf832) then shortened the requantizer's multiplies, the predictor's product stage,
reference line and DC sum and the transpose staging without adding a cycle, which
gave +11.5 ps at 10.4% SLVT. The inverse transform's partial sums, which no RTL
attempt shortened, stay the worst class. The plan was reviewed before the freeze
(`doc/design_review.rst`, findings G1 to G9). The record is `runs/grade_3_0.rst`.

Open points and weaknesses of release 3.0:

- Sign-off's rtl check pairs the netlist's registers with the RTL's one by one.
  Synthesis rebuilds the requantizer's carry-save rows, so 56 bits of
  `u_requant.part_carry` and the 30 of `u_requant.quant_sum` differ from the RTL
  register by register while their sum is the RTL's. They are listed under
  `[[retimed]]` in `signoff/trq.toml`, and what they feed rests on the check's random
  runs. The equivalence check (`make equiv`) proves the synthesized and placed
  netlists equal to the RTL with registers free.
- Mutant 107 (reconstruction's `remaining == 5'd0` term held at 0, 108 in release 2.0)
  survives, as in every release. Mutant 6, the inverse transpose staging's window
  test inverted, changes only the cycle in which words leave, which the testbench
  does not compare; the transform unit tests (`make unit-xform`, in the continuous
  run) fail on it, and `make unit-xform-cases` shows that.
- The synchronizers on `clk` have a sixth less time to resolve at 833 ps. No MTBF
  was computed, because the kit gives no resolution constant for its flops.
- Only 833 ps was run on this layout. Release 2.0 is the signed-off part at 1.0 GHz.
- 24 mW of the power figure is the specification's macro power scaled to 1.2 GHz,
  which sign-off adds to every macro whatever its activity. The macros' power and
  timing rest on their typical-only Liberty view, so those figures are estimates.
- The timing models are optimistic for setup at slow input edges by the growth of
  each input's own wire, up to 8.9 ps at SS within the checked range, so the
  integration notes ask the chip for that much setup slack into the inputs.
- The testbench's run `test=malformed` fails in the project's own simulator in
  four-state mode for seeds 2, 10, 11 and 12: after a malformed record some output
  levels carry unknown bits. They come from level-ring words that a bad TU's short
  record never wrote, which the requantizer multiplies by the TU's scale of 0. The
  specification (Pipeline, Stages and streams) says why the value is masked, and the
  run stays a listed miss. The same runs pass in two states and in sign-off's
  simulator.
- The unpack unit test (`tests/unit/stream/trq_unpack_tb.sv`, outside the continuous
  run) fails with 36 errors, all on descriptor bit 111, the `low_rounding` bit that
  release 1.1 added: its reference still expects 0 there.

| View | File |
|---|---|
| Layout | `trq.gds` |
| Abstract | `trq.lef`, obstructions by query, reserved M7 tracks and keep-out free, the same file as release 2.0's |
| Timing models | `trq_func_ss.lib`, `trq_func_ff.lib`, `trq_shift_ss.lib`, `trq_shift_ff.lib`, at 833 ps |
| Netlist and parasitics | `trq.v`, `trq.spef` |
| Constraints | `trq_func.sdc`, `trq_shift.sdc`, with the port budgets at 833 ps |
| Product rules | `count_rules.tcl` |
| Integration notes | `integration.rst`: pins, keep-out, reserved tracks, power and rail currents, drop, clocks, port budgets at 1.2 GHz, rates in Gsamples/s, gated macro clocks, resets, scan, margins, timing models and what was not checked |

`make handoff` gathers these, each with its SHA-256 checksum, the commit and the run
in `MANIFEST`. The LEF, Liberty and SDC views are also committed under `views/`, and
release 1.1's abstract is kept as `views/trq_release_1_1.lef` for the drop-in
comparison.

The limits of the grade are locked, so an older commit's own lock check compares its
limits file with them and fails: `signoff lock` on a checkout of commit a06f821
reports `signoff/trq.limits.toml` changed and ends in LOCK FAIL. A rebuild of
release 1.0, 1.1 or 2.0 from its commit therefore fails that check in its sign-off
run, while its other checks stand as its section records.

## Release 2.0

<img src="runs/layout_2_0.png" alt="routed design of release 2.0, run power-2" width="320">

The picture is the routed design of release 2.0 (run power-2).

Release 2.0 is commit a06f821, with its RTL frozen at commit 825505e. Run
signoff-14, `make signoff` with the release bars (`SIGNOFF_FLAGS=--release`) on a
clean clone of that commit with an empty environment, ends in SIGNOFF PASS with every
project check passing, in 78 minutes (`runs/release_2_0.rst`). `signoff lock` passes
in the working checkout on the same commit. The layout is that of run power-2, which
`make` rebuilds exactly (the same final DEF at 4 and at 8 threads, and on the clean
clone). The power work, with its baseline, estimates and results, is recorded in
`runs/power_2_0.rst`. It is rebuilt from its commit with `git checkout a06f821`, then
`make signoff SIGNOFF_FLAGS=--release`.

| Target | Bar | Measured | Run |
|---|---|---|---|
| Workload power at TT | at most 50.0 mW | 47.15 mW (release 1.1: 67.43 mW) | signoff-14 |
| Mixed-content rate | at least 0.8 samples per cycle | 0.956 | signoff-14, bench `test=workload` |
| 4x4-only rate | at least 0.3 samples per cycle | 0.637 | signoff-14, bench `test=small` |
| 4x4 luma chain | at most 48 cycles | 45 | signoff-14, bench `test=small` |
| Transform rate (plan review R4) | at least 1.9 samples per cycle | 1.906 | signoff-14, bench `test=xform_rate` |
| Setup, 1.0 GHz at SS, 5% OCV, both modes | no negative slack | +30.6 ps (func, SS; release 1.1 +38.2 ps) | signoff-14 |
| Hold at SS, TT and FF, both modes | no negative slack | +6.3 ps (func and shift, FF; release 1.1 +6.1 ps) | signoff-14 |
| Drop-in for release 1.1 | same outline, keep-out, pins, power pins and reserved M7 tracks | 0 differences; a moved pin fails | power-2, `make dropin`, `make dropin-cases` |
| Clock gating seen | every macro clock edge an access, read data held while stopped, every gate under its ceiling | 140,658 edges for 140,658 accesses, 69,506 reads held; three spoiled cases fail | `make gating`, `make gating-cases`, and on the final netlist in signoff-14 |
| Size | planned 100,000 cells at synthesis, 1.5 times allowed | 97,335 at synthesis, 109,504 placed | signoff-14 |
| Outline | fixed, 48,530 to 48,531 µm² | 260.496 µm x 186.300 µm | signoff-14 |
| SLVT share | at most 32% of cells | 23.65% | signoff-14, `make vt-mix` |
| Utilization | 52% at the floorplan | 59.39% final | signoff-14, `make utilization` |
| Static IR drop | at most 3% per rail | VDD 1.06%, VSS 1.05% | signoff-14 |
| Product rules | 0 of each | 0, 0, 0 | signoff-14, `make rules` |
| DRC and LVS | clean | clean (DRC on 103 of the 513 windows that the command sampled) | signoff-14 |
| Coverage | 90% of lines and branches | 99.7% and 99.2% | signoff-14 |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 (survivor listed below) | signoff-14 |
| Timing models | within 2 ps beyond the measured setup allowance | pass at five points; setup shortfall at slow input edges up to 8.5 ps | signoff-14, `make model-check` |
| Sign-off | SIGNOFF PASS with the release bars on a clean clone | SIGNOFF PASS: 29 checks pass, 5 not applicable | signoff-14 |

Setup fell by 7.6 ps against release 1.1, and nearly all of it came with the new
implementation, not with the gates. Release 1.1 is release 1.0's layout with an ECO,
while release 2.0 is synthesized and laid out anew. Power-base, the same flow on the
folded RTL without any gate, already ended at +31.5 ps, with its worst end in the
predictor (`u_pred.s2_left` to `u_pred.s3_sum_n`). Power-2 ends at +30.6 ps, also
in the predictor (its state register to a reference register), while the inverse
transform's adder trees, release 1.1's worst ends, stand at +32.6 ps. The timing
repair stops at no margin, so its last picoseconds fall where the placement puts
them. No worst end lies on a new enable: every macro gate's enable has at least
137.5 ps of setup slack at SS in the flow's timing of power-2. Hold is +7.2 ps in
power-base and +6.3 ps in power-2, against +6.1 ps in release 1.1, each on a scan
shift hop. The clock tree's skew at the flops at SS is 40.4 ps in release 1.1, 35.9 ps
in power-base and 27.9 ps in power-2, and its mean insertion 296.8, 303.6 and 306.2 ps.

Open points and weaknesses of release 2.0:

- Mutant 108 (reconstruction's `remaining == 5'd0` term held at 0, mutant 109 of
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
- The requantizer's output register gate (`u_requant.u_dres_gate`) is open in 95% of
  the cycles, and a tighter enable was not made, since its saving is under 0.05 mW.
- The testbench's run `test=malformed` fails in the project's own simulator in
  four-state mode for seeds 2, 10, 11 and 12 (not 1 and 3), on release 1.1's RTL as
  on release 2.0's: after a malformed record some output levels carry unknown bits.
  With the block started from three random two-state states the same runs pass, as
  they do in sign-off's simulator. The bits come from level-ring words that a bad
  TU's short record never wrote, which the requantizer multiplies by the TU's scale
  of 0. The specification (Pipeline, Stages and streams) says why the value is
  masked, and the run stays a listed miss.
- The unpack unit test (`tests/unit/stream/trq_unpack_tb.sv`, outside the continuous
  run) fails with 36 errors, all on descriptor bit 111, the `low_rounding` bit that
  release 1.1 added as the descriptor's first member: its reference still expects 0
  there. Seen on the RTL of release 2.0, which the locked testbench passes.

| View | File |
|---|---|
| Layout | `trq.gds` |
| Abstract | `trq.lef`, obstructions by query, reserved M7 tracks and keep-out free |
| Timing models | `trq_func_ss.lib`, `trq_func_ff.lib`, `trq_shift_ss.lib`, `trq_shift_ff.lib` |
| Netlist and parasitics | `trq.v`, `trq.spef` |
| Constraints | `trq_func.sdc`, `trq_shift.sdc`, with the port budgets |
| Product rules | `count_rules.tcl` |
| Integration notes | `integration.rst`: pins, keep-out, reserved tracks, power, drop, clocks, gated macro clocks, resets, scan, margins, Vt mix, chain latency and what was not checked |

`make handoff` gathers these, each with its SHA-256 checksum, the commit and the run
in `MANIFEST`. The LEF, Liberty and SDC views are also committed under `views/`, and
release 1.1's abstract is kept as `views/trq_release_1_1.lef` for the drop-in
comparison.

## Release 1.1

Release 1.1 adds the configuration field `low_rounding` (bit [25] of the
configuration record), which selects the requantizer's rounding offset, 171 or 85.
It was made as an ECO on the final database of release 1.0, with the RTL and
testbench changes as patches that make applied to a copy and the ECO's own sign-off
configuration (`doc/eco_1_1.rst` at that commit).

Release 1.1 is commit 9a90931. It is handed off, but it is not signed off. Run
signoff-12, `make signoff` with the release bars (`SIGNOFF_FLAGS=--release`) on a
clean clone of that commit with an empty environment, took 170 minutes
(`runs/release_1_1.rst`). It rebuilt release 1.0, whose sign-off ended in SIGNOFF PASS
with every project check passing and the figures of signoff-9, and then the ECO, to
the same final DEF as in the working checkout. The ECO's own sign-off ended in
SIGNOFF FAIL on one item alone: sign-off's equivalence check leaves 80 registers of
the forward transform's lane 0 product sums undecided against the resynthesized
netlist. Under the release bars the `tool:` row in that commit's `signoff/pending`
cannot hold it open. `make eco-equiv` stood in (the equivalence checker proved the
routed ECO netlist equal to the resynthesized netlist and that netlist equal to the
patched RTL, both EQUIVALENT in signoff-12), and the other 29 checks and every
project check on the ECO layout passed. `signoff lock` passed in the working
checkout on commit 9a90931, and `make eco-handoff` there gathers the views with a
manifest that names the commit and the run.

Both releases are rebuilt from their own commits: `git checkout 5a6e71b` or
`git checkout 9a90931`, then `make signoff SIGNOFF_FLAGS=--release`. From commit
9a90931 that command rebuilds release 1.0 first and then the ECO of release 1.1.

Later commits hold the function of release 1.1 in the RTL itself: `rtl/`, the
testbench and the reference model are those that the ECO's patches gave, and the
ECO build is no longer part of the Makefile.

| Release 1.1 target | Bar | Measured in signoff-12 |
|---|---|---|
| Cells added by the ECO | at most 189 (derived before the run) | 170 added, 62 removed, 0 resized, 0 moved |
| Start cells moved, pins, outline | none moved, all kept | frozen check passes (6 of 6) |
| Mixed-content rate | at least 0.8 | 0.956 |
| 4x4-only rate | at least 0.3 | 0.637 |
| 4x4 luma chain | at most 48 cycles | 45 |
| Transform rate | at least 1.9 | 1.906 |
| Setup, func at SS | no negative slack | +38.2 ps, the end of release 1.0 |
| Hold at FF | no negative slack | +6.1 ps, the end of release 1.0 |
| Static IR drop | at most 3% per rail | VDD 1.19%, VSS 1.15% |
| Product rules, SLVT share, utilization | 0 each, at most 32%, measured | 0, 0, 0; 19.28%; 59.74% |
| Coverage | 90% of lines and branches | 99.7%, 99.2% |
| Mutants | caught | 30 of 30 and 19 of 20 |
| Equivalence with the resynthesized patched netlist | proved | open: 80 registers undecided by sign-off (`tool:` row); proved by the ECO's own equivalence run |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL under the release bars, on equivalence alone |

## Release 1.0

Release 1.0 is commit 5a6e71b. Run signoff-9, `make signoff` with the release bars
(`SIGNOFF_FLAGS=--release`) on a clean clone of that commit with an empty
environment, ends in SIGNOFF PASS with every project check passing, in 59 minutes
(`runs/release_1_0.rst`). `signoff lock` passes in the working checkout on the same
commit, since the lock check needs the locked files that a clone elsewhere lacks.

It contains the RTL as frozen at commit e07ba18, the testbench, the constraints of
modes `func` and `shift`, the flow from synthesis to GDS, the sign-off configuration,
the project's checks with their spoiled cases, and the hand-off views. `make handoff`
gathers the views listed under Release 2.0.

### Release 1.0 targets and results

The RTL is frozen at commit e07ba18, which adds the forward transform's operand
register stage to the RTL frozen at commit ed4f866, the freeze that fixed the
outline. Figures are from signoff-9 on the release commit, which repeats the layout
of run route-10 and gives the figures of signoff-8, unless the row says otherwise.
Runs are listed in `runs/runs.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Mixed-content rate | at least 0.8 samples per cycle | 0.960 | signoff-9, bench `test=workload` |
| 4x4-only rate | at least 0.3 samples per cycle | 0.637 | signoff-9, bench `test=small` |
| 4x4 luma chain | at most 48 cycles | 45 | signoff-9, bench `test=small` |
| Transform rate (plan review R4) | at least 1.9 samples per cycle | 1.906 | signoff-9, bench `test=xform_rate` |
| Setup, 1.0 GHz at SS, 5% OCV, both modes | no negative slack | +38.2 ps (func, SS) | signoff-9 |
| Hold at SS, TT and FF, both modes | no negative slack | +6.1 ps (func and shift, FF) | signoff-9 |
| Setup at placement | within 50 ps of the period | -31.4 ps | route-10 |
| Size | about 50,000 placed cells (requirements' estimate); planned 100,000 at synthesis, corrected from the first synthesis, with 1.5 times allowed | 98,411 at synthesis (route-10), 98,403 by sign-off's count, 110,442 placed | route-10, signoff-9 |
| Outline | fixed at freeze, 48,530 to 48,531 µm² | 260.496 µm x 186.300 µm, 48,530.4 µm² | signoff-9 |
| SLVT share | at most 32% of cells | 19.3% | signoff-9, `make vt-mix` |
| Utilization | 52% at the floorplan | 52.4% at the floorplan, 59.7% final | route-10, signoff-9, `make utilization` |
| Static IR drop | at most 3% per rail | VDD 1.19%, VSS 1.16% | signoff-9 |
| Product rules | 0 of each | reserved M7 tracks 0, clock trunk layers 0, padding 0 | signoff-9, `make rules` |
| DRC and LVS | clean | clean (DRC on 103 of the 513 windows that the command sampled) | signoff-9 |
| Coverage | 90% of lines and branches | 99.7% and 99.2% | signoff-9 |
| Mutants | caught | 29 of 30 and 19 of 20 (two survivors listed below) | signoff-9 |
| Timing models | within the stated tolerance of 2 ps | within 2 ps at five points of slew and load, beyond a measured setup shortfall of up to 7.9 ps at slow input edges (`runs/model_check_points.rst`) | release 1.0 layout, `make model-check` |
| Power, workload at TT | (for the chip's budget) | 67.7 mW | signoff-9 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars: 29 checks pass, 5 not applicable | signoff-9 |

The design is signed off and released: signoff-9 ends in SIGNOFF PASS, and every
target above is met. Closed: the specification, interface, integration notes and
review table (doc/), the reference model, the RTL of every unit (frozen), the
testbench (every run passes), the constraints of both modes, synthesis, the whole
flow to GDS with scan chains ordered by clock leaf, clock trees with the trunk on M5
and M6, detailed routing with no marker, the routed timing repair, fill, and the
hand-off views with their checks. `make signoff` rebuilds all of it from a clean
checkout as one command. No item of release 1.0 is pending. Release 1.1 has one
`tool:` row, its equivalence item (section Release 1.1).

Open points and weaknesses:

- Setup at placement is met by the forward transform's operand register stage
  (`runs/place_operand_stage.rst`). The inverse transform still chooses its operands
  in the cycle that multiplies. Its worst end at placement is -30.2 ps in route-10
  but was -53.5 ps in route-9, because synthesis builds that stage differently for
  nearly equal RTL. The same stage in both transforms (run place-13) was 1.1 ps
  better at placement, but took the 4x4 chain to 47 of 48 cycles and added about
  2,150 cells, so it was not taken.
- The rtl check passes with the inverse transform's per-tap odd operand copies
  (`u_inv.source_s0`) listed under `[[retimed]]`. Synthesis keeps all 32 copies, each
  on its own tap (`make copy-fanout`), but the check reads the array as two memory
  words and cannot pair them, so the 208 odd-lane group sums that they feed rest on
  its random runs (`runs/rtl_copies.rst`). The equivalence check (`make equiv`)
  proves the placed netlist equal to the RTL.
- Mutants 23 (the default of the predictor's inverse-angle table) and 109
  (reconstruction's `remaining == 5'd0` term held at 0) survive. No test at the
  ports was found that kills either, and the sequential equivalence proofs tried
  were undecided for 23 and need guarantees from the units ahead of reconstruction
  for 109 (`runs/mutant_proofs.rst`).
- The 4x4 luma chain is at 45 of 48 cycles.
- The timing models are optimistic for setup at slow input edges by the growth of
  each input's own wire, up to 7.9 ps at SS within the range that the model check
  covers. The integration notes ask the chip to keep 8 ps of setup slack into the
  block's inputs.

## Use

`make test` is the continuous run. It runs `signoff run --only
lock,design,bench,mutants,coverage` (`make function`, on `FUNCTION_JOBS` cores) beside
synthesis, the layout stages through detailed placement, equivalence, the early
sign-off run on the placed DEF, the layout check with its spoiled case, and the scan
shift and four-state reset simulations of the placed netlist with their spoiled cases
(`make dft`), the rounding stage cases, the clock gating check with its cases, and the transform
unit tests with their transpose placement case (`make unit-xform`, `make unit-xform-cases`).
The last line counts the pieces that passed and failed. The goals,
among them the fixed outline, are judged only by the whole sign-off run.

`make detail`, `cts`, `groute`, `route`, `eco` and `final` build through each layout
stage, and `make gds` streams the final layout. `make views` writes the hand-off views
to `build/flow/views/`: the abstract (`flow/abstract.tcl`), Liberty for modes `func`
and `shift` at SS and FF, the SDC of both modes, the final netlist, SPEF and GDS.
`make handoff` gathers them with the rules script and `doc/integration.rst` in
`build/handoff/`, with a manifest of checksums, commit and run. The text views are
committed under `views/` (`make update-views`), and sign-off holds them equal to the
rebuilt ones.

`make rounding-cases` runs the testbench's rounding test on two copies of the RTL
whose requantizer takes the rounding offset a stage early or late
(`tests/cases/rounding/`). Each must fail, and the run is part of the continuous run.

`make gating` runs the testbench's workload on the RTL with monitors on every SRAM
and clock gate: each macro clock edge must be an access, read data must hold while
the macro's clock stands, and each gate must pass no more of the clock than its
ceiling in `tests/gating/ceilings.txt` (`make gating-ceilings` measures them again).
`make gating-cases` runs it on copies with a gate held open, held on or without its
latch, each of which must fail. Both are in the continuous run, and `make
gating-netlist` runs the check on the final netlist. `make dropin` compares the
abstract with release 1.1's (`views/trq_release_1_1.lef`) and `make dropin-cases`
moves a pin in a copy, which must fail. `make macro-activity` counts each macro's
accesses and input transitions in the workload, and `make power-breakdown` splits a
sign-off power run by class, unit and macro.

`make signoff` rebuilds everything through the views and then runs the whole sign-off
command and the project's own checks, each with its spoiled cases: the product-rules
counter (`make rules`, which the chip top also receives, and `rules-cases`), the Vt
mix, utilization, the abstract check, the drop-in comparison, the model check, the
clock tree report, the per-tap copy count, the clock gating check of the final
netlist, the hand-off, and the scan and reset simulations of the final netlist. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` after a change that moves
the main figures, and `SIGNOFF_FLAGS=--release` applies the release bars. `make
picture` draws the placement and the routed layout, and `make macro-table` lists the
macros as placed.

Build products go to `build/`, which may be a link to a cache folder.

## Tools

The project needs the installed `signoff` command, which is its sign-off. The
synthesis, place-and-route, simulation and equivalence tools, their versions and
the step each runs are listed in `tools/README.rst`. The flow also uses OpenROAD
for pictures, KLayout's Python module for the GDS stream, Verilator and the ASAP7
platform of OpenROAD-flow-scripts.

## Documents

- `doc/spec.rst`: the specification, with the drift arithmetic, pipeline, memories,
  resets, rates, floorplan, power grid and clocking.
- `doc/interface.rst`: ports, record formats and every colliding case.
- `doc/integration.rst`: the chip team's reference for the hand-off views.
- `doc/design_review.rst`: the plan review and the run that covers each finding.
- `runs/runs.rst`: the table of runs and a record of each run that decided something.
