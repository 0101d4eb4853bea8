==================================================
Sparse-Gradient Scatter-Add Engine: Specification
==================================================

1 Design
========

The engine accumulates BF16 embedding-row gradients into FP32 partial sums
and hands evicted or drained rows to the memory-side DMA, which adds them into
the host table. It is built in ASAP7 at 900 MHz as two hardened levels. The
top level, ``sae_top``, contains the router, the writeback buffer, the
batch-end drain, the AXI4-Lite registers, clocking and resets. It instantiates
four copies of one hardened partition, ``sae_slice``, each holding a tag
array, a staging store and an accumulator. The slices are the instances
``u_slice_0`` to ``u_slice_3``, and slice ``s`` serves the rows with
``index[1:0] = s``.

Rows arrive at the west edge as four 256-bit beats, each row carrying 64 BF16
elements and a 24-bit index. The router sends each row to its slice. The slice
looks the row up in its tag array, reads the staged partial sums, adds the row
and writes the sums back. A miss allocates a way and sends the victim row to
the writeback buffer, which streams it to the DMA from the east edge as eight
256-bit beats of FP32 sums. A batch-end drain, started from a register, empties
every slice and then the writeback buffer.

The main figures of the design are given in the following table.

=============================  ==============================================
Item                           Value
=============================  ==============================================
Core clock                     900 MHz (1.111 ns)
AXI4-Lite clock                450 MHz, divided from the core clock
Scan shift clock               100 MHz
Sustained rate                 one row every 4 core cycles, indices spread
                               evenly over the slices (section 5)
Slices                         4, each 8 sets of 4 ways (32 rows)
Writeback buffer               16 rows
Accumulator lanes per slice    4 (parameter ``LANES``, 8 also supported)
SRAM macros                    36 ``fakeregfile_128x64``
Size at synthesis              28,065 cells a slice, 15,015 in the top's own
                               logic (section 14)
Process and corner             ASAP7, SS 0.63 V 100 C (hold also at FF)
=============================  ==============================================

The ports, registers and the outcome of every collision at the ports are
specified in the interface specification. Chip integration is described in the
integration notes.

2 Function and Number Format
============================

2.1 Rows and indices
--------------------

A row is 64 elements. The 24-bit index selects the slice with ``index[1:0]``,
the set within the slice with ``index[4:2]`` and the 19-bit tag with
``index[23:5]``. Inside a slice the index is carried as ``index[23:2]``, so the
set is its bits 2:0 and the tag its bits 21:3.

2.2 Arithmetic
--------------

Each BF16 element is widened to FP32 by appending 16 zero bits and is then
added into the staged sum with IEEE 754 binary32 addition, rounding to nearest
even. A newly allocated row starts from -0.0 (``0x80000000``), which is the
additive identity for every value, so the first add returns the incoming
element after the input rules below. Additions into one index take place in
the order in which the rows were accepted at the ingress, and the reference
model follows the same order.

The special cases are resolved as listed in the following table.

============================================  ===================================
Case                                          Result
============================================  ===================================
Subnormal input                               zero of the same sign
Subnormal result                              zero with the sign of the exact sum
Either operand NaN                            ``0x7FC00000``
Infinity plus infinity of opposite sign       ``0x7FC00000``
Overflow (base design)                        infinity of the sum's sign
Overflow (ECO 1)                              ``0x7F7FFFFF`` or ``0xFF7FFFFF``
x + (-x), x finite and nonzero                +0.0
-0.0 + -0.0                                   -0.0
+0.0 + -0.0                                   +0.0
============================================  ===================================

An infinite operand that is not cancelled gives infinity in both revisions,
because ECO 1 changes only the value selected by the overflow flag.

3 Slice
=======

3.1 Tag array and replacement
-----------------------------

The tag array is held in flops as 8 sets of 4 ways, each with a valid bit and a
19-bit tag. A lookup that matches a valid way is a hit. On a miss the lowest
numbered invalid way is allocated, or, when all four are valid, the least
recently used way. Every hit and every allocation makes that way the most
recently used. Every valid row is dirty, so every victim is sent to the
writeback buffer. Because the way of a row still in the pipeline is the most
recently used of its set, it is never chosen as a victim. A hit that left the
LRU order unchanged would break this, because the next miss in the set could
then take the way of the row in flight.

3.2 Pipeline
------------

The slice takes one beat every ``16 / LANES`` cycles and processes ``LANES``
elements a cycle. The design is built with ``LANES`` = 4, so a beat takes four
cycles and a row 16. Element ``e`` of a beat is stored in macro ``e % 8``, in
the low half for ``e < 8`` and the high half otherwise. Cycle ``c`` of a beat
handles elements ``4c`` to ``4c+3``, which gives the order of macros and
halves in the following table. Cycle R is the core edge at which the staging
SRAMs capture the read address.

=============  ============  ===========  =====  ===========
Cycle of beat  Elements      Macros       Half   Write edge
=============  ============  ===========  =====  ===========
0              0 to 3        0 to 3       low    R+5
1              4 to 7        4 to 7       low    R+6
2              8 to 11       0 to 3       high   R+7
3              12 to 15      4 to 7       high   R+8
=============  ============  ===========  =====  ===========

The stages of one beat are given in the following table.

=========  =============  ==================================================
Stage      Cycle or edge  Work
=========  =============  ==================================================
Queue                     input register and a queue of 8 beats (two rows)
Lookup     cycle R-1      tag compare, way select and LRU update on beat 0,
                          read address driven to all eight SRAMs
Read       edge R         SRAMs capture the read address, read data and
                          the incoming beat are captured at R+1
Operand    R+1 to R+4     one group of four elements a cycle into the lanes
Add        R+2 to R+7     three FP32 adder stages, group ``c`` leaves the
                          last stage in cycle R+4+c
Write      R+5 to R+8     group ``c`` is written at R+5+c under the write
                          mask
=========  =============  ==================================================

Reads of one row are four cycles apart, and the beats of a row read different
words. The next row of the same index therefore reads a given word no earlier
than R+16, eight cycles after the last write of that word at R+8. No bypass
exists. The read and the write of one address never meet at one edge.

The parameter still supports ``LANES`` = 8. A beat then takes two cycles, the
low halves of all eight macros followed by the high halves, the writes land at
R+5 and R+6, and the next row reads a word at R+8, two cycles after its last
write. The high-half write must land by R+6 in that configuration, since a
write at R+8 would meet the reread at one edge.

3.3 Eviction buffer and stalls
------------------------------

On a miss with a valid victim, each beat's read returns the victim's words
instead of partial sums. The adders start from -0.0, and the words read go to
an eviction buffer of six beats. One read gives two eviction beats, ``2b``
from the low halves and ``2b+1`` from the high halves, so a victim row leaves
as eight beats. Beat ``2b`` lands in the buffer at edge R+2 and beat ``2b+1``
at R+3.

A victim read is launched in cycle R-1 only when the following holds. The
beats in flight are those of launched victim reads that have not yet landed,
and ``grant_captured`` is 1 when the slice's grant capture register holds a
grant in that cycle::

    buffer_beats + beats_in_flight - grant_captured + 2 <= 6

A captured grant frees its place in the same cycle, because the granted beat
leaves its entry at the next edge, two edges before a read launched in that
cycle lands its first beat. This condition and an empty queue are the only
stalls of the slice pipeline.

The slice publishes its eviction beats on ``ev_count`` from the launch of the
read, not from their arrival in the buffer. The count steps by 2 at edge R,
the top captures it at R+1, and its first grant for these beats reaches the
slice's capture register at R+3 at the earliest, after the low beat has
landed. The grant for the high beat comes at least one cycle later, after that
beat has landed. The count wraps at 16, which must exceed the buffer depth of
6. The top's figure of available beats may lag the published count but is
never ahead of it. Eviction beats leave the buffer when the top grants them
(interface specification, section 8.3).

3.4 Slice drain
---------------

On ``drain_req`` the slice first finishes every beat in its input register and
queue, up to two rows, and waits until its pipeline is empty. It then reads
every valid slot in order from slot 0 to slot 31, four victim reads a slot,
and invalidates the slot. Once every eviction beat has been granted, it pulses
``drain_done``. A slice with no valid slot and no pending work pulses
``drain_done`` in cycle k+5 for a ``drain_req`` in cycle k, and a slice that
has pulsed ``drain_done`` accepts the next ``drain_req``. Stopping the queue
at ``drain_req`` would deadlock, because a queued row could never be staged
and the slice would never become idle.

4 Top Level
===========

The top level contains the units listed in the following table, from west to
east.

=================  ==========================================================
Unit               Contents
=================  ==========================================================
Ingress stage      port registers with a skid buffer, beat counter, framing
Router             one ingress bus along the spine, a credit counter and an
                   output register stage per slice at that slice's pins
Eviction arbiter   one grant a cycle, largest backlog first with a wait
                   limit, writeback row allocation
Writeback buffer   16 rows in four SRAMs, index table, free-row count,
                   completion FIFO
Drain stage        read sequencer, output registers with a skid buffer
Registers          AXI4-Lite slave on ``axi_clk``, register file on
                   ``core_clk``
Clocking           divider, slice root gates, reset synchronizers
=================  ==========================================================

4.1 Router
----------

The router holds a credit counter per slice, reset to 8 (the depth of the
slice queue). A beat is sent to slice ``s`` only while its counter is above 0,
which decrements it, and each captured ``in_credit`` pulse adds one. The slice
is chosen from the index on beat 0 and held for the four beats of the row. The
ingress bus is in order, so a row waiting for credit holds back the rows
behind it.

4.2 Eviction arbiter and writeback buffer
-----------------------------------------

The arbiter gives at most one grant a cycle. Of the slices that have eviction
beats available, it grants the one with the most beats published and not yet
granted, and among equals the first after the last grant in round-robin
order. A slice that has been eligible for 31 cycles without a grant is
overdue and takes the grant ahead of that order, round robin among overdue
slices, so an eligible slice waits at most 34 cycles for a grant. It finds beat 0 of a victim by counting its
grants to each slice modulo 8, because ``ev_last`` arrives only three cycles
after the grant. The beat that arrives for grant 7 carries ``ev_last``. Beat 0
of a victim is granted only when a writeback row is free, and the row is
allocated at that grant. Later beats of the victim continue into the same row
and never wait for a free row, so up to four rows are open at a time. While
beat 0 waits, the slice fills its eviction buffer and stalls. This cannot
deadlock as long as the DMA takes beats.

Beat ``k`` is captured three cycles after its grant and written to writeback
address ``{row, k}``. When beat 7 has been written, the row enters a
completion FIFO. The index table holds the full index of each row,
``{ev_index, s}``. The free-row count is a 5-bit register (0 to 16).

4.3 Drain stream
----------------

The drain stage reads the eight beats of the row at the head of the completion
FIFO and presents them on ``out_*`` through output registers with a skid
buffer. The row is freed when the read of its beat 7 is launched. Rows
therefore leave in completion order. Rows of one index leave in the order of
their eviction, also when a row from the batch-end drain follows an earlier
eviction of that index, because both come from the same slice in order.

4.4 Batch-end drain
-------------------

A write of 1 to ``CTRL.DRAIN_START`` sets the drain pending at the edge at
which it reaches ``CTRL``, which is edge E+2 for a handshake at ``axi_clk``
edge E. From cycle E+3 on, ``in_ready`` is held at 0 at every row boundary
(ingress beat counter 0), so a row can still start at edge E+3. ``drain_req``
is sent to all four slices only once the ingress stage, the router stages and
the boundary registers hold no beat, so no row can reach a slice after its
drain. The drain is complete when every slice's ``drain_done`` has been
captured, the free-row count is 16 and the drain output stage is empty. A row
opened by a grant whose beats have not yet arrived counts as busy, so a
``drain_done`` that arrives ahead of the last eviction beats does not end the
drain. ``STATUS.DRAIN_BUSY`` then clears, and ``in_ready`` can rise again from
the cycle after the first cycle in which ``DRAIN_BUSY`` reads 0. A drain start
while a drain is pending or running has no effect, and a drain started
directly after another one completes.

5 Performance
=============

The requirements ask for one row every 4 cycles with the indices spread over
the slices and at least half the rows hitting. The indices are spread evenly
when each aligned group of four rows holds one row of each slice, in any
order, or when the rows come in pairs of one slice (``index[1:0]`` = 0, 0, 1,
1, 2, 2, 3, 3). The engine holds 4.0 cycles a row on the placements of hits
in the first table at the end of this section. The placements in the second
table are even spreads with at least half the rows hitting too, and they
miss the requirement's rate at this size; they are misses of the
requirement, not outside it. The sizes that set the rate are derived below.

*Slice rate.* With 4 lanes a beat takes 4 cycles and a row 16. An even spread
gives each slice one row in 16 cycles, which is exactly its capacity, so a
cycle that a slice stalls is never won back. With a uniformly random
``index[1:0]`` a slice receives runs of rows above its rate, and the in-order
router passes the stall back to the ingress. With 8 lanes a row takes 8
cycles, and the slice runs at half its capacity at the engine rate.

*Writeback port.* At half the rows missing, a victim of 8 beats arrives every
8 cycles, which is one writeback write a cycle, the full capacity of the port.
The eviction streams must therefore not lose cycles to handshakes, which is why
the top pulls beats by grant at a fixed latency instead of a registered
ready. At that share the port has no spare cycle, so a backlog that a burst of
misses leaves is never drained.

*Eviction loop.* A missing row launches a victim read with every beat, one
every 4 cycles. Counted from a launch in cycle L, the beats are published at
L+1, captured by the top at L+2 and granted from L+3, and the two grants are
captured at L+4 and L+5, where they free their places. The loop is 5 cycles,
or 6 when two slices compete for the writeback port, so a slice that misses
alone never fills its buffer.

*Eviction buffer and grant order.* With rows in rotation, a group of four
misses makes all four slices launch victim reads in one 16-cycle window. They
offer 32 beats, and the port writes 16 of them, so 16 beats wait, four in
each slice. Blocks of eight misses give two such windows in a row. A slice
whose buffer cannot take a read stalls, and with 4 lanes that cycle is lost
for good. The arbiter therefore grants the slice with the most beats waiting,
which spreads the backlog evenly over the four buffers, and each buffer holds
six beats, the beats of three reads. The wait limit of section 4.2 keeps a
slice with a small backlog from waiting while the others keep missing. A
limit of 15 cycles took blocks of eight to 4.094 cycles a row, and 31 keeps
every figure of the table below. The cycles a row that the testbench's
``rate_study`` test gives for other choices (2,000 rows from a full tag array,
seeds 1 to 4) are given in the following table.

==========================  =============  ================  =========  =====================
Eviction buffer             Grant order    Five misses in    Blocks of  Blocks of four,
                                           twenty            eight      shuffled
==========================  =============  ================  =========  =====================
4 beats                     round robin    4.252             4.439      4.453 to 4.458
6 beats                     round robin    4.098             4.189      4.000
8 beats                     round robin    4.000             4.000      4.000
6 beats (as built)          most waiting   4.000             4.000      4.000
==========================  =============  ================  =========  =====================

Eight beats fill the 142.0 x 101.5 um core of the four-beat slice to 49.2%
after global placement, and a core that brings that back to 45% needs a die
above the slice's area limit of 15,400 um2.

*Input queue.* A one-row queue behind the in-order router loses 3 cycles
whenever two rows for one slice are followed by a row for another. The design
review's cycle model of the router and slices gave 5.5 cycles a row for indices
in pairs with one row of queue, and 4.0 with 6 or 8 beats. The queue holds 8
beats.

The sustained rate is measured by the testbench with the slices' tag arrays
full and ``out_ready`` held at 1. The workload run sends six placements of
320 rows each, back to back: hits alternating, blocks of four misses and four
hits, indices in pairs with hits alternating, five misses and fifteen hits,
blocks of eight misses and eight hits, and blocks of four with each group of
four rows sent to the slices in a shuffled order. Blocks of eight follow the
five-and-fifteen placement, which leaves no backlog. For each placement it
counts the cycles from the first to the last accepted beat of its last 256
rows, plus one, and divides by 256. It prints ``FIGURE cycles_per_row``, the
largest of the six, which must be 4.0. That figure covers the placements of
the first table only. A second run with a uniformly random ``index[1:0]``
prints ``FIGURE cycles_per_row_random`` for the record only. The other
figures come from the testbench's ``rate_study`` test, which measures 2,000
rows after 32 rows of warm-up from a full tag array, for blocks of eight
after other traffic behind a lead-in of 320 rows of that traffic (seeds 1 to
4 for each of 50%, 62.5% and 75%). A range is over seeds 1 to 4 where the
placement draws from the random source. Rows are in rotation unless stated.

The following table gives the placements that hold the rate.

====================================================  =====  ================
Placement that holds 4.0 cycles a row                 Hits   Cycles a row
====================================================  =====  ================
Hits alternating                                      50%    4.000
Blocks of four misses and four hits                   50%    4.000
Indices in pairs, hits alternating                    50%    4.000
Groups of four in shuffled slice order, alternating   50%    4.000
Blocks of four, groups in shuffled slice order        50%    4.000
Five misses and fifteen hits                          75%    4.000
Blocks of eight misses and eight hits, settled        50%    4.000
====================================================  =====  ================

The following table gives the placements that miss the requirement's rate.
Each is an even spread with at least half the rows hitting.

====================================================  =====  ================
Placement that misses 4.0 cycles a row                Hits   Cycles a row
====================================================  =====  ================
At random                                             75%    4.000 to 4.008
At random                                             62.5%  4.028 to 4.064
At random                                             50%    4.316 to 4.388
Indices in pairs, hits at random                      75%    4.000 to 4.010
Indices in pairs, blocks of eight                     50%    4.125
Blocks of eight, after random hits at 50% to 75%      50%    4.000 to 4.812
Blocks of eight, after shuffled blocks of four        50%    4.750
Blocks of sixteen misses and sixteen hits             50%    4.907
====================================================  =====  ================

"Settled" means that the block starts with no eviction beat waiting, as after
five misses and fifteen hits. At exactly half the rows missing the writeback
port has no spare cycle, so a backlog that a run of misses leaves is not
drained, and the rate stays below 4.0 for as long as the placement lasts.
These placements are listed as misses and are not mended at this size.

A uniformly random ``index[1:0]`` is not an even spread and lies outside the
requirement: with hits alternating it gives 6.115 cycles a row.

6 Memories
==========

All 36 macros are ``fakeregfile_128x64``, a two-port SRAM of 128 words of 64
bits (8.36 x 33.6 um, signal pins on one long edge on M4, typical view only).
A read at a rising ``rclk`` with ``ren_in`` at 1 loads ``rdata_out``, which
holds otherwise. A write at a rising ``wclk`` with ``wen_in`` at 1 writes the
bits whose ``wmask_in`` is 1. The macros are used through the wrapper
``sae_sram_2p_128x64``, which contains only the macro (instance ``u_macro``).
Simulation uses the project's model of the macro, because the shipped model
has different ports. A read and a write of one address at the same edge return
X in the model. The design never does this, because of the reread spacing of
section 3.2 and the row allocation of section 4.2.

The two stores and their address maps are given in the following table.

====================  ======  ===========================  ========================
Store                 Macros  Address                      Word of macro m or q
====================  ======  ===========================  ========================
Staging, per slice    8       ``{slot[4:0], beat[1:0]}``,  bits 31:0 element
                              slot = ``{set, way}``        ``16b+m``, bits 63:32
                                                           element ``16b+8+m``
Writeback, top        4       ``{row[3:0], beat[2:0]}``    bits ``64q+63:64q`` of
                                                           drain beat ``k``
====================  ======  ===========================  ========================

A staged row fills four words in each of the eight staging macros (2,048
bits). A writeback row fills eight words in each of the four writeback macros,
so macro ``q`` at beat ``k`` holds elements ``8k+2q`` (low) and ``8k+2q+1``
(high). The SRAM contents are never reset. A newly allocated row does not use
its read data, so the contents need no initial value.

Each slice drives its eight ``rclk`` pins through one clock gate and its eight
``wclk`` pins through another, each enabled by a pending read or write, and
the writeback buffer does the same. The slice SRAM wrappers are
``gen_sram[m].u_sram`` and the top ones ``gen_wb_sram[q].u_sram``.

7 Clocks and Modes
==================

The design has one clock input, ``clk``, and the clocks listed in the
following table. There are no asynchronous clocks.

=============  =======  ==========================================  ========
Clock          Mode     Source                                      Period
=============  =======  ==========================================  ========
``core_clk``   func     port ``clk``                                1.111 ns
``axi_clk``    func     output of ``u_clocking/u_axi_gate``,        2.222 ns
                        edges 1, 2 and 5 of ``core_clk``
``scan_clk``   shift    port ``clk``                                10 ns
=============  =======  ==========================================  ========

The divider is the register ``div_toggle`` on ``core_clk``, which drives the
enable of the clock gate ``u_clocking/u_axi_gate``. It toggles every cycle and
is held at 1 while both synchronized resets are asserted::

    div_toggle <= (core_rst_sync & axi_rst_sync) ? 1 : ~div_toggle

``axi_clk`` therefore rises at every second rising edge of ``core_clk`` with a
25% duty cycle, and at every core edge during a joint reset. The generated
clock is defined on the gate's output pin, never on a register. The output
``axil_phase`` is a separate register with the same next value as
``div_toggle``, placed at the north pins, and it is 1 in the core cycles that
end with an ``axi_clk`` edge.

Two modes are timed. In ``func``, ``scan_en`` is 0 by case analysis. In
``shift``, ``scan_en`` is 1, every clock gate is open through its SE pin, and
all flops shift on ``clk`` at 100 MHz. Capture uses the ``func`` timing.

The top's clock tree is built on ``core_clk`` in ``func``. A buffer at the
``clk`` pin drives the trunk to the spine's centre, where one buffered tree
feeds the top's registers, clock gates and writeback SRAMs. Every branch of
that tree (the registers of one gate, or a subtree of ungated registers) is
padded with delay buffers up to the latest branch. Each slice brings its own
tree, and its insertion delay is read from the slice's timing view as the
midpoint of the clock tree path values at its ``clk`` pin. The slice root
gates are held out of the top's tree until its branches are balanced. Each
gate then taps the latest tree net that lets its slice's ``clk`` pin lead the
mean arrival at the top's registers by the insertion delay, and delay buffers
in front of the gate make up the rest. The registers of both levels are then
clocked together. A slice that is still late with its gate on the port
buffer's net delays the top's tree behind the port buffer instead. The steps
and their limits are given in section 11.2.

The clock tree stage writes the following figures to its summary report
(``cts.txt``). A slice's offset is its ``clk`` arrival plus its insertion
delay, less the mean arrival at the top's registers, so a negative offset
means that the slice's registers are clocked early. The offsets are measured
at the end of the stage, after the port registers have been adjusted and the
SDC has been read again.

=====================================  ============  ============
Figure                                 SS            FF
=====================================  ============  ============
Mean arrival at the top's registers    479.3 ps      306.1 ps
Slice insertion delay                  262.7 ps      167.7 ps
Offset of ``u_slice_0``                -7.8 ps       0.9 ps
Offset of ``u_slice_1``                -13.7 ps      -1.1 ps
Offset of ``u_slice_2``                8.4 ps        7.9 ps
Offset of ``u_slice_3``                0.9 ps        4.9 ps
=====================================  ============  ============

No delay buffer was needed between the port buffer and the top's tree. All
four root gates tap the port buffer's own net, with one delay buffer in front
of the gates of ``u_slice_0`` and ``u_slice_1`` and two in front of those of
``u_slice_2`` and ``u_slice_3``. A last delay buffer that overshoots further
than the offset it mended is taken out again, so an offset can stay beyond
the tolerance of section 11.2, as that of ``u_slice_1`` does.

8 Resets
========

8.1 Structure
-------------

The core reset ``rst_n`` and the AXI reset ``axil_rst_n`` are asynchronous and
active low. Each passes a two-register synchronizer (``sae_sync``) clocked by
``core_clk``. The synchronizer flops have no reset, and the pin drives only the
D input of the first stage. Every other register has a synchronous reset,
because the ASAP7 scan flops have no asynchronous reset.

The synchronized core reset passes two more ``core_clk`` registers and then
becomes the core reset, which every core register uses. Each slice receives
it from a top register (``slice_rst_n_q``) at its pins and registers it once
more inside. The synchronized AXI reset also passes two more registers and
then becomes the AXI reset of the slave's registers, which take it at
``axi_clk`` edges. The divider's joint-reset hold uses the two synchronized
resets directly.

The five port registers ``in_ready``, ``out_valid``, ``axil_awready``,
``axil_wready`` and ``axil_arready`` drive their pins with no gate after the
flop. They are cleared from earlier taps of the core reset chain, the
``core_clk`` registers one stage ahead of the core reset and the ``axi_clk``
registers two stages ahead, because the latter update only at every second
core edge. They are therefore 0 in every cycle of the core reset and rise no
earlier than the cycle after it. The AXI readies are cleared in the same way
from the synchronizer output of the AXI reset, two stages ahead of the AXI
reset. A handshake taken at the last ``axi_clk`` edge before either reset thus
meets no register in reset, and its write strobe and response are given. The
slave's read response takes two ``axi_clk`` edges after the handshake, so
``rvalid`` and the read data load at the first AXI reset edge in preference
to the reset and are cleared at the next (interface specification, section 6).

All state that the core uses (control, status, counters, sticky flags and the
ECO 2 field) is held on ``core_clk`` and reset by the core reset. The AXI
domain holds only the slave's handshake state.

8.2 Timing and minimum length
-----------------------------

In the following table, P is the first core edge at which a synchronizer
samples its pin asserted and Q the first edge at which it samples it released.
For the divider hold, P belongs to the pin asserted last and Q to the pin
released first. The port timing that follows from it is given in the interface specification,
section 6.

=========================================  ===============================
Signal or event                            Cycles or edges
=========================================  ===============================
Synchronizer output asserted               cycles P+1 to Q
Core reset asserted                        cycles P+3 to Q+2
Top core registers take the reset          edges P+4 to Q+3
Slice ``rst_n`` low                        cycles P+4 to Q+3
Slice registers take the reset             edges P+6 to Q+5
Slice root gates held open                 cycles P+3 to Q+6
AXI ready clear asserted                   cycles P+1 to Q+2
AXI-domain reset asserted                  cycles P+3 to Q+2
Divider toggle held at 1 (joint reset)     cycles P+2 to Q+1
=========================================  ===============================

The reset runs as a pipeline, so every register reaches its reset state
however short the assertion is, as long as the synchronizer samples it. The
minimum length follows from what each reset must still cover:

* An asynchronous pin held for n cycles may be sampled on only n-1 edges.
* The slice takes the reset two edges after the top, and its local clock gates
  have known enables only after its first reset edge. The root gates stay open
  for four cycles after the core reset, which covers both.
* In an AXI reset alone the AXI registers are clocked at half rate, so the
  AXI-domain reset of n cycles holds n/2 ``axi_clk`` edges. It needs two, the
  first to clear the slave and the second to clear a read response loaded at
  the first.
* At power-up the divider toggle, which has no reset of its own, takes a known
  value only while both synchronized resets are asserted together. ``axi_clk``
  then rises at every core edge, and the AXI registers take their reset.

Each reset pin must be held asserted for at least 16 ``core_clk`` cycles, with
``clk`` running. The pin is then sampled on at least 15 edges. The core reset
lasts at least 15 cycles and the slice takes at least 15 reset edges, against
the 2 that it needs. The AXI-domain reset lasts at least 15 cycles, which hold
at least 7 ``axi_clk`` edges in an AXI reset alone, against the 2 that it
needs, and the AXI readies are cleared for at least 17 cycles. After power-up
both pins must be asserted together at least once.

8.3 Behaviour
-------------

The behaviour of each reset is given in the following table. The states of
the ports are specified in the interface specification, section 6.

=====================  ====================================================
Reset                  Effect
=====================  ====================================================
Core reset alone       All core state is cleared. Staged sums, rows in the
                       writeback buffer, a pending drain, the counters and
                       ``ERROR`` are lost, and so is a register write whose
                       strobe reaches the core in the last cycles before the
                       reset. No port accepts a transfer. ``axi_clk`` keeps
                       running at half rate and the AXI slave keeps its
                       state.
AXI reset alone        The AXI slave returns to idle and its outputs are 0.
                       The core, its registers and both streams keep running.
                       A write taken before the readies fell gives its one
                       write strobe, and no later write strobe reaches the
                       core.
Both resets            ``axi_clk`` runs at the core rate so that the AXI
                       registers take their reset. The release of either
                       reset first, or of both in one cycle, is allowed.
=====================  ====================================================

After a joint reset the divider leaves its hold in cycle Q+1 and the AXI-domain
reset ends in cycle Q+3, two core cycles later, so the AXI registers leave
reset on a regular ``axi_clk`` edge. A row that was in mid-transfer at the
ingress when the core reset was asserted is abandoned, and the sender restarts
at beat 0 after the reset ends. In the four-state reset simulation, no control
output of either level may be X after the reset.

9 Clock Gating
==============

Every clock gate is an instance of ``sae_clock_gate`` around the kit cell
``ICGx1_ASAP7_75t_R`` (instance ``u_icg``), with its SE pin on ``scan_en``.
With no traffic the root gate of each slice is closed, so the whole slice
clock tree stops. The root gate of slice ``s`` is enabled for edge k+1 when any
of the conditions in the following table holds in cycle k.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Condition
     - Reason
   * - Core reset asserted
     - slice registers take the reset
   * - Four cycles after the core reset ends
     - the release reaches the slice
   * - A top command register for slice ``s`` is nonzero (``in_valid``,
       ``ev_grant``, ``drain_req``)
     - the command is captured
   * - Hold counter of slice ``s`` nonzero (loaded with 4 by every command)
     - covers the cycles before ``busy`` returns to the top
   * - Captured ``busy`` of slice ``s``
     - pending work in the slice
   * - ``drain_wait`` of slice ``s``, from ``drain_req`` until
       ``drain_done`` is captured
     - ``drain_done`` is produced

The hold counter is needed because a command captured by the slice at edge
k+1 raises ``busy`` in cycle k+1, and the top sees it only in cycle k+2. The
slice's ``busy`` is computed from its next state and covers every pending work
item and every pulse output (interface specification, section 8.5).

The idle power target (section 12) relies on the gates closing soon after
traffic ends. In ``func``, when no ingress beat is taken, ``out_valid`` stays
0, no AXI write is accepted and ``rst_n`` stays high for 64 core cycles, every
slice root gate is closed and the slice clocks give no further edge. The gate
of a slice opens again for the edge that captures its next command. Every
victim row ends on the drain stream, so after the last cycle with
``out_valid`` at 1 no slice waits for a grant. What remains are the beats
already queued for a slice when the last beat is taken at edge A, then the
write at R+8 of the last of them. At most 11 beats can be queued for one
slice, as the following table shows.

=====================================================================  =====
Place                                                                  Beats
=====================================================================  =====
Ingress skid buffer                                                    2
Ingress bus stage                                                      1
Router output register, slice input register and queue (8 credits)     8
Total                                                                  11
=====================================================================  =====

The slice takes one beat from its queue every 4 cycles (``LANES`` = 4), so the
first of the 11 leaves at edge A+4 at the latest and the last at A+44. That
edge is its R, and its last write at R+8 = A+52 is the last edge that the
slice clock must give. ``busy`` and the hold counter keep the root gate open
up to that edge and let it close after it, so the gate closes 52 cycles after
the last beat, inside the 64-cycle rule with a margin of 12 cycles. With rows
sent back to back the ingress takes its last beat at the edge at which the
slice takes a beat from its queue, so only 10 beats remain and the gate
closes after 48 cycles, which is the longest case in the testbench.

Inside each level, register banks have their own gates enabled by their valid
bits. These are the slice input queue, lane stages, eviction buffer and SRAM
clocks, and at the top the ingress skid and pipeline stages, the router
stages, the writeback tables, the drain registers and the AXI registers. At
idle only valid and control registers are clocked.

10 Scan
=======

Each slice has 8 scan chains on its ports ``scan_in[7:0]`` and
``scan_out[7:0]``, and the top has 8 chains of its own. The top ports connect
them as listed in the following table.

======================  ========================================
Top ports               Chains
======================  ========================================
``scan_in[7:0]``        the top's chains 0 to 7
``scan_in[15:8]``       ``u_slice_0`` chains 0 to 7
``scan_in[23:16]``      ``u_slice_1`` chains 0 to 7
``scan_in[31:24]``      ``u_slice_2`` chains 0 to 7
``scan_in[39:32]``      ``u_slice_3`` chains 0 to 7
``scan_out[n]``         output of the chain on ``scan_in[n]``
======================  ========================================

In the RTL each slice ties its ``scan_out`` to 0 and the top ties
``scan_out[7:0]`` to 0. The flow substitutes scan flops and stitches the chains
after placement. The slice's 6,547 flops (slice scan step, ``LANES`` = 4) and
its 21 spare flops give chains of 821 flops, which shift in 8.2 us at
100 MHz. The top's 5,131 flops (top scan step, section 14) and its 17 spare
flops make the top's eight chains. The length of every chain is given in the
integration notes, section 5. Flops added by an ECO join existing chains.

11 Floorplan
============

11.1 Slice
----------

The slice outline follows from its cell and macro area at 45% utilization.
Utilization is the standard-cell and SRAM area over the core area after global
placement, with scan flops and well taps counted and no fill. It is measured
on the frozen netlist and must lie within 1.5 points of 45% (43.5% to 46.5%).
The routed figure also holds the clock tree and the buffers of repair, so it
is recorded only. The placed slice with ``LANES`` = 4 gives::

    standard cells with scan flops, synthesized    = 4,339 um2
    8 macros x 8.36 x 33.6 um                      = 2,247 um2
    core area = (4,339 + 2,247) / 0.45             = 14,640 um2

At 1.4:1 this is about 143 x 102 um. Taps and the spare cells of section 15.1
add about 1 point after placement, so the flow sets a core of 144.1 x 102.9
um, which the row and site grid make 144.13 x 102.87 um (die 146.29 x
105.03 um, 15,365 um2). The placed utilization is 45.5%, and 44.4% with the
synthesized cells alone.

The eight SRAMs stand in one row along the edge away from the spine, as four
pairs with their pin edges facing a channel of 18 um. The row is
4 x (2 x 8.36 + 18) = 139 um wide, which fits the 144 um edge. Each channel
holds the read and write registers of its two macros' lanes, and the adders
sit just below. The tag array is placed centrally below the lanes, because its
read address fans out to all eight SRAMs in the lookup cycle. The input queue,
eviction buffer and control sit along the pin edge.

The slice has 590 signal pins on M5. They sit on the long edge facing the
spine, in the half nearest the die centre, at a pitch of 96 nm (every second
M5 track, clear of the M5 straps), in the order ingress, eviction, control,
scan and clock. The pins take about 57 um of the 71 um half edge.

11.2 Top
--------

The four slices sit in a 2x2 array around a horizontal spine that runs from
the ingress pins on the west edge to the drain pins on the east edge. The north
slices are placed R0 and MY and the south slices MX and R180, so every slice's
pin cluster faces the spine near the die centre. The widest cut of the spine,
just east of the centre, carries the ingress bus (about 280 wires) and the two
west eviction streams (about 285 each), about 850 wires. A spine 64 um tall
has 1,330 M4 tracks at 48 nm and 1,000 M6 tracks at 64 nm, so that cut uses
36% of them.

The die is two slices wide plus the gap between them and two slices tall plus
the spine, each rounded to the site and row grid, with a margin of 1.08 um on
every side. The placed top with the 4-lane slice's views (run r18, top
``3_place``) measures as follows.

====================================  ====================================
Item                                  Placed top, 4-lane slice views
====================================  ====================================
Slice outline                         146.29 x 105.03 um
Die                                   306.50 x 276.21 um (1.11:1),
                                      84,660 um2
Core                                  304.34 x 274.05 um
Gap between the slices' columns       11.68 um
Spine height                          63.99 um
Writeback SRAMs (x)                   214.00 to 281.44 um
====================================  ====================================

The AXI registers, the divider and the slice root gates sit at the spine's
centre, and the eviction arbiter just east of it. The four writeback SRAMs
stand in the eastern third of the spine, as two pairs with their pin edges
facing a common channel of 12 um, beside the drain stage at the east edge. The
top's clock enters through the south channel, and a balanced tree from the
spine's centre feeds the four slice root gates and the top's register banks.
It is balanced against each slice's insertion delay from the slice's timing
views. Inside each slice the SRAM clock pins hang on the register tree.

The top's tree is balanced on ``core_clk`` at the slow corner, where an
arrival is the midpoint of its early and late values. A slice's insertion
delay is the midpoint of the clock tree path values in its slow timing view,
and a slice is balanced when its ``clk`` pin leads the mean arrival at the
top's registers by that delay. The tree is built in the steps of the
following table.

.. list-table::
   :header-rows: 1
   :widths: 6 94

   * - Step
     - Action
   * - 1
     - The slice root gates are held out of the clock. The tree builder
       builds the tree of the top's registers, gates and SRAMs from BUFx4,
       BUFx8 and BUFx12, with ``axi_clk`` removed so that the AXI gate is
       balanced on ``core_clk``.
   * - 2
     - A BUFx16f at the ``clk`` pin drives the trunk, and a BUFx12 beside
       each slice's ``clk`` pin drives it from its root gate.
   * - 3
     - The builder's own delay buffers are removed. A register on a net that
       also feeds tree buffers, or more than 60 um from its net's driver, gets
       a BUFx4 leaf buffer beside it.
   * - 4
     - Each branch (the registers of one gate, or a subtree of ungated
       registers) is padded with BUFx4 delay buffers to the latest branch,
       within 8 ps. Outer gates are padded before the gates that they feed.
   * - 5
     - The root gates are joined to the port's net. While a slice is still
       late there, delay buffers are added between the port and the top's
       tree. Each root gate then moves to the latest buffered net within
       60 um that keeps its slice no more than 8 ps late, and is padded with
       delay buffers towards 8 ps. A last delay buffer that overshoots
       further than the offset it mended is taken out again, so a slice can
       stay up to about one buffer's delay early (section 7).
   * - 6
     - Every register one logic cone from a data port is brought within
       25 ps of the mean arrival. A late one moves to the leaf net within
       40 um whose registers arrive nearest the mean, in the domain of its
       own gate, or else to an earlier net of that domain within 120 um
       behind a delay buffer of its own, and is padded. An early one is
       padded.
   * - 7
     - After legalization, tree buffers left without a load are removed,
       until none remains.

The pins of the top are placed as listed in the following table. Pins take
every second track and are centred on their span.

.. list-table::
   :header-rows: 1
   :widths: 44 26 10 20

   * - Interface
     - Side
     - Layer
     - Pins (placed top)
   * - Ingress stream (``in_*``)
     - west, within the spine
     - M4
     - 283
   * - Drain stream (``out_*``)
     - east, within the spine
     - M4
     - 283
   * - AXI4-Lite (``axil_*``, including ``axil_rst_n`` and ``axil_phase``)
     - north, in the channel between the north slices
     - M3
     - 108
   * - Clock, reset and scan (``clk``, ``rst_n``, ``scan_en``, ``scan_in``,
       ``scan_out``)
     - south, in the channel between the south slices
     - M3
     - 83

Signals use M1 to M6 in a slice and M1 to M7 at the top. M8 and M9 carry only
power.

12 Power Grid and IR Drop
=========================

A slice's grid has M1 and M2 rails and M5 and M6 straps, with its supply pins
on M6. M5 straps cross each SRAM to join its M4 supply stripes. The top has an
M8 and M9 mesh over the whole die, joined to the slices' M6 pins by via stacks
and to the spine's own grid. The top is fed on M9 at the bump pads, each taken
as its pad area.

The static IR-drop limit of 3% per rail is split between the levels, because
their drops add. The top takes 2.0% and each slice 1.0%. Each SRAM is taken at
2.5 mW, which is 20 mW in a slice and 90 mW for the engine. The flow and
sign-off read a run-time copy of the SRAM's typical view without its
placeholder power groups, written to the build folder by a committed script,
so that each SRAM counts 2.5 mW once. Power and IR figures that rest on this
view are estimates. The split is revisited with measured figures, keeping the
sum at 3%.

Idle standard-cell power, with the clock running and no traffic, must stay at
or below 15% of the power at the sustained rate. Both are measured on the final
netlist with extracted parasitics at the slow corner and also reported at the
typical corner. Leakage counts at the slow corner, so SLVT cells are kept out
of logic that runs at idle.

13 Timing Budgets
=================

The port budgets are counted from the mean clock arrival at the port
registers, with minimum delays of 0. The time left inside the block is the
period less the external delay and the setup uncertainty, as the following
table shows.

======================  ==========  ========  ===========  ===========  ========
Ports                   Clock       Period    External     Uncertainty  Inside
======================  ==========  ========  ===========  ===========  ========
``in_*`` in and out     core_clk    1,111 ps  555 ps       33 ps        523 ps
``out_*`` in and out    core_clk    1,111 ps  500 ps       33 ps        578 ps
``axil_*`` in and out   axi_clk     2,222 ps  890 ps       67 ps        1,265 ps
``axil_phase``          core_clk    1,111 ps  890 ps       67 ps        154 ps
======================  ==========  ========  ===========  ===========  ========

``axil_phase`` is sampled by the AXI4-Lite master at every core edge, so it
must be valid one core period after each launch, and its register sits at the
north pins to fit the 154 ps. The SDC refers it to ``axi_clk`` like the other
AXI4-Lite outputs, so the setup uncertainty of ``axi_clk`` applies. Its
``core_clk`` register launches at every core edge, so the tightest pair of
launch and ``axi_clk`` capture edges is one core period apart, which gives the
budget of the table. Scan ports are budgeted against ``scan_clk`` in ``shift``.

Inside the engine, each slice boundary gives half the period (555 ps) to each
side. Every boundary signal is registered on both sides, and flat timing across
both levels confirms the whole path. The critical paths expected are the FP32
adder stages, the SRAM read data into the read register, and the lookup path
from the tag registers through compare and way select to the SRAM read
address.

Setup uncertainty is 3% of each period (33.3 ps for ``core_clk``, 66.7 ps for
``axi_clk``, 300 ps in ``shift``) and hold uncertainty is 8 ps. On-chip
variation is 5%, and the SRAMs carry a 10% derate because they have only a
typical view. Setup is signed off at SS 0.63 V 100 C and hold at SS and FF.
LVT is the base threshold flavour, RVT is used where slack allows, and SLVT
only on critical paths, on at most 35% of cells.

14 Size
=======

The requirements estimate about 27,000 cells a slice and 12,000 for the top's
own logic, about 120,000 in all with 36 SRAMs. A slice with 8 lanes was first
estimated at 31,500 cells. The lane count is the one whose first synthesis
comes nearest 27,000 cells, which is 4 lanes. The measured sizes are given in the
following table, each with the run it comes from.

================================  =======  =====  ==================  =================
Run                               Cells    Flops  Cell area (um2)     Utilization
================================  =======  =====  ==================  =================
Slice synthesis, LANES = 8        31,129   6,547  4,642               not placed
Slice synthesis, LANES = 4        28,065   6,547  4,339               44.4%
Placed slice, LANES = 4           28,057   6,547  4,693               45.5%
Top scan step, own logic          15,108   5,131  2,680               not applicable
Placed top, 4-lane slice views    17,089   5,131  2,858               13.7% of the core
                                                                      outside the macros
================================  =======  =====  ==================  =================

The top's rows come from run r18 (``2_2_scan`` and ``3_place``); its placed
count holds the 272 spare cells of section 15.1 and no well taps. With 4
lanes the engine comes to about 4 x 28,060 + 17,090 = 129,300 placed cells
with 36 SRAMs. The top's own logic is about 26% above the estimate, with
5,131 flops against the 4,800 estimated. The cell areas include the scan
flops.

15 Changes after Netlist Freeze
===============================

Two functional ECOs follow netlist freeze. Each is a script on the routed
database of the frozen design, proved equivalent to the changed RTL and signed
off again. Macros, the clock tree and existing placement stay frozen. At most
1% of instances may be added or moved at each level, about 290 in a slice and
about 165 at the top on the placed counts of section 14, and new flops join
existing clock leaves and scan chains.

*ECO 1 (slice).* An overflowing sum saturates to the largest finite FP32 value
of its sign instead of infinity. The base design already computes an overflow
flag in the adders' last stage and selects infinity with it, so the change
replaces a constant. It changes about 24 cells in each of the 4 lanes, about
100 in a slice.

*ECO 2 (top).* ``in_ready`` also falls while the writeback buffer's free-row
count is below the 5-bit field ``WB_THRESHOLD[4:0]``, and a field of 0
disables this. It acts only at a row boundary (ingress beat counter 0),
because a fall in mid-row could hold a victim's writeback row open for good. A
field of 17 to 31 therefore stops the ingress, since the count never exceeds
16. The base design keeps the free-row count in a register, reserves the
register word on ``core_clk`` and leaves setup slack on the input cone of the
``in_ready`` register. Placement density near the lanes' last stage and near
the ingress ready logic is kept below 65%, so that the new cells fit.

*ECO 3 (top, metal only).* A new sticky flag ``ERROR[1]``, ``DRAIN_IGNORED``,
records a batch-end drain start that had no effect. It is set at the edge at
which a write of 1 to ``CTRL.DRAIN_START`` reaches ``CTRL`` (edge E+2 for an
AXI write handshake at ``axi_clk`` edge E) when ``STATUS.DRAIN_BUSY`` is 1 in
the cycle before that edge, which is exactly the start that section 4.4 says has
no effect. It resets to 0 with the core reset and is cleared by a write of 1
to ``ERROR`` bit 1, which reaches ``ERROR`` at edge E+2 like any register
write; a write of 0 leaves it. A set and a clear that reach the flag at one
edge follow the rule of ``FRAMING``: the set wins and the flag stays 1. Since
one core edge lands at most one register write, and the set comes from a
``CTRL`` write and the clear from an ``ERROR`` write, the two never meet in
this design; the rule is stated for completeness. ``ERROR`` reads the flag in
bit 1, beside ``FRAMING`` in bit 0. ECO 3 starts from the ECO 2 revision and
is made in metal alone: every base layer keeps the same cells in the same
places, and the change uses the spare cells of section 15.1 only.

15.1 Spare Cells
----------------

Both levels carry spare cells, so that a late fix can be made in metal alone.
They are placed after global placement in clusters of 16 cells. Each cluster
holds the cells in the following table, whose mix follows the gates that ECO 1
and ECO 2 used. The kit has no multiplexer cell, so the XOR and the AOI and
OAI gates stand in for one.

==============  =====  ==============================================
Cell            Count  Use
==============  =====  ==============================================
``INVx1``       2      inversion, the scan flop's Q
``NAND2x1``     2      general logic
``NOR2x1``      2      general logic
``AOI21x1``     1      set and hold terms of a register, multiplexing
``OAI21x1``     1      set and hold terms of a register, multiplexing
``AO21x1``      1      read multiplexer terms
``OA21x2``      1      enable and clear terms
``AND2x2``      1      decoding
``OR2x2``       1      merging
``XOR2x2``      1      parity and compare
``TIEHIx1``     1      a constant 1
``SDFHx1``      1      a register
``TIELOx1``     1      ties every spare input of the cluster
==============  =====  ==============================================

The cells are placed from the standard cells' primary flavour. Every
combinational spare and the tie cells are ``dont_touch``, their inputs are on
the cluster's tie-low net and their outputs are open. The spare register has
its data input on the tie-low net, its scan input and inverted output in a
scan chain, its scan enable on the level's scan enable tree, and its clock
pin on the level's root clock ``clk``. It is not ``dont_touch``, because the
clock tree builder stops on such a sink. The tree therefore puts it on a leaf
of the ungated core clock, next to the registers of its area. An ungated
register can take any function, with its enable and reset built from spare
gates, whereas one behind a clock gate would hold only registers of that
gate's enable.

Each level has a few clusters at its hotspots, where late fixes are likeliest,
and a grid of clusters over the rest of the core. The top's grid row lies
in the spine, so each channel between the slices holds two clusters of its
own, at a tenth and at 28% of the core height from its end of the die. A
hotspot is the centroid
of its registers after global placement, and each cluster is moved to the
nearest placed standard cell, so that none lands on a macro or its halo. The
counts are given in the following table.

=========  ========  =====================================================  ====  =====
Level      Clusters  Hotspots (clusters)                                    Grid  Cells
=========  ========  =====================================================  ====  =====
Slice      21        each lane's last adder stage (1 each), tag array and   4x3   336
                     LRU (3), control (2)
Top        17        register file (2), ingress (2), drain control (2)      7x1   272
                     and 2 in each channel between the slices
=========  ========  =====================================================  ====  =====

That is about 1% of each level's routed cells (33,096 in the slice and 21,309
at the top before the spares were added). A metal-only
change must take its cells from the nearest clusters, take a spare's inputs
off the tie-low net, keep the used register in its scan chain, and change no
base layer. Its placement figure is the largest distance from any standard
cell to the nearest cluster centre, which the spare map gives for each level.

15.2 ECO Stages
---------------

ECO 1 and ECO 2 are RTL patches in ``eco/``, which ``make eco-rtl`` applies
to a copy of the sources under ``build/eco/src/`` together with the ECO
revision's testbench (``eco/eco_tests.patch``). ECO 3 is a patch on that copy
(``eco/eco3/``). Each ECO has its own sign-off configuration with the base
limits and a [frozen] table.

The stages of ECO 1 and ECO 2 (``flow/eco.mk``) start from the routed base
database before fill. The patch (``flow/eco_patch.tcl``) copies the changed
registers' input cones from the ECO netlist into the database, reusing the
database's nets whose values over its simulation patterns equal the cone's,
and gives the touched nets new global routes. It then compares each patched
input, and the data input of each new flop, with its cone in the ECO netlist
over every assignment of the state outputs and ports that the two cones read,
where they read at most 22. A wider pair is compared on 65,536 independent
random patterns, which proves nothing, and the patch report lists it as not
proved; sign-off's equivalence check judges every register. A difference
fails the stage, and ``flow/eco_patch.sh`` runs it again with the
counterexample among the patterns, up to eight times. The base repair code
then runs on placement estimates with every unchanged cell locked: ECO 1 in
both modes at SS and FF, ECO 2 at SS and then at FF. An ECO changes no
output's logic, so ECO 2's hold steps leave the nets of every output port's
fan-in cone untouched (``flow/eco_hold_guard.tcl``). A detailed route
connects the nets without wires. A threshold
swap at SS follows, and at the top a hold repair at FF on the routed
parasitics with a second route of the nets that it changes. Fill, GDS and the
count against the 1% ceiling close each ECO, and ECO 1 writes the slice views
that ECO 2 and ECO 3 read. No level is synthesized, placed or routed again as
a whole.

The ECO route (``flow/eco_route.tcl``) holds every net that the ECO does not
change. Each round writes the database as DEF and routes the changed nets in
a scratch session read from it (``flow/eco_route_scratch.tcl``). There every
other net is a special net whose wiring is its wire's shapes, so the router
neither rips it up nor reroutes it. The routed wires are then copied back and
compared with the round's DEF. The router keeps no corner spacing from
special wiring, so after each round its own checker reads the spliced DEF
with every net regular (``flow/eco_route_check.tcl``). A checker marker at a
held clock net, a rail or a stub routes the nets that it names again beside
a keep-out, and an added cell that such a marker finds again at its keep-out
moves off it. Markers between signal nets only are repaired at the end by the
detailed router in the stage's own session, after which every clock net's
wire is copied back from the database as it stood before. Every clock root
is ringed by keep-outs on M3 and above at its rule's spacing from the first
round, and an added cell whose pin lies within a layer's spacing of a held
clock wire moves before the first round. A new wire that still comes within
a clock root's double spacing is routed again beside a keep-out. The stage
fails after six rounds.

ECO 2's clock leaf nets keep their wires, and each new flop gets a stub: a
piece of the leaf's wire near the flop becomes the pin of a stub net, whose
routed wire is appended to the leaf's. The clock roots keep their
double-spacing rule. The patch and repair stages list the cells that they
change, and the count writes sign-off's [frozen] exceptions from those lists.
The clock wiring report (``scripts/eco_wiring.py``, a stage of each ECO)
compares every net of the final DEF with the base's. It fails on a clock net
that changed and is not a leaf net to which ECO 2 adds a flop, and on such a
leaf net that lost any of its base wiring.

ECO 3 (``flow/eco3.mk``) starts from ECO 2's filled top. Its patch
(``flow/eco3_spares.tcl``) maps the changed logic onto free spare cells within
60 um of the changed registers and takes a spare register for the new flag.
Its route (``flow/eco3_route.tcl``) routes the listed nets and stubs on M2 to
M4 in the same scratch session, and checks that every other net keeps the
base's wire.

16 Verification
===============

16.1 Models
-----------

A bit-exact reference model gives the expected sums and eviction order. Two
Murphi models, checked with rumur, are run by ``make model``. The first is message-level (rows, tag state,
evictions, the writeback buffer, the DMA and the batch-end drain) and checks
that every accepted gradient is drained once, that an index has at most one
staged copy, that rows of one index leave in order, and that nothing
deadlocks. Any message that the receiving state does not expect is an error.
The second follows one slice cycle by cycle, with its queue, tag array,
pipeline, eviction buffer, grants and drain, and only the stalls of section
3.3. It checks that no word is read before or at the edge of its pending
write, that the LRU victim is never the way of a row in flight, that the
buffer never overflows and that the arbiter's count is never ahead of the
published beats. Both check that a started drain can always complete.

Both models use the smallest tables at which rows collide in a set and an LRU
victim must be chosen. Their sizes and results are given in the following
table. The results are from one run of the committed models on one thread.

=============================  ==================  ==================
Item                           Message model       Pipeline model
=============================  ==================  ==================
Slices                         1                   1
Sets x ways                    1 x 2               1 x 2
Row indices                    3                   3
Beats per row                  2                   4
Slice queue (beats)            4                   8
Eviction buffer (beats)        2                   6
Writeback rows                 2                   not modelled
Lanes                          no cycle timing     8
States                         632,226             1,334,105
Rules fired                    2,079,918           5,099,718
Run time                       40 s                100 s
=============================  ==================  ==================

The models leave out resets, framing errors, clock gating, ``busy``, the
counters, the AXI4-Lite registers and the ECO 2 threshold. Sums are counts, so
FP32 rounding is left to the reference model, and one set stands for eight,
because sets are independent. The message model has one slice, so several
slices competing for writeback rows are not covered there, and neither model
covers the order of grants between slices. The pipeline model
runs at 8 lanes, which is the tighter case for the reread, and the 4-lane
timing of section 3.2 is checked only by the testbench. It sends the beats of
a row back to back while credits last, so gaps inside a row are not covered.

16.2 Testbench
--------------

The self-checking testbench predicts each slice's eviction sequence exactly,
because rows of one index always reach the same slice and a slice's order does
not depend on timing. It checks each drained row against the head of that
slice's expected queue. Its twelve runs are selected by ``+test``:
``workload``, ``random_spread``, ``random`` (two seeds), ``same_index``,
``evict_storm``, ``drain``, ``numerics``, ``framing``, ``resets``,
``registers`` and ``gate_idle``. The counterexamples that the models gave
are listed with their stimulus in the notes of the protocol models. A
four-state simulation of the top in Icarus checks that no
control output is unknown after a reset of 16 cycles. The runs and the
findings they cover are listed in the design review, and the results of the
runs are kept in ``runs/``.
