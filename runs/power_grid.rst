Power grid and static drop
==========================

Route-2's sign-off ir check, fed at 12 bumps a rail on a 50 um array with one point each on
the nearest M9 strap, read 25.0% on VDD and 22.8% on VSS at the west line-store macros
(run ir-2). Fed over the whole M9 pin shapes it still read 16.1%, so most of the drop lay
inside the grid.

Cause
-----

The current files of run ir-2, read by layer, show no M6 to M7 or M7 to M8 via inside any
macro footprint (1,692 and 1,128 outside them). The macros' 134 mA on VDD rose through M4 to
M5 and 337 M5 to M6 vias, then left sideways on M6: 17.2 mA across the east edge of
``line_row[0]``, 14.5 mA across the west edge of ``line_row[1]`` and 25.0 mA across the east
edge of the bank. 17.2 mA is the three macros of ``line_row[0]`` at about 4.0 mW each (2.52 mW
from Liberty and the 1.5 mW assumed) at 0.7 V. The macros' M5 straps reached M8 only through
the core's M6 straps, and those reached M8 only at core M5 straps outside the bank.

Fix
---

``flow/pdn.tcl`` now builds a mesh of 1.6 um straps with 1.0 um gaps on M8 (every 10.8 um a
rail) and M9 (every 5.2 um a rail). Core M5 straps rise straight to M8 through stacks of ten
cut rows, and over each SRAM the 2.4 um M5 straps rise to every M8 strap through stacks of four
cut rows, so no macro current crosses a macro edge on M6. M6 carries no straps. The M2 to M5
stacks are unchanged (15,406, about 33 per 10 x 10 um of free core), so nothing new lands on
M2 to M4. M5 to M8 stacks went from 376 to 1,564 and M8 to M9 vias from 216 to 2,109. Over the
bank, about 2 of every 19 M7 tracks are taken by the new stack pads, which is the main new
routing cost. ``flow/bump_sources.py`` models each bump as a 16 um pad with feed points every
2 um on every M9 strap of its rail under the pad, and stops when a pad covers no strap of its
rail (it does so on route-2's DEF, whose 25 um M9 pitch leaves pads without a strap).

Judged on the placed database
-----------------------------

``flow/grid_drop.tcl`` runs OpenROAD's own analysis (check_power_grid, then
analyze_power_grid on each rail at 0.63 V, M8 and M9 with the extraction rules' resistance,
the assumed SRAM power added to each macro). The grid of route-2's placed database
(``7_place.odb``) was ripped up and rebuilt with each variant, cells left as placed, power from
the flow's default activity (92.6 mW), ideal clocks, 4 threads, 7 to 10 minutes a run:

=========== ====================================== ================ ================ ==============
Run         Grid and feed points                   VDD worst        VSS worst        Worst macro
=========== ====================================== ================ ================ ==============
before      route-2 grid, committed bump points    96.7 mV (15.3%)  113 mV (18.0%)   87 mV
after_point new grid (four-row core stacks),       64.0 mV (10.2%)  65.4 mV (10.4%)  18 mV
            one point a bump
after_pad   same grid, 16 um pads                  45.8 mV (7.3%)   47.7 mV (7.6%)   7.7 mV
after2      final grid (ten-row core stacks), pads 40.6 mV (6.4%)   42.6 mV (6.8%)   6.4 mV
=========== ====================================== ================ ================ ==============

check_power_grid passed on both nets in every run. Every macro is now within 6.4 mV (1.0%).
The worst drop lies in a hot spot of east logic at about (237 to 290, 75 to 115) um, where the
default activity draws 5 to 9 W/mm2 from the M2 to M5 stacks, against at most 2.5 W/mm2 in the
sign-off workload's power file of route-2. Whether the workload meets 2% is for the ir check
after a route with this grid. The ``before`` run saw 134,987 instances against 145,822 with the
rebuilt grid (87.6 against 92.6 mW), which was not explained. The new M6 and M7 stack pads
have not been through routing or DRC yet, and ``signoff/timd.bumps.toml`` is still route-2's
until a routed DEF with the new grid exists.

Bump file and the revised RTL's placement (run ir-3)
----------------------------------------------------

``make bumps`` now writes ``signoff/timd.bumps.toml`` from a DEF of the pdn stage's database,
because no later stage changes the grid: 12 bumps a rail, 360 feed points a rail on the M9
straps under the 16 um pads (from flow5's ``4_pdn.odb``). ``make grid-drop`` runs
``flow/grid_drop.tcl`` on a placed database with that file.

A first try on flow5's globally placed database (``6_stitch.odb``, run ir-3a) stopped with
``PSM-0069 Check connectivity failed on VDD``: its cells are not yet legalized onto the rails
(``PSM-0039 Unconnected instance`` on over 1,000 of them). The analysis needs a legalized
database, so ir-3 ran on ``7_place.odb``.

On flow5's placed database (revised RTL, 147,821 cells before the tree, 55% of the core), with
the flow's default activity (88.6 mW in all) and 4 threads:

=========== ================ ================
Run         VDD worst        VSS worst
=========== ================ ================
ir-3        45.6 mV (7.23%)  38.7 mV (6.14%)
=========== ================ ================

The drop map of VDD in 25 um squares (mV, north at the top, west on the left) shows the same
east hot spot as run after2, now at about 275 to 300 um by 75 to 125 um, with the line-store
columns in the west at 2 to 13 mV::

     5.4   4.0   3.0   7.9  13.2  19.4  15.5   9.8  10.9  21.0  15.1  11.6
     6.6   9.4  13.4   7.3   7.9   8.0   8.2   4.2   5.8   6.9   8.2  11.3
     4.2   3.8   4.5   4.3   4.4   5.6   6.5   6.4  13.0  24.2  32.3  42.6
     5.2   4.9   4.6   3.5   4.2   4.0   4.7   5.0   9.5  33.3  33.2  45.6
     3.7   3.7   2.3   -     2.4   2.3   2.3   3.2   6.8  15.8  18.1  18.7
     4.6   4.4   4.1   3.1   3.8   2.2   2.3   2.3   4.2   7.2  13.4  20.9
     2.4   2.4   2.2   2.4   2.3   2.2   3.1   2.6   3.2  10.5  20.2  22.4
     1.2   1.7   2.2   2.5   2.2   5.6   6.3   5.5   2.2   9.1  15.7  18.2

The default activity is not the workload's, so this judges the grid, not the ir limit, which
is for sign-off's ir check on a routed database with the workload's power. What draws the
east hot spot's current, and whether the workload shows it, has not been read yet.

Grid drop with the clock tree (run ir-4)
----------------------------------------

The same target on grt-7's repaired global-route database (``make grid-drop
GRID_DB=.../10_global_route.odb``), which has the clock tree, 4,347 hold buffers and the
repairs, reads 254 mW with the default activity, against 88.6 mW on the placed database with
ideal clocks::

    Net              : VDD
    Total power      : 2.54e-01 W
    Worstcase IR drop: 1.08e-01 V
    Percentage drop  : 17.17 %
    Net              : VSS
    Worstcase IR drop: 9.49e-02 V
    Percentage drop  : 15.07 %

=========== ================= ================= ==========
Run         VDD worst         VSS worst         Power
=========== ================= ================= ==========
ir-3        45.6 mV (7.23%)   38.7 mV (6.14%)   88.6 mW
ir-4        108.2 mV (17.17%) 94.9 mV (15.07%)  254 mW
=========== ================= ================= ==========

The VDD map in 25 um squares (mV, north at the top) rises by 10 to 25 mV everywhere, and the
east hot spot at 275 to 300 um by 100 to 125 um reaches 108.2 mV::

    25.6  25.1  25.4  21.2  24.7  27.4  27.8  20.1  26.0  26.0  24.2  20.4
    16.2  17.7  15.2  14.7  24.8  20.1  18.8  17.6  21.5  21.7  22.2  22.8
    12.7  11.7  16.1  11.8  23.6  28.4  30.9  32.6  24.4  37.8  45.3  59.2
    16.4  14.6  16.4   9.4  26.5  22.3  24.1  24.9  34.4  70.1  81.2 108.2
    13.9  14.3  16.4   -    22.9  17.6  14.5  15.7  23.9  43.2  46.2  46.2
    14.3  13.7  12.6   9.1  21.1  18.5  16.7  16.5  19.2  24.2  38.5  58.4
     7.8  11.8  13.5  16.7  15.3  17.5  21.1  18.8  16.9  32.8  55.9  63.6
    10.3  15.0  17.4  17.4  16.0  29.7  33.9  30.5  15.9  29.5  47.4  53.8

The added power is likely the clock tree's, which the default activity runs at every sink,
but the power by group was not read, nor the cells at the hot spot. Sign-off's ir check uses
the workload's activity instead, under which idle units' clocks are gated, and it was not run.

Where the drop lies (flow8's placed cells)
------------------------------------------

Runs ir-5, ir-5a and ir-5c used the diagnosis targets of commit ``c8b1e8a`` on flow8's placed
database (``7_place.odb``, ideal clocks, default activity, 0.63 V). ``make grid-rebuild`` rebuilt
the grid from a variant of ``flow/pdn.tcl`` (``PDN_SCRIPT``), ``make grid-drop`` solved it with
the committed bump file, and ``flow/grid_paths.py`` split the worst instance's drop along its
path to the nearest feed point:

=========== ============================================ ================ ================ ========
Run         Grid                                         VDD worst        VSS worst        Power
=========== ============================================ ================ ================ ========
ir-5        as committed (M5 and M8 pitch 10.8 um)       36.5 mV (5.80%)  34.3 mV (5.44%)  89.5 mW
ir-5a       M8 pitch 5.4 um                              31.8 mV (5.04%)  27.0 mV (4.29%)  96.9 mW
ir-5c       M5 and M8 pitch 5.4 um                       21.9 mV (3.48%)  18.1 mV (2.87%)  96.9 mW
=========== ============================================ ================ ================ ========

On ir-5's worst VDD path the 36.5 mV split as 10.4 mV in the M1 and M2 rails, 3.2 mV in the
stack from M2 to M5, 8.4 mV along M5, 4.6 mV in the stack from M5 to M8, 9.9 mV in the M8 and
M9 mesh, and none at the feed point. No single element holds the drop, so no one change brings
it under 2%. The rails alone take 1.7% of the supply between straps 10.8 um apart. Halving the
M5 pitch (ir-5c) halves the rails' span and the current along each strap, but it doubles the
stacks from M2 to M5, which already cut 92,448 M3 and 25,852 M4 tracks (``make grid-cost`` on
the committed grid) and sit where route-init-1 found M3 and M4 markers at 4.3 times their share.
The variant scripts were not committed, and the reported power differs between the committed
grid and the variants (89.5 and 96.9 mW), which was not explained. Even ir-5c, at the placed
stage without the clock tree, misses 2%. The grid was therefore not changed in this rebuild.
The worst instance sits in the east logic (``_162320_`` at 257.4, 116.9 um), adders and
Hadamard trees that draw about 8.8 W/mm2 at the default activity over 35 x 35 um, eight times
the core's mean. The rails' resistance comes from the platform's wire values for M1 and M2,
which are 2.2 and 1.6 times the extraction rules' figures for a straight wire; that may
overstate the rails' share by up to half, and it was not run (``GRID_RULES_RC`` in
``flow/grid_drop.tcl``). Scaled to the workload's 130.9 mW (ir-so-1) with the same spread of
current, ir-5 would read about 8.5% and ir-5c about 4.7% on VDD. The path split failed at the
variants' worst instances on the east edge (x 289 to 298 um), which was not read further.

The limit needs a grid that is denser at M5 and below than the router can take today, or a
lower current density. It stays open. The M5 and M8 pitch change of ir-5c is kept on branch
``irgrid`` (commit ``c0aedb5``) for a routing trial, and is not in the flow.

With the extraction rules' resistance (flow8r)
----------------------------------------------

Runs ir-6 and ir-6r solved the committed grid on flow8r's placed database (``7_place.odb`` of the
rebuild on the new build machine, ideal clocks, default activity, 0.63 V) with ``make grid-drop``
on commit ``e355bc6``: ir-6 with the platform's wire values as before, ir-6r with
``GRID_RULES_RC=1``, which gives M1 to M7 the extraction rules' resistance for a straight wire:

=========== ===================================== ================ ================ ========
Run         Layer resistance                      VDD worst        VSS worst        Power
=========== ===================================== ================ ================ ========
ir-6        platform (as ir-5)                    39.1 mV (6.21%)  42.7 mV (6.77%)  90.5 mW
ir-6r       extraction rules on M1 to M7          34.9 mV (5.54%)  34.9 mV (5.54%)  90.5 mW
=========== ===================================== ================ ================ ========

The rules' lower rail resistance takes 4.2 mV off VDD and 7.8 mV off VSS, far less than the
rails' whole share on ir-5's worst path (10.4 mV), so the platform's values do not explain the
miss. Sign-off's ir check takes the kit's resistances whatever the flow sets, and runs at the
workload's power (130.9 mW on route-init-1's database, ir-so-1), so its figure is likely higher
still. The grid is unchanged and the item stays open.
