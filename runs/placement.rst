First placement at 1.0 GHz
==========================

The whole block was synthesized at 8 lanes (121,785 cells, 14,471 flops, 724 inferred clock
gates) and taken through floorplan, scan replacement, power grid, timing-driven global
placement, scan stitching and detailed placement with the flow of ``make place``, on the RTL
of commit ``3c1095b``. Timing is read at the slow corner with the func constraints, 5% OCV,
the 30 ps uncertainty, ideal clocks and parasitics estimated from placement.

Run place-1: no setup repair
----------------------------

The placement stage only buffered ports and repaired slew and capacitance. The report split
the misses by class::

    class                        endpoints   failing    WNS ps      TNS ps
    into SRAM                         1608       495    -117.6    -14541.3
    reg to reg in u_neighbor_store   12572         6     -25.3       -82.6
    clock-gate enable                  710         9     -14.8       -31.6

The worst path runs from ``u_neighbor_store.u_write.cu_x[2]`` through the column address
adder, the word select and the write-data mux to ``wd_in[15]`` of a line-store macro, 23
cells. Every other class, the predictor, gradient, SATD and ports among them, had positive
slack.

Diagnosis and fix
-----------------

The failing paths were built from LVT cells at drive 1 and 2 that the design repair had left
alone, because it repairs slew and capacitance only. Setup repair on the legal placement
(``repair_timing -setup``, then legalization) was added to the placement stage.

Run place-2: setup repair added
-------------------------------

::

    Iter | Removed | Resized | Inserted | Cloned | ... |    WNS   |   EnTNS  | Viol
       0 |       0 |       0 |        0 |      0 | ... | -117.648 | -14644.1 |  515
   final |       5 |     314 |       10 |      2 | ... |    0.999 |      0.0 |    0
    [INFO RSZ-0051] Resized 314 instances: 101 up, 0 up match, 0 down, 213 VT

After legalization the worst slack is -3.8 ps and the TNS -13.3 ps, within the 50 ps that
the trial netlist allows, at a cell area of 28,453 um2 including macros (50% of the core).

======== =========== =========== ============ ============
Run      WNS (ps)    TNS (ps)    Failing      Cell growth
======== =========== =========== ============ ============
place-1  -117.6      -14,655.5   515          --
place-2  -3.8        -13.3       10           +0.0%
======== =========== =========== ============ ============

Not checked yet: hold (the clock tree is not built, so hold was read with ideal clocks only),
timing at the fast corner, and congestion, which global routing will show. The
neighbor store's write path into the macros remains the tightest class and keeps little
margin for the clock tree's skew and the routed parasitics.
