# Periclase-TRQ

Periclase-TRQ requantizes the intra pictures of an HEVC stream to a coarser quantizer
and compensates the drift that the change would carry through intra prediction. One
block serves one 4K60 4:2:0 stream of a cloud transcoder. It takes transform-unit
records from the entropy decoder on a 128-bit stream at 800 MHz and gives
requantized records to the entropy encoder at the 1.0 GHz core clock. It is built
flat on ASAP7 as level `trq` with eight SRAM macros.

<img src="runs/layout.png" alt="routed design, run route-3" width="320">

The picture is the routed design of run route-3 (signal wires on M2 to M7), with the
eight SRAMs and the process-monitor keep-out at the south-west corner.

## Targets and results

Figures are from run route-3 and its sign-off run signoff-3, on commit cdd10ad, unless
the row says otherwise. Runs are listed in `runs/runs.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Mixed-content rate | at least 0.8 samples per cycle | 0.947 | signoff-3, bench `test=workload` |
| 4x4-only rate | at least 0.3 samples per cycle | 0.657 | signoff-3, bench `test=small` |
| 4x4 luma chain | at most 48 cycles | 43 | signoff-3, bench `test=small` |
| Transform rate (plan review R4) | at least 1.9 samples per cycle | 1.885 (open) | signoff-3, bench `test=xform_rate` |
| Setup, 1.0 GHz at SS, 5% OCV, both modes | no negative slack | +25.4 ps (func, SS) | signoff-3 |
| Hold at SS and FF, both modes | no negative slack | +5.3 ps (func, FF), +5.0 ps (shift, FF) | signoff-3 |
| Setup at placement | within 50 ps of the period | -67.5 ps (open) | route-3 |
| Size | about 50,000 cells, at most 100,000 at synthesis | 100,433 at synthesis (open) | route-3 |
| SLVT share | at most 32% of cells | 25.1% | route-3, `make vt-mix` |
| Utilization | 52% at the floorplan | 52.4% at the floorplan, 60.0% final | route-3, `make utilization` |
| Static IR drop | at most 3% per rail | VDD 1.72%, VSS 2.16% | signoff-3 |
| Product rules | 0 of each | reserved M7 tracks 0, padding 0, clock trunk layers 941 (open) | route-3, `make rules` |
| DRC and LVS | clean | 258 rules clean, LVS clean | signoff-3 |
| Power, workload at TT | (for the chip's budget) | 67.0 mW | signoff-3 |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass, the transform-rate goal open | signoff-3 |

The design is not signed off. Closed: the specification, interface and review table
(doc/), the reference model, the RTL of every unit, the testbench (all 12 runs pass,
coverage 99.6% of lines and 99.1% of branches, 29 of 30 mutants caught on commit 0d98d29), the
constraints of both modes, synthesis, and the whole flow to GDS with scan chains,
clock trees, detailed routing with no marker, the routed timing repair, fill, the
hand-off views, and every check of the sign-off command but the goals. Open, each
with its figure in `signoff/pending`: the transform rate (1.885 against 1.9), the cell
count (433 over the ceiling at synthesis), setup at placement, and the clock-trunk
layer rule, which the router breaks on the nets from leaf buffers to clock gates. The
RTL is not frozen yet, so the outline follows the netlist (die 259.6 x 185.5 um).

## Use

`make test` is the continuous run. It runs `signoff run --only
lock,design,bench,goals,mutants,coverage` (`make function`, on `FUNCTION_JOBS` cores) beside
synthesis, the layout stages through detailed placement, equivalence, the early
sign-off run on the placed DEF, the layout check with its spoiled case, and the scan
shift and four-state reset simulations of the placed netlist with their spoiled cases
(`make dft`). The last line counts the pieces that passed and failed. Coverage must
reach 90% of lines and of branches.

`make detail`, `cts`, `groute`, `route`, `eco` and `final` build through each layout
stage, `make gds` streams the final layout, and `make views` writes the hand-off views
(abstract LEF, Liberty at SS and FF, netlist, SPEF, SDC and GDS) to
`build/flow/views/`. `make signoff` rebuilds everything through the views and then
runs the whole sign-off command and the project's own checks: the product-rules
counter (`make rules`, which the chip top also receives), the Vt mix, utilization,
their spoiled cases and `make dft`. `make picture` draws the placement and the routed
layout.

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
- `doc/design_review.rst`: the plan review and the run that covers each finding.
- `runs/runs.rst`: the table of runs and a record of each run that decided something.
