==============================================
Sparse-Gradient Scatter-Add Engine: Interface
==============================================

1 Ports
=======

``sae_top`` has one clock input, two asynchronous reset inputs, an ingress
stream of gradient rows, a drain stream of FP32 rows to the DMA, an AXI4-Lite
register slave and 40 scan chains. The ports are listed in the following
table. Directions are seen from the block. All ports except the resets and
scan are synchronous to ``clk``, and the AXI4-Lite channels are sampled and
driven on ``axi_clk`` edges, which ``axil_phase`` marks (section 4.3).

=================  ====  =====  ====  ==============================================
Port               Dir   Width  Side  Description
=================  ====  =====  ====  ==============================================
``clk``            in    1      S     core clock, 900 MHz, scan clock in shift
``rst_n``          in    1      S     core reset, asynchronous, active low
``axil_rst_n``     in    1      N     AXI4-Lite reset, asynchronous, active low
``scan_en``        in    1      S     scan shift enable, 0 in functional use
``scan_in``        in    40     S     scan chain inputs
``scan_out``       out   40     S     scan chain outputs, valid in shift only
``in_valid``       in    1      W     ingress beat valid
``in_ready``       out   1      W     ingress beat accepted, register output
``in_last``        in    1      W     1 on beat 3 of a row
``in_index``       in    24     W     row index, sampled on beat 0
``in_data``        in    256    W     16 BF16 elements
``out_valid``      out   1      E     drain beat valid, register output
``out_ready``      in    1      E     drain beat accepted
``out_last``       out   1      E     1 on beat 7 of a row
``out_index``      out   24     E     row index, constant over the row
``out_data``       out   256    E     8 FP32 elements
``axil_awvalid``   in    1      N     write address valid
``axil_awready``   out   1      N     write address ready
``axil_awaddr``    in    12     N     write byte address
``axil_wvalid``    in    1      N     write data valid
``axil_wready``    out   1      N     write data ready
``axil_wdata``     in    32     N     write data
``axil_wstrb``     in    4      N     write byte strobes
``axil_bvalid``    out   1      N     write response valid
``axil_bready``    in    1      N     write response ready
``axil_bresp``     out   2      N     write response, always OKAY (00)
``axil_arvalid``   in    1      N     read address valid
``axil_arready``   out   1      N     read address ready
``axil_araddr``    in    12     N     read byte address
``axil_rvalid``    out   1      N     read data valid
``axil_rready``    in    1      N     read data ready
``axil_rdata``     out   32     N     read data
``axil_rresp``     out   2      N     read response, always OKAY (00)
``axil_phase``     out   1      N     1 in core cycles that end with an
                                      ``axi_clk`` edge
=================  ====  =====  ====  ==============================================

There are no ``AWPROT`` or ``ARPROT`` ports.

2 Ingress Stream
================

2.1 Transfer rules
------------------

A beat is taken at a rising edge of ``clk`` at which ``in_valid`` and
``in_ready`` are both 1. ``in_ready`` is a register output and does not depend
on ``in_valid``. Once ``in_valid`` is 1, the sender must hold it and the beat's
values until the beat is taken. A row is four beats. ``in_index`` is sampled
on beat 0 and ignored on beats 1 to 3. The beat layout is given in the
following table, where element ``j`` of a beat is in ``in_data[16j+15:16j]``
(``j`` = 0 to 15).

====  ===============  ===========
Beat  Elements         ``in_last``
====  ===============  ===========
0     0 to 15          0
1     16 to 31         0
2     32 to 47         0
3     48 to 63         1
====  ===============  ===========

``in_ready`` can fall between any two beats when the router has no credit
for the slice of the current row. For a batch-end drain, and in the ECO 2 revision
for the writeback threshold, it falls only at a row boundary. A sender that
has started a row must complete it, because a drain waits for the row's last
beat.

2.2 Framing
-----------

A beat counter in the block owns framing, and every row is taken as four
beats. ``in_last`` must be 1 on beat 3 and 0 on beats 0 to 2. A mismatch on
any beat sets the sticky flag ``ERROR.FRAMING`` and does not change the
framing. The row is staged and added as usual. ``ROWS_IN`` counts each
accepted beat 3.

3 Drain Stream
==============

A beat is taken at a rising edge of ``clk`` at which ``out_valid`` and
``out_ready`` are both 1. ``out_valid`` is a register output and does not
depend on ``out_ready``. Once ``out_valid`` is 1, it stays 1 with the beat's
values until the beat is taken, except in a core reset. A row is eight beats,
and the beats of one row are sent before any beat of the next. ``out_valid``
can be 0 between two beats of a row. ``out_index`` is the full
24-bit index and is constant over the row. The beat layout is given in the
following table, where element ``j`` of a beat is in ``out_data[32j+31:32j]``
(``j`` = 0 to 7).

====  ==============  ============
Beat  Elements        ``out_last``
====  ==============  ============
0     0 to 7          0
1     8 to 15         0
2     16 to 23        0
3     24 to 31        0
4     32 to 39        0
5     40 to 47        0
6     48 to 55        0
7     56 to 63        1
====  ==============  ============

A row leaves the drain stream each time its index is evicted or drained, so an
index can appear more than once in a batch. Rows of one index leave in the
order of their eviction. The order between rows of different indices is free.
``ROWS_OUT`` counts each beat 7 taken.

4 AXI4-Lite Slave
=================

4.1 Writes
----------

The slave accepts a write only when ``axil_awvalid`` and ``axil_wvalid`` are
both 1, no write response is pending, and neither reset is asserted. It then
raises ``axil_awready`` and ``axil_wready`` together for one ``axi_clk`` cycle,
so the address and data are always taken at the same edge. The master must
not wait for either ready before raising the other valid. Each accepted write
gives one ``axil_bvalid`` response with ``axil_bresp`` = OKAY, also for an
unmapped address, and turns into exactly one write strobe on ``core_clk``.
For a handshake at ``axi_clk`` edge E, the strobe is in core cycle E+1 and the
register takes the write at core edge E+2. ``axil_bvalid`` is 1 from edge E.
Only byte lanes whose ``axil_wstrb`` bit is 1 are written.

4.2 Reads
---------

The slave raises ``axil_arready`` when no read data is pending and neither
reset is asserted, so one read is outstanding at a time. The registers are read
as levels on ``core_clk`` state, and ``axil_rdata`` is registered on
``axi_clk``. For a handshake at ``axi_clk`` edge E, ``axil_rdata`` holds the
registers as they are in core cycle E+1, and ``axil_rvalid`` is 1 from edge
E+2. ``axil_rresp`` is OKAY, also for an unmapped address. Address bits 1:0 are
ignored on both channels.

4.3 Phase output
----------------

``axi_clk`` is generated inside the block, so a master clocked by ``clk``
cannot see its phase. ``axil_phase`` is a ``core_clk`` register that is 1 in
every core cycle that ends with an ``axi_clk`` rising edge. The master must
sample the slave's outputs and update its own only at core edges that end a
cycle with ``axil_phase`` at 1, and hold its outputs at all other edges. The
following table shows the relation in normal running.

=========================  ===  ===  ===  ===  ===  ===
Core cycle                 k    k+1  k+2  k+3  k+4  k+5
=========================  ===  ===  ===  ===  ===  ===
``axil_phase``             1    0    1    0    1    0
``axi_clk`` edge at end    yes  no   yes  no   yes  no
=========================  ===  ===  ===  ===  ===  ===

During a joint reset ``axil_phase`` is 1 in every cycle and ``axi_clk`` rises
at every core edge, from cycle P+2 to cycle Q+1 in the terms of the
specification, section 8.2. During a reset of one domain alone it keeps
alternating. The divider has no reset of its own and takes a known phase only
in a joint reset, so both resets must be asserted together once after
power-up.

5 Registers
===========

The register map is given in the following table. Addresses are byte offsets
of 32-bit words. Any other address reads 0, ignores writes and responds OKAY.

==========  ================  ======  ======================================
Offset      Name              Access  Content
==========  ================  ======  ======================================
``0x000``   ``CTRL``          W       commands, reads 0
``0x004``   ``STATUS``        R       drain state and free writeback rows
``0x008``   ``ERROR``         R/W1C   sticky error flags
``0x00C``   ``WB_THRESHOLD``  R/W     ingress threshold, ECO 2 revision only
``0x010``   ``ROWS_IN``       R       rows accepted at the ingress
``0x014``   ``HITS``          R       rows that hit in a slice
``0x018``   ``MISSES``        R       rows that missed in a slice
``0x01C``   ``ROWS_OUT``      R       rows sent on the drain stream
==========  ================  ======  ======================================

The fields are given in the following table. Bits not listed read 0 and ignore
writes. All state is on ``core_clk`` and takes its reset value with the core
reset.

================  =====  =================  =====  =============================
Register          Bits   Field              Reset  Function
================  =====  =================  =====  =============================
``CTRL``          0      ``DRAIN_START``    0      write 1 to start a batch-end
                                                   drain
``CTRL``          1      ``COUNT_CLEAR``    0      write 1 to zero the four
                                                   counters
``STATUS``        0      ``DRAIN_BUSY``     0      1 while a drain is pending or
                                                   running
``STATUS``        12:8   ``WB_FREE_ROWS``   16     free writeback rows, 0 to 16
``ERROR``         0      ``FRAMING``        0      set by an ``in_last``
                                                   mismatch, write 1 to clear
``ERROR``         1      ``DRAIN_IGNORED``  0      set by a write of 1 to
                                                   ``DRAIN_START`` while
                                                   ``DRAIN_BUSY`` is 1, write
                                                   1 to clear (ECO 3 revision,
                                                   in earlier revisions it
                                                   reads 0 and ignores writes)
``WB_THRESHOLD``  4:0    ``THRESHOLD``      0      free writeback rows below
                                                   which ``in_ready`` falls at
                                                   a row boundary, 0 disables
                                                   (ECO 2 revision, in the base
                                                   revision it reads 0 and
                                                   ignores writes)
``ROWS_IN``       31:0   count              0      accepted beat 3
``HITS``          31:0   count              0      slice lookup that hit
``MISSES``        31:0   count              0      slice lookup that missed
``ROWS_OUT``      31:0   count              0      drain beat 7 taken
================  =====  =================  =====  =============================

The counters are 32 bits wide and wrap. Each adds 0 to 4 events a cycle,
because the four slices can report in one cycle. A read returns all 32 bits
from one core cycle.

A row is counted twice, in ``ROWS_IN`` when its beat 3 is taken and in
``HITS`` or ``MISSES`` when its beat 0 is looked up, which can be before or
after beat 3. While the engine is idle (every row taken so far has reached
both counts, and no row is part-way through the ingress), ``HITS`` plus
``MISSES`` equals ``ROWS_IN`` for the counts since the core reset, and for the
counts since a ``COUNT_CLEAR`` that reached the counters while the engine was
idle. A clear at edge C keeps every event that reaches its counter at edge C
or later and drops every earlier one, so it splits a row in flight. A row
whose beat 3 was counted before C and whose lookup is counted at C or later
(a clear between acceptance and lookup) adds 1 to ``HITS`` or ``MISSES`` and
nothing to ``ROWS_IN``. A row whose lookup was counted before C and whose
beat 3 is counted at C or later (a clear in a row paused after beat 0) adds 1
to ``ROWS_IN`` only. Once idle, ``ROWS_IN`` minus ``HITS`` minus ``MISSES``
is the number of rows of the second kind less the number of the first.

In the ECO 2 revision, ``THRESHOLD`` holds the ingress at row boundaries
while the writeback buffer is short of free rows. At a row boundary (ingress
beat counter 0 after edge k+1), the rule holds ``in_ready`` at 0 in cycle k+1
exactly when ``WB_FREE_ROWS`` in cycle k is below ``THRESHOLD`` in cycle k.
A field of 0 disables the rule, and a field of 17 to 31 holds ``in_ready`` at
0 until the field is lowered, because the count never exceeds 16. A value
written at ``axi_clk`` edge E reaches the field at edge E+2 and acts on
``in_ready`` from cycle E+3. A batch-end drain starts and completes while the
rule holds the ingress. The field keeps its value through an AXI reset alone.

The edge at which each event or write reaches its register is given in the
following table. A register write and an event meet when both reach the
register at the same edge.

====================================================  ============  ===========
Cause                                                 Register      Edge
====================================================  ============  ===========
AXI write handshake at ``axi_clk`` edge E             the one       E+2
                                                      written
Ingress beat 3 taken at edge A                        ``ROWS_IN``   A+1
Drain beat 7 taken at edge D                          ``ROWS_OUT``  D+1
Beat with a wrong ``in_last`` taken at edge A         ``FRAMING``   A+2
Beat 0 of a row taken at edge A, engine idle          ``HITS`` or   A+7
                                                      ``MISSES``
====================================================  ============  ===========

The framing check is made as the beat leaves the ingress skid buffer. The
edge A+2 holds when the router takes beats without a stall, and every cycle
that the beat waits in the skid buffer adds one. An idle slice looks up a row
in the first cycle after its beat 0 enters the slice queue, and its
``hit_event`` or
``miss_event`` pulse reaches the counter two edges after the pulse. For an idle
engine, with the slice queue empty and credits held, the lookup is in cycle
A+4 and the pulse in cycle A+5.

6 Resets at the Ports
=====================

The port states during each reset are given in the following table. The
minimum length of each reset is 16 core cycles (specification, section 8).

====================================================  ==========  ==========  ====
Ports                                                 Core reset  AXI reset   Both
====================================================  ==========  ==========  ====
``in_ready``                                          0           normal      0
``out_valid``                                         0           normal      0
``axil_awready``, ``axil_wready``, ``axil_arready``   0           0           0
``axil_bvalid``, ``axil_rvalid``                      normal      0           0
``axil_rdata``, ``axil_bresp``, ``axil_rresp``        normal      0           0
``axil_phase``                                        alternates  alternates  1
====================================================  ==========  ==========  ====

The following table gives the cycles in which the ports are held, with P the
first core edge at which the synchronizer samples the pin asserted and Q the
first edge at which it samples it released. Where two cycles are given, the
first applies when edge P+2 or Q+4 is an ``axi_clk`` edge.

.. list-table::
   :header-rows: 1
   :widths: 50 14 18 18

   * - Ports
     - Reset
     - Held from
     - Free from
   * - ``in_ready``, ``out_valid``
     - core
     - cycle P+3
     - cycle Q+4
   * - ``axil_awready``, ``axil_wready``, ``axil_arready``
     - core
     - cycle P+2 or P+3
     - cycle Q+4 or Q+5
   * - ``axil_awready``, ``axil_wready``, ``axil_arready``
     - AXI
     - cycle P+2 or P+3
     - cycle Q+4 or Q+5
   * - ``axil_bvalid``, ``axil_rvalid``, ``axil_rdata``, ``axil_bresp``,
       ``axil_rresp``
     - AXI
     - cycle P+4 or P+5 (P+6 or P+7 after a read taken at edge P+2 or P+3)
     - cycle Q+4 or Q+5
   * - ``axil_bvalid``, ``axil_rvalid``, ``axil_rdata``, ``axil_bresp``,
       ``axil_rresp``
     - both
     - cycle P+4 (P+5 after a read taken at edge P+3)
     - cycle Q+4 or Q+5

The port registers are cleared ahead of the core reset, so the ports are 0 in
every cycle of it (cycles P+3 to Q+2). The last ingress beat before a core
reset can be taken at edge P+3. The last AXI handshake is at edge P+2 or P+3,
whichever is an ``axi_clk`` edge, because a ready set at the edge before it
stays 1 until the next one. Both are cleared with the rest of the core state,
and the AXI handshake is still answered. After a release, a master may
present a transfer from the first cycle after the pin rises, and the transfer
is taken once the ready rises. The first ingress beat can then be taken at
edge Q+5. A core reset clears all staged sums and the rows in the writeback
buffer, so a batch must be drained before it.

In an AXI reset the readies are cleared from the synchronizer output (cycle
P+1), two core cycles before the rest of the slave's registers (cycle P+3).
The last handshake is then at edge P+2 or P+3, and the first edge at which the
slave's state takes the reset is two core cycles later, at P+4 or P+5. A write
taken at the last edge gives its strobe and raises ``axil_bvalid`` before that
edge. A read taken at the last edge loads ``axil_rvalid`` and ``axil_rdata`` at
that edge, because the load wins over the reset, and the next ``axi_clk``
edge clears them. Every handshake thus gives exactly one strobe for a write
and presents its response for at least one ``axi_clk`` cycle. A response that
the master has not taken by the edge that clears it is lost. Counted from the
pin, ``axil_bvalid`` and ``axil_rvalid`` can be 1 up to cycle P+6 of an AXI
reset, unlike AXI4's rule for a slave in reset (AMBA AXI protocol
specification, section A3.1.2), so the master, reset with the slave, must
ignore them in its own reset. The following table shows the last write and
the last read for a reset where edge P+2 is an ``axi_clk`` edge, with the
valids held from before edge P and ``axil_bready`` and ``axil_rready`` at 1.

=========================================  ===  ===  ===  ===  ===  ===  ===  ===
Core cycle                                 P    P+1  P+2  P+3  P+4  P+5  P+6  P+7
=========================================  ===  ===  ===  ===  ===  ===  ===  ===
``axil_phase``                             0    1    0    1    0    1    0    1
Synchronized AXI reset                     0    1    1    1    1    1    1    1
Slave state in reset                       0    0    0    1    1    1    1    1
``axil_awready``, ``axil_wready``          1    1    0    0    0    0    0    0
``axil_bvalid``                            0    0    1    1    0    0    0    0
Write strobe (core)                        0    0    0    1    0    0    0    0
``axil_arready``                           1    1    0    0    0    0    0    0
``axil_rvalid``                            0    0    0    0    1    1    0    0
=========================================  ===  ===  ===  ===  ===  ===  ===  ===

The AW and W handshake and the AR handshake are at edge P+2, the B handshake
at P+4 and the R handshake at P+6. The following table shows the same for a
reset where edge P+3 is an ``axi_clk`` edge.

=========================================  ===  ===  ===  ===  ===  ===  ===  ===
Core cycle                                 P    P+1  P+2  P+3  P+4  P+5  P+6  P+7
=========================================  ===  ===  ===  ===  ===  ===  ===  ===
``axil_phase``                             1    0    1    0    1    0    1    0
Synchronized AXI reset                     0    1    1    1    1    1    1    1
Slave state in reset                       0    0    0    1    1    1    1    1
``axil_awready``, ``axil_wready``          0    1    1    0    0    0    0    0
``axil_bvalid``                            0    0    0    1    1    0    0    0
Write strobe (core)                        0    0    0    0    1    0    0    0
``axil_arready``                           0    1    1    0    0    0    0    0
``axil_rvalid``                            0    0    0    0    0    1    1    0
=========================================  ===  ===  ===  ===  ===  ===  ===  ===

Here the handshakes are at edge P+3, the B handshake at P+5 and the R
handshake at P+7. In both phases no handshake is taken at an edge where the
slave's state takes the reset. In a reset of both domains the divider hold
starts at cycle P+2 (section 4.3). A write taken at the last edge before both
resets can then lose its strobe, but only where the write would have reached
its register at a core reset edge, so the result is the same. Its response is
still given. When both pins are sampled asserted from the same edge P,
``axi_clk`` rises at every core edge from edge P+3, and the AXI-domain reset
clears both responses at edge P+4, or at P+5 for a read taken at edge P+3. A
read taken at the last handshake edge E is therefore answered in cycle E+1
alone.

7 Ordering and Collisions
=========================

The outcome of each case where requests meet on one address or resource is
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two rows of one index in flight
     - Both reach the same slice in acceptance order. The second adds into
       the sum of the first, and the additions take place in acceptance order.
   * - A hit on a row still in the adders
     - The reread of each word comes at least two cycles after its write, so
       the result equals the sequential sum. No bypass exists.
   * - Eviction of an index and a new row of it
     - The lookups are in acceptance order. A row that arrives after the
       eviction misses and starts a new sum from -0.0. The index leaves the
       drain stream once for each eviction, in eviction order, and the DMA
       adds both rows. A slice holds at most one staged copy of an index.
   * - A miss in a set while another row of that set is in the pipeline
     - The row in the pipeline is the most recently used of its set and is
       never the victim.
   * - Evictions from several slices
     - One beat is granted a cycle, to the slice with the most eviction
       beats waiting, round robin among equals, and a slice waits at most 34
       cycles for a grant. Rows of different slices
       leave in an order that is free. Rows of one slice leave in eviction
       order.
   * - No free writeback row
     - Beat 0 of the next victim is not granted. The slice's eviction buffer
       fills, its pipeline stalls, its credits run out, and ``in_ready``
       falls. No data is lost and the order is kept.
   * - ``out_ready`` held at 0
     - The writeback buffer fills, and the stall spreads to the ingress as
       above. Transfer resumes when ``out_ready`` rises.
   * - ``THRESHOLD`` written in mid-row, or ``WB_FREE_ROWS`` falling below
       it in mid-row (ECO 2 revision)
     - The row is completed. ``in_ready`` falls at the row boundary if the
       count is then below the field.
   * - ``DRAIN_START`` in mid-row
     - The row is completed and is part of the drain. ``in_ready`` falls at
       the row boundary.
   * - ``DRAIN_START`` against traffic
     - Every row accepted before ``in_ready`` fell is drained before
       ``DRAIN_BUSY`` clears. Victims already evicted and drained rows leave
       in completion order.
   * - ``DRAIN_START`` while a drain is pending or running
     - No effect. No second drain is queued.
   * - ``DRAIN_START`` with nothing staged
     - The drain completes once the writeback buffer is empty. With the
       buffer already empty and the ingress idle, ``DRAIN_BUSY`` reads 0
       from cycle E+12 for a handshake at edge E, and ``in_ready`` rises in
       cycle E+13. In the ECO 2 revision with ``THRESHOLD`` above 16,
       ``DRAIN_BUSY`` reads 0 from cycle E+11 and ``in_ready`` stays 0.
   * - ``COUNT_CLEAR`` and events reaching a counter at the same edge
     - The counter becomes the number of those events. For a handshake at
       edge E these are a beat 3 or a drain beat 7 taken at edge E+1, and
       slice pulses in cycle E (section 5).
   * - ``CTRL`` write with both bits set
     - Both commands take effect.
   * - ``ERROR`` write of 1 and a new framing error at the same edge
     - The set wins and ``FRAMING`` stays 1. For a handshake at edge E this
       is a mismatched beat taken at edge E with the router not stalled. A
       mismatch one beat earlier is cleared.
   * - A read and a write accepted at the same ``axi_clk`` edge
     - The read returns the value before the write, because it samples the
       registers one core edge before the write lands.
   * - A read accepted after the B handshake of a write
     - The read returns the value after the write.
   * - A register read while a counter counts
     - The read returns the value of one core cycle.
   * - A write or read offered during the core reset
     - It is not accepted until the core reset ends.
   * - A write accepted in the last cycles before the core reset (up to
       edge P+2 or P+3, whichever is an ``axi_clk`` edge)
     - It is cleared with the rest of the core state, also when its strobe
       falls in the reset. Its response is still given.
   * - A write or read accepted before the AXI reset (up to edge P+2 or P+3)
     - A write takes effect once. Each presents its response before the
       slave's state takes the reset at edge P+4 or P+5, or at P+6 or P+7 for
       a read taken at the last edge (section 6). A response not taken by
       then is lost, so the master must be reset together with the slave.
   * - Core and AXI resets released in either order or together
     - Each domain leaves reset on its own. An AXI transfer is accepted only
       when both are out of reset.
   * - A row cut by the core reset at the ingress
     - The row is abandoned, not staged and not counted. The sender must
       restart it at beat 0 after the reset.
   * - A row cut by the core reset on the drain stream
     - ``out_valid`` falls and the rest of the row is not sent. The DMA
       discards a row that ends without ``out_last``.

8 Slice Boundary Protocol
=========================

8.1 Signals
-----------

Every signal between the top and a slice is launched by a register and
captured by a register on each side, so no ready signal crosses the boundary.
Cycle k is the time between core edges k and k+1. The slice registers
``rst_n`` once more, so its reset lasts one cycle past ``rst_n``, and no
command may arrive in the first cycle after ``rst_n`` rises. The top sends its
first command three cycles later at the earliest. The slice ports are listed in
the following table, with directions seen from the slice.

==================  ====  =====  ============================================
Port                Dir   Width  Description
==================  ====  =====  ============================================
``clk``             in    1      gated core clock from the slice root gate
``rst_n``           in    1      synchronous reset, active low, registered
                                 again inside
``in_valid``        in    1      one cycle per ingress beat
``in_last``         in    1      1 on beat 3
``in_index``        in    22     ``index[23:2]``, the same on every beat
``in_data``         in    256    ingress beat as at the top port
``in_credit``       out   1      pulse for each beat taken from the queue
``ev_count``        out   4      eviction beats of launched victim reads,
                                 mod 16
``ev_grant``        in    1      pulse for each granted eviction beat
``ev_valid``        out   1      eviction beat valid
``ev_last``         out   1      1 on eviction beat 7 of a victim
``ev_index``        out   22     victim's ``index[23:2]``
``ev_data``         out   256    eviction beat ``k``, elements ``8k`` to
                                 ``8k+7``
``drain_req``       in    1      pulse to start the slice drain
``drain_done``      out   1      pulse when the slice drain is finished
``busy``            out   1      level, the slice has work
``hit_event``       out   1      pulse on a lookup that hits
``miss_event``      out   1      pulse on a lookup that misses
``scan_en``         in    1      scan shift enable
``scan_in``         in    8      scan chain inputs
``scan_out``        out   8      scan chain outputs
==================  ====  =====  ============================================

8.2 Ingress credits
-------------------

The top keeps a credit counter per slice, reset to 8, the number of queue
entries. A beat is sent to a slice only while its counter is above 0, which
decrements it, and each captured ``in_credit`` pulse adds one. A send and a
captured credit in one cycle leave the counter unchanged. The slice captures
each beat in an input register, which needs no credit, and moves it into the
queue. It pulses ``in_credit`` for each beat that leaves the queue.

8.3 Eviction grants
-------------------

``ev_count`` is a wrapping count, modulo 16, of the eviction beats of every
victim read that the slice has launched since reset. It steps by 2 at the edge
after each launch, ahead of the beats, which land in the buffer two and three
edges after that (specification, section 3.3). The top keeps a wrapping count
of the grants it has sent to that slice, and the beats available are the
difference modulo 16, which is 0 to 6. The top's copy of ``ev_count`` lags by
one cycle, so the figure can be low but is never ahead of the published beats.
The first grant for a read's beats reaches the slice after the low beat has
landed, and the second after the high beat. The top grants at most one beat a
cycle over all slices, and only to a slice with beats available. A slice must
accept grants in consecutive cycles, and a grant in its capture register
frees that beat's place in the buffer in the same cycle. A granted beat
follows a fixed latency, as the following table shows.

=========  ===================================================
Cycle      Register holding the grant or the beat
=========  ===================================================
k          top grant register (``ev_grant`` = 1)
k+1        slice grant capture register
k+2        slice ``ev_*`` output registers (``ev_valid`` = 1)
k+3        top capture register, written to writeback
           address ``{row, beat}``
=========  ===================================================

The eight beats of a victim leave in order 0 to 7, and victims leave in
eviction order.

8.4 Drain and events
--------------------

``drain_req`` is a one-cycle pulse sent to every slice together.
``drain_done`` is a one-cycle pulse when the slice drain is finished
(specification, section 3.4). ``hit_event`` or ``miss_event`` pulses once for
each row, in the cycle after the lookup of its beat 0.

8.5 Busy and the root gate
--------------------------

``busy`` is a register computed from the slice's next state. It is 1 in cycle
k when the slice state after edge k holds any pending work, when any input
capture register holds a command, or when any pulse output (``in_credit``,
``drain_done``, ``hit_event``, ``miss_event``, ``ev_valid``) is 1. The root
gate of the slice is enabled by the conditions of the specification, section
9. Every command opens the gate for the edge that captures it, and a hold of
four cycles after each command covers the cycles before the top sees
``busy``, so the slice clock never stops with a command or a pulse
outstanding.
