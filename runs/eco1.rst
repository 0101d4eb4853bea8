=====================
ECO 1 on the slice
=====================

ECO 1 makes an overflowing lane sum saturate to the largest finite FP32
value. It was run as a script on a copy of the routed base slice (run
slice-r4, ``5_eco.odb``) with the ECO netlist synthesized from the patched
RTL by the base synthesis script. The run is a development run of
``flow/eco_patch.tcl``. The repair stage did not complete, so there is no
signed-off ECO 1 database yet.

1 Patch
=======

The patch stage compares every state cell input of the routed database with
the ECO netlist by simulating both on the same patterns. It found exactly the
expected change: bits 0 to 23 of ``round_sum_q`` in each of the four lanes.
Each of the 96 inputs was rebuilt as one gate over the old value and a
condition copied from the ECO netlist, so the old logic stayed and nothing
was removed.

The following table gives the patch's figures against the specification's
ceiling of 290 cells (1% of the placed slice).

=============================  ==========  ===========================
Item                           Count       Source
=============================  ==========  ===========================
Register inputs changed        96          ``eco1_patch.txt``
Cells added                    257         ``eco1_count.txt``
Cells moved or removed         0           ``eco1_count.txt``
Added or moved, ceiling 290    257         ``eco1_count.txt``
Nets touched                   468         patch log
=============================  ==========  ===========================

Sign-off's equivalence and frozen checks were run on the patched database
with fill and the final netlist (``signoff run --only equiv,frozen``). The
first pattern set (random, all zeros or all ones per bus) let a wrong
condition through in lane 1, and equivalence failed on its 24 registers::

    FAIL  equiv   fail registers: 24 of 5988 registers' next states differ
                  from the synthesised netlist: gen_lane[1].u_add.round_sum_q[0]_reg, ...

Sparse and dense buses were added to the patterns, and the same check then
passed (equiv 6 of 6, frozen 5 of 5). That run placed the new cells but did
not route them.

2 Routing
=========

Routing only the touched nets stopped twice. The first detailed route ended
with DRT-1231 on ``gen_lane[1].u_add.round_sum_q[21]_reg/SI``, an untouched
scan pin beside new cells, and its net was routed again. The second left 304
markers after 64 iterations, all on gated clock nets (``align_clk``,
``entry_clk``) against the rails::

    [INFO DRT-0199]   Number of violations = 304.

Destroying the wires of the 131 nets that the markers name and routing them
again ended with 0 markers in 24 minutes. The patch stage now does this
once after its detailed route. The patch stage took 68 minutes on a loaded
machine, most of it in the two detailed routes.

3 Repair and timing
===================

Slack of the patched database before repair is given below with the base
figures of run slice-r4 for comparison. Both modes are timed together in the
repair session, so its figures are the worse of func and shift.

============  ====================  ====================  ===================
Corner        Base setup / hold     Patched setup / hold  After repair
============  ====================  ====================  ===================
SS, func      +5.6 / +24.8 ps       -147.4 / +24.2 ps     not reached
SS, shift     +8,628 / +24.8 ps     (with func above)     not reached
FF, func      +285 / +7.2 ps        +244.8 / +6.7 ps      not reached
FF, shift     +8,907 / +7.2 ps      (with func above)     not reached
============  ====================  ====================  ===================

The 97 setup misses at SS are the round stage: the copied overflow condition
runs through the mapped cells of the ECO netlist (RVT, placed beside the
lanes) in series with the new OR gate. The repair stage
(``flow/eco_repair.tcl``, ``ROUTE=touched``) stopped at its first buffering
move::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'place2784/Y' and net 'net2784' at grid (26505, 60135): found route to 1 pins, expected 47

Net ``net2784`` is a fan-out buffer's net that the patch reused. Its global
route in the database does not reach the new loads, which suggests that
the guides of the incremental global route were not saved after the detailed
route. The patch stage's detailed routes now save their guide updates, as
the base route stage does; repair has not been tried on such a database yet.

4 Not run
=========

Repair, fill and GDS of the routed ECO database, the views, the count on the
final database, DRC, IR drop and the full sign-off run were not reached. The
scan shift simulation was not run on the ECO netlist.
