Interface
=========

The TIMD block exchanges CU descriptors, reconstructed samples and results with the decoder
pipe on the core clock ``clk``, and is configured over an AHB-Lite slave on the fabric clock
``hclk``. Every interface except AHB uses a valid/ready handshake. A transfer takes place on a
rising edge of ``clk`` at which both valid and ready are high. Valid must not depend on ready,
and once valid is high the payload must stay stable until the transfer. Every handshake output
of the block (``cu_ready``, ``rec_ready``, ``res_valid``, ``res_data``) comes straight from a
register.

Ports
-----

========================= ===== ====== ======= ====================================================
Port                      Dir   Width  Clock   Description
========================= ===== ====== ======= ====================================================
``clk``                   in    1      --      core clock, 1.0 GHz
``rst_n``                 in    1      async   core reset, active low
``cu_valid``              in    1      clk     descriptor valid
``cu_ready``              out   1      clk     descriptor ready
``cu_data``               in    64     clk     CU descriptor
``rec_valid``             in    1      clk     sample beat valid
``rec_ready``             out   1      clk     sample beat ready
``rec_data``              in    80     clk     eight 10-bit samples of one row
``rec_tag``               in    27     clk     position of the beat
``res_valid``             out   1      clk     result valid
``res_ready``             in    1      clk     result ready
``res_data``              out   48     clk     derived modes and weights
``hclk``                  in    1      --      fabric clock, 400 MHz, asynchronous to ``clk``
``ahb_hresetn``           in    1      hclk    fabric reset, active low, released on ``hclk``
``ahb_hsel``              in    1      hclk    slave select
``ahb_haddr``             in    12     hclk    byte address
``ahb_htrans``            in    2      hclk    transfer type
``ahb_hwrite``            in    1      hclk    write
``ahb_hsize``             in    3      hclk    transfer size
``ahb_hwdata``            in    32     hclk    write data
``ahb_hready``            in    1      hclk    previous transfer complete on the bus
``ahb_hreadyout``         out   1      hclk    slave ready
``ahb_hrdata``            out   32     hclk    read data
``ahb_hresp``             out   1      hclk    error response
``scan_en``               in    1      both    scan shift enable, also the test enable of every clock gate
``scan_mode``             in    1      both    test mode, bypasses the core reset synchronizer
``scan_in``               in    9      both    chain inputs, bits 7 to 0 in ``clk``, bit 8 in ``hclk``
``scan_out``              out   9      both    chain outputs, same assignment
========================= ===== ====== ======= ====================================================

``scan_en`` and ``scan_mode`` must be low in functional operation. The register crossings hold
for any ``clk`` frequency above 1/7 and below 15 times the ``hclk`` frequency.

Picture geometry
----------------

Positions are in luma samples. The picture is ``width`` samples wide and ``height`` rows high,
both multiples of 8, with ``width`` at most 4,096 and ``height`` at most 8,184. The picture is
divided into 128x128 CTUs in raster order, and each CTU into CUs by a split tree (quad, binary
and ternary splits). A CU lies wholly inside the picture, and its width and height are powers of
two from 4 to 128. Descriptors arrive in decoding order, which is CTU raster order and, inside a
CTU, the order of the split tree (every split's parts from top to bottom and from left to
right). A new picture starts with the CU at (0, 0).

CU descriptor (``cu_data``)
---------------------------

======= ================ ==============================================================
Bits    Field            Meaning
======= ================ ==============================================================
11:0    ``x``            column of the CU's top-left sample, a multiple of 4
24:12   ``y``            row of the CU's top-left sample, a multiple of 4
27:25   ``width_code``   log2(width) - 2, 0 to 5
30:28   ``height_code``  log2(height) - 2, 0 to 5
31      ``derive``       derive this CU's modes
38:32   ``coded_mode``   intra mode recorded for a CU that is not derived, 0 to 66
54:39   ``tag``          returned with the result
63:55   reserved         ignored, must be written as 0
======= ================ ==============================================================

A CU is *derived* when ``derive`` is 1 and its width and height are each 8, 16, 32 or 64.
Every other CU is *recorded only*: its ``coded_mode`` is stored as its intra mode so that
later CUs see complete neighbor modes, and it produces no result. A ``coded_mode`` above 66 is
recorded as 0 (planar). Inter CUs are sent as recorded-only CUs with ``coded_mode`` 0.

Sample beats (``rec_data``, ``rec_tag``)
----------------------------------------

Every CU, derived or not, delivers its reconstructed samples after its descriptor has been
accepted. A CU's samples arrive as beats in raster order inside the CU, one row segment per
beat. A beat holds eight samples, or four for a CU that is 4 samples wide.

======= ============ ==============================================================
Bits    Field        Meaning
======= ============ ==============================================================
11:0    ``x``        column of sample 0 of the beat, a multiple of 4
24:12   ``y``        row of the beat
25      ``narrow``   only samples 0 to 3 are valid (a CU 4 samples wide)
26      ``last``     last beat of the CU
======= ============ ==============================================================

Sample ``i`` of a beat is ``rec_data[10*i+9:10*i]`` at column ``x + i``. Beats must belong to
the oldest CU whose descriptor has been accepted and whose beats are not complete. The block
holds ``rec_ready`` low while no accepted CU is waiting for beats, so a beat is never accepted
ahead of its descriptor.

Result (``res_data``)
---------------------

One result is delivered for each derived CU, in descriptor order.

======= ============== ==============================================================
Bits    Field          Meaning
======= ============== ==============================================================
6:0     ``mode0``      best candidate mode, 0 to 66
13:7    ``mode1``      second-best candidate mode, 0 to 66
20:14   ``weight0``    blend weight of ``mode0``, 0 to 64
27:21   ``weight1``    blend weight of ``mode1``, ``64 - weight0``
43:28   ``tag``        the descriptor's ``tag``
44      ``blend``      1 when ``weight1`` is not 0
45      ``above``      1 when the CU is not on the picture's top row (``y`` > 0)
46      ``left``       1 when the CU is not on the picture's left column (``x`` > 0)
47      ``flat``       1 when the gradient histogram was empty
======= ============== ==============================================================

The derivation is specified in the specification's section on the derivation. The result
depends only on the picture's samples, the descriptors and the configuration, never on
handshake timing.

Timing at the ports
-------------------

Inputs are sampled on the rising edge of their clock, and outputs change after it. Budgets at
the ports (the delay that the outside logic takes from the mean clock arrival at the block's
registers) are 400 ps for ``rec_`` and ``res_``, 550 ps for ``cu_``, 1.1 ns for ``ahb_``,
in both directions, and 30% of the period for ``scan_``. Ports are driven by a
``BUFx4_ASAP7_75t_L`` and loaded with 10 fF.

Throughput and latency
----------------------

With 16x16 CUs whose samples are delivered ahead, the block accepts a descriptor and delivers a
result every 128 cycles or fewer on average. When a derived CU's last needed beat is accepted
while no other derivation is in progress, its result is valid at most 131 cycles later. The
last needed beat is the last beat to arrive that holds an available sample of the CU's
template or reference line (see the specification). Latency is counted from the ``clk`` edge
that accepts that beat to the first edge at which ``res_valid`` is high.

The 131 cycles also need the part of the template that is already stored to be read into the
CU's bank by then. That read starts once the store has examined the CU's record and the bank of
the derived CU two ahead of it in descriptor order, which it takes, is free, and it waits while
the store uses the frontiers and the line store for the beats and corner saves of earlier CUs
(see the specification, section Template read). The leads and figures below hold at 8 lanes,
and they are derived for beats on every edge, because slower beats leave the macros free longer.

For a CU with the 16x16 template at y0 + 8 or lower, where y0 is the top row of its CTU row,
the 131 cycles hold when the CU's descriptor was accepted at least 53 cycles before the last
needed beat and the result of the derived CU two ahead was delivered at least 50 cycles before
it. With shorter leads the result is valid at most 184 cycles after the edge that accepts the
descriptor and at most 181 cycles after the edge that delivers that earlier result, if these
come later than 131 cycles after the last needed beat. A CU at y0 + 4 needs leads of 67 and 64
cycles and has figures of 198 and 195 cycles, and a CU at y0 leads of 97 and 94 and figures of
228 and 225 cycles, because these CUs read rows above their CTU from the line store. Every lead
and figure is 20 cycles less for the 8x16 and 16x8 templates and 40 less for the 8x8 template.
The store examines the records in descriptor order, 4 cycles each and 5 for the first CU of a
CTU, and runs one read at a time, so every descriptor accepted in a burst just ahead of the CU's
own lengthens the descriptor lead that is needed, and the figure counted from the descriptor, by
up to 5 cycles, and a derived one among them by as long as its own read takes.

These leads do not cover a run of 4x4 and 8x4 CUs on rows y0 and y0 + 4 of a CTU row below the
first, whose corner saves use the line store in every cycle. A read that needs the line store
while such a run is written (for the corner of a CU off the picture's top row and left column,
or for the rows above a CU at y0 or y0 + 4) waits until the run ends, and while beats arrive on
every edge that wait has no bound in cycles. It ends at the latest when the store reaches the CU itself, and the result is then
valid at most 162 cycles after the edge that accepts the last beat of the CU before it in
descriptor order (142 for the 8x16 and 16x8 templates, 122 for the 8x8 template).

At most 32 accepted CUs wait for their last beat at any time. The ``cu_`` port closes when the
sequencer counts more than 30 of them, and ``cu_ready`` follows that count two descriptor
transfers late, so it falls with 31 or 32 CUs waiting (fewer when a last beat still waits in
the ``rec_`` skid buffer). A derived CU whose descriptor meets the closed port is accepted only
once the oldest of these CUs has had its last beat, which can come too late for the descriptor
lead above, and then only the figure counted from the descriptor holds.

A derived CU with no available template sample (the CU at (0, 0)) has no last needed beat. When
its descriptor is accepted while no other CU is unfinished, its result is valid at most the
cycles below after the edge that accepts the descriptor. Otherwise its latency is free.

============================== ======
Template of the CU             Cycles
============================== ======
8x8                            117
8x16 and 16x8                  137
16x16                          157
============================== ======

With the samples delivered ahead, the sample port takes the beats of a picture of equal CUs at
the rates below, averaged over whole CTUs. A recorded-only CU takes one cycle a beat and three
for the switch to the next CU, and a little more where beats merge line-store words or a CU
starts a new CTU. Derived CUs are limited by the six candidates in the lanes.

============== ============ ============= ==================
CU             Derived      Cycles a CU   Samples a cycle
============== ============ ============= ==================
4x4            no           7.4           2.15
4x8            no           11.6          2.77
8x4            no           7.4           4.31
8x8            no           11.6          5.54
4x16           no           19.6          3.26
16x4           no           11.4          5.60
16x16          no           36.1          7.08
8x8            yes          60.5          1.06
8x16, 16x8     yes          84.0          1.52
16x16          yes          108.1         2.37
============== ============ ============= ==================

AHB-Lite slave
--------------

The slave decodes ``ahb_haddr[11:0]``. An address phase is taken when ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` are high (NONSEQ or SEQ), and its data phase follows in the
next cycle. ``ahb_htrans`` IDLE and BUSY are ignored. Every transfer must be a 32-bit word
(``ahb_hsize`` = 2) at an address with ``ahb_haddr[1:0]`` = 0. Any other size or alignment gets
an ERROR response of two cycles (``ahb_hresp`` high, ``ahb_hreadyout`` low in the first and high
in the second cycle) after the wait state below, and a write so refused changes nothing. All
other transfers complete with OKAY after one wait state (``ahb_hreadyout`` low in the first
cycle of the data phase). IDLE and BUSY transfers and cycles without ``ahb_hsel`` complete
without a wait state. A taken transfer therefore occupies the bus for at least two ``hclk``
cycles, and an ERROR response for three. A write takes effect at the edge that ends its data
phase, so a read that follows it at once returns the new value. Reads of unlisted addresses
return 0 and writes to them or to read-only registers are ignored.

Registers
~~~~~~~~~

======= =============== ==== ============ ==================================================
Offset  Name            Type Reset        Fields
======= =============== ==== ============ ==================================================
0x000   ``ID``          RO   0x54494D44   block identifier
0x004   ``CONTROL``     RW   0            [0] ``enable``, the core accepts descriptors
0x008   ``PICTURE``     RW   0            [12:0] ``width``, [28:16] ``height``
0x00C   ``STATUS``      RO   --           [0] ``configured``, [1] ``busy``, [2] ``pending``
0x010   ``RESULTS``     RO   --           results delivered since the last core reset
0x014   ``CUS``         RO   --           descriptors accepted since the last core reset
======= =============== ==== ============ ==================================================

Unlisted bits read as 0. ``configured`` is 1 when the core holds a configuration whose
``enable`` is 1. ``busy`` is 1 while the core holds an accepted CU that is not finished (its
beats are incomplete or its result not yet delivered). A CU's last beat can wait in the
``rec_`` skid buffer after its transfer at the pins, so ``busy`` can stay 1 for up to 4 ``clk``
cycles after the transfer of the last beat of a recorded-only CU that leaves no other CU
unfinished, before the copy lag below. ``pending`` is 1 from a write of
``CONTROL`` or ``PICTURE`` until the core has taken the new values and a copy of the core's
status taken after that has arrived. Once ``pending`` reads 0, ``configured`` therefore shows the
``enable`` that the core took. ``pending`` is also 1 while the fabric side sends the
configuration again after a core reset, which it can start while ``rst_n`` is still low. A
fabric reset clears ``pending``, also when the core still completes the transfer that was in
flight. ``RESULTS`` and ``CUS`` count modulo 2^32. ``STATUS[1]``, ``RESULTS`` and ``CUS`` are copied from the core and can
lag it by up to 32 ``hclk`` cycles.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

The core uses its own copy of ``enable``, ``width`` and ``height``. A write of ``CONTROL`` or
``PICTURE`` starts a transfer of all three values to the core. A write while a transfer is in
flight does not disturb it, and a second transfer with the newest values follows it, so the
core always ends with the last values written. The core applies received values only while it
is idle (no accepted CU unfinished). Until then ``pending`` stays 1. The core holds
``cu_ready`` low while it has no configuration or ``enable`` is 0.

After a write of ``CONTROL`` or ``PICTURE`` while no transfer is in flight, ``cu_ready`` is
cleared at the latest at the fourth ``clk`` edge after the ``hclk`` edge that ends the write's
data phase, and it stays low until the core has applied the new values. A descriptor accepted
up to that edge is handled with the old values. Two cases take longer. A write committed within 15 ``hclk`` cycles after a fabric reset starts its transfer
only when they have passed, up to 14 ``hclk`` cycles after the commit. A write committed while
a transfer is in flight starts its own once the core has applied that one and the acknowledge
has returned, and in between ``cu_ready`` can be high with the earlier values for up to six
``hclk`` and five ``clk`` cycles (20 ns).

Resets
------

``rst_n`` resets the core domain and ``ahb_hresetn`` the fabric domain. Each can be asserted
alone, at any time, also in mid-traffic.

Core reset
~~~~~~~~~~

``rst_n`` is synchronized to ``clk`` on both edges, and ``clk`` must run while it is low.
Counting the first ``clk`` edge after ``rst_n`` falls as edge 1, ``cu_ready``, ``rec_ready`` and
``res_valid`` are cleared at edge 3 and the logic behind them is reset from edge 4 on. A
transfer can therefore still take place at edges 1 to 3, and a descriptor or beat taken there
is discarded with the rest. Counted the same way from the rise of ``rst_n``, the logic is reset
for the last time at edge 3, and the handshake outputs can rise at edge 5 at the earliest.
Every edge number is one higher when ``rst_n`` changes too close to edge 1 to be sampled
there. ``rst_n`` must stay low for at least three ``clk`` edges, which takes more than three
``clk`` periods, so that the handshake outputs are low before it rises. No transfer is
therefore accepted or offered while the logic behind a port is in reset. A core reset discards every accepted descriptor, beat and result not yet delivered,
clears the neighbor and mode stores' bookkeeping and the core's configuration, and clears
``RESULTS`` and ``CUS``. The fabric side then sends the whole configuration again without
any register access, starting as soon as it sees that the core in reset has marked its
configuration missing, and ``cu_ready`` stays low until it has arrived. The decoder must restart
from the start of a picture after a core reset.

Fabric reset
~~~~~~~~~~~~

``ahb_hresetn`` is sampled on ``hclk`` like any other AHB input, and its assertion must be
synchronous to ``hclk`` too. From the first edge that samples it low, the slave holds
``ahb_hreadyout`` high and ``ahb_hresp`` low and takes no transfer. A transfer whose data phase
is cut by the reset is lost. ``CONTROL``, ``PICTURE`` and ``pending`` return to 0 and no
transfer to the core is started by the reset. The core keeps its configuration and its traffic
through a fabric reset, and ``configured``, ``busy``, ``RESULTS`` and ``CUS`` keep their values
through it. A transfer that was in flight when the fabric reset came is either completed with
the values it carried or not delivered at all, never delivered in part. A write whose data
phase ends on the first edge that samples ``ahb_hresetn`` low completes with OKAY, and its
value is then cleared from ``CONTROL`` or ``PICTURE`` with the rest. Whether the core still
receives that value, as a transfer in flight, is free. An address phase in the first cycle
after ``ahb_hresetn`` rises is taken.

In test mode (``scan_mode`` = 1) ``rst_n`` acts on the core directly, without the
synchronizer.

Contention and order
--------------------

Where two requests can meet on one resource, the outcome is fixed as follows.

* A line-store or frontier read for a template and a write of an incoming beat can meet on one
  macro. The block orders them internally. The template always holds the samples defined by
  the derivation, whatever the order, and only ``rec_ready`` timing depends on it. The yield
  that a waiting read gets holds ``rec_ready`` low for at most 8 cycles at a time, and never
  while the read waits for a later beat. A derived CU whose own read is not complete holds it
  low longer, as the table below gives.
* A corner save and a template read meet on the line store like any other write and read, with
  the same outcome.
* An AHB write that arrives while a configuration transfer is in flight is handled as above.
  The core ends with the last values written.
* A descriptor offered while the core is in reset, has no configuration or is disabled is not
  accepted (``cu_ready`` is low). The same holds for a beat, and ``res_valid`` is low.
* Mode recording of a CU and the reading of the same position for a later CU's candidate list
  are ordered by descriptor order. A later CU always sees the mode of every earlier CU.

While an accepted CU waits for beats, ``rec_ready`` can be low for the causes below. The ports
do not show which one applies. The figures are the longest low time at the pins for one cause,
with beats offered on every edge. Causes that meet add up, so a merging last beat and the
switch after it hold ``rec_ready`` low for up to 5 cycles.

================================================================== ==================================
Cause                                                              Longest time low
================================================================== ==================================
only one accepted CU waits for beats (port at half rate)           1 cycle after every beat
a beat that merges a line-store word                               2 cycles
the switch between CUs                                             3 cycles
a beat in the line-store rows held for the saves of its CU         11 cycles, switch included
a beat that a derived CU served by a save may need last            6 cycles, switch included (only
                                                                   while no earlier derived CU
                                                                   waits for its template)
a beat held for the frontier read of a save                        never (the reads keep ahead of
                                                                   the beats)
a read yield                                                       6 cycles, 8 next to a merging beat
the CU's descriptor accepted just before its first beat            13 cycles (recorded-only CU),
                                                                   17 cycles (a CU four samples
                                                                   high in the line-store rows),
                                                                   32 cycles (derived CU, its
                                                                   template read included)
a derived CU waiting for the read of its own template              28 cycles, switch included
a derived CU waiting for a free bank                               unbounded (until the result of
                                                                   the derived CU two ahead is
                                                                   delivered, then as for its own
                                                                   template read)
a full record queue                                                never (``cu_ready`` is held low)
================================================================== ==================================
