# TIMD block

The TIMD block is the template-based intra mode derivation unit of an 8K video decoder. For
every luma CU coded with template-based intra mode derivation it predicts the CU's
reconstructed template from its reference line with six candidate modes, costs each
prediction with a 4x4 Hadamard SATD, and returns the best two modes with their blend weights.
It is one flat level in ASAP7 at 1.0 GHz with 20 SRAM macros, and one instance serves one
decode pipe.

![Layout](doc/layout_routed_flow10.png)

The picture is route-8's routed database of the revised RTL (run picture-9, `make picture` on
commit `9e54114`), before the routed repair, with 20 router markers left: the line-store bank
of 15 macros on the west, the frontier macros on the south edge and the mode store on the north
edge in dark gray, and the registers of each unit in color (neighbor store blue, gradient
orange, predictor green, SATD red, rank purple, candidate list brown, sequencer pink, registers
olive; logic without a unit gray). Route-6's routed database (flow8r, 59 markers) is in
`doc/layout_routed_flow8r.png` (run picture-7); earlier pictures, each named by its run in
`runs/`, are in `doc/`.

## Status

**The block is not signed off.** Neither level, `timd` nor the late-change level `timd_eco`,
has reached `SIGNOFF PASS`, and release 1.0 has not been made. No final database, GDS
or full sign-off run of the revised RTL exists yet; the last full sign-off run, signoff-2, was
made on route-2, built from the RTL before its revision.

Closed:

- Function of the revised RTL (commit `35a38cc`: every port registered with a two-entry skid
  buffer on each valid/ready interface, a register stage for the line-store write data beside
  the banks, no undefined values): bench, coverage and mutants pass (fn-3).
- The RTL proof on a placed database (rtl-5), the planned size, clock gating, the outline, the
  pin order table and its CI check, the hand-off targets, the late change's function
  (eco-fn-2), and CI (ci-19).
- The bar for starting a detailed route: no overflow and -25.3 ps at SS after repair at global
  route on the present flow, with hold repaired in both modes (flow10-grt3; the bar is -50 ps).

Open, each in `signoff/pending` with its best figure and cause:

- Routing, DRC and LVS: the present flow's detailed route (route-8, flow10) ends at 20 markers
  after 18 repair iterations (route-6: 59), none at the macro seams, all in one box of
  0.9 x 2.5 um at the bank's south-east corner, against the VDD and VSS via stacks of one M5
  strap pair beside the most crowded cells (spot-2). No GDS of the revised RTL exists yet.
- The routed repair (hold, slew, last setup): on route-8 it took setup from -24.2 to -10.9 ps at
  SS with 102 threshold swaps (6 endpoints left) and hold from -1.6 to +5.05 ps with 37 buffers
  (rr-5a). Its route then stalled on 1,380 M1 and M2 spacing markers on the clock tree's
  double-spacing nets, which had kept route-8's wires (the stuck class of rr-3 and rr-4). With
  that rule held back on nets that keep their wires (commit `83703dc`), the route fell from
  5,152 markers after its initial iteration to 73 after iteration 7 (rr-5b), all in 7.7 x 7.6 um
  at the same corner. It was stopped 16 minutes into iteration 8 at the end of the working
  period, so no repaired routed database exists yet.
- Slack, clocks and electrical on a final database; the figures so far are flow figures.
- IR drop: 5.54% against 2% on the committed grid (ir-6r); three grid designs judged on the
  placed database missed the limit, the best at 3.48% (ir-5c, M5 and M8 straps at twice the
  density, which the router's M3 and M4 tracks cannot spare), so the target stays pending.
- The own clock check: one miss on route-8's extracted wires, 65.4 ps of register skew in the
  neighbor store's branch against 60 ps (ck-14); the layout ECO and level `timd_eco`, and
  release 1.0.

The figures below come from the runs named in each row. The runs and their commits are listed
after the table; every run of the revised RTL carries the RTL of `35a38cc`. The flow up to the
detailed route is the one of commit `b3b2aba` (runs flow10-grt3 and route-8). The routed
repair is that of `720b05a` (run rr-5b: its route with the tree's rule held back on routed
nets, and the targets that run its route and report alone); later commits change records and
documents only.

## Targets and results

Level `timd`:

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate, 16x16 CUs | at most 128 cycles a CU | 108 cycles | fn-3, bench `workload` |
| Loop latency at the ports | at most 131 cycles | 130 cycles | fn-3, worst over `loop`, `split`, `corner` |
| Testbench | every run passes | 16 of 16 runs pass (12 design runs, 4 extra) | fn-3, sign-off `bench` |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30 (93.3%), 19 of 20 (95%) | fn-3, sign-off `mutants` |
| Coverage | 90% of lines and branches | 99.8% lines, 99.6% branches | fn-3, sign-off `coverage` |
| RTL proof of the netlist | the final netlist matches the RTL | passes on flow5's placed database, with 20 register bits that synthesis removed as constants named under `[[retimed]]`; 1,378 of 50,578 points rest on random cycles; not run on a final database | rtl-5 |
| Synthesized cells | at most 1.5 times the locked 100,000 (150,000) | 133,000 (the specification states 129,717 for flow5 and 133,000) | flow8r, flow10 (the same netlist) |
| Flops behind clock gates | at least 90% | 99.8% | flow8r synthesis |
| Core clock setup, SS | slack at least 0 | no final database. Route-8's extracted wires: -24.2 ps before the routed repair, -10.9 ps after 102 threshold swaps, before the hold buffers were routed (rr-5a, flow figures); none after the routed repair's route, which was stopped (rr-5b) | rr-5a, rr-5b |
| Setup at global route, SS | -50 ps after repair, to start detailed routing | -25.3 ps, no overflow (flow8r: -8.3 ps) | flow10-grt3; flow8r |
| Core clock hold | slack at least 0 | no final database. Route-8's extracted wires: -1.6 ps at FF before the routed repair (both modes), +5.05 ps after 37 hold buffers, before they were routed (rr-5a, flow figures); none after the routed repair's route, which was stopped (rr-5b) | rr-5a, rr-5b |
| Static IR drop | at most 2% a rail | 6.21% on VDD and 6.77% on VSS at 90.5 mW default activity on flow8r's placed cells, 5.54% on both with the extraction rules' resistance; best grid variant 3.48% (M5 and M8 at 5.4 um, not in the flow); last routed figure 25.0% (route-2, old grid) | ir-6, ir-6r, ir-5c; ir-2 |
| Port skew | at most 50 ps | 38.9 ps at SS on flow5's initial-iteration wires; 55.5 ps on route-2 (old RTL) | sta-init-1; signoff-2 |
| Register skew in a branch (own check) | at most 60 ps; macros 0 to 150 ps ahead | 65.4 ps in the neighbor store at SS, the only miss; every other branch within 41 ps; macro leads 22.7 to 66.5 ps (route-8's extracted wires, before the routed repair) | ck-14 |
| Slew, capacitance | 320 ps, 23.0 fF | 91 slew violators (worst 400.6 ps) and no capacitance violator on route-8's extracted wires before the routed repair (flow figure); none after the routed repair's route, which was stopped (rr-5b) | rr-5a, rr-5b |
| Detailed route | no violation | route-8: 20 markers after 18 repair iterations, all in 0.9 x 2.5 um at the bank's south-east corner (route-6: 59); after the routed repair 73 after 7 iterations of the routed repair's route, in the same spot, stopped (rr-5b) | route-8, spot-2, rr-5b |
| DRC and LVS | clean | 17 of 20 rules fail, 2,825 shorts (route-2, old RTL) | signoff-2 |
| Outline | die 300.51 x 200.34 um | held | floorplan check in CI (ci-19) |

Level `timd_eco`: not built. Its configuration, `signoff/timd_eco.toml`, validates. The patched
RTL passes every run and the frozen RTL fails exactly the results that the rule changes
(eco-fn-2); the layout ECO placed its edits on route-6's database (eco-trial-4: 172 registers
rewired, 11 added, 3,220 new gates and 5 spares, 768 cells removed, 4,362 nets to reroute), and
has not been routed.

## Runs behind the figures

Runs are recorded in `runs/` with their logs' lines, and listed in `runs/table.csv`.

- fn-3: `signoff run signoff/timd.toml --only design,bench,coverage,mutants` on `b3d40a1`.
- eco-fn-2: `make eco-model eco-bench eco-bench-frozen` on `b3d40a1` (`runs/eco.rst`).
- rtl-5: the `rtl` check of `signoff run`, `[files]` pointed at flow5's placed database, on
  commits `b0cdd92` to `04db3ba`.
- ir-5c: `make grid-rebuild grid-drop` with a grid variant on `c8b1e8a` (earlier build
  machine); ir-6, ir-6r: `make grid-drop` on flow8r's placed database, `e355bc6`
  (`runs/power_grid.rst`).
- ck-12: `make check-clock-branches` on flow8's tree (`runs/clock_tree.rst`); superseded in the table by ck-14.
- sta-init-1: `signoff run --only timing` on route-init-1's database, `554c90b`.
- flow8r: `make global-route FLOW_BUILD=build/flow8 THREADS=8` from an empty folder on
  `e355bc6`; route-6: `make detail-route` on its database (flow of `5371808`); picture-7 on
  `129d4c7`.
- rr-1, rr-2, rr-3: `make gds FLOW_BUILD=build/flow8` on route-6's database, commits `45507b4`,
  `7c59faa` and `ce84bfc`, none of which wrote a database (`runs/revision_flow.rst`).
- flow10: `make global-route FLOW_BUILD=build/flow10 THREADS=8` from an empty folder on
  `979bebf`; its repair at global route stopped on GRT-0116; flow10-grt2: that stage again on
  `c21ae61`; route-7: `make detail-route` on it, stopped after its initial iteration;
  flow10-grt3: the stage again on `b3b2aba` (`runs/revision_flow.rst`, "The next build").
- rr-4: the routed repair of `f101702` (its repair and wire removal, then its route attempts) on
  route-6's database, with the clock cells' padding at 1 site as route-6 was placed
  (`runs/revision_flow.rst`).
- route-8: `make detail-route FLOW_BUILD=build/flow10 THREADS=8` on flow10-grt3's database,
  commit `9e54114`; spot-2: its marker reports read; picture-9: `make picture` on it; ck-13,
  ck-14: `make check-clock-branches` on flow10-grt3's database (placement parasitics) and on
  route-8's extracted wires; rr-5a: `make gds FLOW_BUILD=build/flow10 THREADS=8` on `9e54114`,
  stopped in its route; rr-5b: `make route-repair-route` and `make route-repair-report` on
  rr-5a's repaired database, commits `83703dc` to `720b05a` (`runs/revision_flow.rst`, "Detailed
  route of flow10" and "The routed repair of route-8").
- eco-synth-2, eco-trial-4: `make eco-synth` and `make eco-layout ECO_PLACE_ONLY=1` on route-6's
  database, `5371808` and `45507b4` (`runs/eco.rst`).
- ci-19: `.ci/run` on a clean clone of `720b05a` with an empty HOME: `6 passed, 0 failed`, the
  flow step 598 s, beside rr-5b (earlier: ci-16 and ci-18 on `9ccccf7` and `b432bc9`). Later
  commits change records, documents and this README only.
- route-2, signoff-2, ir-2: the frozen RTL's routed database and its sign-off run, before the
  revision (`runs/routing.rst`, `runs/signoff.rst`).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | what CI runs (`.ci/run`) |
| `make bench` | every testbench run in Verilator |
| `make vectors`, `make model-test` | regenerate `tests/cases/` from the reference model, run its self-tests |
| `make unit-benches` | the unit benches and the neighbor store's architecture model |
| `make synth`, `make place`, `make cts`, `make repair` | the flow stages to placement, clock tree and timing repair, with databases under `build/flow/` |
| `make global-route`, `make detail-route`, `make route-repair`, `make finish`, `make gds` | global routing and its repair stage on global-route parasitics (setup, then hold in both modes), detailed routing, the repair of slew, capacitance, hold and setup (threshold swaps only) on the routed database with its route in sessions of its own, fill and extraction, and the GDS in `build/flow/final/` |
| `make route-first`, `make route-detour` | maps of a first global route's overflow, and of each net's global route against its pins' box (`DIAG_ODB`) |
| `make route-repair-route`, `make route-repair-report` | the routed repair's route attempts alone on its repaired database, and its extraction and report alone, after a stopped route; neither writes a stamp |
| `make route-initial` | the detailed route's initial iteration alone, with its database and marker report in `DIAG_DIR`; `flow/marker_map.py` maps the markers |
| `make route-continue` | the detailed route started again on a routed database (`ROUTE_CONTINUE_ODB`); it repeats the initial iteration's work (route-cont-1) |
| `make grid-drop` | OpenROAD's static drop of the power grid on the placed database, fed at the bump file's points |
| `make bumps` | regenerate `signoff/timd.bumps.toml` from the grid's M9 straps |
| `make pin-table` | regenerate the pin order table `doc/pins.csv` from the placed floorplan |
| `make handoff` | GDS, LEF, netlist, DEF, SPEF, SDC of both modes, pin order and a Liberty view at SS, TT and FF (each in its own session) in `build/handoff/frozen/` |
| `make eco-src`, `make eco-model`, `make eco-bench`, `make eco-bench-frozen` | the late change applied to a copy in `build/eco/`, its model and vectors, the bench on the patched RTL, and the padding runs on the unpatched RTL, which must fail |
| `make eco` | the layout ECO on the routed database and the later stages (run up to its placed edits only, with `ECO_PLACE_ONLY=1`, on a globally routed database) |
| `make signoff` | everything above from the checkout, then `signoff run signoff/timd.toml` and `make own-checks` |
| `make own-checks` | scan shift through every chain, the four-state reset run, and the layout and power checks |
| `make picture` | the layout picture (`PICTURE_ODB`, `PICTURE_PNG`) |

The flow reads the platform from `FLOW_HOME`, the flow folder of the installed
OpenROAD-flow-scripts, and stops if it is unset. A stage reruns when the content of its
scripts, settings or RTL changes, not their dates, so a build folder that survives a fresh
checkout is reused. The detailed routes (of the route stage and of the routed repair) run on `ROUTE_THREADS` (12) threads, the other stages
on `THREADS` (8); each count is part of its stages' stamps, so that a build repeats exactly.
`build/` may be a link to a folder outside the checkout.

The test command is `make ci`. It runs the model self-tests, the vector check, the unit benches,
the four-state reset run, `signoff run signoff/timd.toml --only lock,design,bench,coverage,mutants`,
and the flow through scan stitching followed by `signoff run --early` on the stitched database
and the floorplan, pin-table and scan check. CI places without timing driving in a build
folder of its own, and runs the flow beside the other steps (run ci-19 above: 598 s).

The project needs these installed tools: Verilator, Icarus Verilog, Yosys with `read_slang`,
OpenROAD with OpenSTA, KLayout, Python 3, the ASAP7 platform of OpenROAD-flow-scripts, and
the `signoff` command, which is the project's sign-off. Only its verdict SIGNOFF PASS counts
as signed off.

## Documents

The specification is in `doc/`: `specification.rst` (operation, sizes, memories, clocking,
floorplan, cycle and drop budgets, the RTL freeze and its revision), `interface.rst` (ports,
fields, registers, resets), `derivation.rst` (the bit-exact derivation and the late change),
`units.rst` (units and internal interfaces), `scan.rst` (chains, their order and inversions,
and the shift simulation), `verification.rst` (the testbench runs, what they check, and the
mutants that no port can show), `design_review.rst` (the plan reviews and what covers each
case) and `integration.rst` (how to instance the block). The reference model and its vectors
are described in `model/README.rst`. Runs that decided something are recorded in `runs/`, with
their figures in `runs/table.csv`.
