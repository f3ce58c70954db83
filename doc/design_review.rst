Design review
=============

The plan was reviewed twice before design work, by reviewers who had no part in it and worked
concrete cases through it by reading. The table lists every fault that held for the plan, the
fix now in the specification, and the test or run that covers it. A row whose last column says
*open* has no covering test yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 32x32 CU has a 272-sample template, so six candidates at 8 lanes miss the 131-cycle latency (221 cycles).
     - high
     - The template is anchored at the CU's top-left corner and spans at most 16 samples a side (144 samples at most).
     - bench ``loop`` (every derived size, worst 126 cycles)
   * - R2
     - CTU n's bottom CUs overwrite the line store before CTU n+1's first CU reads its above-left corner.
     - high
     - The old 5x5 block under a CU's last five columns is saved before its bottom rows overwrite it, keyed by the CU that needs it.
     - store model, random pictures over three CTU rows; bench ``split``
   * - R3
     - Inside a CTU, a CU overwrites the row frontier that a later CU's above-left corner needs (quad split below a 32x32).
     - high
     - The same save on the row side, and a save of the block left of a CU before it overwrites the column frontier.
     - store model, exhaustive split trees; bench ``corner``
   * - R4
     - Corner saves and 32x32 banks in flops would take the whole planned cell area.
     - medium
     - Saves live in spare line-store words and banks are sized for the capped template.
     - first synthesis (``runs/lanes.rst``)
   * - R5
     - Readiness by "every earlier CU complete" adds cycles to the below-left CU of a quad (latency 133).
     - high
     - A CU is ready when the beats that hold its template and reference line have arrived, known by position.
     - bench ``loop``, below-left CU of a quad flagged
   * - R6
     - Back to back, a CU's left mode is the previous CU's result, so the lanes idle for it.
     - medium
     - Candidates are evaluated in any order, coded modes last back to back, and mode 0 is forwarded from the rank unit.
     - bench ``workload`` (108 cycles a CU)
   * - R7
     - A separate reference select per lane costs about 26,000 cells at 8 lanes.
     - medium
     - Lanes work in quads that share one seven-sample window.
     - predictor synthesis, about 24,200 cells
   * - R8
     - A root gate held closed by its enable through reset keeps its unit's flops at their power-up values.
     - high
     - Every root gate is open while its domain's reset is asserted.
     - bench ``core_reset``; ``make xprop`` (four-state run from unknown registers, seen failing with the rank gate's reset term removed)
   * - R9
     - A descriptor is taken on the edge that enters reset and dropped, and an AHB write right after a fabric reset is lost
     - medium
     - Handshake outputs are cleared by the synchronized reset one cycle ahead of the logic, and the fabric domain is reset synchronously by ``ahb_hresetn`` itself.
     - bench ``core_reset`` and ``fabric_reset``
   * - R10
     - A core reset alone clears the core's picture width while the register still shows the old one.
     - medium
     - The fabric side resends the configuration after a core reset, and ``cu_ready`` stays low until it has arrived.
     - bench ``core_reset``; ``regs_tb``
   * - R11
     - With 10% of the flops free-running, clock power alone fills the idle budget.
     - medium
     - Free-running flops are budgeted at 2%, and the descriptor queue and the AHB registers have their own gates.
     - synthesis: 99.9% of flops behind gates
   * - R12
     - SRAM hold at the fast corner and gated-branch skew would need thousands of hold buffers.
     - low
     - Each SRAM is clocked from the branch of the flops that drive its inputs.
     - run cts-2: 3,001 hold misses at the fast corner after the tree, worst -112.3 ps at a line-store address pin, repaired to -0.1 ps (``runs/clock_tree.rst``)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A save keyed by a position where no CU ever starts (a 32x32 quad next to a 64x64 CU) is never freed, and one leak per CTU exhausts the 85 spare words.
     - high
     - Saves use 64 fixed slots, one per 4-row and one per 4-column unit of the CTU, and a later save replaces the older one, so no pool of words can run out.
     - store model, 4,096 x 384 picture (96 CTUs), at most 47 live saves
   * - S2
     - The AHB registers gated by ``ahb_hsel`` miss the edge of a write whose data phase has ``ahb_hsel`` low, and the queue gated by ``cu_valid`` cannot drain.
     - high
     - The register clock is enabled by a selected address phase, a pending data phase and crossing activity, and the queue clock by valid, a non-empty queue or a pop.
     - bench ``ahb``; ``regs_tb``
   * - S3
     - After a CU 4 samples wide or high, the next CU's saved corner misses a column or row that was already overwritten.
     - high
     - A 4-sample CU keeps its own corner save until its outgoing saves are written and supplies their fifth column or row.
     - store model, exhaustive trees with 4-sample CUs; bench ``corner``
   * - S4
     - An asynchronous reset assertion lets a handshake complete on the edge that enters reset, and can break setup of the reset flops.
     - medium
     - Both edges of ``rst_n`` are synchronized, and handshake outputs are cleared one cycle before the logic behind them.
     - bench ``core_reset``
   * - S5
     - A fabric reset clears the crossing's held data while the core captures it, so the core takes a mixed configuration.
     - medium
     - The held data is outside the fabric reset and is not rewritten until the core side is known to be idle.
     - ``regs_tb`` (fabric reset during a transfer); bench ``fabric_reset``
   * - S6
     - The late change pads from the last in-picture sample, which may itself be unavailable near the right edge.
     - medium
     - The padding value is the last available sample of the reference row (see the late change in the derivation).
     - case ``eco_review`` (CU (4084,16) pads from column 4091): passes on the patched RTL (``make eco-bench``) and fails on the frozen RTL (``make eco-bench-frozen``)

Third review: boundary registers and write stage
------------------------------------------------

After route-2, the registered boundary and the line-store write stage changed the
architecture, so the plan of the change was reviewed the same way before its RTL was written.
The reviewer had the requirements, the specification and the change only.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - A port ready computed from the skid buffer alone is 1 in the first cycle after reset, so two descriptors are taken before any configuration has arrived and the block deadlocks; likewise two beats are taken ahead of their descriptor.
     - high
     - The ready register is also gated by a registered open term: configured, enabled and no configuration waiting for ``cu_``, a descriptor accepted at the ``cu_`` port whose beats are not all in for ``rec_``. With one CU pending, ``rec_ready`` drops after every beat.
     - bench ``config`` and ``late_record``; every run checks no descriptor or beat is taken while closed; ``sequencer_tb`` (fails with the open term removed)
   * - B2
     - A write that enters a column register while a template read wins the macro is lost or lags the written limits, so a later read returns the old word.
     - high
     - Read against write is decided a cycle ahead at the write logic, each stage register holds one command, and reads pass the same stage.
     - bench ``split`` and ``stalls`` on case ``column``, ``late_record`` (results against the model); not yet seen failing on a fault of this kind
   * - B3
     - A register beside the column after the forming logic leaves logic and 150 um of wire in one cycle.
     - medium
     - The stage register sits at the output of the forming logic, so the next cycle is wire only.
     - timing of the next routed run
   * - B4
     - With one wait state the register gate is shut at the edge that should commit a write.
     - high
     - The gate stays open one more cycle after a taken write, which commits from the captured write data.
     - bench ``ahb`` (write then read of every register back to back); ``regs_tb`` (fails with the write flag removed from the gate)
   * - B5
     - The first AHB transfer after a fabric reset is lost, and ``ahb_hreadyout`` lags a reset that asserts in a wait state.
     - high
     - The raw ``ahb_hresetn`` enters the address-phase condition and the ``ahb_hreadyout`` register only.
     - bench ``fabric_reset``; ``regs_tb`` (fails with the registered reset in either place)
   * - B6
     - The latency margin was overstated.
     - medium
     - The cycle budget counts at the ports and gains the wait in the skid buffer behind a store stall (127 to 130 at the ports, limit 131).
     - bench latency checks in ``loop``, ``split``, ``corner`` and ``column``
   * - B7
     - About 232 flops added on the free clock break the 2% free-running limit.
     - medium
     - Payload copies sit behind gates opened by the ready registers; 36 flops run free (0.22%).
     - own check ``check-gated-flops``
   * - B8
     - Stale text on enables from ``cu_valid`` and on which CUs wait for the line store.
     - low
     - Text corrected.
     - none needed
   * - B9
     - The added flops were not counted against the fixed outline.
     - low
     - Counted after synthesis: 16,163 flops against 14,678, 129,717 cells.
     - own check ``check-utilization`` on the next routed run

Fourth review: the neighbor store's picture boundary, record queue and CU switch
--------------------------------------------------------------------------------

The picture boundary, the 32-entry record queue with its ``cu_`` port limit, and the corner
saves beside the next CU's beats changed the store's architecture, so the documents of the
change were reviewed the same way after its RTL was written. The reviewer had the
requirements, the plan, the specification, the units and the interface documents, and no RTL
or tests. Rows N1 to N5 rest on reading and a cycle model of the skid buffer; none has been
seen failing in a simulation.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - A horizontal ternary split of an 8x16 block: an 8x4 recorded CU on top and a derived 8x8 CU below it whose last needed beat is the top CU's row y + 3. The beat a derived neighbor may need last is held until four cycles after the saves, so it waits six cycles in the skid buffer and the result comes 132 to 133 cycles after it, against 131.
     - budget miss
     - Write each saved corner into the bank of the CU it serves in the step that reads it, so that the hold after the saves is not needed.
     - bench ``switch_ternary`` and ``switch_bottom``: the 8x8 CU's result is valid 93 cycles after the held beat, 87 when the store is idle; a 16x16 CU under a 16x4 CU reads 130, and one below the bottom rows 131, the limit (the specification's budget now names the save wait, up to 4 cycles)
   * - N2
     - The ``cu_`` port limit lets a 33rd descriptor in before the port closes, and the record could overwrite the oldest entry.
     - wrong result (claimed)
     - None needed for the overwrite: the record handshake into the store (``record_ready`` low while the queue holds 32) holds a 33rd record in the sequencer, and the write side keeps the current CU's position and size in its own registers from its entry step.
     - ``sequencer_tb``, 40 descriptors with no beats: 32 taken, none more after one last beat, two more after a second, whose records wait for ``record_ready`` and arrive intact
   * - N3
     - The 131 cycles need the descriptor well ahead of the last needed beat, and a CU refused while 30 CUs wait for beats can wait for the last beat of a CU far behind it.
     - document gap
     - Give the lead that the descriptor needs and the case of the port limit in Throughput and latency.
     - Interface, Throughput and latency: descriptor and bank leads by the CU's row in its CTU row (53 and 50 cycles at y0 + 8 or lower for the 16x16 template), up to 5 more for each descriptor in a burst ahead, the case of a run of small CUs at a CTU row's top, whose wait has no bound, and the case of the port limit; derived in the specification, Template read, and checked in run meas-4
   * - N4
     - The row-frontier hold is given as the step that reads "its row", which reads as pairing save rows and bottom rows by index. The pairing is by frontier slot, step 2 + ((r - y) mod 5).
     - document gap
     - State the hold per frontier slot.
     - Units, Neighbor store to sequencer: with the saves from the entry step the beat is taken from step 1 + ((r - y) mod 5); run meas-3 found the hold term never set over 2,920 runs
   * - N5
     - The merge stall is given as three cycles in one section and two in another, and Contention and order bounds no save hold.
     - document gap
     - Give one figure, and the longest hold of each kind.
     - Interface, Contention and order: merge 2 cycles, line-store-row save hold 11 with the switch, corner-read hold 6 with the switch and only for the oldest filling bank, frontier hold never (runs meas-3, meas-4); the specification's cycle budget gives two cycles for a merge that meets a write
   * - N6
     - The added queue flops were not counted against the fixed outline.
     - low
     - Counted after synthesis: 139,704 cells and 16,719 flops (flow15), against 133,000 and 16,163.
     - floorplan check in CI and the own utilization check (both miss, listed)
