# TIMD block

The TIMD block is the template-based intra mode derivation unit of an 8K video decoder. For
every luma CU coded with template-based intra mode derivation it predicts the CU's
reconstructed template from its reference line with six candidate modes, costs each
prediction with a 4x4 Hadamard SATD, and returns the best two modes with their blend weights.
It is one flat level in ASAP7 at 1.0 GHz with 20 SRAM macros, and one instance serves one
decode pipe.

![Placed layout](doc/layout_placed.png)

The picture shows the placed database (`make picture`): the 20 macros in dark gray, the line
store along the west edge, and the registers of each unit in color (neighbor store blue,
gradient orange, predictor green, SATD red, rank purple, candidate list brown, sequencer
pink, registers olive). Logic cells whose names carry no unit are gray.

## Status

The RTL is complete at full size (8 lanes) and passes its testbench, the coverage and mutant
bars and the early sign-off checks. The flow reaches detailed placement on the designed floorplan, where
setup at the slow corner is within 3.8 ps of the 1.0 GHz clock (ideal clocks, parasitics
estimated from placement), with the last misses on paths into the line-store macros. Clock
tree, routing, GDS and the full sign-off run are not built yet, so the block is **not signed
off**. Open items are listed in `signoff/pending`.

Figures below come from commit `3c1095b` (RTL, bench, coverage and mutants: `signoff run --only
lock,design,bench,coverage,mutants`; synthesis and placement: `make place`), unless a row says
otherwise.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained rate, 16x16 CUs | at most 128 cycles a CU | 108 cycles | bench `workload` |
| Loop latency, last needed beat to result | at most 131 cycles | 126 cycles | bench, worst over `loop`, `split`, `corner` |
| Testbench | every run passes | 11 of 11 runs pass | sign-off `bench` |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | sign-off `mutants` |
| Coverage | 90% lines and branches | 99.4% lines, 99.0% branches | sign-off `coverage` |
| Core clock setup, SS, placed | slack at least 0 (trial netlist: -50 ps) | -3.8 ps, TNS -13.3 ps, 10 endpoints | `runs/placement.rst`, run place-2 |
| Core clock hold, FF | slack at least 0 | not measured | needs the clock tree |
| Fabric clock, 400 MHz | slack at least 0 | positive on every hclk path, placed | `runs/placement.rst` |
| Synthesized cells | plan about 50,000, at most 150,000 buffers and ties aside | 121,785, of which 110,704 count (LANES 8) | sign-off `size`, `runs/lanes.rst` |
| Flops behind clock gates | at least 90% | 99.9% | synthesis summary |
| SLVT cells | at most 25% | 13.4% | synthesis summary |
| Outline | 3:2 at 54% | 298.46 x 198.99 um die, 50% placed (provisional) | floorplan check, run place-2 |
| Layers | signals M1 to M7, supply M8 and M9 | held | floorplan check |
| Scan | full scan, 9 chains | 14,471 scan flops on 9 chains | floorplan check |
| Static IR drop | at most 2% a rail | not measured | needs the routed grid |
| Idle power | at most 15% of workload power | not measured | needs the final netlist |

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | what CI runs (`.ci/run`) |
| `make bench` | every testbench run in Verilator |
| `make vectors`, `make model-test` | regenerate `tests/cases/` from the reference model, run its self-tests |
| `make unit-benches` | the unit benches and the neighbor store's architecture model |
| `make synth`, `make place` | the flow stages, with databases under `build/flow/` |
| `make picture` | the layout picture from the placed database |

The test command is `make ci`. It runs the model self-tests, the vector check, the unit
benches, `signoff run signoff/timd.toml --only lock,design,bench,coverage,mutants`, and the flow through
global placement followed by `signoff run --early` on the stitched database and the
floorplan and scan check. CI places without timing driving in a build folder of its own,
and runs the flow beside the other steps. On a clean clone of commit `26163a2` with an empty
HOME it printed `5 passed, 0 failed` in about 18 minutes, the flow taking 1,029 s of it.
`build/` may be a link to a folder outside the checkout.

The project needs these installed tools: Verilator, Icarus Verilog, Yosys with `read_slang`,
OpenROAD with OpenSTA, KLayout, Python 3, the ASAP7 platform of OpenROAD-flow-scripts, and
the `signoff` command, which is the project's sign-off. Only its verdict SIGNOFF PASS counts
as signed off.

## Documents

The specification is in `doc/`: `specification.rst` (operation, sizes, memories, clocking,
floorplan), `interface.rst` (ports, fields, registers, resets), `derivation.rst` (the
bit-exact derivation), `units.rst` (units and internal interfaces) and `design_review.rst`
(both plan reviews and what covers each case). The reference model and its vectors are
described in `model/README.rst`. Runs that decided something are recorded in `runs/`.
