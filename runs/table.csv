run,commit,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc_count,area_um2,note
place-1,3c1095b,detailed placement,-117.6,-14655.5,20.0,,,16529,placed at SS with ideal clocks and placement parasitics; hold with ideal clocks
place-2,3c1095b,detailed placement with setup repair,-3.8,-13.3,20.2,,,16529,repair_timing -setup added to the placement stage; 10 endpoints fail
gplace-buffers,3c1095b,global placement,-102.6,-8982.1,,,,,"timing-driven placement with 11,196 ABC buffers in the netlist; 3,420 s while other jobs ran on the machine"
gplace-nobuf,3c1095b,global placement,-109.8,-8197.3,,,,,"same power-grid database with the ABC buffers removed first; 951 s"
gplace-plain,3c1095b,global placement,,,,,,,"same database placed by routability alone; 383 s"
ci-1,3c1095b + store edits,global placement (CI),,,,,,,"make flow-ci on an empty build folder, 17.9 min; early sign-off and the 14 floorplan checks pass"
halo-2,3c1095b + store edits,global placement (CI),,,,,,,"instance halos added to the CI power-grid database; converged in 123 s"
check-turned,3c1095b + store edits,floorplan check,,,,,,,"one line-store macro turned to R180; 5 of 14 check items fail"
place-3,3c1095b + store edits,detailed placement with setup repair,-4.6,-20.6,20.7,0,,16616,"netlist without ABC buffers (110,561 cells); overflow from global routing; SLVT 1.4% of placed cells"
ci-2,3c1095b + store edits,global placement (CI),,,,,,,"make flow-ci again with the final scripts, 16.2 min; early sign-off and the 14 floorplan checks pass"
cts-1,8e49c85,clock tree,-356.9,-84599.8,-155.6,,,,"unit gates at the clock entry, macros on own buffers; propagated clocks, both corners, placement parasitics; setup repair stopped after 8 minutes without progress"
grt-a,8e49c85,global route,-334.6,-125597.6,-122.0,0,,,"cts-1 database routed globally without repair; 11 extra iterations, 27.0% usage"
place-4,8e49c85,detailed placement with setup repair,-3.9,-66.3,,,,30323,"netlist without inferred clock gates (127,756 cells); ideal clocks; 51% of the core"
cts-2,8e49c85,clock tree and hold repair,-411.8,-68965.6,-0.1,,,31209,"unit gates split into 138 copies; enables buffered; hold repaired at both corners, setup not repaired; 53% of the core"
grt-1,8e49c85,global route with hold repair,-561.8,-213224.1,-6.3,0,,31302,"25 extra iterations to reach no overflow at 27.1% usage, 1,529,392 um; hold -55.1 ps before repair on global-route parasitics"
route-1,8e49c85,detailed route (initial iteration) and GDS,-549.1,-205006.6,-3.9,,56048,31302,"OpenRCX parasitics; hold at SS -16.8 ps; 52.90% of the core; full sign-off run in runs/signoff.rst"
place-5,b044866,detailed placement with setup repair,-5.1,-99.9,,,,30350,"frozen RTL on the frozen outline (127,749 synthesized cells); ideal clocks; 52% of the core"
cts-3,b044866,clock tree with setup and hold repair,-206.4,-10497.1,0.6,,,31241,"macro gate copies, gate copies balanced to 36 ps, sequencer gate split per 40 registers; setup repair reached -104.1 ps before hold repair"
grt-2,b044866,global route with repair,-361.7,-158734.3,-20.4,0,,31288,"18 extra iterations, 27.43% usage, 1,517,793 um; -330.1 ps and -223.9 ns on global-route parasitics before repair"
route-2,b044866,detailed route (initial iteration) and GDS,-408.9,-160960.0,-19.6,,56006,31288,"OpenRCX parasitics; hold at SS -3.0 ps; detailed route on 14 threads, 52 minutes, 45 GB peak"
signoff-1,98ebe6e,full sign-off run on route-1,-556.1,-207600,-17.1,,,,"SIGNOFF FAIL on ir (16.1%); open rtl, routing, drc, lvs, slack, clocks, electrical, goals, record; 2 h 31 min"
signoff-2,c19a77c,full sign-off run on route-2,-408.9,-165000,-18.5,,,,"SIGNOFF OPEN, 20 passed; open rtl, routing, ir, drc, lvs, slack, clocks, electrical, record; 2,825 shorts; 1 h 19 min"
ir-2,93a4403,sign-off ir on route-2 with bump feed points,,,,,,,"12 bumps a rail on a 50 um array: VDD 25.0% (175 mV), VSS 22.8% (160 mV) at the west line-store macros"
place-6,b044866,detailed placement with setup repair,-34.8,-13481.0,,,,31083,"frozen netlist of place-5 with the wire RC fitted to global route, one site of padding and a target of 0.55; place-5 reads -272.7 ps and -156.2 ns with the same RC; 54% of the core"
ci-3,b044866,scan stitch (CI settings),,,,,,,"floorplan to scan stitch without timing or routability driving, with padding and a target of 0.55; 13.6 min on 4 threads; the 14 floorplan checks pass, early sign-off not run"
cts-4,b044866,clock tree with setup and hold repair,-442.4,-483746.7,-1.8,,,32033,"place-6 database with the fitted wire RC; setup repair reached -204.3 ps before hold repair added 2,977 buffers; worst from u_reset_sync.stage3 to the neighbor store's gate enables; 61 minutes"
ci-4,b0cdd92,CI on a clean clone,,,,,,,"6 passed, 0 failed in 16 min with an empty HOME; flow step 977 s"
fn-3,b3d40a1,"sign-off design, bench, coverage, mutants",,,,,,,"revised RTL of 35a38cc: bench 16 of 16, lines 99.8%, branches 99.6%, mutants 28 of 30 and 19 of 20; loop latency 130 cycles, 108 cycles a CU"
eco-fn-2,b3d40a1,ECO function,,,,,,,"patched RTL passes 16 design runs, 4 padding runs and 12 store runs; unpatched RTL fails results 13 (case 6) and 10, 12, 21, 29 (eco_edge) only"
place-7,b3d40a1,detailed placement with setup repair,-70.7,-3512.3,,,,31756,"flow5: revised RTL (129,717 synthesized cells, 16,163 flops); port registers held by their pins; global placement -275.8 ps, -187.7 ns; 55% of the core"
ir-3,99db4b4,grid drop on placed cells (make grid-drop),,,,,,,"flow5 placed database, default activity 88.6 mW, 360 feed points a rail: VDD 7.23%, VSS 6.14%, east logic hot spot"
rtl-3,b3d40a1,sign-off rtl on the placed database,,,,,,,"flow5 7_place.odb: 1,225 of 16,307 registers differ, 153 undecided, 20 RTL registers without a partner (constant bits that opt_dff removed); 43 min"
ck-5,99db4b4,own clock-branch check after the tree and repair,,,,,,,"flow5 9_repair.odb, placement parasitics: 16 misses; register skew within the neighbor store's branch 104.4 ps at SS, four more branches 73 to 79 ps, against 60; macro leads -13.4 to -0.7 ps at four macros against 0 to 150"
rtl-4,28b5f08 + synthesis with -keepdc,sign-off rtl on the floorplan database,,,,,,,"133,122 cells, 16,351 flops; 8,228 of 16,299 registers differ, 44 RTL and 101 netlist registers without a partner, 58 unnamed flops; change dropped"
rtl-5,28b5f08 + [[retimed]] table,sign-off rtl on the placed database,,,,,,,"flow5 7_place.odb with the 20 constant bits named: 7 of 8 items pass, the eighth asks for the pending row to go; 1,378 of 50,578 points on random cycles; 78 min"
ci-5,28b5f08,CI on a clean clone,,,,,,,"6 passed, 0 failed with an empty HOME while flow5 and a sign-off rtl run shared the machine; flow step 1,626 s"
cts-5,b3d40a1,clock tree with setup and hold repair,-132.7,-31834.7,1.5,,,32804,"flow5: before repair -3,126 ps at a 73-copy gate enable; setup repair to -140.4 ps, 3,689 hold buffers without setup loss, shift hold -60.1 ps at SS at scan-enable pins; 13 slew misses up to 29.7 ps; about 2 h"
grt-3,2c8b645,global route (before repair),-1065.4,-1252340.5,-126.6,0,,32804,"flow5 cts-5 database: no overflow after 54 min of congestion iterations, 36.55% usage, 2,011,475 um (route-2: 1,517,793 um); F3 bar not met; detailed route not started"
ci-6,04db3ba,CI on a clean clone,,,,,,,"6 passed, 0 failed with an empty HOME beside the second global route of flow5; flow step 1,588 s, 26.5 min"
ir-3a,b3d40a1,grid drop on the stitched database (make grid-drop),,,,,,,"failed: PSM-0069, cells of the globally placed 6_stitch.odb are not on their rails (PSM-0039 on 1000+ instances); the check needs a legalized database, so ir-3 ran on 7_place.odb"
paths-cts5,b3d40a1,worst setup paths after the tree (8_cts.odb),,,,,,,"-3,126.0 ps at u_gate_neighbor_store.u_icg_47/ENA: one INVx1 drove 73 gate-copy enables (366 fF, 3.5 ns slew) after six AND levels from u_reset_sync.stage3; record in runs/revision_flow.rst"
paths-f2,b3d40a1,write-stage paths on the placed database (7_place.odb),,,,,,,"stage to line-store macros +622.3 ps (wire and fanout only); into the stage -13.2 ps (430 ps divider fanout, about 360 ps word forming); record in runs/revision_flow.rst"
grt-3a,2c8b645,global route repair (first run of the stage),,,,,,,"stopped after 12 min of design repair with no progress line, to rerun the stage with its path report before repair"
grt-3b,3594cf3,global route with the report before repair,-1065.4,-1252340.5,-126.6,0,,32804,"same routing as grt-3; worst 30 endpoints the write stage's inputs, template banks and u_predictor.quad_template[21] at -890 to -1,065 ps, on nets of 105.9 and 87.3 fF; stopped after 8 min of design repair at the session's end; 10_global_route_unrepaired.odb saved"
picture-3,8fd7cd7,layout picture of the placed database (make picture),,,,,,,"cts-5's 9_repair.odb written to doc/layout_placed_flow5.png"
lock-1,3594cf3,"sign-off lock, design",,,,,,,"checked that signoff/timd.toml with the [[retimed]] table and the new pending list read: lock and design pass"
dt-1,0dddc03,detour table of grt-3's global route (trial script),,,,,,,"nets of the 200 worst paths: 17,751 um of pin box, 40,156 um routed; whole design 2,678,814 um of guides against 1,224,997 um of box, the excess between x 60 and 150 um and y 0 and 90 um"
grt-4,0dddc03,first global route without congestion iterations (trial script),-66.4,-7358.0,-37.6,7497,,,"M4 to M7 20% held: 4,745 of the overflow in the 20 um tile over frontier 0, all horizontal; 1,695,140 um"
grt-4a,0dddc03,first global route without congestion iterations,,,,4993,,,"M4 to M7 10% held; 1,689,647 um"
grt-4b,0dddc03,first global route without congestion iterations,,,,3580,,,"M4 to M7 not held; 3,408 of the overflow over frontier 0; 1,683,570 um"
grt-5,0dddc03,global route (before repair),-100.6,-8673.3,-45.8,0,,,"M4 to M7 not held: 1,735,463 um in 16 min of routing (grt-3: 2,011,475 um, 54 min, -1,065.4 ps)"
grt-5a,0dddc03,global route with -use_cugr (before repair),-1330.3,-921482.6,-39.4,14775,,,"M4 to M7 20% held; 1,989,362 um in 74 s; rejected"
grt-5b,0dddc03,global route with 10% critical nets and resistance-aware routing (before repair),-68.4,-7051.9,-36.9,0,,,"M4 to M7 20% held; 1,834,702 um in 67 min"
grt-3r,0dddc03,repair on grt-3's global-route database,-368.4,-143816.6,,0,,,"design repair put 1,713 buffers on 788 nets (-1,065.4 ps before); 2,397 endpoints failing; stopped in setup repair after 25 min"
grt-6,044ebec,global route with repair,-113.6,-1886.9,-1.6,0,,32894,"routed as grt-5; setup repair reached -0.1 ps, then 658 hold buffers, legalization (up to 19.3 um) and the incremental route gave -113.6 ps on u_write.stage_line_data with 99 ps of launch-capture skew; slew misses up to 43.3 ps over 320 ps at u_rec_port"
grt-7,5667f1b,global route with repair,-1.0,-2.8,-1.4,0,,32894,"grt-6's routed database through the split repair stage: setup repair +0.2 ps, 658 hold buffers, -6.5 ps after legalization, second setup pass on 49 endpoints; no slew, capacitance or fanout violator; F3 bar met"
cts-6,5667f1b,clock tree (flow7),-3130.3,,-458.3,,,,"flow5's placed database in flow7, tree stage only; the same log as cts-5; figures before repair, worst at unbuffered gate enables; 143 register gate copies of clk, 222 balancing buffers"
ck-6,5667f1b,own clock-branch check after the tree,,,,,,,"flow7 8_cts.odb of cts-6, placement parasitics, fitted clock RC: 16 misses, the same as ck-5 after repair; neighbor store 104.1 ps at SS, of which 55.2 ps within gate copy u_icg_17, whose registers lie in two bank channels 40 um apart"
arrivals-cts6,5667f1b,clock arrivals by gate copy after the tree,,,,,,,"flow7 8_cts.odb of cts-6 on the fitted and the M5 clock RC: store copies' mean arrivals span 73 and 32 ps, the branch 104.1 and 62.0 ps; record in runs/clock_tree.rst"
arrivals-grt5,5667f1b,clock arrivals by gate copy at global route,,,,,,,"flow5 10_global_route_unrepaired.odb (read only): global route within -3 to +22 ps of the M5 estimate for 144 of 145 copies (u_icg_9 +59 ps), 26 to 117 ps below the fitted clock RC; store branch 80.9 ps on global-route parasitics"
cts-7,f7306b1,clock tree (flow7),-3210.9,,-384.6,,,,"registers cut at empty bands over 10 um before the count split: 173 register gate copies of clk (store 74), 193 balancing buffers; register arrivals about 50 ps earlier than cts-6"
ck-7,f7306b1,own clock-branch check after the tree,,,,,,,"cts-7's 8_cts.odb, fitted clock RC: 32 misses; store 101.7 ps at SS, four more branches 64 to 75 ps, 23 macro leads down to -24.1 ps"
ck-8,f7306b1,own clock-branch check after the tree (M5 clock RC),,,,,,,"cts-7's 8_cts.odb with WIRE_RES_CLOCK=0.0193005 WIRE_CAP_CLOCK=0.171593: 1 miss; store 49.2 ps at SS, every branch within 50 ps, one macro 1.0 ps behind at FF"
ck-9,5667f1b,own clock-branch check after the tree (M5 clock RC),,,,,,,"flow5 8_cts.odb (the cts-6 tree, read only) with the M5 clock RC: 7 misses; store 61.6 ps at SS, six macro leads down to -6.0 ps"
cts-8,f7306b1 + balancing on the fitted clock RC,clock tree (flow7),-3184.5,,-512.6,,,,"trial, not kept: 292 balancing buffers; own check 16 misses on the fitted clock RC (store 45.8 ps, branch means 66.0 ps apart, 15 macro leads; ck-10) and 4 on M5 (store 98.9 ps, sequencer 88.9 ps, gradient 84.5 ps; ck-11)"
ck-10,f7306b1 + balancing on the fitted clock RC,own clock-branch check after the tree,,,,,,,"cts-8's 8_cts.odb, fitted clock RC: 16 misses; every branch within 51 ps, spread of branch means 66.0 ps at SS, 15 macro leads down to -17.3 ps"
ck-11,f7306b1 + balancing on the fitted clock RC,own clock-branch check after the tree (M5 clock RC),,,,,,,"cts-8's 8_cts.odb with the M5 clock RC: 4 misses; store 98.9 ps, sequencer 88.9 ps, gradient 84.5 ps, satd 65.8 ps at SS"
cts-9,f7306b1,clock tree (flow7),-3210.9,,-384.6,,,,"rebuild of flow7's tree stage after the cts-8 trial; the same log as cts-7, and the own check on it again 32 misses with the store at 101.7 ps (fitted clock RC)"
clock-paths-grt5,f7306b1,clock paths at global route,,,,,,,"flow5 10_global_route_unrepaired.odb (read only): u_icg_9's feed net clknet_leaf_36_clk, from between the frontier macros across frontier[0], takes 69.5 ps on global-route parasitics against 34.8 ps on M5; u_icg_2's clock pin 333.7 ps after the tree and 302.0 ps after repair on M5 (flow5 8_cts.odb)"
clock-vt-5,f7306b1,clock buffers by Vt before and after repair,,,,,,,"flow5 8_cts.odb and 9_repair.odb (read only): 16 and 31 of 2,480 clock-net drivers are SLVT; the repair stage swapped the trunk's clkbuf_0_clk, clkbuf_1_0_0_clk and clkbuf_2_0_0_clk and the feed of u_icg_2 (clkbuf_leaf_37_clk and its two delay buffers)"
route-3,5667f1b,detailed route (initial iteration and 60% of the first repair iteration),,,,,46668,,"grt-7's database on 8 threads: 75,076 violations after the initial iteration (78 min, 47.5 GB peak, M2 end-of-line keep-out 24,564, M2 shorts 7,348); 46,668 at 60% of the first repair iteration when stopped at the session's end; no database written"
ci-7,8ef3f51,CI on a clean clone,,,,,,,"6 passed, 0 failed with an empty HOME beside route-3; flow step 1,546 s"
ir-4,846701d,grid drop on the repaired global-route database (make grid-drop),,,,,,,"grt-7's 10_global_route.odb with the tree: 254 mW at the default activity (ir-3: 88.6 mW with ideal clocks); VDD 108.2 mV (17.17%), VSS 94.9 mV (15.07%), worst at the east hot spot"
ci-8,846701d,CI on a clean clone,,,,,,,"6 passed, 0 failed with an empty HOME, alone; flow step 1,051 s, about 22 min"
fc-1,0dddc03,frontier macros' connections on cts-5's database,,,,,,,"loads of frontier 1 centred at x 121 um, west of frontier 0; its write data driven by buffers at x 62 to 83 um; of 761 nets in overflowing gcells over frontier 0, 477 are repair buffer nets and 122 frontier read nets"
rebuild-1,6690c30,flow5 stages rebuilt by make route-first at 2 threads (failed),,,,,,,"the stage stamps hash THREADS, so the target's prerequisite re-ran synthesis (same netlist), floorplan, scan and pdn; stopped in global placement, stamps rewritten at 8 threads and dates set back; the diagnosis targets no longer name a stage as prerequisite (e56e5bf)"
dt-2,6690c30,detour table of grt-5's global route (make route-detour),,,,,,,"signal guides 2,269,176 um against 2,599,486 um in grt-3; nets at six times their box or more 104 against 387"
paths-grt6,044ebec,worst setup paths of grt-6's repaired database,-113.6,-1886.9,,,,,"u_write.left_word[0] through a 38-load buffer (79.8 fF) to u_write.stage_line_data[339]; launch clock 499.3 ps, capture 400.2 ps"
grt-4c,5beccca,first global route without congestion iterations (make route-first),,,,3580,,,"the committed target at the final settings reproduces grt-4b: 3,580 overflows, 3,408 of them over frontier 0"
picture-4,5beccca,layout picture of grt-7's repaired global-route database (make picture),,,,,,,"doc/layout_global_route_grt7.png; route-3 wrote no database, so no routed picture of the revised RTL exists"
ci-9,5beccca,CI on a clean clone,,,,,,,"6 passed, 0 failed with an empty HOME, alone; flow step 1,199 s"
eco-trial-1,4474f0a,ECO netlist edits and placement on grt-7's database (make eco-layout ECO_PLACE_ONLY=1),,,,,,,"301 registers rewired, 11 added, 4,312 gates added, 8 spares used, 1,366 cells removed, no start cell moved, 5,862 nets to reroute; not routed"
route-4,914d168,detailed route of grt-7 on 12 threads; stopped in repair iteration 3,,,,,18068,,"75,076 / 21,264 / 18,068 markers after iterations 0 / 1 / 2 (57, 73 and 52 min, 47.8 GB peak); stopped without a database after 3 h 4 min"
route-init-1,554c90b,initial iteration of the detailed route on grt-7 (make route-initial),,,,,75076,,"55 min on 12 threads; marker report holds 46,331 (10,000 a type at most): 16.1% in 3.1% of the core west of frontier 0, complex AO/OA cells 4 to 10 times the mean, M3/M4 markers 4.3 times their share at grid stack columns; runs/route_initial_markers.png"
eco-trial-2,8e0d0b0,ECO netlist edits and placement on route-init-1's database (make eco-layout ECO_PLACE_ONLY=1),,,,,,,"same edits as eco-trial-1; 1,531 of the 5,862 nets to reroute had wires and lost them; not routed"
route-cont-1,115e311,detailed route started again on route-init-1's database (make route-continue ROUTE_THREADS=6); stopped at 10% of iteration 0,,,,,,,"repeats the initial iteration: 10% after 5 min 35 s on 6 threads (about 33 thread-minutes, against 31 from the global route), 16.5 GB; no marker count yet"
ci-10,433f11e,CI on a clean clone,,,,,,,"6 passed, 0 failed with an empty HOME; flow step 1,476 s, beside a sign-off timing run"
sta-init-1,554c90b,sign-off timing group on route-init-1's database (signoff run --only timing),-53.5,-1228,-15.2,,75076,,"no route repair, markers present; 76 setup endpoints miss at SS (u_write.stage_line_data); hold misses at FF and TT in both modes; slew 405 ps at 25 pins, capacitance 24.9 fF at 1 pin; port skew 38.9 ps at SS; clock slew 96.3 ps at 7 pins at TT"
ci-11,82df3be,CI on a clean clone,,,,,,,"6 passed, 0 failed with an empty HOME; flow step 1,308 s, alone after the sign-off timing run"
eco-synth-1,914d168,synthesis of the patched RTL (make eco-synth),,,,,,,"132,139 cells, 16,174 flops, 11 clock gates, 99.8% of flops behind gates; frozen netlist 129,717 cells, 16,163 flops"
picture-5,54b1709,layout picture of route-init-1's database (make picture),,,,,,,"doc/layout_route_initial.png; the initial iteration's database with 75,076 markers, the latest routed database of the revised RTL"
ir-so-1,734c7e2,"sign-off power and ir on route-init-1's database (signoff run --only power,ir)",,,,,,,"power 130.93 mW with the workload's activity (ir-4: 254 mW at the default activity); the ir check could not run: 5,098 cells (rebuffer*, hold buffers) added after the tree had their supply pins on no net; global_connect now ends each repair stage"
first-1,2f72afc,first global route on flow5's placed database (make route-first FIRST_ODB=7_place.odb),,,,3346,,,"3,184 of the overflow in the tiles over frontier 0 (x 120 to 130 um, y 0 to 20 um), horizontal, M4 and M6; 1,663,198 um"
flow8,86bb085,"synthesis to placement of the routing fixes (complex gates out, frontier row 36 um clear of the bank, gate-copy cut)",-104.0,-31793.7,,,,32021,"133,000 cells after synthesis (flow5 129,717); placement repair ends at -104.0 ps with 3,142 endpoints failing (flow5 -57.1 ps, 246)"
first-2,86bb085,first global route on flow8's placed database (make route-first),,,,516,,,"none over frontier 0; about 400 over the bank's columns 3 and 4 (x 70 to 110 um, y 80 to 130 um); 1,650,391 um"
first-3,4b4c9a1,first global route on flow8b's placed database (frontier 0 facing west; branch fpwest),,,,503,,,"as first-2 with frontier 0 in R0; 1,675,215 um; not kept"
ck-12,86bb085,own clock-branch check on flow8's tree (make check-clock-branches),,,,,,,"flow8 8_cts.odb before repair, fitted clock RC: 32 misses; neighbor store 92.9 ps at SS (ck-6 on flow5's tree 104.1), rank 90.3, gradient 74.4, port 109.5; 23 macro leads outside 0 to 150 ps"
ci-12,d2d08a2,CI on a clean clone,,,,,,,"6 passed, 0 failed with an empty HOME, beside flow8's repair stage; flow step 1,414 s"
ir-5,c8b1e8a,grid drop on flow8's placed database (make grid-drop),,,,,,,"89.5 mW default activity, 0.63 V: VDD 36.5 mV (5.80%), VSS 34.3 mV (5.44%); worst path 10.4 mV rails, 3.2 mV M2-M5 stack, 8.4 mV M5, 4.6 mV M5-M8 stack, 9.9 mV M8/M9"
ir-5a,c8b1e8a,grid drop with M8 at 5.4 um pitch (make grid-rebuild grid-drop),,,,,,,"VDD 31.8 mV (5.04%), VSS 27.0 mV (4.29%) at 96.9 mW; not kept"
ir-5c,c8b1e8a,grid drop with M5 and M8 at 5.4 um pitch (make grid-rebuild grid-drop),,,,,,,"VDD 21.9 mV (3.48%), VSS 18.1 mV (2.87%) at 96.9 mW; doubles the M2-M5 stacks; not kept"
route-init-2,9527f65,initial iteration of the detailed route on flow8's global route before its repair (make route-initial ROUTE_IN_ODB=10_global_route_unrepaired.odb),,,,,45605,,"38 min on 12 threads, peak 47.4 GB (route-init-1 on flow5: 75,076 in 55 min); running count 10,095 at 30% and 19,534 at 60% (route-init-1: 21,062 and 37,950); the database and marker report were lost with the build machine before they were read by layer or place"
ci-13,e355bc6,CI on a clean clone,,,,,,,"6 passed, 0 failed with an empty HOME, beside flow8's rebuild on a new build machine; flow step 526 s"
flow8r,e355bc6,"flow8 rebuilt from an empty build folder on the new build machine, to the repaired global route",-8.3,-10.7,-3.1,0,,33078,"83 min; synthesis 133,000 cells as flow8; placement -118.1 ps, tree and repair -190.4 ps (hold FF -4.2, shift -30.7/-40.9), global route 1,687,905 um, -80.3 ps before repair (211 of 411 failing endpoints in u_gradient.histogram's ripple increment); F3 bar met"
ir-6,e355bc6,grid drop on flow8r's placed database (make grid-drop),,,,,,,"90.5 mW default activity, 0.63 V: VDD 39.1 mV (6.21%), VSS 42.7 mV (6.77%)"
ir-6r,e355bc6,grid drop as ir-6 with the extraction rules' resistance on M1 to M7 (GRID_RULES_RC=1),,,,,,,"VDD 34.9 mV (5.54%), VSS 34.9 mV (5.54%) at 90.5 mW"
picture-6,90e0acd,layout picture of flow8r's repaired global route (make picture),,,,,,,"doc/layout_global_route_flow8r.png"
ci-14,90e0acd,CI on a clean clone,,,,,,,"6 passed, 0 failed with an empty HOME, beside route-5 and flow9; flow step 538 s"
route-5,e355bc6,detailed route of flow8r (make detail-route; 12 threads; stopped in iteration 22),,,,,57,,"66,607 after the initial iteration, 15,131, 12,132, 2,119 and down to 579 after 10 and 57 after 21 iterations (3 h 52 min, peak 47.8 GB); 569 of 579 at iteration 10 in one spot at the bank's south-east corner; runs/route5_markers_iter10.png"
flow9,90e0acd,"flow8r's synthesis with the soft blockage at the bank's south-east corner, to global route",-33.5,,,0,,,"corner box 107 cells against 1,170; placement -149.6 ps, tree and repair -149.9 ps, global route 1,726,267 um and -111.5 ps before repair, -33.5 ps after hold repair and legalization; the second setup pass stopped on GRT-0228, so no repaired database"
eco-synth-2,5371808,synthesis of the patched RTL with flow8's settings (make eco-synth),,,,,,,"135,631 cells, 16,174 flops, 11 clock gates, 99.8% of flops behind gates; frozen netlist (flow8r) 133,000 cells, 16,163 flops"
eco-trial-3,5371808,ECO netlist edits and placement on flow8r's repaired global route (make eco-layout ECO_PLACE_ONLY=1),,,,,,,"172 registers rewired, 11 added, 3,225 gates copied (5 spares, 3,220 new), 768 cells removed, 4,362 nets to reroute, no start cell moved, max displacement 8.7 um"
route-6,e355bc6,detailed route of flow8r to iteration 18 (make detail-route ROUTE_END_ITERATION=18; 12 threads),,,,,59,,"every count as route-5 (66,607 after the initial iteration, 59 after 18); 4 h 8 min, peak 47.8 GB, up to 14 GB in swap; database written; 49 markers in the spot at the bank's south-east corner, 10 M4 spacing markers at the seams of stacked line-store macros (rd_out[0] pin 0.048 um from the lower macro's obstruction); 1,411,318 um; no antenna violation"
eco-trial-4,45507b4,ECO netlist edits and placement on route-6's routed database (make eco-layout ECO_PLACE_ONLY=1),,,,,,,"same edits as eco-trial-3; 1,126 of the 4,362 nets to reroute had wires; no start cell moved"
eco-layout-1,45507b4,whole layout ECO on route-6's routed database (make eco-finish; 4 threads),,,,,,,"stopped after 30 min in its incremental global route, to leave memory to the frozen routed repair; no ECO database"
rr-1,45507b4,routed repair on route-6's database (make gds),-23.9,-242.9,-1.9,,59,,"before repair, extracted: setup SS -23.9 ps, hold FF -1.9 ps, shift hold -14.6 ps SS / -12.4 ps FF, 13 slew violators; setup repair chased shift paths (scan_en released), 474 resizes, 392 clones; 86 hold buffers; detailed route stopped on DRT-1231 (template-bank flop SE pin without access point)"
rr-2,7c59faa,routed repair again with scan_en held for setup and a DRT-1231 retry (make gds),,,,,,,"setup repair 26 endpoints to +0.2 ps with 67 resizes; 86 hold buffers; router stopped on the same pin, the cell's 5 nets' wires removed, routed again past the stop; stopped at 70% of its first iteration (1,885 markers counted) at the end of the working period; no database"
ci-15,129d4c7,CI on a clean clone,,,,,,,"6 passed, 0 failed with an empty HOME, beside rr-2; flow step 722 s"
picture-7,129d4c7,layout picture of route-6's routed database (make picture),,,,,,,"doc/layout_routed_flow8r.png"
rr-3,ce84bfc,routed repair on route-6's database (make gds FLOW_BUILD=build/flow8),0.2,,,,6106,,"repair as rr-2 (26 endpoints to +0.2 ps, 86 hold buffers, 371 nets rerouted); three detailed routes in one session: DRT-1231 after 3 min, again after 31 min on a second template-bank flop; the third began at the second's 2,737 markers and ended iteration 0 at 6,106, iteration 1 at 4,331; stopped; no database"
flow10,979bebf,"global route and its repair (make global-route FLOW_BUILD=build/flow10; one row between stacked macros; 4 sites of padding on 2,520 clock cells)",-94.4,,,,,,"same netlist as flow8r (133,000 cells); tree and repair -78.7 ps (flow8r -190.4); global route -84.9 ps before repair, no overflow, 1,686,507 um; the second setup pass at global route took -25.4 ps to -94.4 ps and stopped on GRT-0116"
flow10-grt2,c21ae61,repair at global route again without the second setup pass,-25.4,,-0.8,0,,33076,"second pass left out, since -25.4 ps meets the -50 ps bar; no overflow"
route-7,c21ae61,detailed route of flow10-grt2 (12 threads),,,,,67099,,"initial iteration 67,099 markers in 35 min (route-5: 66,607); stopped at 10% of iteration 1 for rr-4's memory; no database"
rr-4,f101702,routed repair in sessions of its own on route-6's database (CLOCK_PADDING=1),0.164,,,,1729,,"49 threshold swaps only for setup; 86 hold buffers; 92 changed cells, 773 nets rerouted (682 with wires); route attempt 1 and 2 stopped on DRT-1231 (the two flops of rr-3), attempt 2 counted 4,376 at 90% of iteration 0; attempt 3 went past both: 5,648 after iteration 0, 1,729 after iteration 1 (423 M1 and 898 M2 spacing markers that hardly moved), then DRT-1231 on a third flop in iteration 2; attempt 4 restarted from the input and was stopped; no database"
flow10-grt3,b3b2aba,repair at global route in both modes (shift hold with scan enable released; 10 ps hold margin),-25.3,,5.9,0,,33104,"420 functional and 2 shift hold buffers; shift hold -11.4 ps to +10.0 ps at FF; no overflow; the present flow's start for the detailed route"
ci-16,9ccccf7,CI on a clean clone,,,,,,,"6 passed, 0 failed with an empty HOME, beside rr-4; flow step 902 s"
picture-8,b1081ca,layout picture of flow10-grt3's repaired global route (make picture),,,,,,,"doc/layout_global_route_flow10.png"
ci-18,b432bc9,CI on a clean clone,,,,,,,"6 passed, 0 failed with an empty HOME, beside rr-4; flow step 1,050 s"
spot-1,ce84bfc,reading of route-6's last markers against its cells (ad-hoc OpenROAD queries on 11_detail_route.odb and its marker report; scripts not committed),,,,,59,,"49 markers outside the seams lie at x 89.8 to 111.8 um, y 24.8 to 33.5 um, 45 of them at x 105 to 112 um; 15 within 1.0 um, 26 within 1.5 um and 34 within 2.0 um of clkbuf_4_0_0 and clkbuf_4_1_0 of neighbor_store_clk_16 (BUFx12); 5 name tree nets; the box x 104 to 114 um, y 24 to 36 um holds 89 OA22x2, 35 SDFHx1 and 5 clock-tree BUFx12; decided the clock-cell padding of 979bebf"
rr-4a,f101702,first try of rr-4's repair with CLOCK_PADDING=4 on route-6's database,,,,,,,"same repair as rr-4 (49 threshold swaps to +0.164 ps, 86 hold buffers); check_placement failed (DPL-0011 padding check on 2,138 cells, DPL-0033), since route-6 was placed with 1 site on clock cells; rerun as rr-4 with CLOCK_PADDING=1"
rip-1,b432bc9,check of the rip-up helpers on flow8's placed database (ad-hoc script; not committed),,,,,,,"105 sample cells: 246 row neighbours within 1 um and 784 nets, the same before and after the helper refactor; 3 changed nets: 36 cells, 77 nets"
ci-17,5f8b618,CI on a clean clone,,,,,,,"stopped in its unit benches to run CI on the newer b432bc9 instead (ci-18); no result"
ck-13,fb71a8e,own clock-branch check on flow10's repaired global route (make check-clock-branches ODB=build/flow10/results/10_global_route.odb),,,,,,,"placement parasitics (no SPEF), derates off: 14 misses; neighbor store 104.2 ps at SS (445.1 to 549.3 ps over 8,709 pins), gradient 95.6, sequencer 81.3, satd 72.5, rank 69.0, predictor 64.3 against 60; spread of branch means 110.5 ps at SS and 79.5 at FF; macro leads 26.3 to 53.0 ps, inside 0 to 150; not yet run on routed wires"
route-8,9e54114,detailed route of flow10-grt3 to iteration 18 (make detail-route FLOW_BUILD=build/flow10 THREADS=8; 12 route threads),,,,,20,,"67,145 after the initial iteration (31 min), then 15,636, 12,383, 1,994, 1,248, 909, 829, 739, 722, 636, 283, 190, 114, 55, 55, 55, 38, 38, 20 after 18 repair iterations (route-6: 579 after 10, 59 after 18); 3 h 22 min, peak 47.8 GB with up to 15 GB in swap; database written; no seam marker; 1,412,481 um, 1,948,624 vias; no antenna violation"
spot-2,9e54114,"reading of route-8's marker reports (iterations 5, 10 and final; ad-hoc Python on the reports)",,,,,20,,"iteration 5: 909 markers, 529 in x 100 to 110 um, y 30 to 40 um and all but one in x 80 to 120 um, y 10 to 40 um; iteration 10: 283, all in x 85 to 120 um, y 10 to 40 um; final 20 markers all in x 100.3 to 101.2 um, y 28.0 to 30.5 um: 6 M2 and 5 M4 shorts, 8 metal spacing markers and 1 cut spacing marker, 11 of the 20 against the VDD and VSS stacks of the core M5 strap pair at x 100.5 and 100.7 um, 3 against clknet_0_neighbor_store_clk_14; the bank's south-east corner as in route-5 and route-6"
picture-9,9e54114,layout picture of route-8's routed database (make picture),,,,,,,"doc/layout_routed_flow10.png"
ck-14,9e54114,own clock-branch check on route-8's routed wires (make check-clock-branches on a copy of 11_detail_route.odb with nets named like instances renamed as in the routed repair; SPEF by extract_parasitics in an ad-hoc session),,,,,,,"extracted parasitics, derates off: 1 miss; neighbor store 65.4 ps at SS (366.8 to 432.1 ps over 8,709 pins; latest pins template-bank left_lane[1] flops) against 60, 52.1 at FF; every other branch within 41 ps; spread of branch means 56.4 ps at SS, 30.0 at FF; macro leads 22.7 to 66.5 ps, inside 0 to 150; before the routed repair"
rr-5a,9e54114,routed repair of route-8 (make gds FLOW_BUILD=build/flow10 THREADS=8: flow/route_repair.tcl then route attempts),-10.9,,5.1,,2067,,"before repair, extracted: setup -24.2 ps at SS (TNS -746.9 ps), hold -1.6 ps at FF, 91 slew violators (worst 400.6 ps against 320), no capacitance violator; repair_design 4 buffers on 7 nets; 102 threshold swaps took setup to -10.9 ps (6 endpoints left); 37 hold buffers to +5.05 ps; 890 nets rerouted (849 with wires); attempt 1 stopped on DRT-1231 (u_write.stage_line_data[442] SE) in iteration 0; attempt 2: 6,482 after iteration 0 (23 min), 2,067 after iteration 1 (27 min), of which 1,380 M1 and M2 spacing markers on nets with the tree's non-default rule (370 clock nets, 368 of which kept their wires); stopped in iteration 2; no routed database"
rr-5b,720b05a,route attempts of the routed repair alone on rr-5a's repaired database with the tree's non-default rule held back on 368 routed nets (make route-repair-route FLOW_BUILD=build/flow10 THREADS=8 on 83703dc; 12 threads),,,,,73,,"5,152 after the initial iteration (14 min; rr-5a 6,482 in 23 min), M1 and M2 spacing 2 and 137 (rr-5a 429 and 1,101); then 651, 360, 147, 128, 119, 104, 73 after iterations 1 to 7, the last all in x 99.8 to 107.5 um, y 26.3 to 33.9 um; stopped 16 min into iteration 8 (guide tiles) at the end of the working period; no routed database; report stage not run"
ci-19,720b05a,CI on a clean clone,,,,,,,"6 passed, 0 failed with an empty HOME, beside rr-5b; flow step 598 s"
ndr-1,83703dc,"reading of rr-5a's repaired database and its marker report after iteration 1 (ad-hoc OpenROAD queries on 12_route_repair_unrouted.odb and ad-hoc Python; not committed)",,,,,2067,,"1,226 nets without wires, 53 of them clock nets; 370 nets carry the tree's non-default rule, 368 of them with wires; of the 2,067 markers 1,380 are M1 and M2 spacing markers on those nets (953 M2, 427 M1), and 1,377 of the 1,401 M1 and M2 spacing markers involve a clock net; decided the held-back rule of 83703dc"
lock-2,f1298ac,"signoff run signoff/timd.toml --only lock (after the pending rows changed)",,,,,,,"PASS lock, 2 of 2 items; SIGNOFF PARTIAL as expected for --only"
rr-6,"f1927f8 + route_repair.tcl with -sequence vt_swap,sizeup (uncommitted trial, then cfd111a's first half)",routed repair of route-8 (make gds FLOW_BUILD=build/flow10 THREADS=8),-9.9,,5.1,,,,"same extraction and report as rr-5a (setup -24.2 ps at SS); 76 resized (17 up, 59 VT) took setup to -9.891 ps with 5 endpoints left (RSZ-0062), worst u_neighbor_store.u_template.bank[1].left_row[20].left_lane[1].value[6] D; 37 hold buffers as rr-5a; 1,262 nets rerouted (1,221 with wires); route attempt 1 stopped on DRT-1231 at u_write.stage_line_data[442] SE as in rr-5a; stopped 2 min into attempt 2 once the relief of cfd111a was written; no routed database"
spot-3,f1927f8,reading of route-8's database round its 20 last markers (ad-hoc OpenROAD session on 11_detail_route.odb; not committed),,,,,20,,"3.5 x 4.5 um round the markers (x 99.0 to 102.5, y 27.0 to 31.5): 77 cells, 50.2% cell area, 17.2 signal pins/um2; 15 x 12 um round it (x 95 to 110, y 24 to 36): 664 cells, 45.7%, 12.5 pins/um2; in the small box 17 OA22x2, 3 BUFx12 tree buffers (clkbuf_3_5_0, clkbuf_4_10 and clkbuf_4_11 of neighbor_store_clk_14), 6 SDFHx1; VDD M5 strap at x 100.692 to 100.812; decided the relief of cfd111a"
relief-1,f1927f8,"trial of the relief on route-8's database (ad-hoc session: route_drc.rpt's 20 boxes grown 0.5 um and merged, hard placement blockage, other cells locked, detailed_placement with the flow's padding; not committed)",,,,,20,,"one box x 99.791 to 101.827, y 26.838 to 31.004 um; 41 cells in it, all moved out (DPL: 41 diamond moves, no failure, max displacement 2.7 um, HPWL change 0%); no cell left in the box"
path-1,f1927f8,"worst setup path on route-8's extracted wires (ad-hoc session: routed.odb and routed.spef of ck-14, route_modes.tcl, report_checks full_clock_expanded; not committed)",-24.2,,,,,,"u_neighbor_store.u_read.place_bank QN to bank[1].left_row[20].left_lane[1].value[6] D: launch clock 407.3 ps, capture 371.5 ps, data 946.9 ps through about 30 cells: four buffers in series on the register's output (place40957, rebuffer45119, rebuffer45078, place40950; 83 ps), a MAJx2 chain, and 90.2 ps on place26206 behind a 25.9 fF net of place26208; the next 11 endpoints: 9 more from place_bank to left_lane[1] flops, 2 from cu_data ports; decided the wider move sequence of cfd111a"
seq-1,f1927f8,which repair_timing -sequence names this OpenROAD accepts (ad-hoc sessions on flow10's floorplan database; not committed),,,,,,,"accepted (stops later on STA-2141 without libraries): vt_swap, sizeup, sizedown, buffer, swap, clone, split, unbuffer; swap_pins, pin_swap and bogus abort the program (Invalid move type)"
eco-trial-5,f1927f8 + eco.mk report copy,ECO edits placed on route-8's database (make eco-layout ECO_PLACE_ONLY=1 ECO_FLOW=build/eco_flow10 ECO_START=flow10's 11_detail_route.odb ECO_FROZEN_NETLIST=flow10's synthesis; 4 threads),,,,,,,"patched synthesis 135,631 cells (frozen 133,000); 15 frozen and 26 patched registers named in one netlist only, 15 paired by function; 172 registers rewired, 11 added, 3,225 gates copied (6 spares used, 3,219 new), 768 cells removed; DPL 3,230 cells, max displacement 12.8 um, HPWL +1%; 4,365 nets to reroute, 1,129 with wires; 12 min; not routed"
eco-fn-2,f1927f8,"make eco-model, eco-bench, eco-bench-frozen (ECO_JOBS=4) on the present RTL",,,,,,,"eco-model pass (22 model tests, store model 6 of 6, committed padding cases equal the patched generator's); eco-bench: every design run and the 4 padding runs PASS on the patched RTL, store unit bench PASS; eco-bench-frozen: the 4 padding runs fail on the frozen RTL on exactly the results that the rule changes (eco_edge 10, 12, 21, 29; eco_review 13)"
rr-7,cfd111a,"routed repair of route-8 with the relief and the wider setup repair (make gds FLOW_BUILD=build/flow10 THREADS=8; route 12 threads), then finish and GDS",-242.6,-46514.2,1.9,,0,,"before the route: 54 resized (10 up, 44 VT) and 3 pin swaps took setup to -1.639 ps with 1 endpoint left; rebuffering failed on every net tried (RSZ-0075), no buffer removed; 37 hold buffers; relief box x 99.791 to 101.827, y 26.838 to 31.004 um, 41 cells moved out; legalization of 100 cells, max displacement 18.7 um; 2,803 nets rerouted (2,762 with wires); attempt 1 DRT-1231 at u_write.stage_line_data[442] SE; attempt 2: 18,142 after iteration 0 (19 min), then 2,052, 1,222, 154, 67, 36, 25, 23, 23, 0 after iteration 9 (55 min in all, peak 47.7 GB); antenna report empty; after the route (flow report, extracted): setup -242.6 ps at SS (TNS -46,514.2 ps), +74.6 ps at FF, hold +13.5 ps at SS and +1.9 ps at FF, 73 slew violators (worst 769.3 ps at u_gate_gradient.u_icg/SE), 1 capacitance violator (_183436_/Y 26.47 fF); 94 nets gained more than 5 fF against route-8's SPEF (net36346 27.2 to 59.2 fF)"
rr-8,b0132b1,second pass of the routed repair on rr-7's routed database (make route-eco FLOW_BUILD=build/flow10 THREADS=8),-162.9,,5.1,,,,"report before repair equal to rr-7's after; repair_design found 15 slew and 1 capacitance violations and inserted 1 buffer; 907 resized (308 up, 599 VT) and 117 pin swaps took setup to -162.881 ps with 210 endpoints left; no buffer inserted; 2 hold buffers; no relief box (0 markers); 4,509 nets to reroute (4,506 with wires); both repairs warn EST-0027 (no estimated parasitics, wire load models) for the nets they change; stopped before its route, to leave the memory to signoff-3; no routed database"
m6-1,b0132b1,reading of the block vias of rr-7's database and of sign-off's M6.W.2 markers (ad-hoc OpenROAD session; not committed),,,,,,,"215 M6.W.2 markers, each 54 nm wide and 756 nm tall, in VSS/VDD pairs 0.19 um apart on the core M5 strap pairs; the core M5-to-M8 stacks have 10 cut rows: VIA56_10_1_78_78 M6 46 x 756 nm, via6_7_*_10_1_78_78 M6 54 x 734 nm, against 640 nm; 8 rows give 600 and 578 nm; setViaParams with 8 rows tried on a copy of the database"
signoff-3,b0132b1,"full sign-off run on rr-7's final database (signoff run signoff/timd.toml -j 15, build/flow linked to flow10)",-242.6,-46510,1.9,,0,,"SIGNOFF FAIL, 21 passed; failed routing and lvs only on their pending rows (both checks pass); open ir (4.37% VDD, 2.83% VSS), drc (M6.W.2 215 on 131 windows), slack (-242.6 ps SS on 367 endpoints, -43.6 ps TT), clocks (clock slew 72.2 ps at TT at 8 pins), electrical (62 slew pins at SS, worst 769.3 ps; 1 capacitance pin 26.47 fF), record; rtl 7 of 7 on the final netlist; 50 min"
signoff-cap,"043045a's first, uncommitted finish cut (vias only)","signoff run --only drc,lvs --out build/signoff/timd_cap on a copy of signoff/timd.toml with [files] at build/flow10/final_cap (rr-7 finished again)",,,,,,,"PASS lvs 7 of 7; FAIL drc: M6.W.2 still 215 times at the same places: the grid's own M6 pads (special wire shapes, 54 x 756 nm in the GDS) were not cut (m6-2: klayout reading of the GDS at the first marker)"
signoff-cap2,043045a,"signoff run --only drc --out build/signoff/timd_cap2 on the same copy of the configuration, after the finish stage of 043045a (8 cut rows; 779 supply M6 pads cut to 600 nm)",,,,,,,"PASS drc 3 of 3 on the 131 of 651 windows that the deck draws; 38,514 markers in 16 rules that stock blocks break too, not judged"
eco-layout-2,043045a,"ECO layout on route-8's database (make eco-layout ECO_FLOW=build/eco_flow10 ECO_START=flow10's 11_detail_route.odb; 4 threads, route 12)",,,,,11459,,"edits as eco-trial-5; eco.tcl 45 min with its incremental global route; route attempt 1 at 30% of its initial iteration with 11,459 markers when stopped, to free the memory for CI and the own checks at the end of the working period; no routed database"
m6-2,"043045a's first, uncommitted finish cut",KLayout reading of the GDS of signoff-cap round its first M6.W.2 marker (ad-hoc Python; not committed),,,,,,,"M6 shapes there: the top cell's own rectangle 100.533 to 100.587 x 13.182 to 13.938 um (54 x 756 nm, a special wire shape of the grid), the cut VIA56 pad 46 x 600 nm and the M6-M7 via pad 54 x 578 nm; decided the pad cut of 043045a"
own-3,25653f2,make own-checks on rr-7's final database with the finish of 043045a (build/flow linked to flow10),,,,,,,"scan_shift FAIL, 10,584 wrong or unknown bits: doc/scan_chains.rst was route-2's table (14,678 flops, 1,813 to 1,814 a chain) against 16,163 flops here, so the expected lengths were wrong; xprop PASS; utilization FAIL 57.03% of the core (33,108.6 um2) against the own target of 53.0 to 55.0%; vt_mix PASS (SLVT 4.50% of 158,794 cells); gated_flops PASS (99.78%); clock_branches FAIL, 1 miss (ck-15); idle-power still building its Verilator bench at the end of the working period"
ck-15,25653f2,own clock-branch check on the same final database (part of own-3),,,,,,,"neighbor store 64.8 ps at SS (367.5 to 432.3 ps over 8,709 registers) against 60, 52.1 ps at FF; every other branch within 41.5 ps (gradient); spread of branch means 56.7 ps at SS, 30.3 at FF; macro leads 21.9 to 66.1 ps, inside 0 to 150"
scan-4,25653f2 + table,"make scan-table (generator flow/checks/scan_table.tcl) on the final database, then make scan-shift",,,,,,,"table: 16,163 flops on 9 chains (1,993 or 1,994 a chain, 215 on hclk); scan_shift PASS, 9 chains shift their length with the stated polarity, 0 wrong bits over 4,020 shifts (232 s)"
ci-20,25653f2,CI on a clean clone,,,,,,,"6 passed, 0 failed with an empty HOME, beside own-3 and signoff-4; flow step 885 s, signoff-bench 378 s, unit benches 191 s"
signoff-4,25653f2,"full sign-off run on the final database (rr-7's routed database with the finish of 043045a; signoff run signoff/timd.toml -j 10, build/flow linked to flow10)",-242.6,-46510,1.9,,0,,"SIGNOFF OPEN, 24 passed; open ir (4.3701% VDD, 2.829% VSS), slack (-242.64 ps SS on 367 endpoints, -43.6 ps TT), clocks (clock slew 72.2 ps at TT at 8 pins), electrical (62 slew pins at SS, 1 capacitance pin), record; drc 3 of 3 on the 131 windows drawn, lvs 7 of 7, routing 6 of 6, rtl 7 of 7; 52 min beside CI and the own checks"
ci-21,726416f,CI on a clean clone,,,,,,,"6 passed, 0 failed with an empty HOME; flow step 834 s, signoff-bench 278 s"
rr-5c,f1927f8,make gds FLOW_BUILD=build/flow10 THREADS=8 at the start of the period (a repeat of rr-5a after route_retry.tcl changed),-10.9,,5.1,,,,"repair repeated rr-5a to the digit (report before repair -24.2 ps, 102 threshold swaps to -10.9 ps, 37 hold buffers, 158,743 cells locked, 890 nets rerouted with 849 wired, 368 rules held back); attempt 1 DRT-1231 at u_write.stage_line_data[442] SE as in rr-5a; stopped 2 min into attempt 2 to try upsizes (rr-6); no routed database"
eco-synth-3,f1927f8,"make eco-synth ECO_FLOW=build/eco_flow10 (patched copy of the present RTL, the frozen flow's synthesis)",,,,,,,"135,631 cells (frozen flow10: 133,000), 16,174 flops; 3 min"
path-2,b0132b1,"worst setup path on rr-7's final database (ad-hoc session: final timd.odb and timd.spef, route_modes.tcl, report_checks full_clock_expanded; not committed)",-242.6,,,,,,"u_sequencer.gradient_start QN to u_gradient.window[28] D: 343.8 ps on place36342 behind place36346's net (64.6 fF, BUFx10, fanout 10) and 232.2 ps on place27775 behind place27776's net (38.1 fF); launch clock 406.8 ps, capture 365.1 ps"
cap-1,b0132b1,net-by-net capacitance of route-8's SPEF (ck-14's) against rr-7's final SPEF (ad-hoc Python capdiff.py; not committed),,,,,,,"159,916 nets in both; 94 gained more than 5 fF, 161 more than 2 fF, 9 lost more than 5 fF; largest net44902 29.4 to 62.3 fF, net41490 25.9 to 58.2, net36346 27.2 to 59.2, net27776 24.1 to 36.9; pin boxes of net36346 x 30.1 to 115.8, y 18.9 to 44.3 um and net27776 x 72.0 to 117.0, y 29.7 to 73.2 um (nets.tcl, the same in both databases)"
picture-10,b0132b1,make picture PICTURE_ODB=build/flow10/final/timd.odb PICTURE_PNG=doc/layout_final_flow10.png on rr-7's final database (before the finish of 043045a cut the grid's vias),,,,,0,,doc/layout_final_flow10.png; the via cut of 043045a changes only supply vias and pads too small to show at this scale
flow11,c688c00,"synthesis to global route and its repair on the new build machine (make global-route FLOW_BUILD=build/flow11 THREADS=8; the committed flow unchanged)",-65.4,,,0,,,"133,000 cells (synthesis 3.5 min); global placement -308.1 ps, placement -88.5 ps, tree and repair -113.8 ps, global route -99.0 ps before repair and 1,680,479 um (flow10: -84.9 ps, 1,686,507 um, so the build does not repeat flow10 on this machine), -45.1 ps after setup repair, -65.4 ps after hold repair and legalization; stopped in the second setup pass"
flow12,c688c00 + partial blockage of 60% at the bank corner in global_place.tcl,"as flow11 with the corner capped at 60% of its sites in global placement",-71.9,,,0,,,"corner box (x 84.8-119.8, y 9.9-39.9 um) 2,060 cells and 247.9 um2 after global placement (flow11 3,211, 424.2 um2); placement -119.6 ps, tree and repair -160.5 ps, global route -117.7 ps before repair (1,689,035 um), -71.9 ps after hold repair and legalization; stopped in the second setup pass"
flow13,a677787 (built in a working tree with the same global_place.tcl),"as flow11 with the corner capped at 40% of its sites in global placement, to the repaired global route",-26.1,-0.11,,0,,,"corner box 1,508 cells and 190.7 um2 after the tree's repair (flow11 3,382, 455.7 um2); placement -83.9 ps, tree and repair -62.8 ps, global route -54.3 ps before repair and 1,708,666 um, no overflow, -0.1 ps (TNS -0.11 ns) after setup repair, -26.1 ps after hold repair and legalization; meets the -50 ps bar; routed as route-9"
corner-1,a677787,"cells and signal pins by cell centre in the corner box, on the placed databases of flow11, flow12 and flow13 (ad-hoc corner.tcl; not committed)",,,,,,,"see flow11 to flow13; route-8's last-marker box (3.5 x 4.5 um) 66 cells, 9.2 um2 in flow11 and 25 cells, 2.9 um2 in flow13; densest 4 x 5 um window near the corner 16.5 to 18.6 pins/um2 in all three (at the box edge in flow12 and flow13)"
ck-16,a677787,"clock-pin slews on flow11's tree (8_cts.odb; ad-hoc clkslew.tcl with TT, then SS Liberty, placement parasitics, clock wires on M5; not committed)",,,,,,,"18 of 16,344 clock pins over 60 ps at TT: 180.5 ps at the status synchronizers of clknet_1_0_0_clk_regs (45 to 95 um from their leaf buffer), 138.9 ps u_rec_port.in_ready (102 um from the root's wire repeater), 86.4 ps gradient leaf (40 x 57 um), 67.6 ps u_cu_port.in_ready and 61.4 ps u_reset_sync (43 to 47 um from a root repeater); SS within a tenth of TT"
leaf-1,a677787 + flow/clock_leaves.tcl,"trial of buffer_clock_leaves on flow11's tree (limit 50 ps at SS, reach 15 um, BUFx4; ad-hoc leaf_test.tcl, then clkslew.tcl at TT)",,,,,,,"11 buffers; worst clock pin 45.2 ps at TT after legalization (180.5 before)"
ci-22,a68f0dd,".ci/run on a clean clone with an empty HOME (env -i, HOME=/tmp/ci_home), beside route-9",,,,,,,"6 passed, 0 failed in 20 min; flow-ci 1,182 s (global placement with the corner cap, not timing-driven), signoff-bench 604 s, unit-benches 255 s"
