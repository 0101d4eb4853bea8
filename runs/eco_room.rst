=====================
Room for the two ECOs
=====================

The ECOs of the specification's section 15 change the lanes' last adder
stage in the slice (ECO 1) and the input cone of the ``in_ready`` register
at the top (ECO 2). ``make eco-room`` (``scripts/eco_room.tcl``) reads a
final database with its extracted SPEF at SS in func and reports, for each
cone, the worst setup slack at its registers' D pins and the placement
density (cell area over free row area, fill left out) in a 20 x 20 um
window centred on the cone's cells. The specification keeps that density
below 65%.

The following table gives the figures of the closed design, runs slice-r5
and top-r5.

=======================  =========  =====  ==========  =======
Cone                     Registers  Cells  Setup (ps)  Density
=======================  =========  =====  ==========  =======
ECO 1, lane 0            32         491    +47.1       48.1%
ECO 1, lane 1            32         438    +59.5       45.3%
ECO 1, lane 2            32         449    +75.3       55.9%
ECO 1, lane 3            32         442    +52.8       57.9%
ECO 2, ``in_ready_q``    1          31     +142.2      6.8%
=======================  =========  =====  ==========  =======

The level's own worst setup is +4.8 ps in the slice (slice-r5, after the
repair after routing) and +14.2 ps at the top (top-r5, after the threshold
swap), so both ECOs start from cones with more slack than their level. The
lane cones sit in the densest part of the slice, between 45% and 58%. ECO 2's
new register field and its eight flops lie outside the ``in_ready`` cone and
are not counted here. A planted fault (``tests/faults/eco_room_crowded.tcl``,
cells added in the session's copy) makes the report fail at 73.6%.
