Verification
============

The top-level testbench (``tb/timd_tb.sv``) drives the block through its ports alone. It
offers the descriptors and beats of one case from ``tests/cases/``, takes the results, and
compares each one with the reference model's result as it is taken. It also checks the
handshakes, the reset behavior of every port, the AHB responses and the registers against the
interface document. A run prints ``BENCH PASS`` as its last line, or ``BENCH FAIL`` with the
first error.

Runs
----

You select a run with plusargs. ``make bench`` builds the testbench with Verilator and runs
every entry of the bench list in ``design.json``, which sign-off's bench check runs as well,
and then the extra runs of the sign-off configuration (``[[extra_bench]]`` in
``signoff/timd.toml``), which its coverage and mutant checks run with the others. You can
repeat one run with ``make bench-one TEST=stalls ARGS="+seed=2"``. A run stops at the eighth
error, and ``+error_limit=N`` raises that limit when you need to see every error of a run.

======================================= ============== ============================================
Plusargs                                Case           Content
======================================= ============== ============================================
``+test=workload``                      workload       16x16 CUs back to back, rate, full-rate
                                                       bursts and power activity
``+test=loop``                          loop           every derived size, latency
``+test=split``                         split          split trees over three CTU rows, picture
                                                       edges
``+test=wide``                          wide           a 4,096-sample wide picture
``+test=corner``                        corner         corner-save patterns over three CTU rows
``+test=stalls +seed=1``                split          random gaps on ``cu_valid``, ``rec_valid``
                                                       and ``res_ready``
``+test=stalls +seed=2 +case=ternary``  ternary        the same with nested ternary splits
``+test=stalls +seed=3 +case=column``   column         the same on a picture one CTU wide
``+test=stalls +seed=4 +case=workload`` workload       the same with many CUs waiting, so that the
                                                       skid buffers fill
``+test=split +case=column``            column         latency where the next CTU row reads
                                                       line-store words written just before
``+test=late_record +seed=1``           column         each descriptor held until the first or last
                                                       beat of the CU before it, then 0 to 7 cycles
``+test=ahb``                           small          registers, wait states, ERROR responses,
                                                       one-edge fabric resets in an ERROR
                                                       response, configuration transfers in
                                                       traffic
``+test=config``                        small          descriptors and beats offered with no
                                                       configuration, with ``enable`` 0, and after
                                                       a core reset while the fabric is held in
                                                       reset, then ``enable`` written 0 and 1
                                                       with CUs in flight and on the idle core
``+test=core_reset``                    corner         two core resets in mid-traffic
``+test=fabric_reset``                  small          four fabric resets in mid-traffic (in a
                                                       wait state, in an ERROR response, with a
                                                       configuration transfer in flight), and an
                                                       access in the first cycle after three of
                                                       them, then resets of 1 to 4 edges on the
                                                       idle core
``+test=idle``                          small          2,000 cycles with clocks running and nothing
                                                       offered
``+test=pictures``                      pictures       two pictures one after the other, with no
                                                       reset or register access between them
``+test=pictures +case=stream``         stream         four pictures back to back, the next
                                                       picture's first descriptors taken while
                                                       CUs of the picture before still wait
``+test=stalls +seed=5 +case=stream``   stream         the same with random gaps
``+test=corner +case=corner_row``       corner_row     above-left corner of a CU four rows below
                                                       the top of a CTU row
``+test=loop +case=queue``              queue          latency of a derived CU whose last needed
                                                       beat comes while sixteen CUs wait for beats
``+test=loop +case=switch``             switch         latency of a derived CU whose last needed
                                                       beat follows the last beat of another CU
``+test=loop +case=switch_small``       switch_small   the same, with the last needed beat in a CU
                                                       four rows high
``+test=loop +case=switch_random``      switch_random  latency of derived CUs placed in random
                                                       splits of small CUs, each with its last
                                                       needed beat at or near a CU switch
``+test=loop +case=switch_ternary``     switch_ternary latency of derived CUs under a 4-high CU
                                                       whose column save serves them, in horizontal
                                                       ternary splits on CTU row 0
``+test=loop +case=switch_bottom``      switch_bottom  latency of derived CUs whose last needed beat
                                                       lies in the bottom rows of a CTU row, held by
                                                       the line-store saves, or at the top of the next
``+test=loop +case=hold_row``           hold_row       latency of a derived CU whose last needed beat
                                                       is the last beat of a CU whose row save serves
                                                       a later derived CU
``+test=loop +case=hold_column``        hold_column    the same with a column save
``+test=bank_wait``                     bank_wait      the first results held until every
                                                       descriptor is accepted, so that a derived
                                                       CU waits for a free bank while the CUs
                                                       behind it fill the record queue
======================================= ============== ============================================

The ``column`` case is a picture 128 samples wide and 264 rows high. Every full CTU ends with
four 128x8 CUs, so the first CUs of the next CTU row read line-store words written by the last
beats before their template is complete, and 4-sample CUs stand just ahead of derived CUs, so
that their corner saves are written just before the record that reads them.

The ``pictures`` and ``stream`` cases hold several pictures of one size, which the testbench
sends without a core reset or a register access between them. Each picture starts with the CU
at (0, 0), and the model derives it on its own, so a sample that the picture has not
reconstructed yet takes 512 whatever the picture before held there. In ``pictures`` (two 32x32
pictures of sixteen derived 8x8 CUs, all on one CTU) each descriptor is held until the CU before
it has all its beats, and the second picture until the first has all its results. In
``stream`` (four 160x24 pictures, each over two CTUs) nothing is held back, so the next
picture's first descriptors are taken while CUs of the picture before still wait for beats or
results.

The ``corner_row`` case is a 64x160 picture. Its CTU row 1 places the only derived CU, 8x8 at
(32, 132), right of a CU that starts at (16, 132), four rows below the top of the CTU row, so
the first row of its above-left corner is row 127, the last row of CTU row 0. Each descriptor is
held until the CU before it has all its beats.

The ``queue``, ``switch`` and ``switch_small`` cases each hold one derived 16x16 CU at
(16, 0), so the latency check applies to that CU alone. Its descriptor is taken with the
descriptors before it, and no beat is offered until 80 cycles later. In ``queue`` its last needed beat (row 37, columns 8 to
15, of the 16x64 CU at (0, 0)) is accepted while the sixteen 4x16 CUs below that CU still wait
for all their beats. In ``switch`` it is the second beat of the 8x8 CU at (8, 36), which comes
just after the last beat of the CU at (8, 32). The ``switch_small`` case is the ``switch``
case with the CUs right of the 8x32 CU at (0, 32) split into 8x4 at (8, 32), 8x4 at (8, 36),
4x8 at (8, 40) and (12, 40), and 8x16 at (8, 48), and the derived CU after them. Its last
needed beat is the second beat of the 8x4 CU at (8, 36), a CU four rows high, just after the
switch from the CU at (8, 32). The run prints the latency and the cycles from the descriptor to
that beat.

The ``switch_random`` case is a 48x64 picture of three 16x64 strips. The first strip and the
lower part of the other two are split at random down to 4 samples, and each of the other two
is led by a derived 16x16 CU, whose last needed beat lies in the strip to its left. The
generator draws that strip again until the beat is one of the first four or last two beats of
its CU, with later CUs of the strip still to deliver beats. The latency check applies to both
derived CUs. Each one's stretch of beats starts up to two CUs ahead of the CU that holds its
last needed beat, once the result before it has been taken and 80 cycles after its own
descriptor, and from there on every beat is offered at full rate. So when a last needed beat is
accepted, no other derivation is in progress, no bank is held by an undelivered result, and the
descriptor was taken well before. The run prints each result's latency.

The ``switch_ternary`` and ``switch_bottom`` cases are built the same way around several
derived CUs, each placed on the shape that it tests, and the latency check applies to each one.
A derived CU's stretch of beats starts at the CU that holds its last needed beat, with the store
idle, or two CUs ahead of it, so that the beats before it arrive at full rate. The generator
stops with an error unless every last needed beat is the intended one.

``switch_ternary`` is a 128x32 picture on CTU row 0, split into 16x32 strips. Four 8x16 blocks
are split horizontally into an 8x4 CU, a derived 8x8 CU and an 8x4 CU, at (8, 0), (40, 0) and
(120, 0) at the top of the CTU row and at (64, 16) below it. The derived CU needs the last beat
of the 8x4 CU above it last, and since the column save of that CU serves the derived CU, the
store takes that beat only four cycles after the saves. The block at (8, 0) starts with the store
idle, and the others follow two CUs at full rate. The strips at x = 80 and x = 96 hold the same
shape with a 16x4 CU over a derived 16x16 CU and with an 8x4 CU over a derived 8x16 CU.

``switch_bottom`` is a 48x144 picture. Its derived 8x16 CU at (8, 96) needs row 125 last, the
second beat of the 8x4 CU at (0, 124), and its derived 16x16 CU at (0, 128), the first CU of CTU
row 1, needs row 123 last, the fourth beat of the 8x8 CU at (32, 120). Both beats lie in the
line-store rows of a CU whose saves still run, so the store holds them until its last save step.
An 8x16 block split as in ``switch_ternary`` stands at (8, 112), in the last rows of CTU row 0,
and another at (16, 128), at the top of CTU row 1, where it starts with the store idle.

The ``hold_row`` and ``hold_column`` cases each hold two derived CUs. The first needs, last, the
last beat of a CU whose corner save serves the second, which comes later in decoding order and
needs a later beat, so the latency check applies to the first alone. Every descriptor is taken
before the first beat, the beats follow at full rate from 100 cycles after the last descriptor,
and ``res_ready`` stays high, so both template banks are filling when that beat arrives. In
``hold_row``, a 64x256 picture of 15 CUs, the 16x16 CU at (0, 136) needs row 131 up to column 31,
the last beat of the 8x4 CU at (24, 128), whose row save serves the derived 32x8 CU at (32, 128).
In ``hold_column``, a 32x192 picture, the 16x32 CU at (16, 128) needs column 11 down to row 159,
the last beat of the 4x4 CU at (8, 156), whose column save serves the derived 8x16 CU at
(8, 160). Both runs read 127 cycles.

The ``bank_wait`` case is a 64x8 picture of three derived 8x8 CUs at (0, 0), (8, 0) and
(16, 0), followed by twenty recorded-only 4x4 CUs. The testbench takes no result until all 23
descriptors have been accepted (``res_hold.hex``). The first two derived CUs therefore keep
both template banks, and the third waits for a free bank while the twenty CUs behind it are
accepted. The store's record queue then holds 20 records that its read side has not taken,
where the other runs reach at most 12. Once the first result is taken, the third CU gets its bank and
the beats of the CUs behind it follow. The run fails if a descriptor is not accepted (the
watchdog ends it) or if a result differs from the model's.

Checks
------

Every run makes the checks below wherever its traffic reaches them. Results are compared with
the model's as they are taken.

============================ ===================================================================
Check                        Rule
============================ ===================================================================
Results                      every result equals the model's, in order, none missing and none
                             extra, with ``res_valid`` and ``res_data`` held until
                             ``res_ready``. No result is valid before the edge that accepts
                             its last needed beat
Registered outputs           in the stalls and ``late_record`` runs, every handshake input and
                             payload is inverted from 10% to 30% of each ``clk`` cycle and
                             then restored, and ``cu_ready``, ``rec_ready``, ``res_valid`` and
                             ``res_data`` must not change within the cycle
Descriptor port              ``cu_ready`` is low until ``CONTROL.enable`` has been written 1,
                             again once a write of 0 has been taken by the core, and after a
                             core reset while the fabric is held in reset
Sample port                  ``rec_ready`` is low whenever every accepted CU has all its beats,
                             counted at the ports, and no beat is accepted on or before the
                             edge that accepts its descriptor
Full rate                    in the ``workload`` run, at least 32 beats and at least 3
                             descriptors are accepted on consecutive edges, and the results
                             come at most 128 cycles apart on average
Core reset                   ``cu_ready``, ``rec_ready`` and ``res_valid`` are low from the
                             fourth ``clk`` edge after ``rst_n`` falls until the fourth edge
                             after it rises
AHB response                 a taken transfer gets exactly one wait state and then OKAY. IDLE,
                             BUSY, an unselected cycle and an address phase held while
                             another slave holds ``ahb_hready`` low get none. A refused size or
                             alignment reads ``00 01 11`` in ``ahb_hreadyout`` and
                             ``ahb_hresp`` over its data phase
Fabric reset                 ``ahb_hreadyout`` is high after every edge that samples
                             ``ahb_hresetn`` low and ``ahb_hresp`` low from the first such
                             edge on, also when the reset falls in a wait state or an ERROR
                             response. A write offered throughout the reset is not taken, and
                             an address phase in the first cycle after it rises is taken.
                             When the reset lasts one edge, the one that ends the wait state
                             or either ERROR cycle of a misaligned read, with IDLE driven in
                             reset, the first cycle after it is the data phase of an IDLE
                             transfer and reads ``ahb_hreadyout`` 1 and ``ahb_hresp`` 0. After
                             a reset of 1 to 4 edges on the idle core, ``STATUS``, ``RESULTS``
                             and ``CUS`` read back to back from the first cycle after it
                             return the values from before the reset
Registers                    reset values, writable fields, read-only and unlisted addresses,
                             and a read right after a write of the same address, for every
                             register. ``STATUS`` and the counters are held to the bench's own
                             counts within the crossing lag of 36 ``hclk`` cycles
Enable taken                 after ``CONTROL`` is written, ``STATUS`` is read back to back.
                             The first read shows ``pending``, and once ``pending`` reads 0,
                             ``configured`` equals the enable written in that read and in
                             the reads that follow it. The ``config`` run writes 0 with CUs in flight,
                             then 1, then 0 followed by 1 while the 0 still waits for the CUs,
                             and three pairs on the idle core
============================ ===================================================================

Latency
-------

Every result that the model flags for latency is measured from the edge that accepts its
last needed beat to the first edge that samples ``res_valid`` high, and must be within the
interface limit of 131 cycles. A result whose CU has the 16x16 template (width and height
each 16 or more) must also stay within the specification's cycle budget. With no wait in the
skid buffer the budget is 126 cycles. It ends with the result register loaded, and the port
count adds the edge that samples it, so the testbench allows 127.

The specification's budget lets the last needed beat wait up to 3 cycles in the ``rec_`` skid
buffer while the store stalls. The stalls that it names follow a beat that merges a line-store
word and a CU's last beat. A 16x16 result is allowed 130 cycles when one of the 3 beats before
its last needed beat is the last beat of a CU, or the first or last beat of a CU row in the
bottom five rows of a CTU row (where the line store is written and merges occur). The
specification gives no window, so the 3 beats (two skid entries and the port register) are the
testbench's own choice.

The budget also lets a beat that its CU's corner saves hold back wait up to 4 cycles. A 16x16
result is allowed 131 cycles when its last needed beat lies in the bottom five rows of a CTU
row or in the last row of a CU four rows high, whichever stall comes before it. This bound
equals the interface limit, so for these results the budget adds no check of its own.
``switch_ternary`` and ``switch_bottom`` hold such a beat at 130 and 131 cycles.

================== ====== ====== ====== ========================
Run                127    130    131    131, smaller templates
================== ====== ====== ====== ========================
``loop``           50     0      14     30
``corner``         120    0      18     99
``split``          16     0      1      53
``column``         46     0      1      16
``stream``         6      0      0      121
``queue``          1      0      0      0
``switch``         0      1      0      0
``switch_small``   0      1      0      0
``switch_random``  0      1      1      0
``switch_ternary`` 0      0      1      5
``switch_bottom``  0      0      1      3
``hold_row``       0      0      1      0
``hold_column``    0      0      1      0
================== ====== ====== ====== ========================

The table counts the flagged results of each run by the bound that they are held to. The stalls
and ``late_record`` runs measure no latency, and the ``config`` run none after its first
disable, because they hold back descriptors and the delay would count against the block. For
the same reason no latency is measured in a case that holds its descriptors back (``pictures``
and ``corner_row``) or its results (``bank_wait``).

Sequencer unit bench
--------------------

``make sequencer-tb`` runs the sequencer with its descriptor port stage and models of the units
around it, and prints each scenario as it starts. Two checks hold in every cycle of every
scenario. At most 32 CUs accepted at the pins wait for the store to take their last beat, and
``cu_ready`` is low whenever 32 wait. Each record stream holds its record unchanged until it is
taken. In the record-queue scenario the store model holds ``record_ready`` low while it holds 32
records and for 20 cycles after each last beat, and 40 descriptors are offered back to back with
no beats. The bench expects exactly 32 descriptors to be taken, no more after one last beat
(31 CUs waiting), and two more after a second one. Their records must wait for
``record_ready`` and reach the store intact and in order, and the bench prints how long they
waited.

Surviving mutants
-----------------

The mutation check of ``signoff`` leaves the four mutants below alive. None of them can change
a port in functional operation, so no test can catch them. Each was applied by hand to a copy of
the present RTL, and in every bench run but ``bank_wait`` the block's outputs (``scan_out``
aside) then had the same values in every ``clk`` and ``hclk`` cycle as with the unmodified RTL.

``rtl/timd_store_read.v`` line 695, the constant inverted in ``if (reset)`` for ``corner_valid``
    ``corner_valid`` then leaves reset high and stays high until the neighbor store's gate
    next opens. On that clock it marks the corner of the bank in ``corner_target`` as done and
    writes mid-value samples into that bank's 25 corner lanes. Both banks are free after reset.
    The next setup of the bank clears the mark, and the bank is complete only after its own
    corner has been written, so nothing reads either. The setup cannot fall on that first
    clock, because a record passes three clocked look-up stages before it. A core reset in
    mid-traffic leaves the same state as the first reset.

``rtl/timd.v`` line 209, ``cu_port_shown`` stuck at 1 in the enable of ``u_gate_cu_port``
    The descriptor port's registers are then clocked on every edge instead of only after a
    cycle in which ``cu_ready`` was shown. A transfer is still recognized only from
    ``port_shown``, the copy of ``cu_ready`` held beside the payload. With the gate open, that
    copy is 0 after every cycle in which ready was low, so a payload captured then is never
    taken, and without the mutant the gate closes only when the copy would load 0 again. The
    sequencer writes the payload into its free queue entry on every clock with ready high, but
    an entry is read only after the edge that accepts a descriptor has written it again. The
    mutant costs clock power only.

``rtl/timd_store_write.v`` line 392, the constant inverted in ``if (reset)`` for ``saving``
    ``saving`` then leaves reset high with ``save_step`` 0 and with ``save_row``,
    ``save_column`` and ``save_own`` low, so no save reads or writes a macro and no slot key
    changes. It falls at the seventh or eighth enabled edge of the store after reset and is
    followed by two cycles of ``save_settle``. Both act only on the entry of the first CU and
    on ``rec_ready``, which is low until that entry. After reset the store's gate first opens at
    the edge that pushes the first record, because no beat can be accepted and no bank released
    before a descriptor. The record is entered as a new CTU, passes the read side's look-up
    stages and is taken five edges later, and its columns are divided in the six edges after
    that, so the first CU enters at the thirteenth enabled edge at the earliest. By then
    ``saving`` and ``save_settle`` are back at 0.

``rtl/timd_predictor.v`` line 190, ``walk_first`` stuck at 1
    The reference line, the DC sums and the DC value are then reloaded in every walk,
    address and select cycle of a candidate instead of only its first. Each reload repeats
    the first one, because a candidate is issued only on a complete bank, which stays
    unchanged until the slot's costs are out, and its walk registers hold for the whole
    walk. At a switch between candidates the new values load in the same cycles as without
    the mutant.
