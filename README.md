# Periclase-TRQ

Periclase-TRQ requantizes the intra pictures of an HEVC stream to a coarser quantizer
and compensates the drift that the change would carry through intra prediction. One
block serves one 4K60 4:2:0 stream of a cloud transcoder. It takes transform-unit
records from the entropy decoder on a 128-bit stream at 800 MHz (`in_clk`) and gives
requantized records to the entropy encoder at the 1.2 GHz core clock (`clk`, 833 ps).
It is built flat on ASAP7 as level `trq`, 260.496 µm x 186.300 µm with eight SRAM
macros, and handed to the chip as a hardened block with its abstract, timing models,
SDC views, netlist, parasitics and GDS.

<img src="runs/floorplan.png" alt="floorplan of run grade-6 by unit" width="560">

Floorplan of the final layout of run grade-6, with standard cells coloured by unit,
the eight SRAMs with their halos, the south-west keep-out and the pin groups (wires
left out, `make picture`). The routed picture is in the record of release 3.2.

## Release 3.2

Release 3.2 is commit e21f37e. Run signoff-22, `make signoff` with the release bars
(`SIGNOFF_FLAGS=--release`) on a clean clone of that commit with an empty environment,
ends in SIGNOFF PASS with every project check passing, in 89 minutes, and `signoff
lock` passes in the working checkout. Release 3.2 mends three defects of release 3.1
that gave wrong output levels on input that the interface allows. A TU could take a
neighbour word from an earlier write than the one it depends on, a TU on a CTU's top
row could take a wrong corner when the TU to its left did not read that sample, and an
`in_rst_n` just after a TU header could let the cut TU leave as a good one and hold
later TUs back. It also holds `in_first` and `out_first` to the stream port budgets,
and runs the full-design `in_ready` reset check at 833 ps in the continuous run and in
`make signoff`. The rates, the 4x4 chain, the pins and the abstract are those of
release 3.1. The layout is run grade-6, which `make` rebuilds exactly at the default
of 8 threads. Run signoff-20, the whole sign-off in the working checkout at commit
21689b9, gave the figures below, and signoff-21 and signoff-22, the same with the
release bars on clean clones of commits 81c4dac and e21f37e, gave the same figures and
the same GDS (sha256 4a87ba29). Signoff-21's hand-off still named release 3.1, which
e21f37e mends.

| Target | Bar | Measured | Run |
|---|---|---|---|
| Core clock | `clk` at 833 ps (1.2 GHz) in mode `func` | 833 ps; `in_clk` 1.25 ns, scan shift 10 ns | signoff-20 |
| Setup at SS, 5% OCV, both modes | no negative slack | +10.3 ps (func, the inverse transform's lane group sums) | signoff-20 |
| Hold at SS, TT and FF, both modes | no negative slack | +6.6 ps (func and shift, FF, a scan hop) | signoff-20 |
| Workload power at TT | at most 60.0 mW (50 pJ a cycle) | 57.98 mW, 48.3 pJ a cycle, 29.84 mW of it in the macros | signoff-20 |
| Static IR drop | at most 3% per rail | VDD 1.30%, VSS 1.47% | signoff-20 |
| Mixed-content rate | at least 0.8 samples per cycle | 0.956 (1.147 Gsamples/s) | signoff-20, bench `test=workload` |
| 4x4-only rate | at least 0.625 samples per cycle | 0.637 (0.764 Gsamples/s) | signoff-20, bench `test=small` |
| Transform rate | at least 1.9 samples per cycle | 1.906 (2.287 Gsamples/s) | signoff-20, bench `test=xform_rate` |
| 4x4 luma chain | at most 48 cycles | 44 (K_EDGE + K_PRED = 37) | signoff-20, bench `test=chain` |
| Neighbour reads and top-row corners | the references of the Drift model, step 1 | six loop scenarios that fail on release 3.1 pass | `make unit-loop` |
| `in_rst_n` after a lone TU header | no output for the cut TU, later records unharmed | 74 assertions 0 to 900 ps after the header edge pass (34 fail on release 3.1) | signoff-20, `make reset-header` |
| `in_ready` in reset | no beat taken in reset, up within 10 ns of release | 24 resets at 833 ps, up within 5.93 ns | signoff-20, `make reset-ready` |
| Drop-in for releases 3.1, 3.0, 2.0 and 1.1 | same outline, keep-out, pins, power pins and reserved M7 tracks | 0 differences; a moved pin fails | signoff-20, `make dropin`, `make dropin-cases` |
| Clock gating seen | every macro clock edge an access, read data held while stopped, every gate under its ceiling | 140,367 edges for 140,367 accesses, 69,408 reads held, 626 gates | signoff-20, `make gating-netlist` |
| Size | planned 100,000 cells at synthesis, 1.5 times allowed | 105,409 at synthesis, 119,087 placed | signoff-20 |
| SLVT share | at most 32% of cells | 11.60% | signoff-20, `make vt-mix` |
| Utilization | 52% at the floorplan | 62.11% final | signoff-20, `make utilization` |
| Product rules | 0 of each | 0, 0, 0 | signoff-20, `make rules` |
| DRC and LVS | clean | clean (DRC on 103 of the 513 windows that the command sampled) | signoff-20 |
| Comparison with the RTL | every register paired, or listed with its reason | paired one to one but for `u_inv.source_s0`; 1,435 of 74,725 compare points on random cycles | signoff-20 |
| Coverage | 90% of lines and branches | 99.7% and 99.3% | signoff-20 |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20 | signoff-20 |
| Timing models | within 2 ps at every point, no allowance | 8 points up to the slowest input edge of the tables: 1.80 ps to -0.04 ps on the inputs at SS | signoff-20, `make model-check` |
| SDC views | plain SDC, no variable, condition or sourced file | both views pass; four spoiled views fail | signoff-20, `make handoff`, `make handoff-cases` |
| Synchronizer MTBF at SS | 1.0e7 years for a chip of eight blocks (8.8e8/b years for b bits) | every synchronizer meets it; the tightest, the write pointer into `clk`, 8.4e9 years against 2.9e8 | signoff-20, `make mtbf-fit`, `make mtbf` |
| GDS | equal byte for byte from the same layout | the clean clones' GDS has the working checkout's checksum (sha256 4a87ba29), which the manifest gives | signoff-21, signoff-22 |
| Sign-off | SIGNOFF PASS with the release bars on a clean clone | SIGNOFF PASS: 29 checks pass, 5 not applicable; every project check passes | signoff-22 |

## Build, test and sign-off

The project needs:

- the installed `signoff` command, which is its sign-off: only SIGNOFF PASS counts as
  signed off;
- the synthesis, place-and-route, simulation and equivalence tools listed with their
  versions and steps in `tools/README.rst`;
- OpenROAD for the layout pictures, KLayout's Python module for the GDS stream and the
  floorplan picture, Verilator for the unit tests, ngspice 45 with the kit's
  BSIM-CMG models for the synchronizer characterization, and the ASAP7 platform of
  OpenROAD-flow-scripts.

Build products go to `build/`, which may be a link to a cache folder. The main
targets are:

| Command | What it does |
|---|---|
| `make` | synthesis and the layout stages through detailed placement |
| `make gds` | every stage to the routed, repaired and filled layout and its GDS (about 8 minutes at the default of 8 threads) |
| `make test` | the continuous run: the sign-off command's function checks (lock, design, bench, mutants, coverage) beside synthesis, placement, equivalence, the early sign-off on the placed layout, the layout, scan, reset, rounding, clock gating and unit tests with their spoiled cases; the last line counts the pieces that passed and failed |
| `make signoff` | everything through the views, the whole sign-off command, then the project's own checks on the final layout, each with its spoiled cases; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make handoff` | the views for the chip in `build/handoff/` with a manifest of checksums, commit and run |
| `make update-views` | copies the text views to `views/`, which sign-off holds equal to the rebuilt ones |
| `make picture` | the floorplan, placement and routed pictures in `runs/` |

A stage is rebuilt when the content of its inputs changes, not their dates, and the
flow repeats its layout exactly at a fixed thread count (`THREADS`, 8 by default).

## Open points

- Sign-off's comparison of the netlist with the RTL reads the words of an unpacked
  array from bit 0 whatever their declared range. The requantizer's `part_carry` is
  therefore declared `[29:0]`. The inverse transform's per-tap operand copies
  (`u_inv.source_s0`) are still listed under `[[retimed]]`, because the comparison
  reads that array as two memory words, and 1,435 compare points rest on random
  cycles. The equivalence check (`make equiv`) proves the synthesized and placed
  netlists equal to the RTL with registers free.
- Two mutants survive the testbench. Mutant 5 inverts the 32x32 window test of the
  inverse transpose staging, and the inverse transform's unit test fails on it
  (`make unit-xform`). Mutant 23 inverts bit 10 of the inverse angle for -26, and the
  predictor unit test fails on it with 420 wrong samples of mode 17 (`make
  unit-loop`). Why the testbench misses mutant 23 was not examined.
- 29.84 mW of the power figure is the macros' power, which rests on the SRAMs'
  typical-only Liberty view and the specification's macro power, so the power, IR
  and macro timing figures are estimates.
- Only 833 ps was run on this layout. DRC ran on the sample of windows that the
  sign-off command draws, and 38,197 markers in 15 rules that stock blocks also
  break were not judged.
- The timing models are checked up to 5 fF of output load and up to each input's
  `max_transition`, and their late clock-to-output term of about 0.8 ps (pessimistic)
  was not traced to its cause.
- The testbench's run `test=malformed` failed in the project's own simulator in
  four-state mode for seeds 2, 10, 11 and 12 on release 3.0: after a malformed record
  some output levels carry unknown bits from level-ring words that a bad TU's short
  record never wrote, which the requantizer multiplies by the TU's scale of 0. The
  same runs pass in two states and in sign-off's simulator. The run stays a listed
  miss and was not repeated on release 3.2.
- The testbench's runs took 38.8 s in signoff-20 and 46 s beside the flow, against
  sign-off's guideline of 40 s for its netlist simulation and mutant checks.
- The MTBF characterization stops at input edges of 70 ps. The read-side reset's
  synchronizer sees 69 ps on grade-6, inside that range, and the core reset
  synchronizer's clock edge of 31.1 ps lies just above the characterized 30 ps.
- The layout has no ECO of its own beyond the flow's scripted repair stage, so no
  ECO script or patch is kept for an earlier layout.

## Releases

| Release | Commit | Run | Verdict | Rebuild | Record |
|---|---|---|---|---|---|
| 3.2 | e21f37e | signoff-22 | SIGNOFF PASS | `git checkout e21f37e`, then `make signoff SIGNOFF_FLAGS=--release` | [Release 3.2 (signoff-22)](runs/release_3_2.rst) |
| 3.1 | dc02759 | signoff-19 | SIGNOFF PASS | `git checkout dc02759`, then `make signoff SIGNOFF_FLAGS=--release` | [Release 3.1 (signoff-19)](runs/release_3_1.rst) |
| 3.0 | f859be6 | signoff-16 | SIGNOFF PASS | `git checkout f859be6`, then `make signoff SIGNOFF_FLAGS=--release` | [Release 3.0 (signoff-16)](runs/release_3_0.rst) |
| 2.0 | a06f821 | signoff-14 | SIGNOFF PASS | `git checkout a06f821`, then `make signoff SIGNOFF_FLAGS=--release` | [Release 2.0 (signoff-14)](runs/release_2_0.rst) |
| 1.1 | 9a90931 | signoff-12 | not signed off: SIGNOFF FAIL on equivalence alone, 80 registers undecided (`tool:` row) | `git checkout 9a90931`, then `make signoff SIGNOFF_FLAGS=--release` (rebuilds release 1.0, then the ECO) | [Release 1.1 (signoff-12)](runs/release_1_1.rst) |
| 1.0 | 5a6e71b | signoff-9 | SIGNOFF PASS | `git checkout 5a6e71b`, then `make signoff SIGNOFF_FLAGS=--release` | [Release 1.0 (signoff-9)](runs/release_1_0.rst) |

Each release is rebuilt from its commit with `git checkout COMMIT`, then
`make signoff SIGNOFF_FLAGS=--release`. The lock check compares a release's own
limits with the limits locked now, which since release 3.2 name `in_first` and
`out_first` in the stream port entries, so the lock check of an earlier release
fails (LOCK FAIL) in such a rebuild, while its other checks stand as its record
gives them.

## Documents

- Periclase-TRQ specification (`doc/spec.rst`): the drift arithmetic, pipeline,
  memories, resets, rates, floorplan, power grid, clocking and synchronizers.
- Periclase-TRQ interface (`doc/interface.rst`): ports, record formats and every
  colliding case.
- Periclase-TRQ integration (`doc/integration.rst`): the chip team's reference for
  the hand-off views.
- Design review (`doc/design_review.rst`): the plan review and the run that covers
  each finding.
- Runs (`runs/runs.rst`): the table of runs and a record of each run that decided
  something.
