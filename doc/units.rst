Units and internal interfaces
=============================

The block is one flat level, ``timd``, built from the units below. Each unit is one module in
``rtl/`` and runs on its own root-gated branch of ``clk`` (``timd_regs`` on ``hclk``). Signals
between units are named from the receiver's point of view in the receiver and from the
sender's in the sender. Every stream uses valid/ready with the same rules as the ports.

Slots
-----

At most two derived CUs are inside the datapath at once. Each owns one of the two template
banks, and the bank number (``slot``, 0 or 1) identifies the CU everywhere after the neighbor
store. Slots are filled in descriptor order and alternate, so results leave in descriptor
order.

Boundary ports
--------------

The ``cu_`` and ``rec_`` pins reach the sequencer and the neighbor store through
``timd_port_skid`` (``u_cu_port``, ``u_rec_port``), which registers the pins and keeps a
two-entry skid buffer. Each unit sees the usual ports (``cu_valid``, ``cu_ready``, ``cu_data`` and
``rec_valid``, ``rec_ready``, ``rec_data``, ``rec_tag``) on the internal side, where valid and
data come from registers and the unit's ready must be a register too. The port stage also
gives the sequencer:

======================= ========================================================================
Signal                  Meaning
======================= ========================================================================
``cu_accepted``         a descriptor was accepted at the ``cu_`` pins on the previous edge
``cu_port_ready``       the ``cu_ready`` register
``cu_port_shown``       the copy of ``cu_ready`` from the last cycle
``rec_accepted_last``   a CU's last beat was accepted at the ``rec_`` pins on the previous edge
``rec_port_ready``      the ``rec_ready`` register
======================= ========================================================================

The sequencer returns ``cu_open`` and ``rec_open``, which the ports AND into their ready
registers (see Boundary registers in the specification).

``timd_port_result`` (``u_res_port``) takes each result from the rank unit over ``result_valid``,
``result_ready``, ``result_data`` and ``result_slot``, and drives the ``res_`` pins from its head
register. It reports every delivery one cycle after the transfer (``delivered`` with
``delivered_slot``), which the sequencer uses to count results and release the bank.

CU records
----------

``timd_sequencer`` holds the descriptor queue and sends every accepted descriptor, in order,
as a *CU record* on two independent streams, one to ``timd_neighbor_store`` and one to
``timd_candidates``. A record is:

============= ===== ======================================================
Field         Width Meaning
============= ===== ======================================================
``x``         12    column
``y``         13    row
``wcode``     3     log2(width) - 2
``hcode``     3     log2(height) - 2
``derive``    1     the CU is derived (flag and size already checked)
``mode``      7     coded mode, values above 66 already replaced by 0
============= ===== ======================================================

Template bank (``timd_template``)
---------------------------------

Each bank holds, for one derived CU, the template and the reference line after the
availability rule, 230 samples of 10 bits, as three flat buses. Sample ``n`` of a bus is bits
``10 n + 9 .. 10 n``.

* ``template``: 144 samples. Above part ``T(u, v)`` for ``v = 0 .. 3`` at index ``20 v + u``
  (``u = 0 .. 19``), left part for ``v = 4 .. 19`` at index ``80 + 4 (v - 4) + u``
  (``u = 0 .. 3``). Positions beyond ``Wt`` or ``Ht`` are unused.
* ``top``: ``top[k]`` at index ``k``, ``k = 0 .. 42``.
* ``left``: ``left[k]`` at index ``k``, ``k = 0 .. 42``.

``u``, ``v``, ``top`` and ``left`` are as in the derivation. ``timd_template`` drives both banks
on separate outputs (``bank0_*``, ``bank1_*``) together with each bank's ``wt16`` and
``ht16`` bits (``Wt`` and ``Ht`` are 16 when set, else 8) and the CU's ``x > 0`` and ``y > 0``
flags. Readers select a bank by slot. The neighbor store is the only writer.

Neighbor store to sequencer
---------------------------

``timd_neighbor_store`` takes every CU record, accepts that CU's beats, and writes the line
store, frontiers and corner saves. For a derived CU it fills the next free bank and then
raises ``template_valid`` with ``template_slot``. The sequencer answers with
``template_ready``. The bank stays owned by that CU until the sequencer pulses
``bank_release`` with its slot, after the CU's result has been delivered at the pins.

The store keeps every record in a record queue until the write side has accepted the CU's
last beat. The read side takes records from the same queue with its own pointer, which runs
ahead of the write side by as many records as the queue holds. A derived CU can therefore start
reading its template as soon as its record is in the queue, however many earlier CUs still wait
for beats. This holds only if every descriptor accepted at the pins reaches the queue without
waiting for an earlier CU's beats, so the sequencer closes the ``cu_`` port (``cu_open``) while
the count of CUs accepted and still waiting for their last beat in the store exceeds 30. The
port takes the count one cycle after the pin, and its ready register follows ``cu_open`` one
cycle later, so at most two more descriptors are accepted after the port closes. At most 32 CUs
are then outstanding, and the queue has 32 entries (``DEPTH``). Before this limit the block
held at most 23 descriptors (16 in the queue, four in the sequencer's descriptor queue, two in
the skid buffer and one in the port register), so the port accepts more descriptors ahead than
before and never fewer. The queue holds 33 bits an entry (``x``, ``y``, both size codes,
``derive`` and the bank number), 1,056 flops in all, 528 more than with 16 entries.

The write side switches to the next CU in the cycle in which the last beat of the CU before
leaves the beat stage, provided that the next record is in the queue, its columns are divided,
its bank has been read (for a derived CU) and the corner saves of the CU before are done. It
then takes beats from the cycle after its one-cycle entry step, while its corner saves run
beside them. The saves start in the entry step (step 0) and read their frontier sources in the
order in which the beats overwrite them, one row a step:

============================== ============================== ===================================
Save                           Read in step                   Save word written in step
============================== ============================== ===================================
Own corner (line store)        0                              kept in registers from step 2
Row save, row ``y - 5 + i``    ``i``                          ``i + 2``
Row save above the CTU         1 (line store)                 3
Column save, ``h`` = 4         ``j - 1`` for rows 1 to 4      ``j + 1``, own corner row 0 in 6
Column save, ``h`` > 4         ``j + 1``                      ``j + 3``
============================== ============================== ===================================

Here the column save's row ``j`` is row ``y + h - 5 + j``. A row and a column save word can be
written in the same step, in different row groups or, in the same group, in different macros,
because row slots lie in macros 0 and 1 and column slots in macros 1 and 2. The last save step
is step 6 for a CU four samples high and step 7 otherwise. It sets the slot keys and may be the
cycle in which the next CU enters, so a CU of four beats delays the switch by nothing. The
division of the next CU's columns starts in the entry step for the same reason.

A beat is held back only while a save still needs what it would write:

* a beat of row ``r`` in the CU's bottom five rows that reaches its last six columns overwrites
  row-frontier slot ``r`` mod 5, which the row save reads in step (``r`` - ``y``) mod 5. The beat
  is therefore taken from step 1 + ((``r`` - ``y``) mod 5) on, so that the read reaches the macro
  an edge ahead of the write. For the column save, whose row ``j`` is row ``r``, it is taken from
  step ``j`` + 2 (step ``j`` for a CU four samples high). The first beat is taken in step 1 and
  every later beat at least one step after the one before it, so no beat arrives before these
  steps and this hold never lowers ``rec_ready``,
* a beat in the line-store rows (rows 123 to 127 of the CTU) is taken only after the last save
  step, because the saves use the line store up to that step,
* while a derived CU that a save serves (the CU at (``x + w``, ``y``) for the row save, at
  (``x``, ``y + h``) for the column save) has the oldest filling bank (the other bank is not
  filling, or the lanes take this one next), a beat that this CU may need last is taken no
  earlier than four cycles after the saves are done, because its corner read is found from the
  new slot keys and reaches the bank in those cycles. For the CU below, these are the beats of
  the last row. For the CU to the right, whose template is at least eight rows high, they are
  the last beat of every row from row ``y + 7`` on and the CU's last beat. No beat is held for
  a later CU while an earlier derived CU still fills its bank, because that beat may be the
  earlier CU's last needed beat and the lanes take the earlier CU first.

The internal ``rec_ready`` is therefore low for three cycles at a switch, and the first beats of
a CU wait no longer in the skid buffer, whatever its shape. Beats in the line-store rows of a CU
whose saves are still running are the exception. They are taken only from step 7 (step 8 for a
CU more than four samples high), so the first beats of a CU at most eight rows high at the
bottom of a CTU can wait in the skid buffer longer than the cycle budget allows.

The column divider gives two quotient bits a cycle, so a division is done four cycles after its
start. The write side keeps the CU's right column as quotient and remainder from its entry step,
so that the divider is free for the next CU while the saves run.

Inside the store, the write side (``timd_store_write``) drives every macro port. The read side
(``timd_store_read``) presents its line-store and frontier read requests, and the write side
grants a request in the cycle in which it is formed, unless it uses that macro itself, and
registers the granted command in its stage registers (see Line-store write stage in the
specification). Read data reach either side two cycles after the request. Both sides locate
positions through instances of ``timd_store_geometry``:

========================== ==========================================================
Inputs                     Outputs
========================== ==========================================================
``column``                 frontier word and sample offset of a column inside the CTU
``row``                    frontier slot of a row (row modulo 5)
``slot``                   first frontier address of that slot (11 words a slot)
``save_slot``              line-store macro and spare word of a corner-save slot
``macro``, ``address``     next word of a line-store row (macro and address)
========================== ==========================================================

Gradient
--------

``timd_gradient`` takes ``start`` with ``slot`` for one cycle, reads that bank, and within 36
cycles of ``start`` pulses ``done`` with ``slot``, ``h0``, ``h1`` (7 bits each) and ``flat``.

Candidate list
--------------

``timd_candidates`` takes every CU record in order, looks up the left and above modes of each
derived CU and records the mode of every CU. It holds one list per slot and shows both
(``slot0_mode[41:0]``, ``slot0_known[5:0]``, ``slot1_mode``, ``slot1_known``, entry ``e`` at
bits ``7 e + 6 .. 7 e``). Entries 0, 1,
4 and 5 become known at the gradient's ``done``. Entries 2 and 3 are known once the neighbor's
mode is known, which for a neighbor that is the previous derived CU is the rank's
``mode_valid`` (forwarded, never waiting on the mode store). A recorded-only CU's mode and a
derived CU's ``mode0`` are written to the mode stores in descriptor order.

Predictor and lanes
-------------------

The sequencer issues one candidate at a time to ``timd_predictor`` (``issue_valid``,
``issue_ready``, ``issue_slot``, ``issue_entry`` 0 to 5, ``issue_mode``). The predictor steps
through the slot's template in quads, ``LANES / 4`` quads a cycle, ``ceil(T / LANES)`` cycles
for a template of ``T`` samples, and raises ``issue_ready`` in the cycle that it can take the
next candidate, so candidates follow each other with no idle cycle. A quad is four samples
adjacent along ``p`` (see the derivation), and quads are sent in whole 4x4 blocks. Each cycle
it sends to ``timd_satd`` the predicted samples, the matching template samples from the bank,
a valid bit per quad, and the slot, entry and a last flag on the candidate's final cycle.

SATD and rank
-------------

``timd_satd`` sums the Hadamard cost per 4x4 block and per candidate, and sends
``cost_valid`` with ``slot``, ``entry`` and ``cost`` (22 bits) for each candidate. ``timd_rank``
collects the six costs of a slot in any order, takes the six modes from the candidate list,
ranks, computes the weights and offers the result to the result port from its weight stage.
It pulses ``mode_valid`` with ``slot`` and ``mode0`` at its final compare, ahead of the weights.

Clock gating
------------

The top instantiates one ``timd_clock_gate`` per unit and one for the port registers of each
``clk`` interface. A unit's enable is its own ``busy`` output ORed with every request into the
unit (a record or beat valid from a port stage, a ``start``, an ``issue_valid``, a
``cost_valid``) and with the domain's reset, so that a gate is open while the reset is asserted.
Every enable comes from registers, never from a pin. A port gate opens on the port's ready
register or its copy (``cu_``, ``rec_``), or on a result held or offered (``res_``). The test
enable of every gate is ``scan_en``. A unit whose ``busy`` is low must keep its state with its
clock stopped.
