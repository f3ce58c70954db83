Integration
===========

The TIMD block is a hard macro of 300.510 x 200.340 um, and the chip holds one instance for
each of its two decode pipes. Each interface leaves on the edge that faces its partner: CU
descriptors from the block parser on the north edge, reconstructed samples from the
reconstruction unit on the south edge, results to the intra predictor on the east edge, and
the AHB-Lite slave on the west edge. You place the block unrotated (R0), because a mirrored or
rotated instance would turn its interfaces away from their partners.

The block is not signed off. The RTL was revised after its freeze (commit ``35a38cc``) to
register every port. That RTL has one routed database (route-6), whose routed repair, GDS and
sign-off run have not ended. Figures below that were measured in sign-off on a routed layout
come from run route-2 and its sign-off run signoff-2, built from the RTL before the revision;
figures of the revised RTL are named with their runs. The open items are listed at the end.

Pins
----

Signal pins sit on the die edge, on M4 at the west and east edges and on M5 at the north and
south edges, at a pitch of 0.096 um within a group.

====== ===== ====================================== ========================================
Edge   Layer Pins                                   Position along the edge (um)
====== ===== ====================================== ========================================
north  M5    ``scan_en``, ``scan_mode``,            x 16.332 to 18.156
             ``scan_in``, ``scan_out``
north  M5    ``rst_n``, ``clk``                     x 150.252 and 150.348
north  M5    ``cu_``                                x 158.604 to 164.844
south  M5    ``rec_``                               x 132.972 to 143.340
east   M4    ``res_``                               y 99.372 to 104.076
west   M4    ``hclk``, ``ahb_``                     y 170.604 to 178.956
====== ===== ====================================== ========================================

The pin order table lists every signal pin with its edge, layer, center and order along the
edge, and is handed over as ``timd_pins.csv``. It was written by ``make pin-table`` from the
placed database of route-2, and the floorplan now places every pin from it, so a netlist change
moves no pin. The floorplan check in CI fails when a placed pin differs from the table by more
than 0.010 um or changes its edge, layer or order. The supply pins are the grid's M9 straps
(see Supply). The ECO keeps outline, pins and macro
placement, so the table holds for the ECO database too.

Clocks and resets
-----------------

=============== ========= ============================================================
Port            Kind      Use
=============== ========= ============================================================
``clk``         clock     core clock, 1.0 GHz, datapath and the ``cu_``, ``rec_`` and
                          ``res_`` interfaces
``hclk``        clock     fabric clock, 400 MHz, asynchronous to ``clk``, AHB slave only
``rst_n``       reset     core reset, active low, asserted asynchronously
``ahb_hresetn`` reset     fabric reset, active low, sampled on ``hclk``
=============== ========= ============================================================

The block assumes a clock uncertainty of 30 ps for setup and 8 ps for hold on ``clk``, and
75 ps and 8 ps on ``hclk``. In the shift mode both clocks run at 10 ns in phase.

The port budgets below count from the mean arrival of the clock at the block's registers, not
from its clock pin. You therefore clock the block early by its insertion delay, so that its
registers see the edge together with the registers at the other end of each interface. The
Liberty views carry the delay from the clock pin in their arcs. Sign-off run signoff-2
measured these mean arrivals on route-2:

======== ============ ============ ============
Clock    SS           TT           FF
======== ============ ============ ============
``clk``  397 ps       300 ps       245 ps
``hclk`` 133 ps       99 ps        79 ps
======== ============ ============ ============

``rst_n`` is asynchronous and goes only to the block's reset synchronizer, so the chip need
not time it. Keep ``clk`` running while ``rst_n`` is low, because the synchronizer counts
``clk`` edges. The edges at which the handshake outputs and the logic enter and leave reset,
the shortest ``rst_n`` pulse, and what becomes of transfers and of the configuration are given
in *Interface*, section *Core reset*.

``ahb_hresetn`` is timed like any other AHB input and must be released synchronously to
``hclk`` by the fabric. An address phase in the first cycle after its release is taken. The
core keeps its configuration and its traffic through a fabric reset. Either reset may be
asserted alone at any time. The outcome of every such case is specified in *Interface*,
section *Resets*.

Port budgets
------------

A budget is the delay that the logic outside the block may take. For an input it runs from
the launching clock edge to the block's pin, and for an output from the pin to the capturing
register, with its setup time. Both directions of a handshake share one budget, because the
ready wire runs as far as the data.

========== ============================== ======== ============ ============ ============
Interface  Ports                          Clock    Input, max   Output, max  Left inside
========== ============================== ======== ============ ============ ============
descriptor ``cu_valid``, ``cu_data``,     ``clk``  550 ps       550 ps       420 ps
           ``cu_ready``
samples    ``rec_valid``, ``rec_data``,   ``clk``  400 ps       400 ps       570 ps
           ``rec_tag``, ``rec_ready``
result     ``res_valid``, ``res_data``,   ``clk``  400 ps       400 ps       570 ps
           ``res_ready``
AHB-Lite   ``ahb_*``                      ``hclk`` 1.1 ns       1.1 ns       1,325 ps
test       ``scan_*``                     both     30% of the   30% of the
                                                   period       period
========== ============================== ======== ============ ============ ============

"Left inside" is the period less the budget and the setup uncertainty. The descriptor budget
is wider than the others because the block parser is far from the block. ``scan_in[8]`` and
``scan_out[8]`` count on ``hclk``, the other scan ports on ``clk``, and ``scan_en`` and
``scan_mode`` on both. In the shift mode every port, the functional ones included, has 30% of
the 10 ns period.

Each budget assumes the following:

* every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output is loaded with 10 fF,
* the minimum delay outside is 0 in both directions, so the block holds its own inputs and
  outputs against a bare wire,
* setup is met at SS (0.63 V, 100 C) and hold at FF (0.77 V, 0 C), with a 5% derate on cells
  and wires and 10% on the SRAM macros, whose views are typical only,
* the clocks carry the uncertainty given above and reach the outside registers at the block's
  mean register arrival.

Every handshake output comes from a register, and no path runs from an input port to an output
port inside the block. Since the RTL revision of commit ``35a38cc`` the ports are registered at
the boundary: every input port goes into a register with no logic ahead of it, every output
comes from a register, and each valid/ready interface has a two-entry skid buffer. The
placement holds each interface's port registers beside its pins. Inside the block a port path
is therefore a wire and buffers between the pin and its register, which leaves the block more
margin than the table gives. A beat can wait in the skid buffer before the store takes it, and
the loop latency at the ports includes that wait (see the specification, section Cycle budget).
The rate stays within 128 cycles a CU (108 in the sustained workload). No routed database of
the revised RTL exists yet, so the port timing has not been measured on it. The transfer rules of *Interface* stay the same. A transfer takes place on an edge
at which valid and ready are both high, and you must not assume that ready answers valid in
the same cycle.

Scan
----

The block has full scan with nine chains of mux-D scan flops. Chain ``i`` runs from
``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 7 hold the ``clk`` flops and chain 8 the
``hclk`` flops, so no chain mixes clocks. All scan pins sit at the west end of the north edge.

================= ========================================================================
Port              Use
================= ========================================================================
``scan_en``       shift enable and the test enable of every clock gate, low in operation
``scan_mode``     test mode, takes ``rst_n`` past its synchronizer, low in operation
``scan_in[8:0]``  chain inputs
``scan_out[8:0]`` chain outputs
================= ========================================================================

To shift, you hold ``scan_en`` and ``scan_mode`` high and run both clocks at 10 ns. The flops
have an inverting output only, so a chain with an odd inversion count shows the complement of
what was shifted in. Lengths, inversion counts and polarities of the chains are tabled in
*Scan*, section *Chains*. Your tester patterns must follow that table, and the table changes
whenever the chains are stitched again.

Supply and bumps
----------------

``VDD`` and ``VSS`` are pins on M9, straps 1.6 um wide that run north to south over the whole
core, alternating between the rails every 2.6 um, so that each rail has a strap every 5.2 um.
M8 carries straps of both rails at a pitch of 10.8 um, and every macro reaches M8 through
stacks from its own M5 straps. The pin order table lists the signal pins only; the supply
straps follow from the grid script (``flow/pdn.tcl``).

Static IR drop is judged with bumps on a 50 um array, ``VDD`` and ``VSS`` alternating, each bump
a 16 um pad that feeds every M9 strap of its rail beneath it at points 2 um apart: twelve bumps
and 360 feed points a rail. ``signoff/timd.bumps.toml`` lists the points. It is written by
``make bumps`` from the grid's straps, and the chip's bump plan must put its pads where the
file's points lie, or the file must be written again from the chip's plan.

The specification's static IR limit of 2% per rail is the block's share. The drop of the chip's
own grid and bumps adds to it, so the chip's share must be budgeted on top. With the grid
above, OpenROAD's analysis of the revised RTL's placed cells, under the flow's default
activity rather than the workload's, reads 6.21% on ``VDD`` and 6.77% on ``VSS`` on flow8r's
placed cells (run ir-6; 5.54% on both with the extraction rules' resistance, ir-6r), worst at a
hot spot of east logic; the sign-off figure needs a routed database.

The IR figures rest on assumed SRAM powers, which are estimates on the macros' abstract models:

======================= ===== ======================= ==========
Macro                   Count Assumed power, active   Total
======================= ===== ======================= ==========
``fakeram_256x64``      15    1.5 mW                  22.5 mW
``fakeram7_256x32``     1     1.0 mW                  1.0 mW
``fakeregfile_64x64``   4     0.8 mW                  3.2 mW
======================= ===== ======================= ==========

Standard-cell power at TT with testbench activity was 44.0 mW in the sustained workload and
2.0 mW idle (route-2, ``make check-idle-power``).

Views
-----

``make handoff`` writes the views of the frozen build's final database into
``build/handoff/frozen/``. For another routed database, such as the ECO's, you give the folder
that holds its ``timd.odb``, ``timd.gds``, ``timd.v``, ``timd.def`` and ``timd.spef`` as
``HANDOFF_SOURCE`` and a folder name as ``HANDOFF_NAME``.

==================== ============================ =============== ==================================
View                 File                         Corners         Made by
==================== ============================ =============== ==================================
layout               ``timd.gds``                 --              copied from the flow's final GDS
abstract             ``timd.lef``                 --              ``make handoff-lef``
timing model         ``timd_ss.lib``,             SS, TT, FF      ``make handoff-liberty``
                     ``timd_tt.lib``,
                     ``timd_ff.lib``
netlist              ``timd.v``                   --              copied from the finish stage
routed design        ``timd.def``                 --              copied from the finish stage
parasitics           ``timd.spef``                SS, TT, FF      copied from the finish stage
constraints          ``timd_func.sdc``,           --              copied from the flow
                     ``timd_shift.sdc``
pin order            ``timd_pins.csv``            --              ``make pin-table``, then copied
==================== ============================ =============== ==================================

The abstract covers the whole block on M1 to M9, because the block routes densely on M2 to M7
and meshes its supply on M8 and M9. Route nothing over it, and reach the supply pins from the
bumps.

Each Liberty model is written in an OpenROAD session that has only its own corner's libraries
loaded, from the functional constraints with their driving cells left out. With two corners
loaded the fast model would take the slow clock-to-output delays, and with the driving cells
every arc would count the clock port's driver as well. The models cover the functional mode,
carry the 5% and 10% derates of the constraints, and are meant for timing the chip around the
block, not for judging paths inside it. The kit has one extraction corner, so
the single SPEF serves all three corners.

The constraints of both modes source the port-budget helper of the sign-off command, so they
read only where that command is installed.

Known limits and open items
---------------------------

The sign-off figures come from run signoff-2 on route-2 (RTL before the revision), which ended
open; the others are flow figures of the revised RTL, named by run.

==================== ====================================================================
Item                 State
==================== ====================================================================
setup                route-2: -408.9 ps at SS in sign-off. The revised RTL on route-6's
                     extracted wires: -23.9 ps before the routed repair (rr-1), +0.2 ps
                     after threshold swaps alone (rr-4); -25.4 ps after repair at
                     global route in the present flow (flow10-grt2)
hold                 route-2: -18.5 ps at FF. Route-6: -1.9 ps at FF, and -14.6 ps at
                     SS in the shift mode at scan-enable pins (rr-1)
port registers       route-2: skew 55.5 ps at SS against 50 ps; the revised RTL gives
                     each interface a gate of its own and holds its port registers by
                     its pins: 38.9 ps on flow5's initial-iteration wires (sta-init-1)
slew and capacitance route-2: slew up to 654 ps against 320 ps at 356 pins, 30.2 fF
                     against 23.0 fF at 2 pins; route-6: 13 slew violators up to
                     354.7 ps, none on capacitance (rr-1)
routing              route-6: 59 router markers after 18 repair iterations, 10 of them
                     at the seams of stacked line-store macros; the present flow stands
                     the macros one row apart, and its route has not ended
DRC and LVS          route-2: 17 of 20 rules fail on the windows checked, 2,825 shorts,
                     among them ``VDD`` to ``VSS``; the revised RTL has no GDS yet
static IR drop       2% a rail: 6.21% on ``VDD`` and 6.77% on ``VSS`` on flow8r's placed
                     cells under default activity (ir-6), 5.54% with the extraction
                     rules' resistance (ir-6r); the best grid variant judged read 3.48%
                     (ir-5c). The chip's drop adds to the block's, so the block's share
                     of the limit is not yet met
equivalence          flow5's placed database passes the rtl check with 20 constant
                     register bits named (run rtl-5); 1,378 points rest on random
                     cycles, and the check has not run on a final database
clock branches       register skew within the neighbor-store branch 92.9 ps against
                     60 ps, 23 macro leads outside the 0 to 150 ps window (the project's
                     own check on flow8's tree, run ck-12)
==================== ====================================================================

Until these are closed, the views serve for floorplanning, pin and bump planning and early
timing of the chip, not for tape-out.
