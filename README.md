# TIMD block

The TIMD block is the template-based intra mode derivation unit of an 8K video decoder. For
every luma CU coded with template-based intra mode derivation it predicts the CU's
reconstructed template from its reference line with six candidate modes, costs each
prediction with a 4x4 Hadamard SATD, and returns the best two modes with their blend weights.
It is one flat level in ASAP7 at 1.0 GHz with 20 SRAM macros, and one instance serves one
decode pipe.

![Layout](doc/layout_final_flow10.png)

The picture is the latest finished layout, rr-7's final database of the earlier build, on the RTL
before this commit's mends (route-8 with the routed repair of
commit `cfd111a`, no router marker; run picture-10, `make picture` on it at commit `b0132b1`,
before the finish stage of `043045a` cut the grid's vias, which does not show at this scale): the line-store bank
of 15 macros on the west, the frontier macros on the south edge and the mode store on the north
edge in dark gray, and the registers of each unit in color (neighbor store blue, gradient
orange, predictor green, SATD red, rank purple, candidate list brown, sequencer pink, registers
olive; logic without a unit gray). Route-8 before the routed repair is in
`doc/layout_routed_flow10.png` (run picture-9). The latest layout is this commit's RTL after
the middle part of its detailed route in flow19, `doc/layout_routed_flow19.png` (route-17, 355
markers; picture-22), with its marker map in `runs/route17_markers.png` (picture-23). The first build of this RTL, flow18, reached a full detailed route,
`doc/layout_routed_flow18.png` (route-15, 13 markers left for the routed repair; picture-21);
the first part of that route is `doc/layout_route_first_flow18.png`
(route-13, picture-19), with its marker map in `runs/route13_markers_first.png` (picture-20); its
repaired global route is `doc/layout_global_route_flow18.png` (flow18b, picture-18). Earlier
pictures, each named by its run in `runs/`, are in `doc/`.

## Status

**The block is not signed off.** Neither level, `timd` nor the late-change level `timd_eco`,
has reached `SIGNOFF PASS`, and release 1.0 has not been made.

The RTL of this commit mends six faults seen at the ports. The neighbor store has a picture
boundary (a CU at (0, 0) starts a new picture on both sides, and a later picture's banks never
read the earlier picture's samples), the row save of a CU at y0 + 4 takes row group 4, the
record queue holds 32 CUs with a `cu_` port limit, and the corner saves run beside the next
CU's beats (a CU switch costs 3 cycles). The register block keeps its status copies through a
fabric reset, lowers `pending` only with the status copy that shows the new configuration, and
drives `ahb_hresp` low from the first edge in reset. The write side holds a beat for a save's
client CU only while that CU's bank is the oldest filling bank, so the hold never delays an
earlier derived CU's last needed beat. Every fault has a bench run that fails on the RTL before
its mend (fn-4 to fn-7 on `b22f750`, fn-12p on `b022a8b`) and passes now (fn-13: 29 of 29
runs). The write side finds its save holds for both outcomes of the cycle's beat and lets
`beat_accept` choose at the end, which takes the port's late valid off the compares (the worst
path after the clock tree in flow16 and flow17); a Yosys equivalence check proves the module's
function unchanged by that (equiv-1). The late-change patches apply to these sources, the
patched RTL passes every run, and the unpatched RTL fails exactly the results that the rule
changes (eco-fn-6).

This RTL has no finished layout yet. Its first build, flow18, reached the repaired global route
at -83.9 ps at SS (flow18b), a detailed route with 13 markers (route-15) and a routed repair
at -48.1 ps before its route (rr-9, stopped in its route); its build folder was gone at the
start of the latest working period. The layout was built again from synthesis as flow19, with the same stage scripts and
thread count. Synthesis gave the same 139,548 cells, but the placement did not repeat flow18's
on the new build machine (global placement -488.1 ps against -361.7), and flow19 reached its
repaired global route at -145.6 ps at SS (TNS -244.3 ns), hold +2.8 ps at FF, 33,793 um2 (58%)
and no overflow. Its worst paths run from the read side's `place_bank` into `row_done` and the
template bank, with up to nine one-load buffers in a row that the tree's repair left, and from
the `rec_` port's valid into the neighbor store's clock-gate enable, whose launch clock comes
149 ps after the gate copy's (flow19, sta-20). It was routed 95.6 ps below the bar of -50 ps,
so that a whole layout exists; setup stays open. The detailed route runs in three stamped
parts: iterations 0 and 1, then the router one schedule row a step (`flow/route_steps.tcl`)
after a single incremental pass, in place of the two further incremental iterations that had
left the wires as they were for over an hour (route-14, route-15). The first part left 15,039
markers (route-16), the middle part, rows 3 to 18, 355, all in one spot at the south edge under
frontier 0 (route-17). The routed repair then read -128.0 ps at SS on the extracted wires,
reached -97.5 ps with its setup pass, and stopped at its guard against routes with more than 200
markers (rr-10). The last part, rows 19 to 32 from route-17's wires, stopped twice in its incremental pass on
DRT-1231 at two flops' SE pins (route-18, route-18b); with those flops' wires cleared, its
third attempt found 1,271 markers in that pass and was stopped in row 19 at the end of the
working period (route-18c), so no converged route of this RTL exists.
No routed repair, GDS or sign-off run of this RTL exists yet. The last
full sign-off run, signoff-4, ran on the final database of an earlier build of the RTL before
the mends (flow10: rr-7's routed database, finished by the stage of commit `043045a`) and ended
`SIGNOFF OPEN`, 24 passed, with slack, electrical, clocks, IR and record open on pending rows;
that database was lost with its build machine. Every final-database figure below is that
build's. The layout ECO script (`make eco`) and its patches run at this commit; with no new
layout made, none of them is superseded yet.

Closed:

- Function of the present RTL: all 29 bench runs pass (fn-13), among them the runs of the six
  port faults (picture streams, the corner save at y0 + 4, the loop latency behind waiting CUs,
  at CU switches and behind a later CU's save hold (`hold_row`, `hold_column`), the register
  status and reset response), and the save-hold cases of the store's fourth design review
  (`switch_ternary`, `switch_bottom`; N1's budget miss does not occur, N2's overwrite is
  answered by `sequencer_tb`). Coverage and mutants pass in CI (ci-30 on `ff7be09`: 99.9% of
  lines and 99.6% of branches, mutants 86.7% and 90.0% in control).
- On the earlier build's final database (RTL before the mends): routing and LVS (rr-7,
  signoff-3, signoff-4), DRC on the 131 of 651 windows that the deck draws (signoff-cap2,
  signoff-4; the other 520 were not checked), the RTL proof (1,332 of 50,608 points rest on
  random cycles), hold (+1.9 ps at FF), and the own scan shift, four-state reset run,
  threshold-voltage mix, clock gating and idle power checks (own-3, scan-4).
- The planned size (139,548 cells against 150,000, flow18), clock gating, the outline, the pin
  order table and its CI check, the hand-off targets, the late change's function on the
  present RTL (eco-fn-6), and CI (ci-34).

Open, each in `signoff/pending` with its best figure and cause:

- The layout of the present RTL (flow19): its detailed route's middle part left 355 markers in
  one spot at the south edge under frontier 0 (route-17), the routed repair's guard stopped it
  there (rr-10), and the last part (rows 19 to 32) stopped on DRT-1231 twice and was then stopped in its first
  row (route-18, route-18b, route-18c). No routed repair, GDS or sign-off
  run of this RTL exists, so sign-off at both levels has not been run again. Setup: -145.6 ps
  at SS at the repaired global route (TNS -244.3 ns), 95.6 ps short of the bar of -50 ps, and
  -128.0 ps on route-17's extracted wires, -97.5 ps after the routed repair's setup pass
  (rr-10). The worst paths (flow19, sta-20): 41 cells from the read side's `place_bank` into
  `row_done` and the template bank's rows, with up to nine one-load buffers in a row left by
  the tree's repair (the repair at global route removes no buffer since `41aa920`, and the
  routed repair's setup pass removed none), and the neighbor store's clock-gate enable from
  the `rec_` port's valid, launched 149 ps after the gate copy's clock. flow18, lost with its
  build folder, had reached -83.9 ps at the same stage on the other build machine; its worst
  paths were the write side's `stage_line_address` and the same `place_bank` paths (sta-19).
  Not tried: removing the one-load buffer chains before the repair at global route, a shorter
  address and column-compare path in the RTL, and a lower tree.
- Setup and electrical on the earlier final database: -242.6 ps at SS on 367 endpoints and
  -43.6 ps at TT, 56 to 67 slew pins (worst 769.3 ps) and one capacitance pin (signoff-4), on
  nets that the routed repair's route sent round the bank corner. The present flow caps the
  corner in placement and holds back M5 and M6 over the frontier macros; it has not been
  routed.
- Clocks: clock slew at TT 72.2 ps against 60 ps at 8 clock pins, both modes (signoff-4). The
  routed repair buffers far clock leaves (leaf-1: 180.5 to 45.2 ps on flow11's tree); not yet
  run on a route.
- IR drop: 4.37% on VDD and 2.83% on VSS against 2% (signoff-4); three grid designs missed the
  limit, the best at 3.48% (ir-5c), so the target stays pending.
- Own checks: the clock-branch check (64.8 ps in the neighbor store's branch against 60 ps,
  ck-15) and utilization (57.03% of the core on the earlier final database, own-3, against 53.0
  to 55.0%; the CI floorplan check projects 57.86% for the placed design of this commit, ci-34,
  against the 57.88% that `signoff/pending` lists, util-2).
- Loop latency margin: a 16x16 CU whose last needed beat the line-store saves hold takes 131
  cycles, the limit (`switch_bottom`, fn-13). The save wait's bound of 4 cycles, which the
  specification's cycle budget now names, is argued from the decoding order and not proved;
  writing the saved corners into the bank (review N1's fix) would remove the hold and is not
  made.
- Loop latency behind a run of small CUs: while 4x4 and 8x4 CUs on the top rows of a CTU row
  follow one another with beats on every edge, their corner saves use the line store in every
  cycle and a template read that needs it waits with no bound, until the write side reaches
  the derived CU. A 16x16 CU so placed was seen 433 cycles after its last needed beat
  (meas-4), which misses the requirement of 131 cycles; the specification's section Template
  read derives the bounds outside such runs (reads of at most 53, 67 and 97 cycles by the CU's
  row), and the interface gives the leads that follow. No RTL change for it has been made.
- The interface document's figures for `busy` after a recorded CU's last beat, the sample rate
  of small CUs and the `rec_ready` low times were measured (meas-3, meas-4), and several are
  the largest values seen rather than proved bounds; the template read bounds are derived from
  the RTL and checked by measurement, not by the testbench.
- Surviving mutants on the present RTL (ci-30, as mut-3): reset constants of the read side's
  `corner_valid` and the write side's `saving`, `cu_port_shown` stuck at 1, and the
  predictor's `walk_first` stuck at 1 (control). The bars are met, and the verification
  document argues that no port can show any of the four; the `bank_wait` run now catches bit 4
  of the store's `untaken` count stuck at 0.
- The layout ECO and level `timd_eco` (edits placed on route-8, eco-trial-5, and on route-13,
  eco-trial-6; not routed), and release 1.0.

The final-database figures come from the earlier build: its flow up to the detailed route is
that of commit `b3b2aba` (runs flow10-grt3 and route-8), its routed repair that of `cfd111a`
(rr-7) and its finish stage that of `043045a`, on the RTL of `35a38cc`. The present flow to
global route is that of `a11469b`, its repair at global route that of `41aa920` (flow19 at
`6e76f8c`; flow18 and flow18b earlier), the first part of its detailed route that of `6c7d0c9`
(route-16 at `dc4db8e`), the middle part that of `dc4db8e` (route-17), the last part that of
`d35cbba` (route-18), and its routed repair that of `c15c22d` (rr-10 at `dc4db8e`, stopped at
its marker guard; rr-9 on flow18, stopped in its route).

## Targets and results

Level `timd`:

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate, 16x16 CUs | at most 128 cycles a CU | 108 cycles | int-1, bench `workload` (`8283375`) |
| Loop latency at the ports | at most 131 cycles | 131 cycles, worst over all 29 runs (`switch_bottom` 131, `switch`, `switch_small`, `switch_ternary` 130, `hold_row`, `hold_column`, `queue` 127); 107 at 12 lanes. Not met in every case: a template read that waits behind a run of small CUs at a CTU row's top has no bound (meas-4, under Open) | fn-13 (`f85298f`), fn-12l |
| Testbench | every run passes | 29 of 29 runs pass (12 design runs, 17 extra) | fn-13 (`make bench` on `f85298f`) |
| Mutants | 85% of 30, 70% of 20 in control | the item passes; the same four survivors as mut-3's 27 of 30 (90%) and 19 of 20 (95%), listed under Open; 86.7% and 90.0% by the design's own bench alone | ci-30, sign-off `mutants` (`ff7be09`); mut-3 (`96455e4`) |
| Coverage | 90% of lines and branches | 99.9% lines (2,311 of 2,313), 99.6% branches (1,173 of 1,178) | ci-24, sign-off `coverage` (`37a17b1`) |
| RTL proof of the netlist | the final netlist matches the RTL | passes on rr-7's final netlist, with 20 register bits that synthesis removed as constants named under `[[retimed]]`; 1,332 of 50,608 points rest on random cycles | signoff-3 |
| Synthesized cells | at most 1.5 times the locked 100,000 (150,000) | 139,548 with 16,713 flops for this RTL (139,396 before the oldest-bank rule and the restructured holds, 133,000 before the mends) | flow19, flow18; flow16, flow10 |
| Flops behind clock gates | at least 90% | 99.8% | flow8r synthesis |
| Core clock setup, SS | slack at least 0 | this RTL, flow19: -128.0 ps on route-17's extracted wires (TNS -200.7 ns), -97.5 ps on 2,658 endpoints after the routed repair's setup pass, which then stopped at its marker guard (rr-10). flow18: -87.4 ps on route-15's extracted wires, -48.1 ps on 577 endpoints after the routed repair's setup pass, before its route (rr-9, stopped in the route). Earlier build's final database: -242.6 ps on 367 endpoints (-46.51 ns in all); -43.6 ps at TT. The flow read -1.6 ps before the routed repair's route, which sent nets round the bank corner on detours; a second pass reached -162.9 ps before its route (rr-8, stopped) | rr-10, rr-9; signoff-4, signoff-3; rr-7, rr-8 |
| Setup at global route, SS | -50 ps after repair, to start detailed routing | this RTL: -145.6 ps, no overflow, hold +2.8 ps at FF (flow19), 95.6 ps short, and routed below the bar (route-16); -83.9 ps, no overflow, hold +5.7 ps at FF in the first build (flow18b), routed below the bar (route-13); -54.2 ps on the RTL before the oldest-bank rule (flow16d), -22.6 ps before `d02e2a8` (flow15), -26.1 ps before the mends (flow14) | flow19, flow18b; flow16d, flow15, flow14 |
| Core clock hold | slack at least 0 | +1.9 ps at FF, met in both modes | signoff-4, signoff-3 |
| Static IR drop | at most 2% a rail | 4.37% on VDD and 2.83% on VSS on the final database, 360 feed points, with the core stacks cut to eight cut rows (before the cut the same to 0.01%); on placed databases 6.21% and 6.77% (committed grid) and 3.48% for the best grid variant (M5 and M8 at 5.4 um, not in the flow) | signoff-4, signoff-3; ir-6, ir-5c |
| Port skew | at most 50 ps | within the limit on rr-7's final database (the item passes; sign-off prints no figure for it); 38.9 ps at SS on flow5's initial-iteration wires | signoff-3; sta-init-1 |
| Register skew in a branch (own check) | at most 60 ps; macros 0 to 150 ps ahead | 64.8 ps in the neighbor store at SS, the only miss; every other branch within 41.5 ps; macro leads 21.9 to 66.1 ps (final database) | ck-15 |
| Slew, capacitance | 320 ps, 23.0 fF | slew over at 62 pins at SS (worst 769.3 ps at `u_gate_gradient.u_icg/SE`), 56 at TT, 67 at FF; capacitance over at 1 pin (26.47 fF) | signoff-4, signoff-3 |
| Detailed route | no violation | this RTL, flow19: 15,039 markers after the first part (iterations 0 and 1, route-16), 355 after the middle part (schedule rows 3 to 18, route-17), all at the south edge under frontier 0; the last part (rows 19 to 32) stopped twice on DRT-1231 and, with two flops cleared, was stopped in row 19 after its incremental pass left 1,271 (route-18, route-18b, route-18c). flow18: 13 markers after its last part (iteration 18, route-15), 15,562 after the first part (route-13), 15,742 after a middle part of incremental iterations only (route-14). The RTL before the oldest-bank rule: 17,181 after the first part (route-11). Earlier build: 0 markers after the routed repair's route (18,142 after its initial iteration, 0 after iteration 9); route-8 alone ended at 20 in one spot at the bank corner; sign-off's routing check passes | route-16, route-17, route-18; route-15, route-13, route-14; route-11; rr-7, signoff-3 |
| DRC and LVS | clean | LVS passes (signoff-3, signoff-4). DRC: M6.W.2 fails 215 times on rr-7's GDS, the only judged rule that fails (signoff-3); on the GDS of the finish stage of `043045a` (stacks cut to eight rows, pads to 600 nm) every judged rule passes on the 131 of 651 windows that the deck draws (signoff-cap2, signoff-4) | signoff-4, signoff-3, signoff-cap2 |
| Outline | die 300.51 x 200.34 um | held | floorplan check in CI (ci-21) |

Level `timd_eco`: not built. Its configuration, `signoff/timd_eco.toml`, validates. The patched
RTL passes every run and the frozen RTL fails exactly the results that the rule changes
(eco-fn-6 on the present RTL); the patched copy synthesizes to 141,585 cells with 16,724 flops
(eco-synth-5, and again eco-synth-6 beside flow19; the frozen flow18 and flow19: 139,548 and 16,713). The layout ECO placed its edits on route-8's database
(eco-trial-5: 172 registers rewired, 11 added, 3,219 new gates and 6 spares, 768 cells removed,
4,365 nets to reroute) and on route-13's, the first part of the present RTL's route (eco-trial-6:
319 registers rewired, 11 added, 4,536 new gates and 3 spares, 1,491 cells removed, 6,065 nets to
reroute, no start cell moved), and has not been routed. It waits for a converged route of flow19.

## Runs behind the figures

Runs are recorded in `runs/` with their logs' lines, and listed in `runs/table.csv`.

- flow19: `make global-route FLOW_BUILD=build/flow19 THREADS=8` on `6e76f8c` from synthesis;
  sta-20: scratch `report_checks` and failing endpoints by unit on its tree databases; route-16,
  route-17, rr-10: `make gds FLOW_BUILD=build/flow19 THREADS=8` on `dc4db8e` (the first and
  middle route parts, 14 route threads, and the routed repair, which its marker guard stopped);
  picture-22: `make picture` on route-17's database; picture-23: `flow/marker_map.py` on its marker
  report (`runs/route17_markers.png`); route-18: `make detail-route
  FLOW_BUILD=build/flow19 THREADS=8` on `d35cbba` (the last part, rows 19 to 32 from route-17's
  wires), stopped on DRT-1231; route-18b: the same with the clearing retry of `75691b2`, which
  failed on its own settings; route-18c: that retry's clearing and second attempt run by hand with
  the recipe's commands at `871c8e7`, stopped in row 19; step-1: `flow/route_steps.tcl` tried on the flow's small example block
  (`runs/revision_flow.rst`, "Build again from synthesis (flow19) and a stepped last route part"
  and "Detailed route of flow19 (route-16, route-17) and the routed repair's marker guard
  (rr-10)"). eco-synth-6: `make eco-synth` on `6e76f8c`.
- ci-34: `.ci/run` on a clean clone of `dcef0a1` with an empty HOME: `6 passed, 0 failed`, the
  flow step 973 s; later commits change run records and this README only. ci-33: the same on
  `6e76f8c`, the flow step 711 s.

- fn-13: `make bench BENCH_JOBS=3` and `make ns-bench` on the RTL of `f85298f` (29 of 29 runs,
  store unit bench 10 of 10); fn-12: the same on `a49de36`; fn-12l: those 29 runs on a bench
  built by hand with LANES 12; fn-12p: `hold_row` and `hold_column` on the RTL of `b022a8b`,
  where both fail at 133 cycles; equiv-1: a Yosys equivalence check of `timd_store_write` at
  `f85298f` against `a2a4eef`; sta-17, sta-18n: the `rec_ready` path read on flow17's placed
  database and on the synthesized netlists (`runs/revision_flow.rst`, "Save-client hold only for
  the oldest filling bank" and "Save holds chosen by the beat's outcome").
- meas-4: throw-away bench copy with a probe and scratch cases behind the template read bounds
  and the interface's leads (`runs/revision_flow.rst`, "Template read bounds and interface
  figures").
- flow17: `make global-route FLOW_BUILD=build/flow17 THREADS=8` on `a2a4eef`, stopped in the
  tree's repair; flow18: the same on `f85298f` with the flow of `a11469b`, whose repair at
  global route stopped on GRT-0228; flow18b: that stage again on `41aa920`
  (`runs/revision_flow.rst`, "Build of the restructured RTL to global route").
- sta-19: scratch OpenSTA sessions on flow18b's repaired global route (and flow16d's for one
  endpoint) that read the failing paths by class and the clock's share; route-13:
  `make detail-route-first FLOW_BUILD=build/flow18 THREADS=8` on `07b3f4a` (14 route threads);
  route-14: `make detail-route-middle FLOW_BUILD=build/flow18 THREADS=8` on its database, at
  `07b3f4a`, before `6c7d0c9` took the middle part out; spot-6:
  route-13's marker report counted by place; picture-19, picture-20: `make picture` on its
  database and `flow/marker_map.py` on its marker report; route-15: `make detail-route
  FLOW_BUILD=build/flow18 THREADS=8` on `c54fa9d` (the flow of `6c7d0c9`, 14 route threads);
  picture-21: `make picture` on its database; rr-9: `make gds FLOW_BUILD=build/flow18 THREADS=8`
  on `c54fa9d` from route-15's database, stopped in its route; conn-1: scratch OpenROAD sessions
  that dumped every pin's net before and after rr-9's repair (`runs/revision_flow.rst`, "Paths of
  flow18b at global route, and its detailed route").
- eco-synth-5: `make eco-synth` on `07b3f4a`; eco-trial-6: `make eco-layout ECO_PLACE_ONLY=1` on
  route-13's database at `a900b2a` (`runs/eco.rst`).
- eco-fn-6: `make eco-bench eco-bench-frozen ECO_JOBS=3` on `bd592d4` (`runs/eco.rst`).
- ci-32: `.ci/run` on a clean clone of `6c7d0c9` with an empty HOME: `6 passed, 0 failed`, the
  flow step 1,458 s; later commits change run records, two pictures and this README only.
- ci-31: `.ci/run` on a clean clone of `f8cfecb` with an empty HOME: `6 passed, 0 failed`, the
  flow step 1,136 s;
  ci-30: the same on `ff7be09`, the flow step 1,234 s; ci-29f: `make flow-ci` alone on `f85298f`;
  ci-28: `.ci/run` on `c1c787b`, which failed the floorplan check's utilization at 57.93%
  before the restructured holds.
- fn-11: `make bench BENCH_JOBS=3` on `9d7a072` (27 of 27 runs pass; `runs/revision_flow.rst`,
  "Save holds at the ports and the full record queue"); fn-8, fn-8l, fn-9, lat-3: the save-hold
  cases at 8 and 12 lanes before the budget named the save wait, the sequencer's record-queue
  scenario and the pin-to-store edges; meas-3: the interface's latency leads, rates and
  `rec_ready` low times measured again on this RTL; int-1: `make bench BENCH_JOBS=8` on
  `8283375`, the same RTL with 24 runs; int-2: `make signoff-bench` on `5429a02`, before `d02e2a8` and the runs of fn-6.
- fn-4 to fn-7: the new bench runs on the RTL of `b22f750` (fn-4, fn-5) and of `1a5a6e7`
  (fn-6), where each fails (`runs/revision_flow.rst`, "Bench runs for picture streams",
  "Register tests at the ports", "Loop latency into CUs four rows high").
- eco-fn-5, eco-synth-4: `make eco-bench eco-bench-frozen ECO_JOBS=3` and `make eco-synth` on
  `48edecf`; eco-fn-3: `make eco-model eco-bench eco-bench-frozen` on `5429a02` (`runs/eco.rst`).
- flow16d: `make global-route FLOW_BUILD=build/flow16 THREADS=8` on `48edecf` (only the repair
  at global route ran again); route-10: `make detail-route FLOW_BUILD=build/flow16 THREADS=8` on
  it (12 threads), stopped in iteration 1; route-11: `make detail-route-first FLOW_BUILD=build/flow16
  THREADS=8` on `42f0349` (14 threads); spot-5: its marker report counted by place; picture-16,
  picture-17: `make picture` on its database and `flow/marker_map.py` on its marker report;
  route-12: `make detail-route FLOW_BUILD=build/flow16 THREADS=8` on `42f0349` (the second part),
  stopped after its initial iteration; ci-26: `.ci/run` on a clean clone of
  `48edecf` with an empty HOME: `6 passed, 0 failed`, the flow step 1,369 s
  (`runs/revision_flow.rst`, "Repair at global route without the second setup pass" and
  "Detailed route of flow16d (route-10, stopped) and the route in two parts (route-11)").
- util-1: `make flow-ci` and `make flow-check` on `b22f750` with the utilization item held to
  the final band (`runs/floorplan_check.rst`).
- flow15: `make global-route FLOW_BUILD=build/flow15 THREADS=8` on `1a5a6e7`
  (`runs/revision_flow.rst`, "The mended store through global route"); picture-14: `make picture` on its
  repaired global route at `a717169`.
- flow16: `make global-route FLOW_BUILD=build/flow16 THREADS=8` on the RTL of this commit, at
  `fb653d9`; flow16b: its repair at global route again with a trial step (not committed);
  sta-16: the worst path of each class after its tree repair; picture-15: `make picture` on its
  repaired global route (`runs/revision_flow.rst`, "Build of the final RTL to global route").
- lat-1, lat-2: throw-away latency stimulus that decided the two latency mends; meas-1,
  meas-2: throw-away benches behind the interface figures; review-4: the fourth design review.

- rr-5c, rr-6, rr-7: `make gds FLOW_BUILD=build/flow10 THREADS=8` on route-8's database, rr-5c
  and rr-6 on `f1927f8` (rr-6 with a trial setting; both stopped), rr-7 on `cfd111a`; picture-10:
  `make picture` on rr-7's final database; path-2, cap-1: its worst path and its nets' capacitance
  against route-8's, read ad hoc; spot-3, relief-1, path-1, seq-1: ad-hoc readings
  of route-8's database that decided `cfd111a`; rr-8: `make route-eco` on `b0132b1`, stopped
  before its route; m6-1: the block vias of rr-7's database read (`runs/revision_flow.rst`,
  "Relief of the bank corner").
- flow11, flow12, flow13: `make global-route FLOW_BUILD=build/flowNN THREADS=8` from one
  synthesis, floorplan, scan and grid on the new build machine, flow11 on `c688c00`, flow12 and
  flow13 with the corner cap at 60% and 40% in working trees (flow13's `flow/global_place.tcl`
  is that of `a677787`); corner-1, ck-16, leaf-1: ad-hoc readings of their placed databases and
  flow11's tree, and the trial of the clock-leaf buffering (`runs/revision_flow.rst`, "The
  corner thinned in global placement" and "Far clock leaves").
- route-9: `make detail-route FLOW_BUILD=build/flow13 THREADS=8` on `a677787` (12 route
  threads), stopped in iteration 11 at 830 markers; picture-11, picture-13: its marker maps of
  iterations 5 and 10 (`runs/route9_markers_iter5.png`, `runs/route9_markers_iter10.png`);
  spot-4: its marker reports read by place; picture-12: `make picture` on flow14's repaired
  global route (`doc/layout_global_route_flow14.png`, the latest layout, since route-9 wrote
  no database); guides-1: global-route guides over frontier 0 counted
  (`runs/revision_flow.rst`, "Detailed route of flow13 (route-9), stopped").
- flow14: `make global-route FLOW_BUILD=build/flow14 THREADS=8` from flow13's databases up to
  the tree's repair, in a working tree whose `flow/route_layers.tcl` is that of `f97590a`;
  guides-2: its guides over frontier 0 counted (`runs/revision_flow.rst`, "M5 and M6 held back
  over the frontier macros").
- mut-1 to mut-3: the surviving mutants applied by hand to throw-away copies (mut-1, mut-2),
  and `signoff run signoff/timd.toml --only design,bench,coverage,mutants -j 2` on `96455e4`
  with the `bank_wait` run (`runs/revision_flow.rst`, "Surviving mutants of the mended RTL").
- ci-27: `.ci/run` on a clean clone of `224edfa` with an empty HOME: `6 passed, 0 failed`, the
  flow step 1,266 s; the later commit adds this line and its run row.
- ci-25: `.ci/run` on a clean clone of `fb653d9` with an empty HOME: `6 passed, 0 failed`, the
  flow step 1,262 s, about 28 minutes in all.
- ci-24: `.ci/run` on a clean clone of `37a17b1` with an empty HOME: `6 passed, 0 failed`, the
  flow step 1,343 s, about 26 minutes in all; the later commit adds this line and its run row.
- ci-23: `.ci/run` on a clean clone of `9cf2d33` with an empty HOME: `6 passed, 0 failed`, the
  flow step 619 s; later commits add run rows, records, pictures and README lines only.
- ci-22: `.ci/run` on a clean clone of `a68f0dd` with an empty HOME, beside route-9: `6 passed,
  0 failed`, the flow step 1,182 s.
- signoff-4: `signoff run signoff/timd.toml -j 10` on `25653f2` with `build/flow` linked to
  flow10, whose final database is rr-7's routed database finished by the stage of `043045a`
  (`runs/signoff.rst`, "Fourth sign-off run").
- signoff-3: `signoff run signoff/timd.toml -j 15` on `b0132b1` with `build/flow` linked to
  flow10 (rr-7's final database; `runs/signoff.rst`, "Third sign-off run"). signoff-cap and
  signoff-cap2: `signoff run --only drc,lvs` and `--only drc` with their own `--out`, on a copy of
  `signoff/timd.toml` whose `[files]` point at a database and GDS finished from rr-7's routed
  database: signoff-cap on an uncommitted first version of the finish stage's cut (vias only),
  signoff-cap2 on that of `043045a` (vias and the grid's own M6 pads).
- eco-fn-2 (again), eco-trial-5: `make eco-model eco-bench eco-bench-frozen` and
  `make eco-layout ECO_PLACE_ONLY=1` on route-8's database, `f1927f8` (`runs/eco.rst`).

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
- ci-21: `.ci/run` on a clean clone of `726416f` with an empty HOME: `6 passed, 0 failed`, the
  flow step 834 s (earlier: ci-20 on `25653f2`, 885 s, beside own-3 and signoff-4). Later
  commits change records, documents, the generated scan chain table and this README only.
- own-3, ck-15, scan-4: `make own-checks` on the final database of `043045a` (rr-7 finished
  again), then `make scan-table scan-shift` on it.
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
| `make global-route`, `make detail-route-first`, `make detail-route`, `make route-repair`, `make finish`, `make gds` | global routing and its repair stage on global-route parasitics (setup, then hold in both modes and legalization), detailed routing in two parts (iterations 0 and 1, then the full count again from their wires, whose iterations 0 to 2 leave routed nets alone), the routed repair (far clock leaves buffered, then slew, capacitance, setup by buffer removal, threshold swaps, upsizes, pin swaps and rebuffering, and hold, with the cells round the route's last markers moved out) on the routed database with its route in sessions of its own, fill and extraction, and the GDS in `build/flow/final/` |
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
checkout is reused. The detailed routes (of the route stage's two parts and of the routed repair) run on `ROUTE_THREADS` (14) threads, the other stages
on `THREADS` (8); each count is part of its stages' stamps, so that a build repeats exactly.
`build/` may be a link to a folder outside the checkout.

The test command is `make ci`. It runs the model self-tests, the vector check, the unit benches,
the four-state reset run, `signoff run signoff/timd.toml --only lock,design,bench,coverage,mutants`,
and the flow through scan stitching followed by `signoff run --early` on the stitched database
and the floorplan, pin-table and scan check. CI places without timing driving in a build
folder of its own, and runs the flow beside the other steps (run ci-26 below: 1,369 s).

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
