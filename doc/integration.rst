======================================================
Sparse-Gradient Scatter-Add Engine: Integration Notes
======================================================

1 Block
=======

``sae_top`` is a hard macro that contains four hardened ``sae_slice``
partitions and 36 SRAMs. Placed with the views of the 8-lane slice, its die is
310.18 x 278.91 um. With the 4-lane slice of the design as built, the same
floorplan rules give 302.18 x 273.51 um, which the top's next run will confirm
(specification, section 11.2). Its signals use M1 to M7, and M8 and M9 carry
only power. The ingress and drain pins are on M4, the AXI4-Lite, clock, reset
and scan pins on M3. The chip holds eight engines, one per memory channel group,
and each engine is placed with its ingress pins on the west edge facing the
fabric router, its drain pins on the east edge facing the DMA, the AXI4-Lite
pins on the north edge and clock, reset and scan on the south edge
(specification, section 11.2). The ports and registers are specified in the
interface specification.

2 Clock and Reset
=================

The block takes one clock, ``clk``, at 900 MHz in functional use and 100 MHz
for scan shift. The AXI4-Lite clock is divided from it inside the block, so
the chip supplies no second clock. The clock tree of the block is balanced
from the south channel to its centre, and its insertion delay is given in the
block's timing views.

``rst_n`` and ``axil_rst_n`` are asynchronous and active low, and each is
synchronized inside the block. Each must be held for at least 16 cycles of
``clk`` with ``clk`` running, because every register behind the synchronizers
resets synchronously. After power-up both resets must be asserted together
at least once, because the AXI clock divider has no reset of its own and is
set only by a joint reset. After that the two resets may be asserted and
released in any order.

A core reset clears all staged sums and the writeback buffer, so it must
follow a completed drain in normal operation. A register write accepted in the
last cycles before a core reset is cleared with the rest of the core state,
although its response is given, so software should not rely on a write made
just before the reset.

``scan_en`` must be 0 in functional use. In shift mode it opens every clock
gate of the block.

3 AXI4-Lite Master
==================

The master is clocked by ``clk`` and must act only at the core edges marked by
``axil_phase``. At a core edge that ends a cycle with ``axil_phase`` at 1, the
master samples the slave's outputs and updates its own. At all other edges it
holds its outputs. ``axil_phase`` is timed against ``clk`` with the AXI4-Lite
output budget of 890 ps, and the other AXI4-Lite ports against ``axi_clk``
with 890 ps each way.

The slave takes a write only with ``axil_awvalid`` and ``axil_wvalid`` both
raised, so the master must present both without waiting for either ready. The
slave holds at most one write and one read outstanding and always responds
OKAY. The master
should be reset with ``axil_rst_n``, because a response in flight is lost when
the slave alone is reset.

4 Ingress Sender
================

The fabric router sends rows of four beats with ``in_last`` on beat 3 and must
complete every row it starts. ``in_ready`` can fall between beats of a row.
Both directions are budgeted at 555 ps outside the block. After a core reset,
a row cut by the reset is abandoned and sent again from beat 0. A framing
mistake sets ``ERROR.FRAMING``, which software should check at the end of a
batch.

5 DMA
=====

The DMA receives rows of eight FP32 beats and must add every drained row into
the host table. An index can appear more than once in a batch, once for each
eviction and once for the drain, and each occurrence holds a partial sum that
must be added. Rows of one index arrive in eviction order. The DMA can hold
``out_ready`` at 0 for any time, and the block then stops taking ingress beats
once its buffers are full. Both directions are budgeted at 500 ps outside the
block. A row that ends without ``out_last`` because of a core reset must be
discarded.

6 Batch Sequence
================

Software runs a batch as follows:

1. Write ``CTRL.COUNT_CLEAR`` and write 1 to ``ERROR.FRAMING`` before the
   batch.
2. Let the fabric send the batch's rows.
3. Write ``CTRL.DRAIN_START`` at the end of the batch.
4. Poll ``STATUS.DRAIN_BUSY`` until it reads 0. The ingress is closed while
   it reads 1.
5. Check that ``ERROR`` reads 0 and that ``HITS`` plus ``MISSES`` equals
   ``ROWS_IN``. Every row counted in ``ROWS_OUT`` has then left the block, and
   the batch is complete once the DMA has added them.

7 Power
=======

With no traffic, the root gate of each slice closes and only the valid and
control registers of the block are clocked. Idle standard-cell power is held
at or below 15% of the power at the sustained rate. The static IR-drop limit of
3% per rail is split as 2.0% in the top and 1.0% in each slice, measured with
the block fed on M9 at the bump pads. Each SRAM is taken at 2.5 mW. Power and
IR figures rest on the SRAM's typical view and are estimates. The measured
figures are kept in ``runs/``.

8 Hand-off Views
================

The Makefile builds the slice views that the top reads, listed in the
following table. They are written from the latest slice database, and they
carry the slice's clock insertion delay once its clock tree has been built.

=================================================  ===================================
File                                               Content
=================================================  ===================================
``build/sae_slice/views/sae_slice.lef``            abstract with pins and blockages
``build/sae_slice/views/sae_slice_slow.lib``       timing at the slow corner
``build/sae_slice/views/sae_slice_typical.lib``    timing at the typical corner
``build/sae_slice/views/sae_slice_fast.lib``       timing at the fast corner
=================================================  ===================================

The constraints for the ``func`` and ``shift`` modes are the committed SDC
files of each level. The GDS, the final netlists with scan and the SPEF of both
levels, for the base revision and for the revision with both ECOs, come with
the back end of the flow and have not yet been built. The SRAMs have only a typical view,
so timing and power figures that depend on them are estimates.
