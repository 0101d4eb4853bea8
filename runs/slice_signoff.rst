=====================
Slice sign-off, first
=====================

The first whole sign-off run of the slice (``signoff run
signoff/sae_slice.toml -j 10``) read the four-lane slice routed to GDS (run
slice-r2). It ran in 7 minutes and ended::

    SIGNOFF FAIL sae_slice (not signed off): 18 passed; failed: gatesim, equiv,
    rtl, structure, crossings, power, ir, parasitics, slack, record

Lock, design, bench, coverage, mutants, size, placement, grid, macros,
electrical, corners, routing, clocks, sdc, constrained, exceptions, drc and lvs
passed. The design has 24,407 cells against 54,000 allowed.

Seven checks could not run, because Yosys refused the final netlist::

    final.v:124783: ERROR: Cannot add cell `\scan_en_tree_0_03102' because a
    signal with the same name was already created at final.v:19674

The scan-enable tree is built after placement with ``insert_buffer``, which
appends one number to both the buffer name and the net name that it is given.
The flow gave both the same prefix, so every tree buffer had the name of its
output net. The same 270 nets lack parasitics (``parasitics`` failed at every
corner), which points to the same cause. The tree now names buffers
``scan_en_buffer_*`` and nets ``scan_en_tree_*``. The slice must be rebuilt from
global placement to see the fix, which has not been done yet.

The slack misses are small:

.. list-table::
   :header-rows: 1

   * - Item
     - Slack (ns)
     - Path
   * - setup/func/SS
     - -0.0108
     - ``u_control.op_cycle_q[0]`` to lane 3's first adder stage (2 endpoints)
   * - hold/func/FF and hold/shift/FF
     - -0.0029
     - lane 0's result register to SRAM 0's write data (10 endpoints)

The setup path is the operand select that one flop drives for every lane,
which the placement record already names. The hold misses call for the larger
hold margin in the repair after the tree that the route record proposes.
Paths that touch the SRAM rest on its typical-only view and are estimates.
