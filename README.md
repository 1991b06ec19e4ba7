# Periclase-TRQ

Periclase-TRQ requantizes the intra pictures of an HEVC stream to a coarser quantizer
and compensates the drift that the change would carry through intra prediction. One
block serves one 4K60 4:2:0 stream of a cloud transcoder. It takes transform-unit
records from the entropy decoder on a 128-bit stream at 800 MHz and gives
requantized records to the entropy encoder at the 1.0 GHz core clock. It is built
flat on ASAP7 as level `trq` with eight SRAM macros.

<img src="runs/placement.png" alt="placed design, run place-5" width="320">

The picture is the detailed placement of run place-5.

## Targets and results

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Mixed-content rate | at least 0.8 samples per cycle | 0.944 | bench `test=workload`, 4f9d66f |
| 4x4-only rate | at least 0.3 samples per cycle | 0.657 | bench `test=small`, 4f9d66f |
| 4x4 luma chain | at most 48 cycles | 43 | bench `test=small`, 4f9d66f |
| Transform rate (plan review R4) | at least 1.9 samples per cycle | 1.865 (open) | bench `test=xform_rate`, 4f9d66f |
| Core clock | 1.0 GHz at SS, 5% OCV | WNS -122.2 ps at placement, ideal clocks (open) | place-6, 2fd4fc1 |
| Size | about 50,000 cells | about 122,000 at synthesis, 140,014 placed (open) | place-6, 2fd4fc1 |
| SLVT share | at most 32% of cells | 27.6% after placement | place-6, 2fd4fc1 |
| Utilization at floorplan | 52% | 52% (56.5% after placement) | place-6, 2fd4fc1 |
| Static IR drop | at most 3% per rail | not measured | none |
| Clock tree and global route | no overflow | setup +18.1 ps and hold +5.1 ps (SS and FF) after the tree; global route overflows, 717 gcell edges short (open) | groute-3, acdddef RTL |
| Sign-off, both modes, both corners | SIGNOFF PASS | lock, design pass; bench open; the rest not run | `make test`, 4f9d66f |

The design is not signed off. What is closed: the specification, the interface
and the review table (doc/), the reference model, the RTL of every unit, the
testbench with eleven of its twelve runs passing, the constraints of both modes,
synthesis, and the flow through detailed placement with scan chains, the layout
check and a proof that the placed netlist equals the RTL. What is open, with its
figure in `signoff/pending`: the transform rate, setup timing at placement and the
cell count, which is 2.4 times the plan because of the two transforms. The clock tree
stage closes setup and hold by placement estimates, but global routing overflows in
the forward transform's region, so detailed routing, GDS, the full sign-off run, IR
drop, coverage and mutants have not been run (`runs/route_first.rst`).

## Use

`make test` is the continuous run. It runs `signoff run --only
lock,design,bench,goals,mutants` (`make function`, on `FUNCTION_JOBS` cores) beside
synthesis, the layout stages through detailed placement, equivalence, the early
sign-off run on the placed DEF, the layout check with its spoiled case, and the scan shift and four-state reset
simulations of the placed netlist with their spoiled cases (`make dft`). The
last line counts the pieces that passed and failed. Coverage is checked with
`signoff run signoff/trq.toml --only coverage` and joins the continuous run at RTL
freeze. `make detail` builds through
detailed placement, `make cts` and `make groute` through the clock tree and global
routing, and `make picture` draws the placement.

Build products go to `build/`, which may be a link to a cache folder.

## Tools

The project needs the installed `signoff` command, which is its sign-off. The
synthesis, place-and-route, simulation and equivalence tools, their versions and
the step each runs are listed in `tools/README.rst`. The flow also uses OpenROAD
for pictures, Verilator and the ASAP7 platform of OpenROAD-flow-scripts.

## Documents

- `doc/spec.rst`: the specification, with the drift arithmetic, pipeline, memories,
  resets, rates, floorplan, power grid and clocking.
- `doc/interface.rst`: ports, record formats and every colliding case.
- `doc/design_review.rst`: the plan review and the run that covers each finding.
- `runs/runs.rst`: the table of runs and a record of each run that decided something.
