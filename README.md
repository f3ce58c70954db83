# TIMD block

The TIMD block is the template-based intra mode derivation unit of an 8K video decoder. For
every luma CU coded with template-based intra mode derivation it predicts the CU's
reconstructed template from its reference line with six candidate modes, costs each
prediction with a 4x4 Hadamard SATD, and returns the best two modes with their blend weights.
It is one flat level in ASAP7 at 1.0 GHz with 20 SRAM macros, and one instance serves one
decode pipe.

![Layout](doc/layout_routed_flow8r.png)

The picture shows route-6's routed database of the revised RTL, before the routed repair, with
59 router markers left (run picture-7, `make picture` on commit `129d4c7`): the line-store
bank of 15 macros on the west, the frontier macros on the south edge and the mode store on the
north edge in dark gray, and the registers of each unit in color as below.
`doc/layout_routed.png` shows the routed database of run route-2, built from the RTL
before its revision: the 20 macros in dark gray, the line store along the west edge, and the
registers of each unit in color (neighbor store blue, gradient orange, predictor green, SATD
red, rank purple, candidate list brown, sequencer pink, registers olive). Logic cells whose
names carry no unit are gray. The revised RTL's placed
database after the tree and repairs (run cts-5, `make picture PICTURE_ODB=.../9_repair.odb`)
is in `doc/layout_placed_flow5.png`, in the same colors: the cells now fill the core evenly
at the lower density target, and the neighbor store's registers spread from the line store
across the middle of the core to the frontier macros on the south edge. The database that the revised RTL's
detailed route started from, after global route and its repairs (run grt-7), is in
`doc/layout_global_route_grt7.png` (run picture-4). No converged route of the revised RTL
exists. The latest routed database, the detailed route's initial iteration alone with its 75,076
markers (run route-init-1), is in `doc/layout_route_initial.png` (run picture-5), in the same
colors; its marker density beside cell density is `runs/route_initial_markers.png`. The database
that route-5 started from, flow8r's repaired global route, is in
`doc/layout_global_route_flow8r.png` (run picture-6, `make picture` on commit `90e0acd`), in the
same colors: the frontier macros now stand well east of the bank, and the spot where route-5's
last violations gathered lies at the bank's south-east corner, where the dense strip of logic
under the bank meets the open core.

## Status

**The block is not signed off.** Neither level, `timd` nor the late-change level `timd_eco`,
has reached `SIGNOFF PASS`, and release 1.0 has not been made.

- RTL: frozen at commit `b044866` with the outline (die 300.510 x 200.340 um, 3:2), then
  revised once at commit `35a38cc` for three sign-off findings: every port registered with a
  two-entry skid buffer on each valid/ready interface, a register stage for the line-store
  write data beside the banks, and no undefined values. The reasons are listed in the
  specification's RTL freeze section. The revised RTL passes its bench, coverage and mutant
  bars (run fn-3 below).
- Layout: the revised RTL was first built through global routing as run flow5
  (`runs/revision_flow.rst`), whose global route met the bar for a detailed route (-1.0 ps after
  repair, grt-7) but whose detailed route stalled at 18,068 violations after three hours
  (route-4). Its markers gathered west of the west frontier macro, on complex AO/OA cells and
  beside the grid's M2-to-M5 stacks (route-init-1, `runs/route_initial_markers.png`). Run flow8
  rebuilt it with the first two fixed: the frontier row stands 36 um clear of the bank, and
  AO/OA gates of five or more inputs are left out of synthesis (133,000 cells). On a new build
  machine it was rebuilt from an empty folder (flow8r, 83 minutes): global route without
  overflow, -8.3 ps at SS after repair, which meets the bar. Its detailed route (route-5, 12
  threads) no longer stalls: 66,607 violations after the initial iteration, 15,131, 12,132,
  2,119, 1,589 and down to 579 after ten repair iterations (2 h 20 min). By then 569 of the 579
  lay in one spot of 40 x 20 um at the bank's south-east corner, where the strip of logic under
  the bank opens to the east (`runs/route5_markers_iter10.png`); the rest of the core was clean.
  Each iteration there took about ten minutes, so the route could not end inside the working
  period and was stopped at 57 after 21 repair iterations (3 h 52 min). A corner blockage tried
  against that spot (flow9) cost about 30 ps and its repair at global route stopped on a router
  error (GRT-0228, an edge usage of 65,535, likely a 16-bit count gone below zero in the
  incremental route; not confirmed), so it was taken out again and the flow is flow8r's. route-6 then ran the
  same route to iteration 18 and wrote the first routed database of the revised RTL: every count
  repeated route-5's, ending at 59 markers (4 h 8 min). 49 of them lie in the corner spot; the
  other 10 are M4 spacing markers at the seams of stacked line-store macros, where the upper
  macro's `rd_out[0]` pin lies 0.048 um from the lower macro's obstruction, which no routing can
  clear: the floorplan needs a gap between stacked macros. On that database's extracted
  parasitics, before the routed repair, setup reads -23.9 ps at SS (TNS -242.9 ps), hold -1.9 ps
  at FF, shift hold -14.6 ps at SS and -12.4 ps at FF, with 13 slew violators and no capacitance
  violator (rr-1). The routed repair stage's first run stopped in its detailed route on the
  router's DRT-1231 (a template-bank flop's SE pin without an access point). Commit `7c59faa`
  holds scan_en at 1 in the shift mode for the setup repair, as sign-off does, and routes again
  after that stop with the cell's wires removed. Its run (rr-2) repaired setup to +0.2 ps with
  67 resizes, added 86 hold buffers and got past the stop, but was stopped at 70% of the
  router's first iteration (25 minutes) at the end of the working period, so it wrote no
  database.
  No final database, GDS or sign-off run of the revised RTL exists yet, so routing, DRC, LVS,
  IR, slack, clocks and electrical stay open; their last routed sign-off figures come from
  route-2 (RTL before the revision), and they stand in `signoff/pending`.
- Late change (ECO): the patches in `eco/` apply to the revised RTL, the patched RTL passes
  every run and the unpatched RTL fails exactly the results that the rule changes (run
  eco-fn-2, `runs/eco.rst`). With flow8's synthesis settings the patched RTL maps to 135,631
  cells (eco-synth-2). On route-6's routed database the layout ECO script placed its edits
  (eco-trial-4: 172 registers rewired, 11 added, 3,220 new gates and 5 spares, 768 cells
  removed, 4,362 nets to reroute of which 1,126 had wires, no start cell moved). Its whole run
  (eco-layout-1) was stopped in its incremental global route to leave memory to the frozen
  build, so no ECO database exists, and level `timd_eco` has not been run.
- Hand-off: `make handoff` builds the views of a routed database (it built route-2's); the pin
  order table and the integration notes (`doc/integration.rst`) are committed.

Closed: the revised RTL's function (bench, coverage, mutants), the RTL proof on the placed
database (with the table of removed constant bits), the planned size, the bar for starting a
detailed route (no overflow, and -8.3 ps after repair at global route on flow8r), the reading
of the router's markers by place (route-init-1, route-5), the own clock check's
split into register skew and macro lead, the platform path from `FLOW_HOME`, the pin order
table with its CI check, the hand-off targets, the late change's function, and CI. Open: a
converged detailed route of the revised RTL and every check that needs one (routing, DRC, LVS,
IR, slack, clocks, electrical, the record), the own clock check (it fails), the layout ECO,
level `timd_eco`, and release 1.0. Each open item stands in `signoff/pending` with its figure.
The routed rows for DRC, LVS, port skew, electrical and IR still come from the last full
sign-off run, signoff-2 on route-2 (RTL before the revision). The rtl row was taken out
because the rtl check on flow5's placed database (rtl-5) passed every item and asked for it to
go. signoff-2 itself had rtl open, on the old RTL.

The figures below come from the runs named in each row. Runs fn-3, eco-fn-2, ci-4 to ci-6,
flow5, cts-5, grt-3, ck-5, ir-3, rtl-3 and rtl-5 were made on commits `b0cdd92` to `04db3ba`.
Runs dt-1, dt-2, fc-1, grt-4 to grt-7, route-3, ci-7 to ci-9, ir-4, picture-4, cts-6 to cts-9
and ck-6 to ck-11 were made on commits `0dddc03` to `5beccca`, and runs route-4, route-init-1,
route-cont-1, sta-init-1, eco-synth-1, eco-trial-1, eco-trial-2, ci-10, ci-11 and picture-5 on
commits `914d168` to `54b1709`. cts-7 to cts-9 ran with a change to the tree stage that was
merged later (`b627999`, `runs/clock_tree.rst`). Runs flow8, first-1 to first-3, ck-12, ir-so-1,
ci-12, route-init-2 and ir-5 to ir-5c were made on commits `b627999` to `c8b1e8a` on the earlier
build machine, and runs flow8r, route-5, ir-6, ir-6r and ci-13 on commit `e355bc6`, and flow9,
picture-6 and ci-14 on commit `90e0acd`, on the present one. route-6 ran in a working tree of
`e355bc6` (the flow of `5371808`), eco-synth-2 and eco-trial-3 on `5371808`, rr-1, eco-trial-4 and
eco-layout-1 on `45507b4`, rr-2 on `7c59faa`, and ci-15 on `129d4c7`. All of these carry the RTL of `35a38cc`. The rows
marked route-2, signoff-2 and ir-2 come from the frozen RTL before its revision (commits
`c19a77c` and `93a4403`).

## Targets and results

Level `timd`:

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate, 16x16 CUs | at most 128 cycles a CU | 108 cycles | fn-3, bench `workload` |
| Loop latency at the ports | at most 131 cycles | 130 cycles | fn-3, bench, worst over `loop`, `split`, `corner` |
| Testbench | every run passes | 16 of 16 runs pass (12 design runs, 4 extra) | fn-3, sign-off `bench` |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30 (93.3%), 19 of 20 (95%) | fn-3, sign-off `mutants` |
| Coverage | 90% of lines and branches | 99.8% lines, 99.6% branches | fn-3, sign-off `coverage` |
| RTL proof of the netlist | the final netlist matches the RTL | passes on flow5's placed database with 20 register bits that synthesis removed as constants named under `[[retimed]]`; 1,378 of 50,578 points rest on random cycles; not yet run on a final database | rtl-5 (rtl-3 without the table: 1,225 registers differ) |
| Synthesized cells | at most 1.5 times the locked `cells` setting of 100,000 (150,000); the specification's planned size is 127,749 | 133,000 without the complex AO/OA gates (flow5: 129,717) | flow8, flow8r synthesis |
| Flops behind clock gates | at least 90%, at most 2% free | 99.8% behind gates | flow5 synthesis |
| Core clock setup, SS | slack at least 0 | route-6's routed wires before the routed repair: -23.9 ps (TNS -242.9 ps, extracted, flow figure); flow8r: -190.4 ps after the tree and repair on placement parasitics, -8.3 ps after repair at global route; flow5: -53.5 ps at 76 endpoints on the initial iteration's unrepaired wires (75,076 markers; not a sign-off figure); -132.7 ps after the tree and repair on placement parasitics (route-2, old RTL: -408.9 ps routed) | rr-1; flow8r; sta-init-1, cts-5 (flow5) |
| Setup at global route, SS | -50 ps after repair, to start detailed routing | -8.3 ps after repair, no overflow (-80.3 ps before repair); flow5: -1.0 ps | flow8r; grt-7 (flow5) |
| Core clock hold | slack at least 0 | route-6's routed wires before the routed repair: -1.9 ps at FF, shift -14.6 ps at SS and -12.4 ps at FF (flow figures); flow5: -15.2 ps at FF and -1.5 ps at TT in both modes on the initial iteration's unrepaired wires; after the tree: func +1.5 ps at FF, shift -60.1 ps at SS at scan-enable pins | rr-1; sta-init-1, cts-5 (flow5) |
| Static IR drop | at most 2% a rail | default activity on flow8r's placed cells: 6.21% on VDD and 6.77% on VSS at 90.5 mW, 5.54% on both with the extraction rules' resistance on M1 to M7; flow5: 7.2% on VDD and 6.1% on VSS on placed cells (ideal clocks, 88.6 mW); 17.2% and 15.1% with the clock tree at global route (254 mW); last routed figure 25.0% and 22.8% (route-2, old grid) | ir-6, ir-6r (flow8r), ir-3, ir-4 (flow5, `make grid-drop`); ir-2 |
| Port skew | at most 50 ps | 38.9 ps at SS on the initial iteration's unrepaired wires; clock slew 96.3 ps against 60 ps at 7 synchronizer clock pins at TT (route-2, old RTL: port skew 55.5 ps) | sta-init-1 (signoff-2 on route-2) |
| Register skew in a branch (own check) | at most 60 ps; macros 0 to 150 ps ahead | flow8's tree (gate-copy cut in): 92.9 ps in the neighbor store, 32 misses, 23 macro leads outside the window; flow5: 104.4 ps, macros down to 13.4 ps behind (on the M5 clock RC that the tree is balanced on: 61.6 ps) | ck-12; ck-5, ck-9 |
| Slew, capacitance | 320 ps, 23.0 fF | 13 slew and no capacitance violators on route-6's routed wires before the routed repair (flow figure); flow5: 405 ps at 25 pins, 24.9 fF at 1 pin on the initial iteration's unrepaired wires (route-2, old RTL: 654 ps, 30.2 fF) | rr-1; sta-init-1 (signoff-2 on route-2) |
| Detailed route | no violation | 59 markers after 18 repair iterations (database written): 49 in one spot at the bank's south-east corner, 10 M4 spacing markers at the seams of stacked line-store macros, which need a gap in the floorplan; route-5 stopped at 57 after 21 | route-6, route-5 (flow8r) |
| DRC and LVS | clean | 17 of 20 rules fail, 2,825 shorts | signoff-2 on route-2 |
| Outline | die 300.51 x 200.34 um | held | floorplan check, CI |

Level `timd_eco`: not built. Its configuration, `signoff/timd_eco.toml`, validates.

The runs:

- route-6: `make detail-route FLOW_BUILD=build/flow8 ROUTE_END_ITERATION=18` on flow8r's
  database; rr-1, rr-2: `make gds FLOW_BUILD=build/flow8 THREADS=8` on it, the second stopped in
  its detailed route (`runs/revision_flow.rst`, "Detailed route of flow8r to a database" and
  "Routed repair on route-6").
- eco-synth-2, eco-trial-3, eco-trial-4, eco-layout-1: `make eco-synth`, `make eco-layout
  ECO_PLACE_ONLY=1` on flow8r's global route and on route-6's database, and `make eco-finish`,
  stopped (`runs/eco.rst`).
- ci-15: `.ci/run` on a clean clone of `129d4c7` with an empty HOME: `6 passed, 0 failed`, the
  flow step 722 s, beside rr-2. Later commits change run records, this README and the pending
  list only.
- flow8r: `make global-route FLOW_BUILD=build/flow8 THREADS=8` from an empty build folder on
  commit `e355bc6`, on the present build machine; route-5: `make detail-route` on its database
  (`runs/revision_flow.rst`, "The rebuild on a new build machine" and "Detailed route of
  flow8r"). flow8: the same on the earlier machine, commits `8499291` to `86bb085`.
- ir-6, ir-6r: `make grid-drop` on flow8r's placed database, the second with `GRID_RULES_RC=1`
  (`runs/power_grid.rst`).
- ci-13, ci-14: `.ci/run` on clean clones of `e355bc6` and `90e0acd` (the corner blockage) with
  an empty HOME: `6 passed, 0 failed` each, the flow step 526 s and 538 s, beside flow8r and
  route-5. Later commits change run records, documents and the pending list only. ci-12: the same on `d2d08a2` on the earlier machine, flow
  step 1,414 s.
- fn-3: `signoff run signoff/timd.toml --only design,bench,coverage,mutants` on commit
  `b3d40a1`: design, bench, coverage and mutants pass.
- eco-fn-2: `make eco-model eco-bench eco-bench-frozen` on commit `b3d40a1` (`runs/eco.rst`).
- ci-4, ci-5, ci-6: `.ci/run` on clean clones of `b0cdd92`, `28b5f08` and `04db3ba` with an
  empty HOME: `6 passed, 0 failed` each, in 16 min alone (the flow step 977 s) and in about
  27 min beside other runs (1,626 s and 1,588 s). Later commits change documents only.
- flow5, cts-5, grt-3: `make global-route` from an empty build folder on 8 threads; cts-5 is
  its repair stage after the tree and grt-3 its global route (`runs/revision_flow.rst`).
- ck-5: `make check-clock-branches` on cts-5's database; ck-6 to ck-11 the same on trees rebuilt
  from flow5's placed database, with the fitted and the M5 clock wire RC (`runs/clock_tree.rst`).
- dt-1, grt-4 to grt-7: `make route-detour` on grt-3's database, `make route-first` and trial
  routes from cts-5's database, and `make global-route` with its new repair stage
  (`runs/revision_flow.rst`, "Detours at global route").
- route-3: `make detail-route THREADS=8` on grt-7's database, stopped during its repair
  iterations (`runs/revision_flow.rst`, "Detailed route").
- route-4: `make detail-route` with `ROUTE_THREADS=12` on commit `914d168`, stopped in its third
  repair iteration; route-init-1: `make route-initial` on commit `554c90b`, with the marker map
  of `flow/marker_map.py` (`runs/revision_flow.rst`).
- route-cont-1: `make route-continue ROUTE_THREADS=6` on route-init-1's database, commit
  `115e311`, stopped at 10% of its initial iteration (`runs/revision_flow.rst`).
- picture-5: `make picture` on route-init-1's database, commit `54b1709`.
- eco-synth-1: `make eco-synth` on commit `914d168`, the patched
  RTL through the frozen flow's synthesis: 132,139 cells with 16,174 flops (`runs/eco.rst`).
- eco-trial-1, eco-trial-2: `make eco-layout ECO_PLACE_ONLY=1` on grt-7's and route-init-1's
  databases, commits `4474f0a` and `8e0d0b0` (`runs/eco.rst`).
- sta-init-1: `signoff run --only timing` on commit `554c90b`, with a copy of `signoff/timd.toml`
  whose `[files]` name route-init-1's database (`runs/revision_flow.rst`).
- ci-10: `.ci/run` on a clean clone of `433f11e` with an empty HOME: `6 passed, 0 failed`, the
  flow step 1,476 s, beside the sign-off timing run on route-init-1's database. ci-11: the same
  on `82df3be`, `6 passed, 0 failed`, the flow step 1,308 s. Later commits change run records,
  this README and the pending list only.
- ci-7: `.ci/run` on a clean clone of `8ef3f51` with an empty HOME: `6 passed, 0 failed`, the
  flow step 1,546 s, beside route-3.
- ci-8, ci-9: `.ci/run` on clean clones of `846701d` and `5beccca` with an empty HOME: `6 passed,
  0 failed` each, the flow step 1,051 s and 1,199 s, alone. Later commits change documents and
  run records only.
- grt-4c, picture-4: `make route-first` and `make picture` on commit `5beccca`.
- ir-3, ir-4: `make grid-drop` on flow5's placed and repaired global-route databases (`runs/power_grid.rst`).
- rtl-3, rtl-5: the `rtl` check of `signoff run`, with `[files]` pointed at flow5's placed
  database, without and with the `[[retimed]]` table.
- route-2, signoff-2, ir-2: the frozen RTL's routed database and its sign-off run
  (`runs/routing.rst`, `runs/signoff.rst`).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | what CI runs (`.ci/run`) |
| `make bench` | every testbench run in Verilator |
| `make vectors`, `make model-test` | regenerate `tests/cases/` from the reference model, run its self-tests |
| `make unit-benches` | the unit benches and the neighbor store's architecture model |
| `make synth`, `make place`, `make cts`, `make repair` | the flow stages to placement, clock tree and timing repair, with databases under `build/flow/` |
| `make global-route`, `make detail-route`, `make route-repair`, `make finish`, `make gds` | global routing and its repair stage on global-route parasitics, detailed routing, the repair of setup, slew, capacitance and hold on the routed database, fill and extraction, and the GDS in `build/flow/final/` |
| `make route-first`, `make route-detour` | maps of a first global route's overflow, and of each net's global route against its pins' box (`DIAG_ODB`) |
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
checkout is reused. The detailed route runs on `ROUTE_THREADS` (12) threads, the other stages
on `THREADS` (8); each count is part of its stages' stamps, so that a build repeats exactly.
`build/` may be a link to a folder outside the checkout.

The test command is `make ci`. It runs the model self-tests, the vector check, the unit benches,
the four-state reset run, `signoff run signoff/timd.toml --only lock,design,bench,coverage,mutants`,
and the flow through scan stitching followed by `signoff run --early` on the stitched database
and the floorplan, pin-table and scan check. CI places without timing driving in a build
folder of its own, and runs the flow beside the other steps (run ci-4 above).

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
