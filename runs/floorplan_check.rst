Floorplan and scan check on a bad database
==========================================

``make flow-check`` holds a placed database to the floorplan and scan targets. On the CI
database (stitched global placement) every item passes::

    ok   utilization                        49.7% of the core, target 54% within 5 points
    ok   macro pins face their channel      columns 0-1 and 2-3 and both frontier pairs face, column 4 faces east
    ok   pin edges                          335 signal pins on their edges
    ok   scan chains                        9 chains through 14678 flops, 0 off chain
    All floorplan and scan checks passed

To see it fail, one line-store macro of column 1 (``line_row[1].line_word[1]``) was turned
from R0 to R180 in a copy of that database, which puts its pins on the far side from the
channel and swings it into column 2. The check then stopped with five failures and make
returned an error::

    FAIL macro orientation                  u_neighbor_store.line_row\[1\].line_word\[1\].u_line_ram.u_sram R180 LOCKED
    FAIL macro pins face their channel      u_neighbor_store.line_row\[1\].line_word\[1\].u_line_ram.u_sram is R180, expected R0
    FAIL macros apart                       2 overlapping
    FAIL macro halos                        rows within 2 um of u_neighbor_store.line_row\[1\].line_word\[1\].u_line_ram.u_sram
    FAIL channel mouth blockages            open: line-store channel 0-1 at 161.04 um, line-store channel 0-1 at 35.04 um
    5 checks failed
    make: *** [mk/flow.mk:71: flow-check] Error 1

The power-grid stage was tried the same way. With the M2 to M5 connection left out of the
grid, ``check_power_grid`` stopped the stage::

    [WARNING PSM-0039] Unconnected instance PHY_EDGE_ROW_287_2_Right_3075/VDD at location (28.782um, 79.650um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

The stop on an SDC name that matches nothing was tried with ``cu_ready`` misspelled in a
copy of the functional constraints. Reading it stopped the stage::

    [WARNING STA-0366] port 'cu_redy' not found.
    Error: bad_sdc.tcl, 3 build/flow/experiments/bad_name.sdc: [WARNING STA-0366] port 'cu_redy' not found.

The stop on an unconstrained endpoint was seen while the constraints were written. Before
``rst_n`` had its zero input delay, ``check_setup`` in the stitching stage failed with::

    Warning: There is 1 input port missing set_input_delay.
      rst_n
    Warning: There is 1 unconstrained endpoint.
      u_reset_sync.stage1$_DFF_P_/D

Not tried on a bad input at the time: the pin, layer and scan items of the floorplan check (the
pin items were tried later, see Pin order table).

Pin order table
---------------

The floorplan check now holds the placed pins to the pin order table (``make pin-table``,
written from route-2's placed database). Every pin shape must be in the table on the same edge
and layer, with the same order along its edge and its center within 0.010 um of the table's,
and no pin may be left out of the table. The CI database was stood in for by a copy of
route-2's stitched database, run with ``CHECK_ODB`` set and a build folder of its own. It
passed in 12 s::

    ok   pin edges                          335 signal pins on their edges
    ok   pin order table                    359 pin shapes match doc/pins.csv within 0.010 um
    All floorplan and scan checks passed

Copies of the same database were then changed by a scratch script. With ``res_valid`` moved
north by one M4 track (0.048 um), its order unchanged, the check failed on that pin alone::

    FAIL pin order table                    1 faults, first: res_valid is at (300.468, 104.124), the table says (300.468, 104.076)
    1 checks failed
    make: *** [mk/flow.mk:134: flow-check] Error 1

With ``cu_valid`` moved 20 um west along the north edge, past ``clk`` and ``rst_n``, the
order of 68 pins changed::

    FAIL pin order table                    68 faults, first: cu_valid is north M5 number 21, the table says north M5 number 88; rst_n is north M5 number 22, the table says north M5 number 21; ...

An input added on the east edge failed both pin items::

    FAIL pin edges                          1 misplaced, first {spare_probe on 'right' at (300.468, 60.024)}
    FAIL pin order table                    51 faults, first: spare_probe is not in the table; res_data[0] is east M4 number 2, the table says east M4 number 1; ...

A table path that does not exist fails the item as well (``... cannot be read``).

============================== ============= ===========================================
Database                       Result        Pin order table item
============================== ============= ===========================================
route-2 stitched, as built     passed        359 shapes match
``res_valid`` up one track     failed        1 fault
``cu_valid`` 20 um west        failed        68 faults
one extra input                failed        51 faults, and the pin-edge item
============================== ============= ===========================================

The table was compared with the floorplan, stitched and final databases of route-2 as well,
and the signal pins are identical in all of them. The runs above read a table that still
listed the 24 M9 supply straps. The table now lists the 335 signal pins only, because the
supply straps follow the grid, and the floorplan places every signal pin from the table
instead of placing pin groups by cost, so that a netlist change moves no pin. A floorplan built
that way from the frozen netlist (``make floorplan`` in a scratch build folder, 24 s) passed
the item::

    ok   pin order table                    335 pin shapes match doc/pins.csv within 0.010 um

The check was not run on a database made by ``make flow-ci``.

Utilization held to the final band (util-1)
-------------------------------------------

The utilization item passed any placed figure within five points of 54%, so a rise of the
netlist up to 59% would not have shown, and the own check on the final database (53.0 to
55.0%) had no pending row for its miss. The item now grows the placed standard cells by the
floorplan's ``CELL_GROWTH`` (1.15, the share that the tree, repair and hold buffers add after
the scan netlist), keeps macros and taps as placed, and holds the sum to the final band. A
miss above the band stands as ``open`` only while the ``utilization`` row of
``signoff/pending`` begins with a projected figure at least as high. On the CI database of
``b22f750`` (``make flow-ci THREADS=4``, 20 minutes, then ``make flow-check`` on its stitched
database)::

    FAIL utilization                        56.47% projected with growth 1.15 (placed 51.80%), target 53.0 to 55.0%, not in signoff/pending
    1 checks failed

The same database against two bad rows, each in a copy of the list::

    row "56.0% projected ..."
    FAIL utilization                        56.47% projected with growth 1.15 (placed 51.80%), target 53.0 to 55.0%, beyond the 56.0% that signoff/pending lists
    row "56.5% (no projected word)"
    FAIL utilization                        56.47% projected with growth 1.15 (placed 51.80%), target 53.0 to 55.0%, the pending row does not begin with its projected figure

and with the row as committed::

    open utilization                        56.47% projected with growth 1.15 (placed 51.80%), target 53.0 to 55.0%, listed in signoff/pending at 56.47%
    All floorplan and scan checks passed but 1, which signoff/pending lists

The projection reads 0.56 points below the previous build's final database (57.03%, own-3),
whose cells grew by 1.166 rather than 1.15.

On the mended RTL (util-2), whose record queue and saves add about 6,700 cells, the item
caught the rise against the row of util-1::

    FAIL utilization                        57.88% projected with growth 1.15 (placed 53.04%), target 53.0 to 55.0%, beyond the 56.47% that signoff/pending lists

and the row now lists 57.88%.
