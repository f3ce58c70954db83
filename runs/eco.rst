Late-change ECO
===============

The late change pads reference samples beyond the picture's right edge with the last
available sample of the reference row instead of the mid-value (Derivation, Late change). It
is held in ``eco/`` as patches that ``make eco-src`` applies to a copy of the sources: the RTL
patch of the line-store read path, and the model's rule with its tests. The frozen sources
are left as they are.

Function
--------

Two cases were added, written by the patched vector generator:

* ``eco_review``, a 4,096-wide picture with the second review's case 6: the 16x32 block at
  (4080,0) split into columns of 4, 8 and 4, with the middle column split into two 8x16 CUs.
  The lower CU, at (4084,16), pads from column 4091, and columns 4092 to 4095 no longer read
  512.
* ``eco_edge``, a 160x136 picture, so that the picture ends inside a CTU. It has right-edge
  CUs under fully reconstructed rows, inside the CTU and from the line store, and mode-66
  stripes so that the steepest angular mode reads past the edge.

The runs were made on a clean clone of ``86a7201`` with the patches, before the boundary
revision of the RTL:

============================ ====================================================== ========
Target                       What ran                                               Result
============================ ====================================================== ========
``make eco-model``           22 model tests and the store model under the new rule  pass
``make eco-bench``           11 design runs and 4 padding runs on the patched RTL,  pass
                             store unit bench 12 of 12
``make eco-bench-frozen``    the 4 padding runs on the frozen RTL                   fail, as
                                                                                    expected
============================ ====================================================== ========

On the frozen RTL, case 6 fails on the result that the rule changes::

    ERROR at 18328.5 ns: result 13: got mode 2/66 weight 64/0 tag becd flags 0110, expected mode 2/65 weight 64/0 tag becd flags 0110

and ``eco_edge`` on results 10, 12, 21 and 29 (``result 10: got mode 66/2 weight 32/32 ...,
expected mode 66/2 weight 34/30``). Nothing else fails. The frozen store model also fails
against the new rule (``CU 10 (0, 16) 16x16: top differs at 37: model 512, reference 551``).

The RTL patch takes the padded lanes from the lane that holds the row's last sample: a sample
read from the line store or the row frontier is forwarded within the chunk and held in a
register for later chunks, and a sample that arrives with a beat is written to the padded
lanes in the same cycle.

Run eco-fn-2, on the revised RTL (boundary registers, write stage), in the working tree of
``b3d40a1``: both patches still apply unchanged, and

============================ ====================================================== ========
Target                       What ran                                               Result
============================ ====================================================== ========
``make eco-model``           the model tests and the store model under the new rule pass
``make eco-bench``           16 design runs and 4 padding runs on the patched RTL,  pass
                             store unit bench 12 of 12
``make eco-bench-frozen``    the 4 padding runs on the revised, unpatched RTL       fail, as
                                                                                    expected
============================ ====================================================== ========

The unpatched RTL fails on the same results as before, case 6 on result 13 and ``eco_edge`` on
results 10, 12, 21 and 29, and on nothing else.

Layout
------

``flow/eco.tcl`` (``make eco-layout``, ``make eco``) and ``signoff/timd_eco.toml`` are written
but have not run: no routed database of the revised RTL exists yet. The script matches the
registers of the frozen and the patched netlists, copies the changed registers' fan-in cones
into the routed database, on the spare cells that ``flow/cts.tcl`` places beside the line-store
read path where they lie within 20 um and on new cells elsewhere, legalizes only the new cells,
and removes the wires of the nets whose pins changed before incremental global and detailed
routing. The ECO's own goals (cells and nets changed) and the ``[frozen]`` exceptions wait for
its first run.

Run eco-synth-1 (``make eco-synth`` on commit ``914d168``) synthesized the patched copy with the
frozen flow's script and settings: 132,139 cells with 16,174 flops, 11 clock gates and 99.8% of
the flops behind a gate, against 129,717 cells and 16,163 flops of the frozen netlist (flow5).

Run eco-trial-1 tried the script's netlist and placement part on grt-7's globally routed
database of flow5 (``make eco-layout ECO_PLACE_ONLY=1``, with ``ECO_START`` at
``10_global_route.odb``, the frozen netlist of flow5 and the patched netlist of ``make
eco-synth``), because no routed database existed yet. It stopped, as asked, after writing the
placed database, so nothing was routed and no timing was read::

    Registers named in one netlist only: 15 frozen, 26 patched
    Round 1: paired 15 registers by function
    Registers: 301 with a new next state, 11 new
    Used 8 spares, 4312 new gates
    Removed 1366 cells
    total displacement       4929.2 u
    max displacement            6.6 u
    registers rewired               301
    registers added                  11
    gates added                    4312
    spares used                       8
    cells removed                  1366
    start cells moved                 0
    nets rerouted                  5862

The patched netlist has 132,139 cells against the frozen 129,717, so the copied cones are about
as large as synthesis makes the change: the script reuses a frozen net only where its logic is
built the same way, and synthesis of the patched RTL restructures the read path's logic around
the 301 changed registers. Only 8 of the spare cells matched a needed function within 20 um.
Legalization moved no start cell. Whether the rerouted nets and the new logic meet timing is
not known until the script runs on a routed database.

Run eco-trial-2 repeated the trial on the database that the detailed route's initial iteration
wrote (route-init-1, 75,076 markers, so not a database to sign off), again stopping once the
edits were placed. The edits were the same, and 1,531 of the 5,862 nets to reroute had wires,
which the script removed; the others are the copied gates' new nets::

    Rerouting 5862 changed nets, 1531 of them had wires
    start cells moved                 0

The incremental global and detailed routes, the repair stages and the ECO's own goals
(cells and nets changed) and ``[frozen]`` exceptions still wait for a converged routed
database.


On flow8r's netlist (eco-synth-2, eco-trial-3)
----------------------------------------------

Flow8 leaves the complex AO/OA gates out of synthesis, so the patched RTL was synthesized again
with the frozen flow's present script and settings (run eco-synth-2, ``make eco-synth`` on
commit ``5371808``, 3 min 47 s, 0.9 GB): 135,631 cells with 16,174 flops, 11 clock gates and
99.8% of the flops behind a gate, against 133,000 cells and 16,163 flops of the frozen netlist
of flow8r.

Run eco-trial-3 tried the script's netlist and placement part on flow8r's repaired
global-route database (``make eco-layout ECO_PLACE_ONLY=1`` with ``ECO_START`` at its
``10_global_route.odb``, ``ECO_FROZEN_NETLIST`` at flow8r's synthesis and ``ECO_NETLIST`` at
eco-synth-2's, in a build folder of its own), beside route-6::

    Copied 3225 gates, rewired 172 registers, added 11 registers
    Used 5 spares, 3220 new gates
    Removed 768 cells
    max displacement            8.7 u
    Rerouting 4362 changed nets, 0 of them had wires
    start cells moved                 0

The change is smaller than on flow5's netlist (172 registers rewired against 301, 3,220 new
gates against 4,312, 768 removed cells against 1,366), so the script found more of the read
path's logic built the same way in both netlists; which parts differ was not read. Only 5 spare cells matched a
needed function within 20 um. No net had detailed wires, since the database is globally routed
only; nothing was routed and no timing was read.

Run eco-trial-4 repeated the placed edits on route-6's routed database (flow8r's detailed route
after 18 iterations, 59 markers; ``ECO_START`` at its ``11_detail_route.odb``), on commit
``45507b4``. The edits were the same as eco-trial-3, and 1,126 of the 4,362 nets to reroute had
wires, which the script removes::

    Rerouting 4362 changed nets, 1126 of them had wires
    start cells moved                 0

Run eco-layout-1 then started the whole script on that database (``make eco-finish``, 4
threads, beside the frozen build's routed repair). It had written its placed edits and was in
the incremental global route of the 4,362 nets after 30 minutes, partly in swap, when it was
stopped, so that the frozen build's routed repair could have the memory for its detailed route.
The script's detailed route has no guard yet against the router's DRT-1231 stop that the frozen
repair stage met on the same database (see the flow record, "Routed repair on route-6").

Since then the script's route follows the routed repair's (commits ``953c725``, ``f101702`` and
``979bebf``; the flow record, "Routed repair in one session" and "The routed repair in sessions
of its own"): the script legalizes its new cells with the flow's padding, routes the changed
nets globally and writes ``11_detail_route_unrouted.odb`` with its netlist, and make routes that
database in sessions of its own, one a DRT-1231 stop, up to seven. It does not remove the wires
of neighbouring cells, which the routed repair does, so that it reroutes only the nets it
changed. No ECO route has run since eco-layout-1; level ``timd_eco`` waits for a routed frozen
database of the present flow.

On the present RTL (runs eco-fn-2 again and eco-trial-5, commit ``f1927f8``)
---------------------------------------------------------------------------

``make eco-model eco-bench eco-bench-frozen`` (``ECO_JOBS=4``) ran again on the revised RTL:
the model's 22 tests and the store model's 6 pass and the committed padding cases equal what
the patched generator writes; every design run, the 4 padding runs and the store unit bench
pass on the patched RTL; on the frozen RTL the 4 padding runs fail, each on exactly the results
that the rule changes (``eco_review`` result 13, ``eco_edge`` results 10, 12, 21 and 29)::

    eco: test=split,case=eco_edge fails as expected on results 10 12 21 29
    eco: frozen RTL fails every padding run as expected

``make eco-synth ECO_FLOW=build/eco_flow10`` synthesized the patched copy with the frozen
flow's script: 135,631 cells against the frozen netlist's 133,000. Run eco-trial-5 placed the
edits on route-8's routed database (``make eco-layout ECO_PLACE_ONLY=1`` with ``ECO_START`` at
flow10's ``11_detail_route.odb`` and ``ECO_FROZEN_NETLIST`` at flow10's synthesis, 4 threads,
12 minutes)::

    Registers named in one netlist only: 15 frozen, 26 patched
    Copied 3225 gates, rewired 172 registers, added 11 registers
    Used 6 spares, 3219 new gates
    Removed 768 cells
    max displacement           12.8 u
    Rerouting 4365 changed nets, 1129 of them had wires

The edit is the same size as on route-6 (eco-trial-4). It was not routed: the ECO's route
needs the same 40 to 48 GB as the frozen build's routes, which held the memory this period.
The ECO's route now copies its marker report to ``reports/route_drc.rpt`` (commit
``b0132b1``), since the routed repair that follows it clears cells from around the markers
that report names.

Run eco-layout-2 (commit ``043045a``) started the whole layout script on route-8's database
(``make eco-layout`` with the same settings as eco-trial-5, 4 threads, route at 12). The script
wrote the same edits, and with its incremental global route took 45 minutes. Its route's first
attempt had reached 30% of the initial iteration::

    Completing 30% with 11459 violations.

when it was stopped at the end of the working period, so that CI and the own checks could have
the memory (the route takes about 47 GB and the machine has 47 GB). No routed ECO database
exists yet.

The patches on the mended RTL (eco-fn-3)
----------------------------------------

The neighbor store's picture boundary and record queue, and the model's picture streams, moved
the context of both patches, and ``eco/rtl.patch`` no longer applied to ``timd_store_read.v``.
Each patch was carried over by a three-way merge of every file it touches (the frozen file, the
frozen file patched, and the mended file), with no conflict, and written again as a plain
unified diff (10 and 22 hunks, as before). ``make eco-model eco-bench eco-bench-frozen
ECO_JOBS=3`` on the merged sources then took 3 minutes 53 seconds::

    23 tests, 0 failed
    eco: tests/cases holds the padding cases as the patched model writes them
    eco: bench PASS on the patched RTL
    eco: test=split,case=eco_review fails as expected on results 13
    eco: test=split,case=eco_edge fails as expected on results 10 12 21 29
    eco: frozen RTL fails every padding run as expected

Every run of the bench, the new picture-stream, corner and latency runs among them, and the
twelve store runs pass on the patched RTL, and the unpatched RTL fails exactly the padding
results of eco-fn-2. The ECO's layout was not run.

The patches after the save-wait budget (eco-fn-5, eco-synth-4)
--------------------------------------------------------------

eco-fn-4 had failed ``switch_ternary`` and ``switch_bottom`` on the patched RTL, at 130 and 131
cycles over the 16x16 budget of 127 that the bench then held, before the budget named the wait
behind corner saves. ``make eco-bench ECO_JOBS=3`` on ``48edecf`` (the same RTL and patches)
now passes every run: the 27 design and extra runs (``switch_bottom`` among them; latency at
most 131 cycles), the four padding runs and the twelve store runs::

    bench: test=loop,case=switch_ternary PASS      1512 cycles     44 ms
    bench: test=loop,case=switch_bottom PASS      1737 cycles     48 ms
    bench: test=stalls,seed=4,case=eco_edge PASS      8584 cycles    334 ms
    eco: bench PASS on the patched RTL

``make eco-bench-frozen ECO_JOBS=3`` then failed each padding run on the unpatched RTL exactly on
the results that the rule changes::

    eco: test=split,case=eco_review fails as expected on results 13
    eco: test=stalls,seed=3,case=eco_review fails as expected on results 13
    eco: test=split,case=eco_edge fails as expected on results 10 12 21 29
    eco: test=stalls,seed=4,case=eco_edge fails as expected on results 10 12 21 29
    eco: frozen RTL fails every padding run as expected

``make eco-synth`` on ``48edecf`` synthesized the patched copy with the frozen flow's script in
about 9 minutes, beside route-10: 141,464 cells (the frozen flow16: 139,396) and 16,724 flops,
the 11 more all in ``u_neighbor_store``. The ECO's layout was not run: it starts from the frozen
flow's routed database, which the present build does not have yet.

Run eco-fn-6 was ``make eco-bench ECO_JOBS=3`` and ``make eco-bench-frozen ECO_JOBS=3`` on
``bd592d4``, the RTL with the oldest-bank rule of the save-client hold and the restructured save
holds, with the cases ``hold_row`` and ``hold_column``. The patches applied unchanged apart from
the generator's total beat limit (85,000 with the padding cases). The patched RTL passed the 29
design and extra runs (worst loop latency 131 cycles), the four padding runs and the store unit
bench, and the frozen RTL failed every padding run on exactly the results that the rule changes
(``eco_review`` 13; ``eco_edge`` 10, 12, 21 and 29).

Run eco-synth-5 was ``make eco-synth`` on ``07b3f4a``, beside route-13, ending at 10:40 after about 12 minutes:
141,585 cells (the frozen flow18: 139,548) and 16,724 flops (16,713), the 11 more all in
``u_neighbor_store``. The ECO's layout has not run on this RTL: it starts from the frozen
flow's routed database, which needs the detailed route's last part.

Run eco-trial-6 placed the ECO's edits on route-13's database, the first part of the present
RTL's detailed route (``make eco-layout ECO_PLACE_ONLY=1`` with ``ECO_START`` at
``11_detail_route_first.odb``, the frozen netlist of flow18 and eco-synth-5's patched one, on
4 threads, 14:53 to 15:01), to see that the script takes the present netlists before the routed
database exists::

    Registers named in one netlist only: 17 frozen, 28 patched
    Round 1: paired 17 registers by function
    Copied 4539 gates, rewired 319 registers, added 11 registers
    Used 3 spares, 4536 new gates
    Removed 1491 cells
    max displacement        15.2 u
    Rerouting 6065 changed nets, 1515 of them had wires

No start cell moved. The patch is larger than on route-8 (eco-trial-5: 172 registers rewired,
3,219 new gates, 4,365 nets), since the present read path carries the mends. It was not routed;
the layout ECO proper starts from the frozen flow's finished detailed route.

Run eco-synth-6 was ``make eco-synth`` on ``6e76f8c``, beside flow19's tree repair (07:05 to
07:12): 141,585 cells and 16,724 flops, the figures of eco-synth-5, into ``build/eco_flow``. The
layout ECO was not run: it starts from the frozen flow's converged detailed route, which flow19
had not reached in this working period.
