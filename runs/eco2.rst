=================
ECO 2 on the top
=================

ECO 2 adds the ``WB_THRESHOLD`` field and lets ``in_ready`` fall at a row
boundary while the free-row count is below it. The patch stage was run on a
copy of the routed base top (run top-r4, ``5_eco.odb``) with the ECO
netlist synthesized from the committed RTL and both ECO patches. The new
cells were placed but not routed, and the base slice views stood in for the
ECO 1 views. Nothing of this run is signed off.

1 New flops
===========

Synthesis of the ECO netlist adds eight flops, not five: the field
``u_regs.threshold_q[4:0]`` on ``core_clk`` and ``u_axil_slave.write_data_q[4:2]``,
which the base synthesis had removed as unread. Each was swapped for its scan
twin and hangs on the existing leaf that serves most registers of its module
on the same clock, so no tree buffer was added. Each was then stitched into
the chain of its nearest scan flop, which grows that chain by one.

The following table lists the leaves taken.

==============================  ==============================================  =================
Flops                           Clock leaf                                      Sinks before
==============================  ==============================================  =================
``threshold_q[4:0]``            ``clknet_leaf_13_clk_regs``                     11
``write_data_q[4:2]``           ``clknet_1_1__leaf_u_axil_slave.u_write_gate``  7
==============================  ==============================================  =================

2 Patch
=======

Six state inputs changed: ``rdata_q[4:0]`` of the AXI4-Lite slave and the
ingress stop. The counts are given below against the specification's
ceiling of 165 cells.

=============================  ==========
Item                           Count
=============================  ==========
Cells added (8 flops)          72
Cells removed                  7
Cells moved                    0
Added or moved, ceiling 165    72
=============================  ==========

Sign-off's frozen check passed with the generated exceptions (8 flops added
to the clock tree, 7 cells removed). Equivalence failed on two registers::

    FAIL  equiv   fail registers: 2 of 5125 registers' next states differ
                  from the synthesised netlist: u_axil_slave.rdata_q[3], u_axil_slave.rdata_q[4]

The rebuilt inputs of ``rdata_q[3]`` read the multiplexer cone of bit 1
(``threshold_q[1]``, ``misses_q[1]``), which the patch's simulation took as
equal to bit 3. The cause was not found in the time of this run. Bits 0 to 2
are correct.

Before routing, setup at SS in func is +25 ps and hold at SS is -84 ps, on
the new scan links that no repair has seen yet.

3 Not run
=========

Routing, repair, fill, GDS, the final count, the scan shift simulation of the
longer chains and every other sign-off check were not reached.
