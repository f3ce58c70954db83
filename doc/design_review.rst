Design review
=============

The plan was reviewed twice before design work, by reviewers who had no part in it and worked
concrete cases through it by reading. The table lists every fault that held for the plan, the
fix now in the specification, and the test or run that covers it. A row whose last column says
*open* has no covering test yet.

First review
------------

==== =========================================================== ======== ========================================================= ===================================
Case Failing case                                                Severity Fix                                                       Covered by
==== =========================================================== ======== ========================================================= ===================================
R1   A 32x32 CU has a 272-sample template, so six candidates at  high     The template is anchored at the CU's top-left corner and   open
     8 lanes miss the 131-cycle latency (221 cycles).                     spans at most 16 samples a side (144 samples at most).
R2   CTU n's bottom CUs overwrite the line store before CTU       high     The old 5x5 block under a CU's last five columns is saved  open
     n+1's first CU reads its above-left corner.                           before its bottom rows overwrite it, keyed by the CU
                                                                           that needs it.
R3   Inside a CTU, a CU overwrites the row frontier that a later  high     The same save on the row side, and a save of the block     open
     CU's above-left corner needs (quad split below a 32x32).              left of a CU before it overwrites the column frontier.
R4   Corner saves and 32x32 banks in flops would take the whole   medium   Saves live in spare line-store words and banks are sized   open
     planned cell area.                                                    for the capped template.
R5   Readiness by "every earlier CU complete" adds cycles to the  high     A CU is ready when the beats that hold its template and    open
     below-left CU of a quad (latency 133).                                reference line have arrived, known by position.
R6   Back to back, a CU's left mode is the previous CU's result,  medium   Candidates are evaluated in any order, coded modes last    open
     so the lanes idle for it.                                             back to back, and mode 0 is forwarded from the rank unit.
R7   A separate reference select per lane costs about 26,000      medium   Lanes work in quads that share one seven-sample window.    open
     cells at 8 lanes.
R8   A root gate held closed by its enable through reset keeps    high     Every root gate is open while its domain's reset is        open
     its unit's flops at their power-up values.                            asserted.
R9   A descriptor is taken on the edge that enters reset and      medium   Handshake outputs are cleared by the synchronized reset    open
     dropped, and an AHB write right after a fabric reset is lost.         one cycle ahead of the logic, and the fabric domain is
                                                                           reset synchronously by ``ahb_hresetn`` itself.
R10  A core reset alone clears the core's picture width while     medium   The fabric side resends the configuration after a core     open
     the register still shows the old one.                                 reset, and ``cu_ready`` stays low until it has arrived.
R11  With 10% of the flops free-running, clock power alone fills  medium   Free-running flops are budgeted at 2%, and the descriptor  open
     the idle budget.                                                      queue and the AHB registers have their own gates.
R12  SRAM hold at the fast corner and gated-branch skew would     low      Each SRAM is clocked from the branch of the flops that     open
     need thousands of hold buffers.                                       drive its inputs.
==== =========================================================== ======== ========================================================= ===================================

Second review
-------------

==== =========================================================== ======== ========================================================= ===================================
Case Failing case                                                Severity Fix                                                       Covered by
==== =========================================================== ======== ========================================================= ===================================
S1   A save keyed by a position where no CU ever starts (a 32x32  high     Starting a CU frees every save keyed inside its area, and  open
     quad next to a 64x64 CU) is never freed, and one leak per             no save is made for a position outside the picture or
     CTU exhausts the 85 spare words.                                      already started.
S2   The AHB registers gated by ``ahb_hsel`` miss the edge of a   high     The register clock is enabled by a selected address       open
     write whose data phase has ``ahb_hsel`` low, and the queue            phase, a pending data phase and crossing activity, and
     gated by ``cu_valid`` cannot drain.                                   the queue clock by valid, a non-empty queue or a pop.
S3   After a CU 4 samples wide or high, the next CU's saved       high     A 4-sample CU keeps its own corner save until its          open
     corner misses a column or row that was already overwritten.           outgoing saves are written and supplies their fifth
                                                                           column or row.
S4   An asynchronous reset assertion lets a handshake complete    medium   Both edges of ``rst_n`` are synchronized, and handshake    open
     on the edge that enters reset, and can break setup of the             outputs are cleared one cycle before the logic behind
     reset flops.                                                          them.
S5   A fabric reset clears the crossing's held data while the     medium   The held data is outside the fabric reset and is not      open
     core captures it, so the core takes a mixed configuration.            rewritten until the core side is known to be idle.
S6   The late change pads from the last in-picture sample, which  medium   The padding value is the last available sample of the     open
     may itself be unavailable near the right edge.                        reference row (see the late change in the derivation).
==== =========================================================== ======== ========================================================= ===================================
