TIMD block specification
========================

The TIMD block derives two intra modes and their blend weights for every luma CU that the
decoder codes with template-based intra mode derivation. One instance serves one decode pipe
of an 8K decoder, and a chip holds two. The block sits between the block parser (north), the
reconstruction unit (south) and the intra predictor (east), inside the decoder's
reconstruction loop: a CU's template is made of its neighbors' reconstructed samples, and the
CU itself is reconstructed only after its result has left the block.

The block is implemented flat in ASAP7 at 1.0 GHz. It holds about 128,000 standard cells
after synthesis (see Size) and 20 SRAM macros. Ports, field layouts and registers are specified in the interface document,
the bit-exact derivation in the derivation document, and the units' internal interfaces in the
units document. This page gives the operation, the sizes and margins, the memories, the
clocking, the floorplan and the checks.

Operation
---------

The parser sends a descriptor for every luma CU in decoding order. The sequencer queues it and
passes it as a CU record to the neighbor store and to the candidate list. The reconstruction
unit then sends the CU's samples as row beats, which the neighbor store packs into six-sample
words and writes into the line store and the frontiers.

For a derived CU, the neighbor store assembles the template (four samples deep, at most 16
samples along each side, so at most 144 samples) and the reference line beyond it into a free
template bank. It reads what is already stored as soon as the CU's record arrives and takes
every later sample of the region straight from the incoming beats, so the bank is complete three
cycles after the last needed beat is accepted at the port, provided that the read is done by then
(see Template read). The sequencer then starts the gradient unit on the bank and
issues the six candidates, one after another, to the template predictor. The predictor's lanes
predict the template from the reference line for each candidate, the SATD unit costs each
prediction against the template, and the rank unit keeps the best two and derives their blend
weights. The result leaves on the east edge, and the derived CU's first mode is recorded as its
intra mode for later CUs.

The result depends only on the costs and the fixed order of the candidate list, never on the
order in which candidates are evaluated. The sequencer uses this to evaluate whichever
candidates are known first. With the pipeline empty, the left and above coded modes go first
while the gradient unit runs. Back to back, the next CU's gradients run during the current CU's
last candidates, and its coded modes go last, because the left or above neighbor is often the
CU just derived, whose first mode is forwarded from the rank unit.

Units
-----

============================ =================================================================
Module                       Content
============================ =================================================================
``timd_neighbor_store``      write packing, line store, frontiers, corner saves, read path,
                             availability substitution, readiness by position
``timd_template``            two template banks of 230 samples
``timd_gradient``            four Sobel centers a cycle, angle map, 65-bin histogram, top two
``timd_candidates``          left-mode registers, above-mode macro, six-entry lists per slot
``timd_predictor``           quad sequencing, window select, planar and DC
``timd_lane``                one 4-tap filter (multiply, sum, round, shift, clip)
``timd_satd``                4x4 Hadamard of the difference, cost per candidate
``timd_rank``                best two, blend weights, result register
``timd_sequencer``           descriptor queue, CU records, candidate schedule, gate enables
``timd_regs``                AHB-Lite slave, registers, configuration and status crossings
============================ =================================================================

SRAMs, clock gates and synchronizers stand behind the wrappers ``timd_line_ram``,
``timd_mode_ram``, ``timd_frontier_ram``, ``timd_clock_gate``, ``timd_sync`` and
``timd_reset_sync``.

Size
~~~~

The first estimate was 50,000 standard cells. Synthesis of the full function at 8 lanes, the
lowest value the lane parameter takes, gives 127,749 cells with 14,678 flops for the frozen
netlist (RTL of ``b044866``), and that is the planned size. The revised RTL (``35a38cc``) gives
129,717 cells (run flow5), and 133,000 once AO and OA gates of five or more inputs are left out
of synthesis for routing (runs flow8 and flow8r). The neighbor store's picture boundary,
32-entry record queue and overlapped saves bring it to 139,704 cells with 16,719 flops (run
flow15). The unit shares below were not mapped again for any of these. Mapped one unit at a time
(``make synth-units``, which counts each unit without cross-boundary optimization, 147,547
cells in all), the units share it as follows:

============================ ========= ======= ==========
Unit                         Cells     Share   Flops
============================ ========= ======= ==========
Neighbor store               67,801    46%     7,488
  of which template banks    29,202    20%     4,580
Gradient                     32,418    22%     2,855
Predictor (8 lanes)          24,782    17%     1,599
SATD                         7,805     5%      633
Rank                         7,752     5%      955
Candidate list               3,553     2%      465
Sequencer                    2,709     2%      494
AHB slave and crossings      1,094     1%      171
============================ ========= ======= ==========

Three things account for the growth over the estimate, and each shows in the runs:

* Enable multiplexers in place of inferred gates. Synthesis infers no clock gates below the
  unit gates, because gates inferred there were clocked too far ahead of their enables. Each
  register enable becomes a select in front of its flop. The netlist of run place-4, the first
  without inferred gates, has 127,756 cells against 110,561 for run place-3 with 725 inferred
  gates (the RTL also changed a little between the two).
* The flops of the template banks. Two banks hold a 16x16 template and its reference lines
  each, 4,580 flops with their load multiplexers, because every lane reads them in parallel.
* ASAP7's cell granularity. The kit's libraries have no multiplexer cell, so every select and
  every register enable is built from AND-OR cells and inverters, and the 10-bit selects and
  adders of the gradient unit and the lanes map to about eight cells a flop across the block.

Neither the function nor the lane count is reduced to reach the estimate.

Lanes
~~~~~

``LANES`` is 8 or 12. A quad is four template samples adjacent along the prediction
direction, which share one offset and one fraction, so each quad selects one seven-sample
window of the reference line and feeds four lanes. A candidate takes ``ceil(T / LANES)``
cycles for a template of ``T`` samples.

========== ================= ======================== ========================
CU         Template samples  Cycles a candidate (8)   Cycles a candidate (12)
========== ================= ======================== ========================
8x8        80                10                       7
8x16       112               14                       10
16x8       112               14                       10
16x16 up   144               18                       12
========== ================= ======================== ========================

Every CU of 16 samples or more on a side uses the 16x16 template, so a 64x64 CU costs the same
as a 16x16 CU.

Cycle budget
------------

For a 16x16 CU at 8 lanes with six candidates, counted from the cycle in which the last
template beat is accepted:

========================================================= ======
Step                                                      Cycles
========================================================= ======
Port register of the beat                                 1
Wait in the skid buffer behind a store stall              0 to 3
Or instead, wait behind the corner saves of the beat's CU 0 to 4
Beat stage and capture of the beat into the bank          2
Template complete to the first lane cycle                 2
Six candidates at 18 cycles                               108
Lane pipeline drain (select, filter, round and clip)      3
SATD drain (two butterfly stages, absolute sum, add)      4
Final rank compare                                        1
Blend weights                                             4
Result register                                           1
Total, against the limit of 131                           126 to 130
========================================================= ======

The gradient unit must deliver its two modes within 36 cycles of the template being complete,
while the first two candidates run. 68 Sobel centers at four a cycle take 17 cycles, which
leaves 19 cycles for the angle map, the histogram and the top-two search.

Back to back, the lanes are busy 108 of every 128 cycles. The next CU's bank fill, gradients
and first window load overlap the current CU's drain, and the switch between CUs may cost the
lanes at most 20 cycles. A stage added to the lanes or the histogram comes out of the 6-cycle
margin of the latency budget. The port register of the sample interface (see Boundary
registers) takes one of the six. A beat is accepted at the port whenever the skid buffer has
room, so when the store holds its internal ready low (for one cycle after a beat that merges a
line-store word, for two after a merge that meets a write to the same macro, or for three at
the switch between CUs) the last needed beat can wait up to three cycles in the skid buffer.

A beat that the corner saves of its CU still hold back can wait longer (see the neighbor store
in the units document). A beat in the bottom five rows of a CTU row waits for the last save
step. A beat that a derived CU served by a save may need last waits until four cycles after the
saves, so that the corner read of that CU reaches its bank first, but only while that CU's bank
is the oldest filling bank. This hold therefore never delays the last needed beat of an earlier
derived CU, whose bank fills ahead, and the lanes take that CU first in any case. For a CU with
the 16x16 template the wait of its last needed beat is at most 4 cycles. A beat held for the CU
itself lies in the last row of the CU above it, four rows high, which must then be 16 wide, and
it waits 3 cycles, because an 8-wide CU directly above the 16x16 CU is followed by the CU to its
right, which the 16x16 CU also needs. In the bottom rows the 16x16 CU at (x, y0) below them
needs row y0 - 5 of the CU above and to its right, and that beat waits 4 cycles.

The table counts from the edge that accepts the beat at the port to the edge that loads the
result register, so a testbench that counts to the first edge at which ``res_valid`` is high
reads one cycle more (127 to 131). The worst CU, a 16x16 CU whose last needed beat the
line-store saves hold, therefore has no margin at the ports, and the top-level testbench
measures 131 cycles for it (run ``loop`` with case ``switch_bottom``). Taking a merging beat
without a stall (by reading the tail word ahead) would give two cycles back. The budget holds
only when the template read is done by the time the last needed beat is captured, as derived
below.

Template read
~~~~~~~~~~~~~

The read side starts the read of a derived CU (its setup) once it has examined the CU's record
and the CU's bank is free, and it runs one read at a time. It examines one record every 4
cycles, 5 for the first CU of a CTU, so with no record ahead the setup comes 6 cycles after the
edge that accepts the descriptor at the pins (2 for the port stage and the record queue, 4 for
the examination). A bank is free for setup 3 cycles after the edge that delivers the result of
the derived CU two ahead. The read then waits 3 cycles, reads the left reference columns in 19
steps of two rows from the column frontier, beside 12 steps for the five rows above (four for
the top reference line, two for each other row) from the row frontier or, above the CTU, from
the line store, and reads the corner from its save in the line store. Its data are in the bank
3 cycles after the last step, so with the macros free a read takes 25 cycles. The bank is
complete one cycle after the later of the read and the capture of the last needed beat, and the
result is valid 125 cycles after the end of the read for the 16x16 template (105 for the 8x16
and 16x8 templates, 85 for the 8x8 template, at 8 lanes). At 12 lanes the 16x16 result follows
the read by 101 cycles, so its figures below are 24 cycles less.

The write side has priority on every macro, and a read step waits while the write side uses its
macro. The bounds below hold while beats arrive on every edge.

* The column frontier is read by the write side only for the sources of a column save, in save
  steps 1 to 5 of a CU (0 to 3 for a CU four samples high), and the row frontier only for those
  of a row save, in steps 0 to 4. CUs enter at least 7 cycles apart (11 for a CU more than four
  samples high), so 4x4 and 8x4 CUs one after another leave the column frontier free 3 cycles
  in 7 and the row frontier 2 in 7. The 19 column steps then take at most 47 cycles and the 12
  row steps at most 42, so the read of a CU at y0 + 8 or lower in its CTU row (y0 being the
  row's top), whose rows above all lie in the row frontier, takes at most 53 cycles.
* The line store is used by the saves in steps 0 to 7 (the own-corner read, the source read of
  a row save above the CTU and every save word) and by the beats in its rows. Outside the runs
  below, every CU leaves it free at least one cycle in 7 (4x4 and 8x4 CUs leave step 1), and
  for the beats in its rows the yield frees it at least three cycles in every 11. The corner
  read of a CU at y0 + 8 or lower therefore fits in its 53 cycles. A CU at y0 + 4 reads its top
  reference line from the line store and takes at most 67 cycles, and a CU at y0 reads all five
  rows above from it and takes at most 97 cycles, its corner read included.
* 4x4 and 8x4 CUs on rows y0 and y0 + 4 of a CTU row below the first, each with its own-corner
  read and both saves, use the line store in every one of their 7 cycles (own corner in step 0,
  the row save's source above the CTU in step 1, save words in steps 2 to 6), and the next one
  enters at once. While such CUs follow one another no line-store read is granted, so a read
  that needs the line store then (for its corner, or for the rows above a CU at y0 or y0 + 4)
  waits with no bound in cycles. The wait ends at the latest when the write side reaches the CU
  itself, because the write side takes no beat of a derived CU before the CU's read is complete,
  and from then on the read has every macro. The write side has finished the CU before it at
  most 12 cycles after the edge that accepts that CU's last beat at the pins (a yield of 6
  cycles and two merging beats), and the read then takes at most 25 cycles more.

The interface's leads and figures follow from these bounds. A 16x16 CU at y0 + 8 or lower has
its read done 6 + 53 cycles after its descriptor and 3 + 53 cycles after the delivery two ahead,
so its result is valid at most 184 cycles after the descriptor and 181 after that delivery, and
131 cycles after the last needed beat when these come at least 53 and 50 cycles ahead of it.
The same sums give 198 and 195 cycles (leads 67 and 64) at y0 + 4, 228 and 225 (leads 97 and
94) at y0, and 12 + 25 + 125 = 162 cycles after the last beat of the CU before it when the read
waits for a run. Every figure and lead is 20 cycles less for the 8x16 and 16x8 templates and 40
less for the 8x8 template. These bounds are derived from the RTL, and the project's testbench
does not measure them.

Boundary registers
------------------

Every input port goes straight into a register with no logic ahead of it, and every output
port is driven straight from a register. Outside logic therefore sees one flop at each pin,
and the port budgets (400 ps for ``rec_`` and ``res_``, 550 ps for ``cu_``) cover only the wire
from the pin to that flop. No clock-gate enable is taken from a port. Each ``clk`` interface has
its own clock gate for its port registers (``u_gate_cu_port``, ``u_gate_rec_port``,
``u_gate_res_port``), so that the flow can give it a balanced branch beside its pins. The port
registers are found by their instance prefix:

.. list-table::
   :header-rows: 1
   :widths: 16 52 8 24

   * - Prefix
     - Registers
     - Flops
     - Clock
   * - ``u_cu_port.``
     - ``port_valid``, ``port_data``, ``port_shown``
     - 66
     - ``u_gate_cu_port``
   * - ``u_cu_port.``
     - ``in_ready``, which drives ``cu_ready``
     - 1
     - ``clk``
   * - ``u_rec_port.``
     - ``port_valid``, ``port_data`` (``rec_tag`` above ``rec_data``), ``port_shown``
     - 109
     - ``u_gate_rec_port``
   * - ``u_rec_port.``
     - ``in_ready``, which drives ``rec_ready``
     - 1
     - ``clk``
   * - ``u_res_port.``
     - ``res_valid``, ``res_data``, ``port_ready``, ``port_shown``
     - 51
     - ``u_gate_res_port``
   * - ``u_regs.port_``
     - ``port_phase``, ``port_haddr``, ``port_hwrite``, ``port_hsize``, ``port_hresetn``
     - 18
     - ``hclk``
   * - ``u_regs.port_``
     - ``port_hwdata``
     - 32
     - ``u_gate_regs``

The flop counts are those of the RTL. Synthesis drops the bits that nothing reads (the reserved
descriptor bits, the ``rec_tag`` bits other than ``last``, which the store does not read, and
the unused write-data bits).

The boundary registers were added after the RTL freeze, for these misses of the routed run
route-2 at SS. After the worst path, the next 3,000 setup endpoints were paths from ``rec_valid``
(400 ps input delay) through logic into the store's write registers and
``u_sequencer.beats_pending``, at -250 to -330 ps. At the clock-tree stage the sequencer's gate
enable from ``cu_valid`` missed by 202 ps. The port skew was 55.5 ps against 50 ps, with
``u_neighbor_store.u_write.beat_data[66]`` as the latest port register.

Descriptor and sample ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``u_cu_port`` and ``u_rec_port`` are both ``timd_port_skid``, a port stage and a two-entry skid
buffer. The port registers take valid and the payload on every edge of their gate, together
with ``port_shown``, a copy of the ready shown at the pin in that cycle. A transfer took place
on the previous edge exactly when ``port_valid`` and ``port_shown`` are both 1 (``accepted``).
The gate is enabled by ``in_ready``, by ``port_shown`` and by the reset, which covers every edge
at which a transfer can happen and the edge after it that clears ``port_shown``.

The ready register is the only flop of the port that runs on the free clock, because it must
rise from low with no transfer under way. It is loaded with

``in_ready_next = open & (held + accepted - taken + in_ready < 2)``

where ``held`` is the skid buffer's fill and ``taken`` the entry that the unit takes in this
cycle. Two entries never overflow and full rate holds, because a unit that takes an entry every
cycle keeps ``held`` at 0. ``taken`` is the unit's own ready register ANDed with a valid that
comes from registers, so the ready path sees no port and no payload. The sequencer's internal
``cu_ready`` depends only on the room in its descriptor queue, and the store's internal
``rec_ready`` on its own state (last beat, merging beat, read yield, corner saves), never on
the offered entry.

``open`` keeps a port closed while the logic behind it must not take a transfer:

* ``cu_`` opens only while the core holds a configuration with ``enable`` 1 and no new
  configuration waits, and while at most 30 accepted CUs wait for their last beat in the store,
  so that the store's record queue holds every accepted descriptor. The sequencer's internal
  ready ignores the configuration, so that the descriptors already in the skid buffer drain and
  the core can become idle and apply it.
* ``rec_`` opens only while a CU whose descriptor was accepted at the ``cu_`` port still waits
  for its last beat at the ``rec_`` port. The sequencer counts these CUs from the ``accepted``
  flags of both ports (``port_pending``). A beat accepted at the next edge may be the oldest
  CU's last one, so with ``in_ready`` high the port stays open only while two CUs wait. With
  exactly one CU pending, ``rec_ready`` therefore drops after every accepted beat and the
  interface runs at half rate. In the sustained run the next descriptor is accepted ahead of
  the current CU's beats, and the rate stays at 108 cycles a CU.

The unit behind takes the oldest entry, from the skid buffer or from the port register when the
buffer is empty, so an empty buffer adds no cycle. The unit's gate opens on ``out_valid`` (an
accepted entry or a non-empty buffer), which also clocks the skid entries.

A beat accepted into the port waits in the skid buffer while the store holds its internal ready
low. The latency counted at the pins includes that wait, which the cycle budget gives.

A descriptor reaches the store's record queue two cycles after the edge that accepts it at the
pin, one cycle later than without the port stage, so it must be accepted one cycle earlier for
the same bank fill.

Result port
~~~~~~~~~~~

``u_res_port`` (``timd_port_result``) drives ``res_valid`` and ``res_data`` from its head
register, which is the Result register of the cycle budget. Behind the head it keeps every
result in one of two entries until the result is known to be delivered. ``res_ready`` drives the
head's load enable through one OR gate (``~res_valid | res_ready``) and nothing else. This is the
one exception to registering every input before use: a handshake output cannot wait a cycle
for its ready, or the same result would be offered twice. The path has the 600 ps that the
400 ps budget leaves, for the wire, the OR gate and the enable multiplexer.

All other logic of the port learns of a delivery one cycle later from ``port_ready`` and
``port_shown``, the copies of ``res_ready`` and ``res_valid``. The head is loaded with the first
result that it has not shown yet: the entry after the one in the head, or the rank unit's
offered result when no entry waits, so a result reaches the pins in the cycle after the rank
unit's weight stage, as before. When a result arrives in the cycle in which ``res_ready`` takes
the head, the head loads it at that edge and its entry is kept until the delivery is seen. The
rank unit offers its result from the weight stage register (``result_valid``), and the port's
``result_ready`` is a register, set only while an entry is free even if nothing leaves.

A bank is released when its result is delivered at the pins, one cycle after the transfer. No
more than two results are then undelivered, one for each bank, so the port always has a free
entry when the rank unit offers a result, and the weight stage never waits. The port's gate
opens on ``res_valid``, ``port_shown``, a stored entry or the rank unit's ``result_valid``, and
never on ``res_ready``.

AHB slave
~~~~~~~~~

The slave copies the address phase into ``port_phase`` (``ahb_hresetn``, ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` ANDed) and the address, direction, size and reset into the
other ``port_`` registers on every free ``hclk`` edge. Each transfer that it takes gets one wait
state, so every transfer takes at least two ``hclk`` cycles and an ERROR response three. The
data phase is decoded from the copies.

================ ========================================================================
Edge             Action, for an address phase in cycle ``a``
================ ========================================================================
end of ``a``     ``port_phase`` set, ``ahb_hreadyout`` low (wait state)
end of ``a + 1`` ``ahb_hwdata`` copied into ``port_hwdata``, read data and response loaded,
                 write flag set, ``ahb_hreadyout`` high (OKAY) or low with ``ahb_hresp``
                 high (first ERROR cycle)
end of ``a + 2`` write committed from ``port_hwdata``, configuration transfer started
================ ========================================================================

A read whose address phase follows the write at once has its data phase decoded in cycle
``a + 3``, after the commit, so it returns the new value. The address-phase AND is the one
decode ahead of a register. It feeds ``port_phase`` and the ``ahb_hreadyout`` register and has
1.3 ns of the 2.5 ns period after the 1.1 ns input budget. The raw ``ahb_hresetn`` takes part in
it, in the ``ahb_hreadyout`` register's reset and in the value loaded into ``ahb_hresp``, and
nowhere else. An address phase in the first cycle after a fabric reset is therefore taken, and
from the first edge that samples ``ahb_hresetn`` low ``ahb_hreadyout`` is high and ``ahb_hresp``
low. The other fabric registers with a reset are reset by ``port_hresetn``, one edge later,
except the status copies. These keep their values through a fabric reset and are cleared while
the synchronized ``config_missing`` from the core is high, because the core then has no
configuration and no traffic. ``ahb_hresetn`` is synchronous to ``hclk`` (it is sampled like any
AHB input), so this single flop is a copy, not a synchronizer.

The register gate is enabled by the fabric reset copy, ``port_phase``, the write flags for the
commit edge, the ERROR response and crossing traffic, all of them registers. ``port_hwdata`` is
on that gate and takes its data at the end of the wait state.

Resets and counters
~~~~~~~~~~~~~~~~~~~

The ready registers and ``res_valid`` are cleared by the synchronized port reset, one cycle
ahead of the logic behind them, and every port gate is open while it is asserted. The
``port_shown`` and ``port_ready`` copies have no reset of their own and are 0 from the second
reset edge. ``port_valid``, ``port_data`` and the AHB copies have no reset, so no logic lies ahead
of them. A transfer is seen only through ``port_shown``, so their unknown power-up values never
reach a control output. The skid buffers' fill is cleared by the core reset with the units
behind them, and the result port's entries by the port reset.

``CUS`` counts a descriptor at its ``accepted`` flag, one cycle after the pin. A CU counts as
busy (``STATUS.busy`` and the idle state that a new configuration waits for) from that cycle
until its last beat leaves the ``rec_`` skid buffer and its result is delivered at the pins, so
the skid buffers and the result port are covered. ``RESULTS`` counts deliveries.

The flops added on the free-running clocks are the two ready registers on ``clk``, and on
``hclk`` the 18 AHB copies and the ``ahb_hreadyout`` register, which was on the register gate
before. That is 21 flops, about 0.15% of the block's flops.

``rst_n`` enters the reset synchronizer's first stage, and ``scan_in`` the first flop of its
chain. ``scan_en`` and ``scan_mode`` are held by case analysis in the functional mode and drive
the scan multiplexers, the gates' test enables and the reset bypass directly.

Line-store write stage
~~~~~~~~~~~~~~~~~~~~~~

The line store forms a bank of five columns up to 150 um west of the write logic. Every
command for a line-store macro (enable, write, address and 60 data bits) and every read command
for a frontier macro is formed in one cycle and held in a stage register beside the write logic,
and it reaches its macro on the next edge. The forming logic (word interleave, sample masks,
merge with the old word, save words and the choice between read and write) and the long wire
therefore lie in different cycles, and the cycle after the register carries only buffered wire
to the macro pins. The registers are ``u_neighbor_store.u_write.stage_*``:

======================== ===== =============================================================
Register                 Flops Content
======================== ===== =============================================================
``stage_line_enable``    15    chip enable of each line-store macro, reset to 0
``stage_line_write``     15    write enable of each line-store macro
``stage_line_address``   120   8-bit address of each line-store macro
``stage_line_data``      900   60-bit word of each line-store macro (bits 63 to 60 are tied 0)
``stage_rf_enable``      1     read enable of both row frontier macros, reset to 0
``stage_rf_address``     12    read addresses of the two row frontier macros
``stage_cf_enable``      2     read enables of the two column frontier macros, reset to 0
``stage_cf_address``     6     read address of both column frontier macros
======================== ===== =============================================================

These are 1,071 flops. The two row frontier macros are always read together, and the two column
frontier macros always at one address, so they share those registers. With the read side's
extra pipeline step, and without the former retire stage, synthesis gives the store 8,530 flops,
1,042 more than the netlist of route-2. Only the enables are reset, because a macro ignores the
other inputs while its enable is low.
The stage registers are clocked by the neighbor store's unit gate like the rest of the write
logic, and the store stays busy while a command is held, so that the gate opens for the edge
that delivers it.

The registers sit at the output of the forming logic rather than beside each column, because
the failing path of route-2 was mostly wire. Its worst setup path, -408.9 ps at SS, ran from
``u_neighbor_store.u_write.beat_data[37]`` to ``wd_in[57]`` of
``line_row[1].line_word[1].u_line_ram``, through seven gates of interleave and mask logic spread
over about 220 um between the write logic and the bank. Timed on the routed database with and
without its extracted parasitics (0.1 ps report resolution), the path breaks down as follows:

=============================================== =========
Part of the path                                Delay, ps
=============================================== =========
Clock to output and seven gates, pin loads only 320.0
Wire RC on the path's nets                      160.0
Added cell delay from wire load and slew        661.4
Data path, launch clock pin to ``wd_in``        1,141.4
Macro clock ahead of the launching flop         198.1
=============================================== =========

With 30 ps of uncertainty, 50 ps of macro setup and 10.6 ps of reconvergence credit, the data
path had 732.5 ps. The logic alone fits easily, and so does the wire in a cycle of its own. A
register placed beside each column after the forming logic would still end a cycle of logic and
150 um of wire. Forming each column's words beside the column would instead need the beat, the
previous beat's samples and the save words in all five columns, and five copies of the
interleave logic, for about as many flops. The read data that a merge or a save needs still
crosses the bank once, from the macro outputs to the forming logic, like every template read.

Read against write is decided in the forming cycle. The write side has priority, and a read of
the store's read side is granted only in a cycle in which the write side uses no line-store
macro (or no port of that frontier). Each stage register therefore holds exactly one command
for its macro, and the order in which commands reach a macro is the order in which they were
formed. Read data appear two cycles after the read is formed instead of one, for the store's
read side, for the corner-save reads and for the merge reads alike. The effects are:

* A beat that merges a line-store word reads the old words in the cycle that accepts it and
  writes in its second cycle, so ``rec_ready`` is low for one cycle after it, as before. Only
  the macros that hold kept samples are read. When the beat ahead writes one of those macros in
  that cycle (the last beat of a row at offset 0 after a beat at offset 4, whose first word lies
  in the same macro as the tail word), the read waits for the merging beat's first cycle, the
  write comes in its third cycle, and ``rec_ready`` is low for two cycles. Merges occur only at
  the ends of the rows that a CU writes into the line store.
* A beat enters the written limits on the edge that ends its last cycle, with no separate
  retire stage. Its frontier writes are done by then, and its line-store writes are in the stage
  register. A read formed from that cycle on passes the same stage register, so it reaches the
  macro at least one edge after the write and never sees a limit ahead of the memories. The
  read side's first read still waits three cycles after setup, which covers a merging beat
  taken just before the bank opened for capture.
* A read yield works as before. The read side's request is blocked only while the write side
  uses the line store, and the yield lowers ``rec_ready`` for six cycles. The unit testbench
  measures at most 7 cycles from the yield to ``rec_ready`` high, against the limit of 8.
* Each save word is written two steps after its source read. The slot tags change on the edge
  that ends the step forming the last save write, which reaches its macro one edge later. A
  corner read found from the new tags reaches the macro at least two edges after the tags
  change, and the next CU's own-corner read one edge after.
* A bank counts as read on the edge on which the data of its last read reach it. The design
  before the stage waited one cycle longer than needed there, so the stage costs a bank that
  waits for its reads nothing. The read side makes no new corner lookup while a corner read is
  on its way to a bank, and a corner read lands one cycle later than before.

The capture of incoming beats into a bank does not pass the stage, so a template that is
completed by its last needed beat is as fast as before, and the cycle budget does not change.
Over the unit testbench's runs, a store read still takes 26 cycles on average from setup. At
the ports, a beat that waits in the skid buffer behind a merge that meets a write reaches the
store one cycle later, which the cycle budget counts.

Memories
--------

=================== ====================== ===== ==============================================
Store               Macro                  Count Organization
=================== ====================== ===== ==============================================
Above line store    ``fakeram_256x64``     15    five row groups of three macros, one group a
                                                 row, word ``w`` of a row in macro ``w mod 3``
Above modes         ``fakeram7_256x32``    1     four 8-bit modes a word, 1,024 4x4 units
In-CTU frontiers    ``fakeregfile_64x64``  4     two for the last five rows of each CTU
                                                 column, two for the last five columns of
                                                 each CTU row
=================== ====================== ===== ==============================================

The line store holds the bottom five rows of the CTU row above, across the full picture width.
A word holds six 10-bit samples, so a 4,096-sample row takes 683 words. Each row group has three
macros of 256 words, 768 words in all, which leaves 85 spare words a group. One read of the
same address in the three macros of a group gives 18 adjacent samples, and the five groups read
together give 18 samples of each of the five rows, 90 samples a cycle. The current CTU row's
bottom five rows overwrite the line store as they are reconstructed.

Each frontier pair holds 640 samples (128 positions by five) in 128 words of 64 bits. The row
frontier keeps, for every column of the current CTU, the last five rows reconstructed there,
and the column frontier keeps, for every row of the current CTU row, the last five columns.
Inside a CTU, decoding order visits every column from top to bottom and every row from left to
right, so a frontier always holds the rows above or the columns left of the next CU that needs
them.

Corner saves
~~~~~~~~~~~~

The samples that a template needs can be overwritten before the CU reads them only in its
above-left corner (rows ``y - 5`` to ``y - 1``, columns ``x - 5`` to ``x - 1``). The neighbor
store therefore saves such 5x5 blocks before they are overwritten, in the spare line-store
words, one word in each row group, so a save is one write and one read.

Saves live in 64 fixed slots of the current CTU: 32 row slots, one for each 4-row unit of the
CTU, and 32 column slots, one for each 4-column unit. When a CU at (``x``, ``y``) of size
``w`` x ``h`` starts writing, it makes two saves. Each save reads its source before any of the
CU's beats overwrites it (see the neighbor store in the units document), and the CU's other
beats are written meanwhile:

* a *row save*, the block of rows ``y - 5`` to ``y - 1`` under its last five columns, which is
  the corner of the CU that may start at (``x + w``, ``y``), in row slot ``(y mod 128) / 4``,
* a *column save*, the block of columns ``x - 5`` to ``x - 1`` beside its last five rows, which
  is the corner of the CU that may start at (``x``, ``y + h``), in column slot
  ``(x mod 128) / 4``.

Each slot is tagged with the position that it serves, and a later save to the same slot
replaces it. A derived CU reads its corner from the slot whose tag equals its own position.
Because every slot is simply reused, a save for a position at which no CU ever starts (a
32x32 quad beside a 64x64 CU) costs nothing, and no pool of spare words can run out. A CU 4
samples wide has only four columns of its own under its row save, and one 4 samples high only
four rows beside its column save. Its own corner save, read before its writes start, supplies
the missing fifth column or row.

A row save that falls at a CTU's right edge is kept only at the CTU's top, where it covers the
line store at the CTU row boundary. Column saves at a CTU's bottom are not made, because the
CU below lies in the next CTU row and finds its corner in the line store.

The architecture model (``model/store_model.py``) keeps exactly these words and checks every
assembled bank against the template cut from the full picture. Over 181,732 exhaustive split
trees of 16x16 and 32x32 regions with 4-sample CUs, 40 random pictures and one 4,096 x 384
picture of three CTU rows, every bank matched, and at most 47 saves were live at once.

Total macro area is 11,821 um2 (15 x 702.2, 351.1 and 4 x 234.1 um2).

Picture boundary
~~~~~~~~~~~~~~~~

A CU at (0, 0) starts a new picture. Both sides of the neighbor store then enter a new CTU, even
when the picture before ended in the same CTU, so its started and done columns and its save tags
are cleared. The read side can take the records of a new picture while the write side still
writes the picture before. Each side therefore keeps a picture bit, and each bank keeps the bit
of its CU. For a bank of a later picture than the write side's, every written limit is zero and
no corner save is found, and the bank captures only beats of its own picture. The read side holds
the first record of a picture while the write side is still a picture behind, so the two sides
are never more than one picture apart. The hold ends when the write side enters the first CU of
the picture before, ahead of every beat of that picture. The architecture model runs one
picture at a time and does not model this boundary.

Clocks, resets and test
-----------------------

========== ========= ============================================================
Clock      Period    Domain
========== ========= ============================================================
``clk``    1.0 ns    the whole datapath, the stores and the ``cu_``, ``rec_`` and ``res_`` ports
``hclk``   2.5 ns    the AHB slave and its registers, asynchronous to ``clk``
========== ========= ============================================================

In the ``shift`` mode both clocks run at 10 ns. Configuration crosses to ``clk`` by a request
and acknowledge handshake with held data through two-stage synchronizers, and status and
counters cross back the same way. The interface document specifies both resets. Every register
has a synchronous reset, so every flop maps to a scan flop. The core reset is synchronized on
both edges by ``timd_reset_sync``, which also gives the handshake outputs their reset one cycle
ahead of the logic behind them.

The handshakes themselves work at any ratio of the two clock frequencies, and only the waits
after a reset limit it. A reset of one side withdraws its request, and the other side can still
take it and raise its acknowledge up to two of its own periods later, because its second
synchronizer stage shows the request for one edge more than the first. The reset side waits
15 ``hclk`` cycles (fabric) or 31 ``clk`` cycles (core) before it loads new held data, and such
a late acknowledge must reach the first stage of its synchronizer one cycle before the wait
ends. Two ``clk`` periods must therefore be shorter than 14 ``hclk`` periods, and two ``hclk``
periods shorter than 30 ``clk`` periods, less the first stage's setup time. The crossings hold
while the ``clk`` frequency is above 1/7 and below 15 times the ``hclk`` frequency. The table's
clocks have a ratio of 2.5, and ``shift`` has 1.

Each unit has a root clock gate, enabled only while the unit has work, and open while the
domain's reset is asserted so that every flop sees the synchronous reset. The gates sit at the
top of the tree, directly on the clock port's net. Before the tree is built, the flow splits
each root gate into one copy for each cluster of at most 150 of its registers, placed at the
cluster's center, so that a gate is clocked only one gate and a short subtree ahead of the
registers that launch its enable. One gate per unit at the clock entry was clocked 300 to
470 ps ahead of them, more than the enables then taken from ``cu_valid`` and ``rec_valid``
could give up. Every enable now comes from a register, so every gate takes clusters of the
same size.
Register enables below the root gates are data multiplexers, not gates, for the same reason.
At least 90% of the flops sit behind a gate, and at most 2% run free. ``scan_en`` drives the
test enable of every gate.
There are eight scan chains in ``clk`` and one in ``hclk``, no chain mixes clocks, and none
ends on a synchronizer's first stage. ``scan_mode`` bypasses the core reset synchronizer.

The tree builder balances the subtree below each gate copy on its own, and the tree above the
copies by levels only. After the tree is built, each copy whose registers are clocked early
gets delay buffers ahead of its clock pin until its mean register arrival is within 15 ps of
the 75th percentile of all copies of its clock. The copies then differ by about 35 ps in mean
arrival instead of about 130 ps.

Each SRAM is clocked from the unit gate of the flops that drive its inputs, because its 50 ps
hold requirement is the tight side, and its read data has setup margin. The macros get gate
copies of their own, one for each group of at most six clock pins that face the same channel,
placed beside the pins. Their short subtrees clock the macros 18 to 94 ps ahead of their
driving registers (clock-tree stage of route-2), so their inputs need little hold delay. Hung on a leaf of the
registers' tree instead, the line-store macros were clocked about 70 ps after their drivers,
and hold repair put up to 900 ps of delay cells on their address and data inputs.

The planned lead of each macro's clock over the mean register arrival of its branch is 0 to
150 ps at every corner. A macro clocked later than its branch needs hold delay on every input,
because its 50 ps hold requirement then exceeds what a flop's clock-to-output and a short wire
give. A lead above 150 ps eats the hold margin of the read data: the macros' 218 ps
clock-to-output, less the 10% derate of a typical-only view, less 8 ps of uncertainty and a
flop's hold time, leaves about 28 ps at 150 ps of lead. The own clock-branch check holds the
registers of each branch to 60 ps of skew and each macro to this window, as separate items.

Floorplan
---------

The outline is a 3:2 rectangle, fixed at RTL freeze:

============ =========================== ============
Outline      Size                        Area
============ =========================== ============
Die          300.510 x 200.340 um        60,204 um2
Core         296.190 x 196.020 um        58,059 um2
============ =========================== ============

The core is inset by 2.16 um on every side, and holds 726 rows. It is sized so that the cells,
taps and macros of the first routed netlist (31,302 um2, of which 11,821 um2 are macros) fill
54% of it, rounded to whole rows and sites (53.9%). The final database must fill 53.0 to 55.0% of the core.
The floorplan check in CI judges the placed database, which lacks the tree, repair and hold
buffers, so it grows the placed standard cells by 1.15 (``CELL_GROWTH``) and holds the sum to
the same band. Data flows from west to east. The line store forms a bank along
the west edge in five columns of three macros, about 126 um tall. Columns 0 and 1 face each
other (MY and R0) across a shared pin channel, as do columns 2 and 3, and column 4 faces east
into the template assembly. The four frontier macros sit at the south edge east of the bank, in
two facing pairs next to the ``rec_`` pins. Template assembly lies east of the bank, and the
lanes directly east of it, because the reference window fans out to every lane's four taps. SATD
and ranking sit at the east edge beside the ``res_`` pins. The sequencer, the candidate list
and the above-mode macro sit at the north edge under the ``cu_`` pins, and the AHB slave in the
strip above the bank with the ``ahb_`` pins on the west edge. ``clk`` and ``rst_n`` enter at the
middle of the north edge. Macros use only the R0 and MY
orientations, with a 2 um halo, and soft blockages keep logic out of the mouths of the macro
channels.

Signals route on M1 to M7. The supply mesh is on M8 (horizontal) and M9 (vertical), in
1.6 um straps with 1.0 um gaps. M9 repeats every 5.2 um for each rail and M8 every 10.8 um, and
the block's supply pins are the M9 straps. Core M5 straps (0.12 um, every 10.8 um for each
rail) reach the M1 and M2 rails through an M2 to M5 stack at every crossing, and rise to every
M8 strap through stacked vias of ten cut rows. Over each SRAM, M5 straps every 2.4 um cross the
macro's M4 supply rails and rise to every M8 strap above it through stacks of four cut rows.
The short stacks keep free the M6 tracks on which signals cross the line-store bank, and M6
carries no supply straps. With the earlier mesh the macros' current had to leave sideways on
M6 to reach M8 outside the bank (17.2 mA across the east edge of ``line_row[0]`` in route-2),
which was most of its drop.

Static drop is measured from the bump to the cell pin, with the assumed SRAM powers (1.5 mW per
``fakeram_256x64``, 1.0 mW per ``fakeram7_256x32``, 0.8 mW per ``fakeregfile_64x64``). VDD
and VSS bumps alternate on a 50 um array, 12 of each. Each bump is modelled as a 16 um square
pad that feeds every M9 strap of its rail beneath it, at points 2 um apart (``make bumps``).
Drop in the package and in the bumps themselves is not part of the block's budget. The drop
must stay within 2% of the supply on each rail (12.6 mV at 0.63 V), shared as follows:

================================= ====== ==========
Part                              Share  At 0.63 V
================================= ====== ==========
Pad and the M9 and M8 mesh        0.8%   5.0 mV
M5 straps and M5 to M8 stacks     0.6%   3.8 mV
M1 and M2 rails, M2 to M5 stacks  0.25%  1.6 mV
SRAM M4 supply pins               0.05%  0.3 mV
Margin                            0.3%   1.9 mV
================================= ====== ==========

Each rail's mesh has an effective sheet resistance of 1.6 ohm/sq (M8 2.3, M9 1.2). A bump that
carries 12 mA and spreads from a 16 um pad over its 5,000 um2 share drops about 3 mV under
uniform load, where a single feed point would drop about 10 mV. A ``fakeram_256x64``
(16.72 x 42 um) at 1.5 mW draws 2.4 mA, 8.1 uA/um on each of its seven VDD M5 straps. With M8
every P um, such a strap drops i r P^2 / 8 (r = 3.9 ohm/um) and each four-row stack (about
7 ohm) carries i P. At P = 21.6 um that is 1.8 + 1.2 = 3.0 mV, and at the chosen 10.8 um it is
0.5 + 0.6 = 1.1 mV. Logic at 2.5 W/mm2 drops 2.4 mV on an M5 strap and 1.3 mV in the ten-row
stack, and 1.4 mV in the rails and the M2 to M5 stack. Denser logic would need M5 straps at
5.4 um, which doubles the M2 to M5 stacks. Figures that rest on the assumed SRAM powers, or on
the SRAMs' typical-only timing views, are estimates.

LVT is the base flavor for flops, the clock tree and logic. SLVT is used only where timing needs
it, at most 25% of the cells, and RVT may recover leakage.

RTL freeze
----------

The RTL is frozen from commit ``b044866`` on, together with the outline above. After the
freeze, an RTL change needs a reason from a report, a review or a failing test, and that
reason is recorded with the change.

One revision has been made since, for these report lines of route-2 and its sign-off run:

======================================================== ==================================================
Report line                                              Change
======================================================== ==================================================
setup -408.9 ps at SS, ``u_write.beat_data`` to the      line-store write stage: word, mask, address and
line-store macros' ``wd_in``, 320 ps of logic and        enable are registered at the output of the forming
821 ps of wire and wire load                             logic, so the next cycle is wire only
the next 3,000 endpoints, -250 to -330 ps, from          boundary registers and skid buffers on every port
``rec_valid`` into the store's write registers and
``u_sequencer.beats_pending``
``u_gate_sequencer`` enable from ``cu_valid``, -202 ps   gate enables from registers only
at the clock-tree stage
port skew 55.5 ps, latest ``u_write.beat_data[66]``      port registers on gates and branches of their own
rtl check: 1,134 registers and 850 macro inputs not      no undefined values, state registers kept as
proved, ``select_taps`` named after a function result,   written (no one-hot recoding), predictor taps
``save_column_macro[2]`` and ``save_row_macro[2]``       without a ROM
without partner
======================================================== ==================================================

The plan of the revision was reviewed before the RTL was written (design review, third part).

Reference
---------

The template predictor's lanes follow the parallel prediction element (reference select, sum,
round and shift) of W. Wang, Y. Xie, T. Lin and J. Hu, "A Fast Mode Decision Algorithm and Its
Hardware Design for H.264/AVC Intra Prediction", section 3.2 (Predicted Generator Module). Its
texture-based pre-selection (section 2) does not apply, because a decoder must reproduce the
normative derivation bit for bit.
