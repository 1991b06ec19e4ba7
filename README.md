# Periclase-TRQ

Periclase-TRQ requantizes the intra pictures of an HEVC stream to a coarser quantizer
and compensates the drift that the change would carry through intra prediction. One
block serves one 4K60 4:2:0 stream of a cloud transcoder. It takes transform-unit
records from the entropy decoder on a 128-bit stream at 800 MHz (`in_clk`) and gives
requantized records to the entropy encoder at the 1.2 GHz core clock (`clk`, 833 ps).
It is built flat on ASAP7 as level `trq`, 260.496 µm x 186.300 µm with eight SRAM
macros, and handed to the chip as a hardened block with its abstract, timing models,
SDC views, netlist, parasitics and GDS.

<img src="runs/floorplan.png" alt="floorplan of run grade-5 by unit" width="560">

Floorplan of the final layout of run grade-5, with standard cells coloured by unit,
the eight SRAMs with their halos, the south-west keep-out and the pin groups (wires
left out, `make picture`). The routed picture is in the record of release 3.1.

## Release 3.1

Release 3.1 is commit dc02759. Run signoff-19, `make signoff` with the release bars
(`SIGNOFF_FLAGS=--release`) on a clean clone of that commit with an empty environment,
ends in SIGNOFF PASS with every project check passing, in 69 minutes, and `signoff
lock` passes in the working checkout. Release 3.1 corrects the hand-off of release
3.0 for the chip. The SDC views are plain SDC, the timing models are raised to the
layout wherever they were optimistic, the GDS carries no dates, the synchronizers'
MTBF is measured against a bar for the chip, and the requantizer's carry-save
register is renumbered so that sign-off's comparison with the RTL pairs it one to
one. The function, the rates and the pins are those of release 3.0. The layout is
run grade-5, which `make` rebuilds exactly at the default of 8 threads (the same
final DEF and GDS on the clean clone). Run signoff-17, the whole sign-off in the
working checkout, gave the figures below, and signoff-19 the same.

| Target | Bar | Measured | Run |
|---|---|---|---|
| Core clock | `clk` at 833 ps (1.2 GHz) in mode `func` | 833 ps; `in_clk` 1.25 ns, scan shift 10 ns | signoff-17 |
| Setup at SS, 5% OCV, both modes | no negative slack | +9.5 ps (func, the inverse transform's partial sums) | signoff-17 |
| Hold at SS, TT and FF, both modes | no negative slack | +7.5 ps (func and shift, FF, a scan hop) | signoff-17 |
| Workload power at TT | at most 60.0 mW (50 pJ a cycle) | 57.87 mW, 48.2 pJ a cycle, 24 mW of it the scaled macro power | signoff-17 |
| Static IR drop | at most 3% per rail | VDD 1.09%, VSS 1.13% | signoff-17 |
| Mixed-content rate | at least 0.8 samples per cycle | 0.956 (1.147 Gsamples/s) | signoff-17, bench `test=workload` |
| 4x4-only rate | at least 0.625 samples per cycle | 0.637 (0.764 Gsamples/s) | signoff-17, bench `test=small` |
| Transform rate | at least 1.9 samples per cycle | 1.906 (2.287 Gsamples/s) | signoff-17, bench `test=xform_rate` |
| 4x4 luma chain | at most 48 cycles | 44 | signoff-17, bench `test=chain` |
| Drop-in for releases 3.0, 2.0 and 1.1 | same outline, keep-out, pins, power pins and reserved M7 tracks | 0 differences; a moved pin fails | signoff-17, `make dropin`, `make dropin-cases` |
| Clock gating seen | every macro clock edge an access, read data held while stopped, every gate under its ceiling | 140,658 edges for 140,658 accesses, 69,506 reads held, 576 gates | signoff-17, `make gating-netlist` |
| Size | planned 100,000 cells at synthesis, 1.5 times allowed | 104,866 at synthesis, 118,084 placed | signoff-17 |
| SLVT share | at most 32% of cells | 11.59% | signoff-17, `make vt-mix` |
| Utilization | 52% at the floorplan | 61.49% final | signoff-17, `make utilization` |
| Product rules | 0 of each | 0, 0, 0 | signoff-17, `make rules` |
| DRC and LVS | clean | clean (DRC on 103 of the 513 windows that the command sampled) | signoff-17 |
| Comparison with the RTL | every register paired, or listed with its reason | paired one to one but for `u_inv.source_s0`; 1,337 of 73,288 compare points on random cycles | signoff-17 |
| Coverage | 90% of lines and branches | 99.7% and 99.3% | signoff-17 |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 | signoff-17 |
| Timing models | within 2 ps at every point, no allowance | 8 points up to the slowest input edge of the tables: 1.58 ps to -0.05 ps on the inputs at SS | signoff-17, `make model-check` |
| SDC views | plain SDC, no variable, condition or sourced file | both views pass; four spoiled views fail | `make handoff`, `make handoff-cases` |
| Synchronizer MTBF at SS | 1.0e7 years for a chip of eight blocks (8.8e8/b years for b bits) | every synchronizer meets it; the tightest, the write pointer into `clk`, 1.7e10 years against 2.9e8 | grade-5, `make mtbf-fit`, `make mtbf` |
| GDS | equal byte for byte from the same layout | the clean clone's GDS has the working checkout's checksum (sha256 18617cca) and the manifest's | signoff-19 |
| Sign-off | SIGNOFF PASS with the release bars on a clean clone | SIGNOFF PASS: 29 checks pass, 5 not applicable; every project check passes | signoff-19 |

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
  reads that array as two memory words, and 1,337 compare points rest on its random
  cycles. The equivalence check (`make equiv`) proves the synthesized and placed
  netlists equal to the RTL with registers free.
- Mutant 107 (reconstruction's `remaining == 5'd0` term held at 0) survives, as in
  every release. Mutant 6, the inverse transpose staging's window test inverted,
  changes only when words leave, which the testbench does not compare. The transform
  unit tests (`make unit-xform-cases`) fail on it. Under that mutant `test=out_stall`
  ran 6.8% faster in release 3.0, so the window offset of 128 may cost cycles when
  the output stalls, which was not followed up.
- 24 mW of the power figure is the specification's macro power scaled to 1.2 GHz,
  which sign-off adds to every macro whatever its activity. The macros' power and
  timing rest on their typical-only Liberty view, so those figures are estimates.
- Only 833 ps was run on this layout. DRC ran on the sample of windows that the
  sign-off command draws, and 39,485 markers in 17 rules that stock blocks also
  break were not judged.
- The timing models are checked up to 5 fF of output load and up to each input's
  `max_transition`, and their late clock-to-output term of about 0.8 ps (pessimistic)
  was not traced to its cause.
- The testbench's run `test=malformed` fails in the project's own simulator in
  four-state mode for seeds 2, 10, 11 and 12: after a malformed record some output
  levels carry unknown bits from level-ring words that a bad TU's short record never
  wrote, which the requantizer multiplies by the TU's scale of 0. The same runs pass
  in two states and in sign-off's simulator, and the run stays a listed miss.
- The testbench's runs take 48 s in all, over sign-off's guideline of 40 s, which
  slows its netlist simulation and mutant checks.
- The MTBF characterization stops at input edges of 70 ps. The read-side reset's
  synchronizer sees 79 ps, and its T_w there was not measured.

## Releases

| Release | Commit | Run | Verdict | Rebuild | Record |
|---|---|---|---|---|---|
| 3.1 | dc02759 | signoff-19 | SIGNOFF PASS | `git checkout dc02759`, then `make signoff SIGNOFF_FLAGS=--release` | [Release 3.1 (signoff-19)](runs/release_3_1.rst) |
| 3.0 | f859be6 | signoff-16 | SIGNOFF PASS | `git checkout f859be6`, then `make signoff SIGNOFF_FLAGS=--release` | [Release 3.0 (signoff-16)](runs/release_3_0.rst) |
| 2.0 | a06f821 | signoff-14 | SIGNOFF PASS | `git checkout a06f821`, then `make signoff SIGNOFF_FLAGS=--release` | [Release 2.0 (signoff-14)](runs/release_2_0.rst) |
| 1.1 | 9a90931 | signoff-12 | not signed off: SIGNOFF FAIL on equivalence alone, 80 registers undecided (`tool:` row) | `git checkout 9a90931`, then `make signoff SIGNOFF_FLAGS=--release` (rebuilds release 1.0, then the ECO) | [Release 1.1 (signoff-12)](runs/release_1_1.rst) |
| 1.0 | 5a6e71b | signoff-9 | SIGNOFF PASS | `git checkout 5a6e71b`, then `make signoff SIGNOFF_FLAGS=--release` | [Release 1.0 (signoff-9)](runs/release_1_0.rst) |

Each release is rebuilt from its commit with `git checkout COMMIT`, then
`make signoff SIGNOFF_FLAGS=--release`. The limits of the 1.2 GHz grade are locked,
so the lock check of a release before 3.0 compares its own limits with them and fails
(LOCK FAIL) in such a rebuild, while its other checks stand as its record gives them.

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
