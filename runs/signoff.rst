First full sign-off run
=======================

``signoff run signoff/timd.toml -j 7`` ran in full on the route-1 database, GDS and netlists,
from a checkout of commit ``98ebe6e``, whose RTL is the one that the database was built from,
with the configuration and pending list of commit ``c6b74d4``. The synthesized netlist was made
again from that checkout (127,756 cells, as in route-1), because the build folder's copy had
been overwritten. The run took 2 h 31 min, sharing the machine with the route-2 flow. Every
check reported, in both modes and at the SS, TT and FF corners::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 79 s
    PASS  structure    7 of 7 items passed, 104 s
    PASS  design       14 of 14 items passed, 104 s
    PASS  bench        15 of 15 items passed, 121 s
    PASS  coverage     3 of 3 items passed, 221 s
    PASS  grid         7 of 7 items passed, 325 s
    PASS  equiv        6 of 6 items passed, 1079 s
    PASS  crossings    7 of 7 items passed, 1160 s
    PASS  gatesim      22 of 22 items passed, 1243 s
    OPEN  lvs          5 of 7 items passed, 1382 s
    PASS  placement    4 of 4 items passed, 2059 s
    PASS  mutants      2 of 2 items passed, 2602 s
    OPEN  drc          2 of 23 items passed, 3286 s
    OPEN  electrical   1 of 13 items passed, 3391 s
    PASS  parasitics   3 of 3 items passed, 3398 s
    PASS  macros       15 of 15 items passed, 3401 s
    OPEN  slack        27 of 36 items passed, 3407 s
    PASS  corners      11 of 11 items passed, 3408 s
    OPEN  rtl          4 of 6 items passed, 4095 s
    PASS  exceptions   3 of 3 items passed, 5610 s
    PASS  constrained  19 of 19 items passed, 5611 s
    OPEN  clocks       15 of 16 items passed, 5611 s
    PASS  sdc          23 of 23 items passed, 5611 s
    PASS  power        4 of 4 items passed, 6464 s
    FAIL  ir           0 of 2 items passed, 7272 s
    OPEN  routing      4 of 52 items passed, 9079 s
    OPEN  goals        4 of 6 items passed, 0 s
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF FAIL timd (not signed off): 19 passed; failed: ir; open: rtl, routing, drc, lvs,
      slack, clocks, electrical, goals, record; not applicable: frozen, antenna, rebuilt,
      levels, faults

The verdict is FAIL because static IR drop had no pending row. Every other miss was already
listed. The misses, by check:

============ ==================================================================================
Check        Worst figures
============ ==================================================================================
slack        func setup -556.1 ps at SS (``rec_valid`` to ``u_gate_neighbor_store.u_icg_42/ENA``,
             3,416 of 31,122 endpoints, 207.6 ns in all), -270.4 ps at TT, -113.8 ps at FF;
             func hold -11.2 ps at SS, -4.3 ps at TT, -3.9 ps at FF (scan paths into SI);
             shift hold -17.1 ps at SS, -12.6 ps at TT, -12.0 ps at FF (``rst_n`` to
             ``u_reset_sync.stage1``, which the flow's hold repair does not see, because the
             func constraints exclude ``rst_n`` from hold)
clocks       port skew 62.6 ps against 50 ps at SS, 22 of 677 port registers over
electrical   slew 579 ps against 320 ps at 484 pins (SS), capacitance 33.2 fF against 23.0 fF
             at 2 pins
ir           VDD 16.1% (113 mV) and VSS 13.9% (97 mV) against 2%, both at the frontier macro
             ``u_neighbor_store.frontier[1]`` on the south edge, fed from the 12 M9 pin shapes
             of each rail
drc          23 rules checked on 131 of 651 windows, 21 fail (M3 corner spacing 4,470, M2
             corner spacing 913, M4 bends 201 and others), and 52 database wires on M2 that
             the GDS lacks, all inside SDFHx1 flops
lvs          2,774 shorts, VDD to VSS among them, and the same 52 wires
routing      48 of 52 rule items fail, M3 corner spacing 15,993 the largest
rtl          1,134 of 14,826 registers and 850 of 1,744 macro inputs not proved equal
goals        die 303.32 x 202.23 um, the pre-freeze outline
record       ``runs/signoff.csv`` has no row yet
============ ==================================================================================

The routing check also noted that no wire has a patch, because extraction drops them. The
finish stage now writes the database and DEF ahead of extraction.

The rtl miss is the same as in the partial run before, so it did not come from the netlist
that was overwritten during that run. Its points file names the registers that the proof
could not pair. Synthesis named 33 registers of ``select_taps`` in ``u_predictor`` after the
result of the function ``filter_taps`` (``u_predictor.filter_taps$func$...$result``), and the
register bits ``u_neighbor_store.u_write.save_column_macro[2]`` and ``save_row_macro[2]``
exist only in the netlist. The 850 macro inputs are the line-store write data, address and
enables, whose logic passes through those save registers. Line 812 of
``rtl/timd_store_write.v`` also reads bits 40 to 59 of the 40-bit accumulator for a narrow
beat, which the RTL leaves undefined and synthesis fills in. Neither cause is confirmed yet.

The figures of the run (``report.json``)::

    synth_cells=1.2774e+05 die_area_um2=61340 core_area_um2=59175 cell_area_um2=19268
    wire_length_um=1.2728e+06 power_mw=126.63 period_ns=1 setup_slack_ns=-0.55612
    hold_slack_ns=-0.017131 timed_endpoints=62425 exceptions=14 excepted_endpoints=404

Second sign-off run (route-2)
=============================

``signoff run signoff/timd.toml -j 11`` was started on the route-2 database, GDS and netlists
from the working tree at commit ``c19a77c``, whose RTL (that of ``b044866``) built them and
whose bench is that of ``80085e1``, with route-1's pending list less its die-size row. It took
1 h 19 min. A first start stopped within a minute,
because the final netlist held nets named like instances (see the routing record). Its lines::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 102 s
    PASS  placement    4 of 4 items passed, 122 s
    PASS  structure    7 of 7 items passed, 124 s
    PASS  bench        15 of 15 items passed, 145 s
    PASS  design       14 of 14 items passed, 145 s
    PASS  grid         7 of 7 items passed, 186 s
    PASS  coverage     3 of 3 items passed, 335 s
    PASS  crossings    7 of 7 items passed, 418 s
    PASS  equiv        6 of 6 items passed, 950 s
    PASS  gatesim      22 of 22 items passed, 1086 s
    PASS  mutants      2 of 2 items passed, 1095 s
    OPEN  lvs          6 of 7 items passed, 1315 s
    PASS  macros       15 of 15 items passed, 1476 s
    OPEN  electrical   1 of 13 items passed, 1526 s
    PASS  parasitics   3 of 3 items passed, 1537 s
    OPEN  slack        28 of 36 items passed, 1542 s
    PASS  corners      11 of 11 items passed, 1542 s
    PASS  power        4 of 4 items passed, 1739 s
    OPEN  ir           0 of 2 items passed, 2256 s
    OPEN  drc          3 of 20 items passed, 2331 s
    PASS  exceptions   3 of 3 items passed, 2673 s
    PASS  constrained  19 of 19 items passed, 2674 s
    OPEN  clocks       14 of 16 items passed, 2674 s
    PASS  sdc          23 of 23 items passed, 2675 s
    OPEN  rtl          4 of 6 items passed, 3368 s
    OPEN  routing      4 of 44 items passed, 4750 s
    PASS  goals        6 of 6 items passed, 0 s
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF OPEN timd (not signed off): 20 passed; open: rtl, routing, ir, drc, lvs, slack,
      clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every failing item stood on the pending list, so the verdict is OPEN. Against route-1:

=========== ==================================== =====================================
Check       route-1                              route-2
=========== ==================================== =====================================
slack       setup -556.1 ps at SS, 207.6 ns      setup -408.9 ps at SS, 165 ns;
            in all; func hold -11.2 ps at SS     func hold -18.5 ps at FF; shift hold
                                                 -1.4 ps at SS
drc         21 of 23 rules fail, M3 corner       17 of 20 rules fail, M3 corner
            spacing 4,470                        spacing 7; no wire missing from the
                                                 GDS
lvs         2,774 shorts, 52 missing wires       2,825 shorts
clocks      port skew 62.6 ps, 22 registers      port skew 55.5 ps, 64 registers
electrical  slew 579 ps at 484 pins              slew 654 ps at 356 pins
ir          16.1% VDD, 13.9% VSS                 16.1% VDD, 13.9% VSS
mutants     26 of 30, 18 of 20                   26 of 30, 19 of 20
routing     48 of 52 items fail, M3 corner       40 of 44 items fail, M2 end-of-line
            spacing 15,993                       keep-out 20,427, M3 corner spacing 32
rtl         1,134 registers, 850 macro inputs    the same
goals       die 303.32 x 202.23 um               pass, die 300.51 x 200.34 um
=========== ==================================== =====================================

The worst setup path now ends on the line-store write data (``u_write.beat_data`` to
``wd_in``), and the next 3,000 endpoints are paths from ``rec_valid`` (400 ps into the cycle)
into the store's write registers and the sequencer's ``beats_pending``. The worst hold miss is
a frontier macro's read enable at FF (-18.5 ps). The database and views written ahead of
extraction carry the router's patch wires, and the M2 and M3 corner-spacing markers fell from
913 and 4,470 to 3 and 7 on the windows checked.

IR drop at the bumps (ir-2)
---------------------------

Both runs above fed each rail over its M9 pin shapes, because the configuration gave no feed
points. It now gives one point for each bump of a 50 um array, VDD and VSS alternating, on the
nearest M9 strap of the bump's rail (``make bumps``). ``signoff run --only ir`` on route-2 then
read::

    OPEN  ir           0 of 2 items passed, 1525 s
        fail drop/VDD: 24.972 % (at most 2), 175 mV at u_neighbor_store.line_row[0].line_word[1].u_line_ram.u_sram (10.52, 100.368)
        fail drop/VSS: 22.826 % (at most 2), 160 mV at u_neighbor_store.line_row[0].line_word[0].u_line_ram.u_sram (10.52, 57.984)
        note: static, with ideal supplies: VDD at the 12 points of power.sources; VSS at the 12 points of power.sources

The worst drop moved to the line-store macros on the west edge, outside the first column of
bumps. Both figures far exceed the 2% limit. The grid over the macros and the
macros' assumed currents are the next things to read.

Third sign-off run (rr-7, revised RTL)
--------------------------------------

Run signoff-3 was ``signoff run signoff/timd.toml -j 15`` on commit ``b0132b1`` (flow of
``cfd111a``), with ``build/flow`` linked to flow10, whose final database is rr-7's: route-8
with the routed repair of ``cfd111a``, no router marker, finish and GDS. It took 50 minutes,
beside the start of rr-8. Its verdict::

    SIGNOFF FAIL timd (not signed off): 21 passed; failed: routing, lvs; open: ir, drc, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Routing and LVS fail only because their checks pass and their pending rows must go::

    FAIL  routing      6 of 7 items passed, 2993 s
            fail pending/*: nothing fails under the pending row timd:routing: remove the row
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    FAIL  lvs          7 of 8 items passed, 756 s
            fail pending/*: nothing fails under the pending row timd:lvs: remove the row
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  rtl          7 of 7 items passed, 2914 s
            note: not a full proof: 1332 of 50608 compare points rest on 20000 random cycles (...)

The rtl check passed on the final netlist (its first run on a routed database; rtl-5 was on
flow5's placed database), with the same two weaknesses as rtl-5: 1,332 compare points rest on
random cycles, and 475 registers behind the 20 removed bits never changed in them. Open:

============ ==================================================================================
Check        Worst figures
============ ==================================================================================
slack        setup -242.6 ps at SS (367 of 34,138 endpoints, -46.51 ns in all), -43.6 ps at TT
             (1 endpoint), from ``u_sequencer.gradient_start`` to ``u_gradient.window[28]``;
             hold met (+1.9 ps); 34 of 36 items pass
electrical   slew over 320 ps at 62 pins at SS, 56 at TT, 67 at FF (worst 769.3 ps at
             ``u_gate_gradient.u_icg/SE``); capacitance over 23.04 fF at one pin (``_183436_/Y``,
             26.05 to 26.47 fF)
clocks       clock slew at TT 72.2 ps against 60 ps at 8 of 16,163 clock pins (worst
             ``u_cu_port.in_ready`` CLK), both modes; 14 of 16 items pass (port skew among them)
ir           4.37% on VDD (30.6 mV at the frontier[2] macro, x 178.66, y 16.08 um) and 2.83% on
             VSS (19.8 mV at frontier[0]), against 2%, with 360 feed points
drc          one rule judged fails: M6.W.2 (M6 at most 640 nm across), 215 times on the 131
             windows checked; 38,930 markers lie in 16 rules that stock blocks break too
record       no passing run, so ``runs/signoff.csv`` has no row
============ ==================================================================================

The slack, slew and capacitance misses come from the nets that rr-7's route sent on detours
(see the flow record, "Relief of the bank corner"). The IR drop on the routed database is lower
than the placed-database figures of ir-6 (6.21% and 6.77%), with the bumps' feed points of the
configuration, and still misses 2%.

The M6.W.2 markers (run m6-1) are 54 nm wide and 756 nm tall, in VDD/VSS pairs on the core M5
strap pairs: the ten-row M5-to-M8 stacks of the core grid (flow/pdn.tcl, ``-max_rows 10``) give
M6 pads of 756 nm (VIA56) and 734 nm (the M6-M7 via), and the grid draws a 756 nm M6 pad of its
own under each stack. Route-2's 114 M6 width markers had the same cause. The finish stage now
cuts the stacks' vias to eight rows and those pads to 600 nm.

The M6 pads cut (signoff-cap, signoff-cap2)
-------------------------------------------

The finish stage was run again on rr-7's routed database into a folder of its own, and
sign-off's DRC ran on the result with a copy of ``signoff/timd.toml`` whose ``[files]`` point at
it (``--out`` of its own). With the vias cut to eight rows only (an uncommitted first version),
DRC still counted 215 M6.W.2 markers at the same places (signoff-cap; LVS passed, 7 of 7). The
GDS showed why (run m6-2, a KLayout reading at the first marker): besides the two vias' pads,
the top cell holds an M6 rectangle of 54 x 756 nm, a shape of the grid's own special wire under
each stack. Commit ``043045a`` cuts those too (779 of them, to 600 nm, about their centres)::

    Via VIA56_10_1_78_78: M6 756 dbu tall, 600 with 8 cut rows
    Via via6_7_120_1409_10_1_78_78: M6 734 dbu tall, 578 with 8 cut rows
    Via via6_7_120_1600_10_1_78_78: M6 734 dbu tall, 578 with 8 cut rows
    Via via6_7_120_864_10_1_78_78: M6 734 dbu tall, 578 with 8 cut rows
    Cut 779 M6 pads of the supply nets to 600 dbu

and DRC on that GDS (signoff-cap2)::

    PASS  drc          3 of 3 items passed, 867 s
            note: the deck ran on 131 of the die's 651 windows; --seed draws others
            note: 38514 markers lie in 16 rules that stock blocks break too, and are not judged

The deck judges a draw of 131 windows, so the other 520 were not checked. The cut takes two of
ten cuts out of each core M5-to-M8 stack, and IR drop was not measured after it. The grid
script itself still asks for ten rows (``flow/pdn.tcl``); setting ``-max_rows 8`` there would
redo every stage from the grid on, so it waits for the next build.

Fourth sign-off run (the final database of ``043045a``)
------------------------------------------------------

Run signoff-4 was ``signoff run signoff/timd.toml -j 10`` on commit ``25653f2``, with
``build/flow`` linked to flow10, whose final database is now rr-7's routed database finished by
the stage of ``043045a`` (stacks cut to eight rows, M6 pads to 600 nm), and the pending rows
routing, lvs and drc removed. It took 52 minutes, beside CI and the own checks::

    PASS  drc          3 of 3 items passed, 1560 s
    PASS  lvs          7 of 7 items passed, 725 s
    PASS  rtl          7 of 7 items passed, 3079 s
    PASS  routing      6 of 6 items passed, 3101 s
    OPEN  ir           0 of 2 items passed, 2240 s
            fail drop/VDD: 4.3701 % (at most 2), 30.6 mV at u_neighbor_store.frontier[2].u_frontier_ram.u_sram (178.66, 16.08)
            fail drop/VSS: 2.829 % (at most 2), 19.8 mV at u_neighbor_store.frontier[0].u_frontier_ram.u_sram (149.94, 16.08)
    SIGNOFF OPEN timd (not signed off): 24 passed; open: ir, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Slack, electrical and clocks read as in signoff-3 (the cut touched only supply shapes), and the
IR drop moved by less than 0.01%. Every miss stands on a pending row, so the verdict is OPEN.
DRC judged the 131 windows of its default draw; the other 520 windows were not checked.

Own checks on the final database (own-3, ck-15, scan-4)
-------------------------------------------------------

``make own-checks`` ran on the final database of ``043045a`` (``build/flow`` linked to flow10),
beside signoff-4 and CI. The scan shift failed at first::

    scan_shift: chain 0, 1814 flops, first known bit after 1994 shifts, 1846 bits checked, 972 wrong
    scan_shift: FAIL, 10584 wrong or unknown bits

because ``doc/scan_chains.rst``, from which the bench takes each chain's length and polarity,
was still route-2's table (14,678 flops, 1,813 or 1,814 a chain) while this database has 16,163
scan flops (1,993 or 1,994 a chain, 215 on hclk). ``make scan-table`` wrote the table again
from the final database (its generator, ``flow/checks/scan_table.tcl``), and ``make
scan-shift`` then passed (scan-4)::

    scan_shift: PASS, 9 chains shift their length with the stated polarity

The layout checks::

    utilization: FAIL, 57.03% of the core (33108.6 um2), target 53.0 to 55.0%
    vt_mix: PASS, SLVT 4.50% of 158794 cells, limit 25%
    gated_flops: PASS, 99.78% of 16163 flops behind a gate (at least 90%), 0.22% free running (at most 2%), 0 untraced
    clock_branches: FAIL, 1 misses, register skew within a branch at most 60 ps, macro lead 0 to 150 ps, spread between branches at most 60 ps
    idle_power: PASS, idle 5.71% of workload (at most 15%), annotation 100.00% and 100.00% (at least 95%)

and ``xprop: PASS, no control output unknown after reset``. The clock-branch miss is the
neighbor store's branch, 64.8 ps at SS over 8,709 registers (367.5 to 432.3 ps), 52.1 ps at
FF; macro leads lie in 21.9 to 66.1 ps (ck-15). The utilization miss is the own target of the
frozen outline against the revised RTL's netlist (21,076 um2 of cells, 158,794 instances after
the repairs); it stays a listed miss.
