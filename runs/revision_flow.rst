Flow of the revised RTL
=======================

Run flow5 built the revised RTL (commit ``35a38cc``: registered boundary with skid buffers,
line-store write stage, no undefined values) from an empty build folder with
``make global-route FLOW_BUILD=... THREADS=8``, on the scripts of commits ``b0cdd92`` and
``b3d40a1`` (the output-register walk of ``flow/place_boundary.tcl``). The wire RC fitted to
global route, the placement density of 0.55 with one site of padding, the new power grid and
the port-register placement were all in. Figures are at SS unless named otherwise.

Function (run fn-3)
-------------------

``signoff run signoff/timd.toml --only design,bench,coverage,mutants -j 4`` on commit
``b3d40a1`` (the revised RTL)::

    PASS  design       14 of 14 items passed, 12 s
    PASS  bench        16 of 16 items passed, 194 s
    PASS  coverage     3 of 3 items passed, 253 s
    PASS  mutants      2 of 2 items passed, 778 s
    figures: bench_cycles_per_cu=108 ... bench_loop_latency_cycles=130

Lines 99.8% (2,237 of 2,241), branches 99.6% (1,097 of 1,101), mutants 28 of 30 (93.3%) over
all modules and 19 of 20 (95%) in control logic. The survivors are the three of
*Verification*, section *Surviving mutants*: ``rtl/timd_store_read.v`` line 669,
``rtl/timd.v`` line 209 and ``rtl/timd_predictor.v`` line 190.

Synthesis and placement
-----------------------

Synthesis gave 129,717 cells with 16,163 flops, 11 clock gates, 99.8% of the flops behind a
gate and 1.8% SLVT cells, against the planned 127,749 of the frozen netlist.

``flow/place_boundary.tcl`` held the port registers by their pins before global placement::

    place_boundary: 57 port registers of cu_* within 20.0 um of their pins' center (161.7, 200.3)
    place_boundary: 83 port registers of rec_* within 20.0 um of their pins' center (138.2, 0.0)
    place_boundary: 46 port registers of res_* within 20.0 um of their pins' center (300.5, 101.7)
    place_boundary: 77 port registers of ahb_* within 20.0 um of their pins' center (0.0, 174.8)

Before this commit's fix, the script walked back from an output port through one cell only and
found 3 result-port registers and 45 of the register interface; repair had put more than one
buffer or inverter on those output nets. It now follows a chain of single-input cells up to
eight deep.

================================ ============ ============ ====================================
Stage                            Setup WNS    Setup TNS    Worst endpoint
================================ ============ ============ ====================================
global placement                 -275.8 ps    -187.7 ns    ``u_write.stage_line_enable[13]``
detailed placement with repair   -70.7 ps     -3.5 ns      ``u_sequencer.results_count[31]``
================================ ============ ============ ====================================

Both with ideal clocks and placement parasitics. The cells cover 31,756 um2, 55% of the core.

Line-store write path (F2)
--------------------------

On the placed database of flow5 (``7_place.odb``, ideal clocks, fitted wire RC), route-2's worst
path, from ``u_write.beat_data`` through word interleave and mask forming to the macros'
``wd_in`` (-408.9 ps routed), is now cut by the write stage:

* from the write stage to the line-store macros the worst path has +622.3 ps of slack: the
  stage register's clock to output (133.3 ps, 15.2 fF), an inverter (93.0 ps) and a buffer
  (68.3 ps) to a macro's ``ce_in``. That path is wire and fanout only, no logic;
* into the write stage the worst path has -13.2 ps, from the right-edge divider's remainder:
  five cells of fanout buffering (430 ps, fanouts of 19, 25 and 18), then ten cells of word and
  mask forming (about 360 ps), the last of which drives the wire to the stage register
  (124.2 ps).

So the register-to-macro path no longer carries logic, and what remains ahead of the stage is
the fanout of the divider and the word forming, which the setup repair after placement brought
to within the stage's other paths.

Clock tree and repair
---------------------

The tree stage made 143 gate copies of ``clk`` with mean arrivals of their registers balanced
from 373.5 to 494.9 ps into 446.8 to 494.9 ps, and clocked the 24 macro clock pins from 9.4 ps
behind to 46.0 ps ahead of their driving registers' mean (the specification's window is 0 to
150 ps ahead, so two line-store macros lie outside it by up to 9.4 ps).

The repair stage (``flow/cts_repair.tcl``) read, on the built tree::

    Before repair
    setup WNS slow -3125.9854829665333
    hold WNS fast -63.86338705627399

The -3.1 ns path ends at ``u_gate_neighbor_store.u_icg_47/ENA``: one ``INVx1`` drove the
enables of 73 gate copies (366 fF, 3.5 ns of slew) at the end of a chain of six AND cells that
forms the neighbor store's enable (``neighbor_store_enable`` of ``rtl/timd.v``, which ORs the
store's busy terms with ``port_reset``). Design repair buffered that net (-532.4 ps), and setup
repair then reached -140.4 ps, TNS -13.1 ns, worst on the same enable, with 466 buffers
inserted, 190 removed, 2,547 cells resized and 54 cloned. The gate copies sit at the roots of
their branches, so their clock arrives 142 ps before the reset synchronizer's (377.9 against
520.0 ps), and the enable has what is left of the cycle for six levels of logic, a path across
the core from the synchronizer and a fanout of 73.

Hold repair then found 3,434 endpoints, worst -70.0 ps at ``u_write.stage_line_data[277]/SI``
(a scan path into the new write stage).

Without leave to break setup, hold repair inserted 3,689 delay buffers (+1.2% area) and left
-23.7 ps at a scan-enable pin (``u_neighbor_store.queue_y[11][0]/SE``). The shift-mode hold
repair found 293 endpoints and inserted 140 more, leaving -65.3 ps at the same pin: it could not
mend the rest without a setup loss. After legalization (run cts-5)::

    After repair
    setup WNS slow -132.70029572698576
    hold WNS fast 1.5306922457426633
    hold WNS fast_shift -46.89787466015683
    hold WNS slow_shift -60.14488930946296
    Design area 32804 um^2 57% utilization.

13 pins are over the 320 ps slew limit by up to 29.7 ps, on clones of the setup repair. The stage
took about two hours, most of it in the two repairs. The remaining setup misses are the clock-gate enables above, and the remaining
hold misses are scan-enable pins of registers whose clock arrives late in their branch, fed
from the ``scan_en`` port with no minimum delay outside.

The project's own clock-branch check on this database (placement parasitics, run ck-5) found
16 misses: register skew within the neighbor store's branch of 104.4 ps at SS and 73 to 79 ps in
four more branches, against 60 ps, and four macros clocked up to 13.4 ps behind their branch
instead of ahead of it. The tree stage alone gives the same 16 misses (run ck-6). Its causes, a
gate copy that reached across the line-store bank and a clock wire RC that differs between the
tree and the check, are read in "First clock tree", section "Register skew in the neighbor
store's branch".

Global route (F3)
-----------------

``flow/global_route.tcl`` routed cts-5's database with 50 congestion iterations. It needed 54
minutes to reach no overflow (run grt-3)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1044813        590654           56.53%             0 /  0 /  0
    M3             1569065        841107           53.61%             0 /  0 /  0
    M4             1307812        526793           40.28%             0 /  0 /  0
    Total          7855117       2870902           36.55%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 2011475 um
    At global route
    setup WNS slow -1065.3792335384499
    hold WNS fast -126.5723086957785

Against route-2's global route (grt-2: 18 extra iterations, 27.43% usage, 1,517,793 um,
-361.7 ps after repair) this has a third more wire and 33 points more usage on M2, and setup
reads 930 ps worse than the same database on placement parasitics with the fitted wire RC. So
the correlation that run place-6 fitted on the frozen netlist does not hold for this build.
The likely causes, none of them read yet: the lower density target and the padding spread the
cells, which also cover more area (32,804 um2 after repair against route-2's 31,288 um2), the 3,689 hold buffers and 466
setup buffers of cts-5, the new write stage's 1,071 flops between the write logic and the
banks, and detours that the congestion iterations took. The failing paths at global route were
not reported, because the stage reported only after its repairs, and its design repair ran for
12 minutes with no progress line before the stage was stopped. The stage now saves
``10_global_route_unrepaired.odb`` and reports the worst paths before it repairs. Started again
on cts-5's database for that report, it routed alike (-1,065.38 ps) and gave::

    Startpoint: u_neighbor_store.u_write.left_word[0]$_DFF_P_
    Endpoint: u_neighbor_store.u_write.stage_line_data[753]$_DFF_P_
    Fanout    Cap   Slew  Delay   Time   Description
                      464.4  464.4   clock network delay (propagated)
     3    4.0   54.1   80.8  545.2 v u_neighbor_store.u_write.left_word[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    18  105.9  132.0   52.7  597.9 ^ _129862_/Y (INVx4_ASAP7_75t_L)
     2    6.6  439.0  838.1 1435.9 v _145909_/Y (AOI21x1_ASAP7_75t_L)
     ...
     1   87.3  412.6  102.9 1815.7 v _145917_/Y (OA211x2_ASAP7_75t_L)
     1    1.2   47.9  540.7 2356.4 v _145918_/Y (OR3x1_ASAP7_75t_L)
     ...
                            -1065.4   slack (VIOLATED)

Two nets carry most of the loss: an ``INVx4`` with a fanout of 18 sees 105.9 fF and a single-load
net of an ``OA211x2`` 87.3 fF, which on the fitted 0.229 fF/um are about 410 and 380 um of wire once the pins'
share is taken off;
the two gates behind them take 838 and 541 ps at 439 and 413 ps of slew. At placement the same
path was short enough to leave the stage within 13 ps. The 30 worst endpoints are the write
stage's inputs (``stage_line_data[752..888]``), the template banks' ``above_row`` lanes and
``u_predictor.quad_template[21]``, all from -890 to -1,065 ps. So the miss is wire that global
routing added on a few long nets, and design repair on global-route parasitics would buffer
them; whether the congestion iterations detoured those nets, and why the whole route is a third
longer, is the next thing to read, on the saved database, before the density, padding or layer
adjustments are changed. Design repair had run for 8 minutes when the stage was stopped at the
end of the session.

The F3 bar (no overflow, and setup WNS at SS no worse than -50 ps after repair at global route)
is not met, so no detailed route was started on this build.

Detours at global route (F3)
----------------------------

On grt-3's saved database, every net's guides were tabled against its pins' box (run dt-1,
with trial scripts that ``make route-detour``, ``flow/route_detour.tcl`` and
``flow/route_maps.py`` now hold; the target ran on grt-5's database for the comparison
below). ``flow/route_maps.py`` was seen to stop on a congestion report it could not read. The nets of
the 200 worst paths have 17,751 um of pin box and 40,156 um of global route; the 65 of them
routed over 100 um have 5,319 um of box and 23,746 um of route. The worst are two-pin nets of
50 to 110 um of box routed over 550 to 690 um with 100 to 225 vias, for example ``_087685_``
from (92, 25) to (113, 64) um, whose guides reach x = 3 um and y = 164 um, across the whole
line-store bank. Over the whole design the guides add up to 2,678,814 um against 1,224,997 um of pin box, and
the excess sits between x = 60 and 150 um and y = 0 and 90 um::

    guide length above the pins' box per 30 um tile (um), grt-3
         x=     0    30    60    90   120   150   180   210   240   270
    y= 60   7342  6583 46707 48084 26489 30252 27944 21808 19621 17881
    y= 30  11275  8949 34382 93910 53589 23307 29551 24763 23844 19543
    y=  0  15819 21520 25973 90735 47198 14325 19207 18195 18433 15815

So the route was not long because the wire RC of placement is wrong: the congestion iterations
moved nets far around. A first route of the same database with no congestion iterations maps
the overflow left (run grt-4, 28 s of routing, from a trial script that ``make route-first``
and ``flow/route_first.tcl`` now hold; the target itself reproduced grt-4b's 3,580 overflows
at the final settings in run grt-4c): 7,497 overflows (M2 1,690, M4 4,250, M6 1,444), 1,695,140 um of wire and -66.4 ps.
4,745 of them lie in the 20 um tile over the west frontier macro (x = 121.8 to 130.1 um) and
about 1,000 more over the south end of the bank's east column. All are horizontal. Over a macro
only M6 runs horizontally (the macros block M1 to M4), and the sources named in the report are
frontier data and write nets: on cts-5's database the frontier macros' write data (run fc-1) comes from
buffers 50 to 80 um further west, under the bank, and crosses the west frontier macro to the
pins in the channel between frontier 0 and 1. The ``rec_`` pins sit in that channel too
(x = 133 to 143 um), so the write logic west of the frontier reaches back over the macro as well.

The stage held back a fifth of M4 to M7 for the detailed router (``set_global_routing_layer_adjustment
M4-M7 0.20``), which over the macros leaves M6 with about 7 tracks a gcell against a demand of 17
to 20. The detailed router's trouble in route-2 was on M2 (end-of-line and shorts), not on the upper
layers, so the reserve there buys nothing. First routes with less reserve:

    ===========  ==============  ===============  ==========================================
    run          M4 to M7 held   overflow         note
    ===========  ==============  ===============  ==========================================
    grt-4        20%             7,497            1,695,140 um
    grt-4a       10%             4,993            1,689,647 um
    grt-4b       0               3,580            1,683,570 um; 3,408 of it over frontier 0
    ===========  ==============  ===============  ==========================================

Full routes from cts-5's database, before repair:

    ===========  ==============================================  ========  ============  ========
    run          setting                                         overflow  wire (um)     WNS (ps)
    ===========  ==============================================  ========  ============  ========
    grt-3        20% held (as before)                            0         2,011,475     -1,065.4
    grt-5        none held                                       0         1,735,463     -100.6
    grt-5a       20% held, ``-use_cugr``                         14,775    1,989,362     -1,330.3
    grt-5b       20% held, 10% critical nets, resistance-aware   0         1,834,702     -68.4
    ===========  ==============================================  ========  ============  ========

grt-5 took 16 minutes of routing against 54 and leaves 104 nets at six times their box or more,
against 387 in grt-3; the excess in the hot tiles falls from 93,910 um to 24,951 um. grt-5b spends
67 minutes and 100,000 um more wire for 32 ps. The stage now holds back nothing on M4 to M7
(``flow/global_route.tcl``). Run grt-3r restarted the old repair on grt-3's database: design repair
put 1,713 buffers on 788 nets and took setup from -1,065.4 to -368.4 ps with 2,397 endpoints
failing, and the stage was stopped in setup repair after 25 minutes.

Run grt-6 ran the stage with the new setting (and hold repair that may no longer take setup
slack). It routed as grt-5, then::

    [INFO RSZ-0038] Inserted 81 buffers in 37 nets.
    [INFO RSZ-0094] Found 354 endpoints with setup violations.
           0* | ... |  -100.587 |   -44940.6 |    -8603.3 |    354 | ...left_lane[3].value[5]/D
        final | ... |    -0.101 |   -42440.5 |       -0.2 |      2 | u_satd.cost[20]/D
    [INFO RSZ-0032] Inserted 658 hold buffers.
    max displacement           19.3 u
    After repair at global route
    setup WNS slow -113.596021932109
    hold WNS fast -1.5681900285492116
    tns max -1886.94

Setup repair met the bar (-0.1 ps), but hold repair, legalization and the incremental route took
it back to -113.6 ps. The worst paths run from ``u_write.left_word[0]`` through a buffer with 38
loads (79.8 fF) to ``u_write.stage_line_data`` bits; the launch clock arrives at 499.3 ps and the
capture clock at 400.2 ps, so 99 ps of the neighbor store's register skew (F11) sits in each of
them. The repairs are now a stage of their own (``flow/global_route_repair.tcl``, from
``10_global_route_unrepaired.odb``) that repairs setup once more after legalization. grt-6's
unrepaired database was kept for it: the routing commands of ``flow/global_route.tcl`` did not
change in the split, and its stamp was written anew.

Run grt-7 ran the new repair stage on that database. Its setup repair ended at +0.2 ps (grt-6:
-0.1 ps, so the repair does not repeat to the last picosecond). Hold repair inserted the same
658 buffers, and after legalization and the incremental route setup read -6.5 ps; the second
setup pass mended 49 endpoints::

    After hold repair and legalization
    setup WNS slow -6.5337735483291794
         0* | ... |   -6.534 |   -42529.1 |     -115.9 |     49 | u_gradient.histogram[457]/D
      final | ... |    0.035 |   -42468.5 |        0.0 |      0 | u_gradient.histogram[1078]/D
    After repair at global route
    setup WNS slow -1.0180745176492936
    hold WNS fast -1.3739842651906482
    tns max -2.78
    Design area 32894 um^2 57% utilization.

No slew, capacitance or fanout violator is left, and the incremental route left no congestion
report, so no overflow. The F3 bar is met (-1.0 ps against -50 ps, no overflow), and the
detailed route was started on this database (route-3).

    ==================  ========  ===========  ==========  ============  ==========
    run                 overflow  wire (um)    setup (ps)  TNS (ns)      hold (ps)
    ==================  ========  ===========  ==========  ============  ==========
    grt-3, unrepaired   0         2,011,475    -1,065.4    -1,252.3      -126.6
    grt-7, unrepaired   0         1,735,463    -100.6      -8.7          -45.8
    grt-7, repaired     0                      -1.0        -0.003        -1.4
    ==================  ========  ===========  ==========  ============  ==========

The remaining worst paths sit in the gradient unit's histogram adders and the neighbor
store's template lanes; the write stage's inputs still carry about 100 ps of launch-capture skew
inside the neighbor store's branch, which setup repair made up for with logic.

Detailed route (F4)
-------------------

Run route-3 routed grt-7's database on 8 threads (``make detail-route THREADS=8``) with the
repair iterations up to 40 and ``flow/route_watch.py`` beside it. The initial iteration took 78
minutes at a peak of 47.5 GB (the machine has 47 GB, with a 24 GB swap file added for the run)
and ended with 75,076 violations, a third more than route-2's 56,006::

    [INFO DRT-0199]   Number of violations = 75076.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0      0      0    969      0    909      0    170      0
    EOL                  0      0   5090      0   1155      0    549      0     97      0     39
    Metal Spacing      244      0   1920      0   3114      0   1122      0    294      0    183
    Recheck             18      0   6950      0   4227      0   1247      0    282      0     28
    Short                0      1   7348    294   2421     47   2247     78   1201     11    437
    eolKeepOut           0      0  24564      0   3871      0   2951      0    665      0    245
    Total wire length = 1452238 um.

=====================  ========  ========
Markers                route-2   route-3
=====================  ========  ========
M2 end-of-line keep-out 20,568   24,564
M2 shorts              4,336     7,348
M3 shorts              965       2,421
M4 shorts              667       2,247
M5 shorts              154       1,201
All                    56,006    75,076
=====================  ========  ========

One site of padding and the lower density target did not reduce the M2 markers, which route-2's
marker map had put down to the pin stubs of abutted cells. The design now has 8% more cells
(the write stage and 4,347 hold buffers). The markers on M4 to M6 grew three- to eightfold. A
likely cause is the global route that no longer holds back any of those layers and fills M6
over the west frontier macro to capacity, but this was not read: no marker report exists for
this iteration (the router writes one every five iterations), so where the markers lie is not
known.

The first repair iteration had brought the count to 46,668 at 60% of its work, after 58
minutes, when the run was stopped at the end of the session (the router prints the running
total every 10%)::

    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 30% with 60027 violations.
        Completing 60% with 46668 violations.
        elapsed time = 00:57:55, memory = 46615.54 (MB).

At that rate a repair iteration takes about 95 minutes on 8 threads, and the machine was
swapping 8 GB. No database or marker report was written. The route is the next run, from
grt-7's database, early in a session.

Run route-4 routed the same database again, on 12 threads of its own (``ROUTE_THREADS``, so that
no earlier stage's stamp changed), from the start of a working period. Its marker counts matched
route-3's wherever both printed one (21,062 at 30%, 37,950 at 60% and 75,076 at the end of the
initial iteration, 60,027 and 46,668 at 30% and 60% of the first repair iteration), so the
router's result does not follow the thread count here. Each iteration's end, from the log::

    iteration   markers   elapsed    peak memory
    0           75,076    57 min     47.7 GB
    1           21,264    73 min     47.8 GB
    2           18,068    52 min     47.8 GB

    [INFO DRT-0199]   Number of violations = 18068.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    380      0    222      0     69      0     44      0
    EOL                  0   1241      0    433      0    281      0     87      0     29      0     14
    Metal Spacing       74    415      0   1371      0    320      0     98      0    127      0     14
    Recheck              5    261      0    245      0     41      0      1      0      0      0      0
    Short                0   1428     99    920     17    670     11    182      8    349      4     13
    eolKeepOut           0   4977      0   1383      0   1571      0    441      0    179      0     44

The second repair iteration removed only 15% of the markers, in 52 minutes. At that pace the
route would not have ended before the machine's working period did, and a stopped route leaves
no database, so route-4 was stopped 2 minutes into the third repair iteration, after 3 h 4 min.
A 24 GB swap file held up to 11 GB meanwhile. The shorts on M6 and M7 (349 and 13) did not fall
from iteration 1 to 2, and the M4 end-of-line keep-outs fell from 1,610 to 1,571 only.

Markers of the initial iteration by place
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run route-init-1 (``make route-initial``, commit ``554c90b``) routed grt-7's database again
through the initial iteration alone on 12 threads, in 55 minutes, and wrote the database and
the marker report to a folder of its own. Its count was route-3's and route-4's, 75,076. The
router writes at most 10,000 markers of a type into the report, so the report holds 46,331 of
them: short, end-of-line keep-out and recheck markers are cut at 10,000 each. The run's make
target ended in a Tcl error (``invalid command name "ON)"``) after the antenna check, because
``flow/detail_route.tcl`` was edited while the run was reading it. The database had been
written, and it reads back in OpenROAD and in the sign-off command. The figures below
are of that sample. ``flow/marker_map.py`` binned them at 5 um beside the placed cells of
grt-7's database (``flow/marker_dump.tcl``), and counted the lower-layer markers by the cell
under them::

    46331 markers, 155690 cells, 20 macros, 15406 grid stacks
    markers by layer: M2 25093, M3 10223, M4 5422, M5 2047, V3 1016, V4 987, M6 751, ...
    cells 20848 um2 on 46238 um2 free, mean 0.451
      correlation of markers per bin with cell density: -0.094
      within 0.25 um of a stack column (56 columns,  6.5 % of the core width): M3   27.8 % of 10223
      within 0.25 um of a stack column (56 columns,  6.5 % of the core width): M4   27.7 % of 5422
      within 0.25 um of a stack column (56 columns,  6.5 % of the core width): M2    8.8 % of 25093
    markers on M1/V1/M2 over a cell: 19178 of 25348, 0.123 a cell on average
      master                          cells   markers   per cell   against the mean
      OA211x2_ASAP7_75t_L              9718      3002      0.309     2.51
      AO21x1_ASAP7_75t_L              13841      2332      0.168     1.37
      SDFHx1_ASAP7_75t_L              16163      2267      0.140     1.14
      OA22x2_ASAP7_75t_L               3950      1833      0.464     3.77
      AO221x1_ASAP7_75t_L              1336      1594      1.193     9.69
      OA33x2_ASAP7_75t_L                910       783      0.860     6.99
      OA222x2_ASAP7_75t_L               913       708      0.775     6.30
      AO32x1_ASAP7_75t_L                845       462      0.547     4.44
      AO222x2_ASAP7_75t_L               422       425      1.007     8.18
      NAND2x1_ASAP7_75t_L             10573       344      0.033     0.26

.. image:: route_initial_markers.png

The map (markers per 5 um bin on the left, cell density on the right, macros in blue) and the
tables point at three causes, none of them the density of cells:

* A hot spot west of the west frontier macro, between x 85 and 130 um and y 10 and 50 um,
  holds 7,445 markers (16.1%) on 3.1% of the core, among them 3,040 of the 10,000 reported
  shorts, on M2 (3,137), M4 (1,601) and M3 (1,374). This is where global routing had overflowed
  first (grt-4) and where the frontier write data crosses the west frontier macro to its pins
  (fc-1). The channel between the first two bank columns holds another 4.0% on 1.5% of the core,
  mostly on M3 and M5.
* Complex cells with many pins: AO221x1, AO222x2, OA33x2, OA222x2, AO32x1 and OA22x2 carry 4 to
  10 times the mean of lower-layer markers a cell. These six masters and OA211x2 are 12% of the
  cells and carry 46% (8,807) of the lower-layer markers found over a cell, while NAND2x1 and
  NOR2x1 carry a quarter to a third of the mean.
* The grid's stacks from M2 to M5: a quarter of the M3 and M4 markers lie within 0.25 um of one
  of the 56 stack columns, which take 6.5% of the core's width, 4.3 times their share. M2
  markers are only 1.35 times their share there.

Correlation with cell density is -0.09, and bins at 0.50 to 0.60 carry fewer markers each
than bins at 0.40 to 0.50, so a lower density target would not help. Fixes for the next build,
none of them made yet: stage the frontier write data beside the frontier macros and move the
``rec_`` pins off that macro's west side (F2, F3), keep the six complex masters out of
synthesis or pad them at placement, and thin the M2 to M5 stacks where the drop allows (F5).

Can a route go on from a routed database?
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A route that outlasts the machine's working period leaves nothing, so a route made in parts,
each ending in a database, would be a way round. Run route-cont-1 (``make route-continue``,
``ROUTE_THREADS=6``) started the router again on route-init-1's database, wires and all. It
repeated the whole initial iteration's work: track assignment took 1 min 27 s (5 min 2 s of
CPU, against 3 min 53 s in route-init-1), and the initial iteration reached 10% after 5 min 35 s
on 6 threads with no marker counted yet and 16.5 GB in use, against 2 min 34 s on 12 threads
and 12.3 GB from the global route (about 33 and 31 thread-minutes). It was stopped there, to
leave the machine to other runs. So a second call of the router does not start where the first
one ended: a route in parts would cost the initial iteration again in each part, and the
route has to converge within one run, or cheaply enough to repeat.

Timing on the initial iteration's wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run sta-init-1 gave route-init-1's database to the sign-off command's timing group (``signoff
run --only timing`` with a copy of ``signoff/timd.toml`` whose ``[files]`` name that database;
a run with ``--only`` is no sign-off). The database still has its 75,076 markers, shorts among
them, and no repair after routing, so these are figures of the wires as the initial iteration
laid them, extracted by the command itself, and not sign-off figures::

    OPEN  slack        31 of 36 items passed
      fail setup/func/SS: -0.053482 ns (at least 0), u_neighbor_store.u_write.column_source_odd$_DFF_P_/QN
           to u_neighbor_store.u_write.stage_line_data[869]$_DFF_P_/D; 76 of 34109 endpoints miss, by 1.228 ns in all
      fail hold/func/FF: -0.015236 ns (at least 0), u_gradient.window[103]$_DFF_P_/QN to
           u_neighbor_store.u_template.bank[0].above_row[3].above_lane[11].value[4]$_DFF_P_/SI; 10 of 34099 endpoints miss
      fail hold/func/TT: -0.001546 ns (at least 0), ... 2 of 34099 endpoints miss
      (shift mode: the same hold misses at TT and FF; setup passes there)
    OPEN  electrical   3 of 13 items passed
      fail slew/func/SS: 25 pins over; worst place36698/A 0.4054 ns (at most 0.32)
      fail capacitance/func/SS: 1 pins over; worst _184187_/Y 24.93 fF (at most 23.04)
      fail slew/func/FF: 5 pins over; worst clone44793/A 0.3267 ns (at most 0.32)
    PASS  parasitics   3 of 3 items passed
    PASS  corners      11 of 11 items passed
    OPEN  clocks       14 of 16 items passed
      fail slew/func/TT: 96.257 ps (at most 60), u_sequencer.u_crossing.u_status_refresh_sync.stage1$_DFF_P_/CLK;
           7 of 16163 pins over (the same in the shift mode)
      pass port_skew/func/SS/clk: 0.038852 ns (at most 0.05), u_rec_port.port_data[16]$_DFF_P_/CLK at 0.4356,
           mean 0.3968; 0 of 202 port registers over
      pass port_skew/func/SS/hclk: 0.0080021 ns (at most 0.125); 0 of 79 port registers over
    PASS  sdc, constrained (19 of 19), exceptions (3 of 3)

Against grt-7's -1.0 ps on global-route parasitics, the routed wires cost 52 ps at the worst
endpoint, again in the line-store write stage's inputs. The worst hold miss is a scan path
(into an ``SI`` pin) at FF; route-2's was 18.5 ps. The slew and capacitance misses are a few
pins where route-2 had 356. Port skew is 38.9 ps at SS against 50 ps (route-2: 55.5 ps), so
the port registers' own gates by their pins (F1, F8) hold on these wires. Seven clock pins in
the sequencer's crossing synchronizers see a clock slew of up to 96 ps at TT against 60 ps. The routed repair stage (``flow/route_repair.tcl``) repairs
exactly these classes, but it needs a converged route to run on.

Rebuild with the routing fixes (flow8)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two of route-init-1's three marker causes were read further and fixed in one rebuild, run flow8
(commits ``8499291`` to ``86bb085``, ``make global-route FLOW_BUILD=build/flow8 THREADS=8``):

* The hot spot west of frontier 0. Its markers belong to nets of the store's write packing and
  template logic (high-fanout select buffers into ``OA22x2`` and ``AO221x1`` muxes, the template
  banks' scan enables and clock trunks), not to the frontier macros' own pins. Those cells sit in
  the strip under the bank, between x 2 and 110 um and y 2 and 37 um, which is closed by the bank
  above and by frontier 0 to the east. Its only way out on M2 to M4 was the gap of 12 um between
  column 4's lower corner (109.8, 37.2) and frontier 0's upper corner (121.8, 30.2); the rest
  climbs to M6 over the macros. The frontier row now stands three channels (36 um) clear of
  column 4, and the ``rec_`` pins moved 24 um east with it, so that they still sit in the pair's
  channel (``doc/pins.csv``).
* Complex gates. The AO and OA gates of five or more inputs are left out of synthesis
  (``COMPLEX_GATES`` in ``flow/config.mk``); read away from the hot spot, the five that synthesis
  had used still carried 5.1 to 9.2 times the mean of lower-layer markers a cell.

The third cause, the grid's M2 to M5 stacks, was left alone: the drop is already far over its
limit (ir-4), and fewer stacks would raise it.

The same rebuild carries the gate-copy cut of the clock tree (``b627999``, runs cts-6 to cts-9)
and connects the supply pins of cells that the repair stages add (``86bb085``). The sign-off power
check on route-init-1's database (``signoff run --only power,ir``, run ir-so-1) had found 5,098
repair and hold buffers with VDD and VSS on no net, so its ir check could not run::

    OPEN  ir           0 of 1 items passed, 940 s
        error run: the current of rebuffer44836, rebuffer48869, rebuffer48802 and 5095 more cannot
        be counted, since their supply pins are on no supply net
    figures: power_mw=130.93

The same run gives the power with the workload's activity, 130.9 mW, against 254 mW at the
default activity of ir-4.

Synthesis without the complex gates gives 133,000 cells against 129,717 (+2.5%), under the size
check's bar of 150,000. Placement (``7_place.odb``, ideal clocks) ends at -104.0 ps with 3,142
endpoints failing, against -57.1 ps and 246 in flow5: the logic is a level deeper where the
muxes were.

First global route on the placed database
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make route-first`` routes once with the stage's layer adjustments and no congestion
iterations, so that its overflow shows where demand exceeds capacity. ``FIRST_ODB`` now lets it
take the placed database, so that floorplans are compared before the tree is built:

==========  =========================================  ==========  =============
Run         Placed database                            Overflow    Wire length
==========  =========================================  ==========  =============
first-1     flow5 (12 um gap, complex gates in)        3,346       1,663,198 um
first-2     flow8 (36 um gap, no complex gates)        516         1,650,391 um
first-3     flow8b (flow8, frontier 0 facing west)     503         1,675,215 um
==========  =========================================  ==========  =============

In first-1, 3,184 of the 3,346 overflows lie in the two 10 um tiles over frontier 0 (x 120 to
130 um, y 0 to 20 um), all horizontal, on M4 and M6. In first-2 and first-3 none is left there;
what remains (about 400) lies over the bank's columns 3 and 4 between y 80 and 130 um, where
reads from the inner columns cross the bank on M6. Run flow8b (branch ``fpwest``, commit
``4b4c9a1``) also turned frontier 0 to face the packing logic, against the specification's
facing pairs. It removed no more overflow and made the wires 1.5% longer, so it was not kept,
and flow8 went on.

The rebuild on a new build machine (flow8r)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The build machine was replaced between working periods, and flow8's build folder went with it,
along with the database and marker report of route-init-2 (below). Run flow8r rebuilt flow8 from
an empty build folder on commit ``e355bc6`` (``make global-route FLOW_BUILD=build/flow8
THREADS=8``), with the same flow scripts and settings. The new machine took 83 minutes from
synthesis to the repaired global route. Synthesis gave the same 133,000 cells. From global
placement on, the figures differ from flow8's, although the thread count and the inputs are
the same, so a run repeats exactly only on the same machine:

===============================  ==========================  ==========================
Stage                            flow8 (earlier machine)     flow8r (this machine)
===============================  ==========================  ==========================
placement, after repair          -104.0 ps, 3,142 endpoints  -118.1 ps (legalized),
                                                             2,255 endpoints at -114.1 ps
tree and repair, setup SS        -141.7 ps                   -190.4 ps
tree and repair, hold FF         +4.7 ps                     -4.2 ps
shift hold, FF / SS              -50.0 / -66.7 ps            -30.7 / -40.9 ps
global route, overflow           0                           0 (1,687,905 um)
global route before repair, SS   -92.9 ps                    -80.3 ps
global route after repair, SS    not read (the stage was     -8.3 ps, TNS -10.7 ps,
                                 still running)              hold FF -3.1 ps
===============================  ==========================  ==========================

After the tree, before repair, setup read -3,134.7 ps at the neighbor store's gate enables
(``u_gate_neighbor_store.u_icg_48/ENA`` and the rest). All of it hangs on one ``INVx1`` with a
fanout of 83 and a slew of 3.7 ns in the reset's path from ``u_reset_sync.stage3``; the stage's
design repair mends it, and it is gone after repair. The setup repair left the store's gate
enables worst (``u_gate_neighbor_store.u_icg_77/ENA``, -191.5 ps). At global route before
repair, 411 endpoints failed; 211 of them are ``u_gradient.histogram`` bits, from
``u_gradient.merge_low``, ``merge_high`` and ``merge_total`` through the 20-bit increment of a
histogram bin, which synthesis mapped as a ripple of 13 ``MAJx2`` carry cells (about 490 ps of
the 980 ps data path). The others are the read path's ``started`` and ``place_words`` registers
(104) and the predictor's lanes (38). The repair stage ended at -8.3 ps with two endpoints
failing (``u_sequencer.results_count[31]``), no overflow, and no slew, capacitance or fanout
violator, which meets the bar of -50 ps for a detailed route::

    After repair at global route
    setup WNS slow -8.34032846121787
    hold WNS fast -3.0593028233058366
    tns max -10.69
    Design area 33078 um^2 57% utilization.

Run route-init-2 had routed the initial iteration of flow8's global route before its repair on
the earlier machine (``make route-initial ROUTE_IN_ODB=.../10_global_route_unrepaired.odb``, 12
threads, commit ``9527f65``). It ended with 45,605 markers in 38 minutes at a peak of 47.4 GB,
against route-init-1's 75,076 in 55 minutes; its running count read 10,095 at 30% and 19,534
at 60% (route-init-1: 21,062 and 37,950). Its database and marker report were lost with the
machine before they were read by layer or place, so the split of its markers is not known.

Detailed route of flow8r (route-5)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Run route-5 started ``make detail-route FLOW_BUILD=build/flow8 THREADS=8`` (12 threads of its
own, ``ROUTE_THREADS``, repair iterations up to 40) on flow8r's repaired global route at 15:31,
two minutes after the bar was met, on commit ``e355bc6``, with the 24 GB swap file added again.
The router logged each iteration's count (DRT-0199) and time (DRT-0267):

=========  ===========  ========  ============  ======================================
Iteration  Markers      Elapsed   CPU time      route-4 (flow5's grt-7, earlier machine)
=========  ===========  ========  ============  ======================================
0          66,607       26 min    4 h 43 min    75,076 in 57 min
1          15,131       33 min    6 h 11 min    21,264 in 73 min
2          12,132       23 min    4 h 16 min    18,068 in 52 min, then stopped
3          2,119        12 min    2 h 11 min
4          1,589        5.4 min   31 min
5          1,327        5.0 min   18 min
6          1,053        4.9 min   16 min
7          964          4.3 min   16 min
8          851          5.7 min   16 min
9          839          9.2 min   16 min
10         579          10.5 min  16 min
11         373          7.9 min   13 min
12         244          9.3 min   12 min
13         127          9.0 min   11 min
14         125          8.6 min   12 min
15         92           8.4 min   10 min
16         71           10.3 min  11 min
17         71           6.8 min   14 min
18         59           6.3 min   7 min
19         59           5.3 min   6 min
20         57           8.5 min   9 min
21         57           6.7 min   7 min
=========  ===========  ========  ============  ======================================

The peak was 47.8 GB, with up to 12 GB in swap during iterations 1 and 2. The initial iteration
ended with the same kinds as before, mostly on M2::

    [INFO DRT-0199]   Number of violations = 66607.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0      0      0    864      0    801      0    119      0
    EOL                  0      0   4259      0    985      0    533      0     69      0     47
    Metal Spacing      296      0   1637      0   2997      0   1050      0    239      0    241
    Recheck             16      0   7179      0   4519      0   1286      0    284      0     58
    Short                0      2   6669    282   2045     50   2210     65    706      8    290
    eolKeepOut           0      0  20013      0   3319      0   2725      0    504      0    186

Unlike route-4, the count kept falling: by iteration 3 it was under a seventh of route-4's last
figure. From iteration 5 on, each iteration took 6 to 18 CPU minutes whatever the thread
count, so the router worked on few regions at a time, and each took 5 to 10 minutes. From
iteration 16 the router switched to its guide-tile and stubborn-tile passes, and the count
stood at 71, 59 and 57 for two iterations each.

Where the last markers lie
""""""""""""""""""""""""""

The router's marker report of iteration 10 (``route_drc.rpt-10.rpt``, 579 markers) puts 569 of
them in one spot of 40 x 20 um, x 80 to 120 um and y 20 to 40 um, below the south-east corner
of the bank's column 4 (the macro at 93.0 to 109.8 um by 37.2 to 79.2 um), where the strip of
logic under the bank opens to the east. At iteration 5, 1,311 of 1,327 lay within x 85 to 125
um and y 15 to 42 um. The
rest of the core is clean. By layer: M2 271, M4 149, M3 83, M6 32, vias 38. The map
(``flow/marker_map.py`` at 5 um, beside cell density, boxes from ``flow/marker_dump.tcl`` on the
repaired global route) is ``runs/route5_markers_iter10.png``:

.. image:: route5_markers_iter10.png

The spot's cell density is not above the core's: the box x 95 to 120 um, y 20 to 40 um holds
1,631 cells with 219 um2 of cell area on the 458 um2 that the macro leaves of it (48%, against
the core's 57%). What sets it apart is the nets
(read from the global-route database for the 339 nets that the iteration-10 markers name):

* the neighbor store's template registers (``u_template.bank[0]`` and ``bank[1]``, rows
  ``above_row[4]``, ``left_row[6]`` and ``corner_row[4]``) sit there with their select drivers,
  two ``BUFx24`` of fanout 52 and 65 (``wire44131``, ``wire44130``) whose nets span the spot;
* placement repair buffers (``place*``, 346 of the spot's cells) carry nets that run from x 45
  to 145 um and more straight through it, the strip's way east under the macros;
* by master, ``AND4x1`` carries 10 times the mean of lower-layer markers a cell, ``BUFx12f`` 19
  times, ``BUFx6f`` 4.4 times and ``OA22x2`` 4.1 times.

So the route no longer fails at the frontier macro or across the core, but at the mouth of the
strip under the bank, where the strip's through nets and the template banks' select nets meet
pin-dense mux cells. None of this was changed in this working period.

The marker report of iteration 15 puts 81 of its 92 markers in the same spot. With the count
standing at 57 for two iterations and the working period near its end, the run was stopped at
40% of iteration 22 (a stubborn-tiles pass), after 3 h 52 min. A stopped route writes no
database, so the later stages (routed repair, finish, GDS, sign-off) did not run.

The corner blockage (flow9)
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Commit ``90e0acd`` keeps global placement out of a box of 24 x 18 um at column 4's lower corner
(x 97.8 to 121.8 um, y 25.2 to 43.2 um, a soft blockage in ``flow/floorplan.tcl``). Run flow9
rebuilt from flow8r's synthesis with it (``make global-route FLOW_BUILD=build/flow9 THREADS=8``),
beside route-5. Counted by cell centre on the placed databases:

==============================  ========================  ========================
Box                             flow8r                    flow9
==============================  ========================  ========================
blockage box                    1,170 cells, 153.6 um2    107 cells, 8.7 um2
spot, 80-120 x 20-40            2,309 cells, 308.6 um2    1,485 cells, 182.0 um2
==============================  ========================  ========================

Timing paid for it: placement read -149.6 ps after legalization (flow8r -118.1 ps), the tree and
repair -149.9 ps (flow8r -190.4 ps) with hold -10.1 ps at FF and shift hold -49.9 and -60.1 ps,
and global route, again without overflow, 1,726,267 um (+2.3%) and -111.5 ps before repair
(flow8r -80.3 ps). The repair stage reached -36.6 ps after its first setup pass and -33.5 ps
after hold repair and legalization, and then stopped in its second setup pass inside the
incremental global route::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (370, 267) usage=65535 limit=3300
    Error: global_route_repair.tcl, 49 GRT-0228

So flow9 has no repaired global-route database; the cause of the error (a usage of 65,535 on
one edge) was not read. The blockage has not been routed.


RTL proof (F9)
--------------

Run rtl-3 ran sign-off's ``rtl`` check alone (``signoff run --only rtl``, a copy of
``signoff/timd.toml`` with ``[files]`` pointed at flow5's synthesis and placed database) in
43 minutes::

    OPEN  rtl          5 of 6 items passed, 2559 s
        fail registers: 1225 of 16307 registers' next states differ from the RTL: u_gradient.scanners[167], ...
        note: 20 registers of the RTL have no partner: u_satd.row_index[2], u_predictor.filter_row[2],
              u_predictor.walk_q1[0], u_predictor.walk_row[2], u_predictor.address_q1[0] and 15 more
        note: every difference comes through those registers

Route-2's misses are gone: no ``select_taps`` register takes a function's name, the
``save_column_macro`` and ``save_row_macro`` registers have partners, and the store's write
data and macro inputs are proved. 153 registers are undecided. The 20 registers without a
partner are bits that Yosys's ``opt_dff`` replaced by constants (76 such bits in the log,
``Setting constant ... bit``): after flattening the logic that loads each reduces to one value,
and none has a reset, so the RTL register equals the constant from its first load on but not
from a random start. The 1,225 differing registers all lie behind them (750 of them
``u_write.stage_line_data``, 240 ``u_satd.coefficient``, 156 ``u_satd.pending``).

Two attempts followed:

* rtl-4: synthesis with ``-keepdc`` on every optimization, to keep such bits as flops. It kept
  188 more flops (16,351) and 3,405 more cells (133,122), but the rtl check on its floorplan
  database was worse: 8,228 registers differ, 44 RTL and 101 netlist registers have no partner,
  and 58 flops lost their names (15 before). The change was dropped and that build stopped.
* rtl-5: the 20 bits named under ``[[retimed]]`` in ``signoff/timd.toml``, with the reason above.
  That table is the check's only way to name RTL registers that the netlist lacks, although
  these were not moved but removed. On the same placed database of flow5 the check took
  78 minutes::

      FAIL  rtl          7 of 8 items passed, 4699 s
          fail pending/*: nothing fails under the pending row timd:rtl: remove the row
          note: behind [[retimed]], and never changed in the random cycles: u_gradient.scanners[167], ...
                and 470 more
          note: not a full proof: 1378 of 50578 compare points rest on 20000 random cycles

  Every item of the proof passes, and the one that fails asks for the pending row to go, so the
  row was removed. Two weaknesses stay: 1,378 compare points rest on random cycles rather than
  a proof, and 475 registers behind the 20 bits never changed in those cycles, so their
  comparison was not exercised. The check has not run on a routed or final database yet.
