======================================================
Sparse-Gradient Scatter-Add Engine: Integration Notes
======================================================

1 Block
=======

``sae_top`` is a hard macro in ASAP7 that contains four hardened
``sae_slice`` partitions and 36 SRAMs. The chip holds eight of them, one per
memory channel group. The routed block (run top-r18, ``build/sae_top/6_final.odb``)
measures 306.504 x 276.21 um. Its signals use M1 to M7, and M8 and M9 carry
only power. The abstract obstructs M1 to M9 over the whole die, so the chip
routes no signal across the block.

The block is instantiated with every port connected by name. There are no
parameters, and the netlist of each revision is self-contained apart from the
kit's standard cells and the SRAM macro ``fakeregfile_128x64``. The ports and
registers are specified in the interface specification, and the function in
the specification.

.. code-block:: verilog

   sae_top u_sae_0 (
       .clk          (sae_clk),
       .rst_n        (sae_rst_n),
       .axil_rst_n   (sae_axil_rst_n),
       .scan_en      (scan_en),
       .scan_in      (scan_in[39:0]),
       .scan_out     (scan_out[39:0]),
       .in_valid     (fabric_valid),   .in_ready  (fabric_ready),
       .in_last      (fabric_last),    .in_index  (fabric_index),
       .in_data      (fabric_data),
       .out_valid    (dma_valid),      .out_ready (dma_ready),
       .out_last     (dma_last),       .out_index (dma_index),
       .out_data     (dma_data),
       .axil_awvalid (awvalid), .axil_awready (awready), .axil_awaddr (awaddr[11:0]),
       .axil_wvalid  (wvalid),  .axil_wready  (wready),  .axil_wdata  (wdata),
       .axil_wstrb   (wstrb),
       .axil_bvalid  (bvalid),  .axil_bready  (bready),  .axil_bresp  (bresp),
       .axil_arvalid (arvalid), .axil_arready (arready), .axil_araddr (araddr[11:0]),
       .axil_rvalid  (rvalid),  .axil_rready  (rready),  .axil_rdata  (rdata),
       .axil_rresp   (rresp),
       .axil_phase   (axil_phase)
   );

2 Pins
======

Each engine is placed with its ingress edge towards the fabric router, its
drain edge towards the DMA and its AXI4-Lite edge towards the register
master. Pins take every second track and are centred on their edge. The pin
groups of the routed block, read from its final DEF (run top-r18), are given
in the following table. Positions are along the edge from the die's lower left
corner.

=====  =====  ====  =========================================  ====================
Edge   Layer  Pins  Ports                                      Span (um)
=====  =====  ====  =========================================  ====================
West   M4     283   ``in_valid``, ``in_ready``, ``in_last``,   y 124.572 to 151.644
                    ``in_index[23:0]``, ``in_data[255:0]``
East   M4     283   ``out_valid``, ``out_ready``,              y 124.572 to 151.644
                    ``out_last``, ``out_index[23:0]``,
                    ``out_data[255:0]``
North  M3     108   every ``axil_*`` port, with                x 149.373 to 157.077
                    ``axil_rst_n`` and ``axil_phase``
South  M3     83    ``clk``, ``rst_n``, ``scan_en``,           x 150.273 to 156.177
                    ``scan_in[39:0]``, ``scan_out[39:0]``
=====  =====  ====  =========================================  ====================

The ingress and drain pins lie within the spine, between the north and south
slices. The north and south pins lie in the 11.676 um channel between two
slices, so the chip's wires to them must enter from that edge.

3 Clocks
========

The block takes one clock, ``clk``. It runs at 900 MHz (1.111 ns) in
functional use and at 100 MHz in scan shift. The AXI4-Lite clock ``axi_clk``
(450 MHz) is divided from it inside the block, so the chip supplies no second
clock and the block has no asynchronous crossing. The tree enters at the south
pins and is balanced from the spine's centre to the four slices and the top's
registers.

The port budgets outside the block are given in the following table. They are
counted from the mean clock arrival at the block's port registers, with
minimum delays of 0. The chip must meet them with its own clock skew to the
engine included.

======================================  ==========  =============  ==========
Ports                                   Clock       Outside delay  Direction
======================================  ==========  =============  ==========
``in_*``                                core_clk    555 ps         in and out
``out_*``                               core_clk    500 ps         in and out
``axil_*`` except ``axil_phase``        axi_clk     890 ps         in and out
``axil_phase``                          core_clk    890 ps         out
======================================  ==========  =============  ==========

The AXI4-Lite master is clocked by ``clk`` and must act only at the core
edges marked by ``axil_phase``. ``axil_phase`` is 1 in every core cycle that
ends with an ``axi_clk`` edge. At a core edge that ends a cycle with
``axil_phase`` at 1, the master samples the slave's outputs and updates its
own. At every other edge it holds its outputs. The slave takes a write only
with ``axil_awvalid`` and ``axil_wvalid`` both at 1, so the master must raise
both without waiting for either ready. The slave holds one write and one read
outstanding and always responds OKAY.

4 Resets
========

``rst_n`` (core) and ``axil_rst_n`` (AXI4-Lite) are asynchronous, active low
and synchronized inside the block. Their rules are the following:

* Each pin must be held low for at least 16 cycles of ``clk``, with ``clk``
  running.
* After power-up both pins must be low together at least once, because the
  AXI clock divider takes a known phase only in a joint reset. After that the
  two resets may be asserted and released in any order.
* A core reset clears every staged sum and the writeback buffer, so in normal
  operation it follows a completed drain.
* The AXI4-Lite master should be reset with ``axil_rst_n``, because a response
  in flight is lost when the slave alone is reset.

No port accepts a transfer during the core reset. The first ingress beat can
be taken at the fifth edge after the synchronizer samples the release. A row
cut by the core reset at the ingress is abandoned and must be sent again from
beat 0, and a drained row that ends without ``out_last`` must be discarded by
the DMA. The cycle-exact port states are specified in the interface
specification, section 6.

5 Scan
======

The block has 40 scan chains, all shifted on ``clk`` at 100 MHz with
``scan_en`` at 1. ``scan_en`` must be 0 in functional use. In shift it
selects the chains and opens every clock gate of the block through the gates'
SE pins. Capture uses the functional clock with ``scan_en`` at 0. The chains
measured on the final netlists by the scan shift simulation (run top-r18 on
slice-r18, 31,420 flops with the spare flops) are given in the following table. A chain marked
inverting delivers the complement of the shifted bit at its ``scan_out``.

===================  ====================  ===========  ====================
Ports                Chains                Flops        Inverting chains
===================  ====================  ===========  ====================
``scan_in[7:0]``     the top's own         640 to 644   none
``scan_in[15:8]``    ``u_slice_0``         821          ``[8]`` to ``[15]``
``scan_in[23:16]``   ``u_slice_1``         821          ``[16]`` to ``[23]``
``scan_in[31:24]``   ``u_slice_2``         821          ``[24]`` to ``[31]``
``scan_in[39:32]``   ``u_slice_3``         821          ``[32]`` to ``[39]``
===================  ====================  ===========  ====================

Chain 7 of the top holds 640 flops and its other chains 644. Each slice's
eight chains hold 821 flops. ``scan_out[n]`` is the end of the chain that
starts at ``scan_in[n]``. The longest chain shifts in 8.21 us at 100 MHz. In shift the tester drives and samples every port at half
the scan period, as the ``shift`` SDC states.

6 Power Connection
==================

The block has one supply pair, ``VDD`` and ``VSS``, at the kit's 0.7 V. Its
mesh is on M8 (horizontal) and M9 (vertical), with stripes 1.6 um wide at a
pitch of 10.8 um, and it is joined by via stacks to the slices' M6 supply pins
and to the spine's own grid. The supply pins are the M9 stripes, 28 for each
net, each running the height of the core. The chip must connect every M9
stripe to its bumps or to its own grid above. The stripes lie inside the
abstract's M9 obstruction, so the chip's tools must connect to the pin shapes
themselves.

The static IR drop is signed off with ideal supplies on all 56 M9 stripes at
the typical corner, so the chip's own drop to the stripes comes on top of the
figures below. The limit of 3% a rail is split into 2.0% for the top and 1.0%
for each slice, because their drops add. The measured drops are given in the
following table.

======  ==================  ==================  ============  =========
Rail    Top (run top-r18)   Slice (slice-r18)   Sum           Limit
======  ==================  ==================  ============  =========
VDD     1.560% (10.9 mV)    0.384% (2.68 mV)    1.94%         3.0%
VSS     1.478% (10.3 mV)    0.372% (2.61 mV)    1.85%         3.0%
======  ==================  ==================  ============  =========

The power of the engine at the sustained rate and at idle with the clock
running is given in the following table, from the idle power check of run
r18 on the base revision's final netlists (slice-r18 and top-r18,
``build/idle_power/report.txt``). The hand-off's power reports (``make
handoff``, not run in run r18) take their activity from the same
simulation. Standard-cell power is measured with extracted
parasitics and the activity of the testbench's gate-level simulation. Each
SRAM is counted at 2.5 mW in both windows, because its view has no power.

========  ==========  ======================  =============  ================
Corner    Window      Standard cells (mW)     SRAMs (mW)     Engine (mW)
========  ==========  ======================  =============  ================
SS        sustained   42.7                    90.0           132.7
SS        idle        3.77                    90.0           93.8
TT        sustained   50.1                    90.0           140.1
TT        idle        1.77                    90.0           91.8
========  ==========  ======================  =============  ================

Idle standard-cell power is 8.84% of the sustained figure at SS and 3.54% at
TT, against the specification's limit of 15%.

7 SRAM Model
============

The SRAM macro ``fakeregfile_128x64`` has a typical view only, without layout
or power. Every figure that rests on it is an estimate, which each report of
the hand-off states in its header. Timing reads the typical view at every
corner with a 10% derate on the macro's own delays. Power and IR drop count
each macro at 2.5 mW. The GDS holds an empty cell for the macro, which the
chip's assembly must replace with the real layout. When the foundry views
arrive, timing, power and IR drop must be run again on them.

8 ECO Revision
==============

The ECO revision adds two changes to the base design. ECO 1 makes an
overflowing FP32 sum in a slice saturate to the largest finite value of its
sign (0x7F7FFFFF or 0xFF7FFFFF) instead of going to infinity. ECO 2 adds the
field ``WB_THRESHOLD.THRESHOLD`` at offset ``0x00C``, given in the following
table. The pins, outline, power connection and scan ports are those of the
base revision. The eight flops that ECO 2 adds (``WB_THRESHOLD`` and three
write data bits that the base synthesis had removed as unread) join chain
3 of the top, which then holds 652 flops, 31,428 in all. Every other chain is
as section 5 gives.

Every clock net that an ECO does not change keeps the base revision's wiring
and non-default rule. Two clock nets change: the leaf nets
``clknet_leaf_18_clk_regs`` and
``clknet_1_1__leaf_u_axil_slave.u_write_gate.gated_clk`` of the top, to which ECO 2 adds its flops, keep their wiring and gain
a stub to each new flop. Signal nets beside the changed ones may be routed
again. Each ECO folder holds a clock wiring report,
``reports/eco1_wiring.txt`` and ``reports/eco2_wiring.txt``, which lists every
net whose wiring differs from the base revision's.

================  ======  =====  =====  ======================================
Register          Offset  Bits   Reset  Function
================  ======  =====  =====  ======================================
``WB_THRESHOLD``  0x00C   4:0    0      ``in_ready`` is held at 0 at a row
                                        boundary while ``STATUS.WB_FREE_ROWS``
                                        is below the field
================  ======  =====  =====  ======================================

Software must keep to the following rules:

* A field of 0 disables the rule and gives the base behaviour and the
  sustained rate. It is the value after every core reset, so a threshold must
  be written again after each one. An AXI reset alone keeps the field.
* A field of 1 to 16 holds the ingress only at row boundaries, so a row that
  has started is always completed.
* A field of 17 to 31 stops the ingress until the field is lowered, because
  the free-row count never exceeds 16. A batch-end drain still starts and
  completes.
* A value written at ``axi_clk`` edge E acts on ``in_ready`` from core cycle
  E+3. A write in mid-row takes effect at the next row boundary.
* In the base revision the register reads 0 and ignores writes, so software
  can tell the revisions apart by writing a nonzero value and reading it back.

9 Hand-off Files
================

``make handoff`` writes the views and reports of every level and revision
under ``build/handoff/``, in the folders ``sae_slice_base``,
``sae_top_base``, ``sae_slice_eco``, ``sae_top_eco`` and ``sae_top_eco3``.
``make handoff-base``, ``make handoff-eco`` and ``make handoff-eco3`` build
one revision, and ``make handoff-sae_top-base`` and the like one folder. The
base revision is read from ``build/sae_slice`` and ``build/sae_top``, the ECO
revision from ``build/eco/sae_slice`` and ``build/eco/sae_top``, and the
ECO 3 revision from ``build/eco3/sae_top``. ECO 3 changes the top alone, so
its revision has no slice folder of its own. Its top is built on ECO 1's
slice, whose views are those in ``sae_slice_eco``. Every file is rebuilt when
the content of its inputs changes, and none is committed. The files of each
folder are given in the following table, with ``L`` the level's name.

=====================================  ========================================
File                                   Content
=====================================  ========================================
``L.gds``                              layout, with the slices' GDS merged at
                                       the top and empty SRAM cells
``L.lef``                              abstract with pins, supply pins and
                                       obstructions
``L.v``                                final netlist with scan and fill
``L_slow.lib``, ``L_typical.lib``,     timing model at SS, TT and FF, written
``L_fast.lib``                         in ``func`` from the extracted layout
``L_slow.spef``, ``L_typical.spef``,   extracted parasitics (ASAP7 has one RC
``L_fast.spef``                        set, so the three hold one extraction)
``L_func.sdc``, ``L_shift.sdc``        the committed SDC read in each mode and
                                       written out by ``write_sdc``, with the
                                       port delays referred to the clock pin
                                       of a port register
``reports/timing_MODE_CORNER.txt``     setup and hold summary and the worst
                                       paths of each path group, for each mode
                                       at SS, TT and FF
``reports/power_SS.txt``,              sustained and idle power (the engine
``reports/power_TT.txt``               at the top, each slice instance at the
                                       slice)
``reports/ir.txt``,                    worst static drop on each rail, with
``reports/ir_VDD.png`` and ``.csv``,   its map as a picture and as a table of
``reports/ir_VSS.png`` and ``.csv``    tiles
``MANIFEST.txt``                       size and SHA-256 of every file, written
                                       only when every file above is present
=====================================  ========================================

The slice's abstract and Liberty are those that the top is built with. The
top's Liberty models leave out the driving cell of the block's own SDC, so
the chip's drivers are counted once. Because ``axi_clk`` is generated inside
the block, the models refer the AXI4-Lite arcs to the rising edge of ``clk``.
The chip's constraints must give those ports two core periods, from one
``axil_phase`` edge to the next, as the block's SDC does with ``axi_clk``.
The IR report is taken from the sign-off run of the same database
(``build/signoff/NAME/``, written by ``make signoff``) and is refused when
that run judged another one. The power reports take their activity from the
idle power check's simulation of the same netlists, which ``make handoff``
runs again when a netlist or its parasitics change. In the ECO 3 revision the
report of each slice instance is kept in ``sae_top_eco3/logs/``, so that the
shared ``sae_slice_eco`` folder keeps the ECO revision's.

10 Open Items
=============

The design is not signed off. In run r18, one ``make signoff`` from a clean
checkout, the base revision (``sae_slice``, ``sae_top``) and ECO 1
(``sae_slice_eco1``) and ECO 2 (``sae_top_eco2``) end in SIGNOFF PASS
(README, Status). The following items are not closed.

* ECO 3 (``sae_top_eco3``) has no layout: its patch stopped in run r18
  with too few free spares of a type near its cone. ECO 2 signs off in run
  r18 (SIGNOFF PASS, 30 checks). Section 8 describes the ECO revision as
  specified.
* Eight placements of an even spread with at least half the rows hitting
  miss the sustained rate of 4.0 cycles a row, at 4.000 to 4.907
  (specification, section 5, second table).
* At the release bars the top's main testbench caught 25 of its 30 drawn
  mutants in the release runs of the earlier design (83.3%, against 85%);
  with the second testbench, which checks that the slice clocks stop, it
  passes at the sign-off bars (``runs/mutants.rst``). No release-mode run
  of the current design has been made.
* ECO 2 adds eight flops where the specification estimates five, and ECO 1
  changes 173 cells where it estimates about 100. Both stay within the 1%
  ceiling.
* Every figure that rests on the SRAM's typical-only view is an estimate
  (section 7).
