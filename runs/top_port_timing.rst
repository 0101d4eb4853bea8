============================
Top port timing at placement
============================

The first placement of the top (run top-p1) missed setup at four endpoints, all
of them AXI4-Lite outputs::

    axil_arready  slack -0.054
    axil_awready  slack -0.044
    axil_wready   slack -0.042
    axil_phase    slack -0.008

Each ready output was a register ANDed with the core reset, whose synchronizer
flop has a large fan-out. The path launches on a core edge in the middle of an
AXI cycle, so the 890 ps output budget against ``axi_clk`` leaves about 154 ps
inside the block. ``axil_phase`` had lost its own flop, because synthesis
merged it with the divider toggle, which has the same D input.

The core reset now trails its synchronizer by two more registers. The five
ready and valid port registers clear from an early window of those stages, so
they are plain register outputs that are still 0 in every cycle of the core
reset. ``axil_phase`` has a kept flop of its own. The divider's joint-reset hold
stays on the synchronized resets.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-p1
     - top-p2
   * - Setup WNS (ns)
     - -0.0545
     - +0.012
   * - Setup TNS (ns)
     - -0.148
     - 0
   * - Failing endpoints
     - 4
     - 0

The bench passed all twelve runs after the change, and the four-state reset
simulation passed. The new path from each port register to its pin was not
timed separately beyond the placed run.
