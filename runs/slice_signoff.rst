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

Second whole run
================

The second whole run (``signoff run signoff/sae_slice.toml -j 4 --out
build/signoff_slice``, run slice-r3, about 16 minutes) read the final netlist
in every tool. Gate-level simulation, equivalence, the RTL comparison,
crossings, power and parasitics passed, and so did slack, at +9.9 ps setup
and +7.6 ps hold::

    SIGNOFF FAIL sae_slice (not signed off): 18 passed; failed: gatesim,
    equiv, rtl, crossings, power, parasitics, slack; open: structure, ir,
    record

The seven failed checks failed only because their pending rows had nothing
left to excuse, and those rows are gone. Two real misses remain.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - structure
     - ``ev_count[0]`` is a constant output
     - the count moves by the two beats of a victim; now listed under
       ``[[allow]]`` with that reason
   * - ir
     - 1.12% on VDD, 1.47% on VSS (share 1.0%)
     - two hot spots at the ends of channel rows beside SRAMs 2 and 5

The drop map shows 10.3 mV at (97.4, 97.2) and 8.2 mV at (45, 95), under the
BUFx12 clock buffers that drive the SRAMs' read and write clocks, which the
placer put at the ends of channel rows next to the SRAMs' halos. The core's
M5 straps stand 5.4 um apart and stop at the halo, so those row ends lie about
4 um of M1 and M2 rail from the nearest strap. The rest of the slice stays
under 2.6 mV (0.37%). Two fixes are open: straps along each SRAM's side in
the channels, from the macro grid with a wider halo, or keeping the clock
buffers off the row ends. Either needs the slice built again from its
floorplan, and neither has been tried. A trial of the first on the routed
database did not finish (pdngen ran for more than 15 minutes on the placed
cells).

The figures of the run were: setup +9.855 ps, hold +7.56 ps, 26,900 timed
endpoints, 27.8 mW, 207,830 um of wire, 4,642.7 um2 of cells in a
14,418 um2 core.

The drop fix
============

The four hot cells are the drivers of the SRAM clock pins
(``clkbuf_1_0_0`` and ``clkbuf_1_1_0`` of the read and the write clock),
each a BUFx12 driving four SRAM clock pins. Sign-off's power list gives each
32 uW (write) or 18 uW (read), the most of any standard cell; the SRAMs draw
2.6 mW each but enter the grid through their own M4 stripes and the macro
grid's M5 straps. Two such buffers at one row end, 4.1 um of M1 and M2 rail
from the strap pair at x = 93.3 um, explain the 10.3 mV.

Sign-off's own drop script (``build/signoff_slice/ir/VSS.tcl`` and
``VDD.tcl``, written by the run above) was run again by hand on a copy of
slice-r3's final database in which only those four cells were moved onto the
middle of the nearest strap pair (3.3 and 4.1 um); the cells then overlap
others, which the solver does not read. It gave::

    VDD  Worstcase voltage: 6.97e-01 V   Percentage drop : 0.37 %
    VSS  Worstcase voltage: 2.62e-03 V   Percentage drop : 0.37 %

The new worst spot, 2.62 mV, lies under the round clock buffers of lane 0.
The clock step now moves every driver of an SRAM clock pin under the nearest
strap pair of its row before legalization (``flow/slice_strap_drivers.tcl``)
and fails when one ends more than 1.5 um away; in run slice-r4 all four
ended 0.114 um from a strap's centre.

Run slice-r4: signed off
========================

The whole sign-off of run slice-r4 (``signoff run signoff/sae_slice.toml -j 3
--record``, layout from commit 59ad662, about 20 minutes) ended::

    SIGNOFF PASS sae_slice: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

A run without ``--record`` just before (``--out build/signoff_slice_r4``) had
the same 26 passes, ``record`` open for want of ``runs/signoff.csv``, and
``ir`` failed only because its pending row had nothing left to excuse. The
static drop is now 0.36% on VDD (worst 0.697 V) and 0.40% on VSS
(2.82 mV), against the slice's 1.0% share. The run's figures, written to
``runs/signoff.csv``::

    setup_slack_ns=0.005615 hold_slack_ns=0.007189 timed_endpoints=26900
    cell_area_um2=4655.1 core_area_um2=14418 die_area_um2=14949
    power_mw=27.733 wire_length_um=2.0344e+05 synth_cells=26051
