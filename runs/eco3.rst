=======================================
ECO 3, Metal Only: Stand-in Trial t1
=======================================

1 Change
========

ECO 3 adds the sticky flag ``ERROR.DRAIN_IGNORED`` (specification, section
15). Its RTL patch (``eco/eco3/eco3_top.patch``) adds one register in
``sae_regs`` and bit 1 of the ``ERROR`` read data, and its bench run
``drain_ignored`` fails on the ECO 2 revision (``CHECK FAIL cycle 303:
ERROR.DRAIN_IGNORED is 0, expected 1``) and passes on ECO 3 with the other
eleven runs. The revision's design file keeps twelve runs, the most that
sign-off takes, so ``drain_ignored`` stands in place of ``random +seed=2``,
which the base and ECO 2 revisions still run.

The change is made in metal alone on ECO 2's final, filled top
(``flow/eco3.mk``). The patch stage (``flow/eco3_spares.tcl``) finds the
register inputs that differ from the database by simulating both netlists on
the same patterns, as ECO 1 and ECO 2's patch does. Two change: the D input of
the new register and that of ``u_axil_slave.rdata_q[1]``. The ECO netlist
rebuilds the whole bit-1 read multiplexer (11 cells), so the stage writes the
new read value as the old D net or a product of existing nets, and remaps the
new logic with Yosys and ABC on the spare types alone. Each gate takes the
nearest free spare of its type within 60 um of the changed registers, and the
stage fails if a spare would be used twice, if a spare is already wired, or
if any cell's master, place or orientation changes. The new register is the
cluster's spare scan flop, which keeps its place in the scan chain and its
clock leaf, and only its D input changes. The route stage
(``flow/eco3_route.tcl``) routes the listed nets and stubs on M2 to M4 in the
ECO route's scratch session with every other net held, and checks at its end
that every other net keeps the base's wire.

2 Trial
=======

No ECO 2 top with spares was routed in this session (``spares.rst``,
section 5), so the stages ran on a stand-in: release 1.1's ECO 2 top (run r12)
with the 13 clusters added by ``insert_spares`` at the top's plan and placed
by placing only the new cells. The stand-in is not itself metal-only and
served as the frozen check's start. Its own route has 39 markers, where the
added spares lie under wires that were already routed.

The spares that the trial used are given in the following table, with their
distance from the centre of the changed registers (for the register, from the
centre of the ``u_regs`` registers).

=====================================  ========  =======  ==============
Spare                                  Type      Cluster  Distance (um)
=====================================  ========  =======  ==============
``spare_regs0_SDFHx1_0`` (register)    SDFHx1    regs0    1.7
``spare_regs1_INVx1_0``, ``_1``        INVx1     regs1    21.4, 21.6
``spare_regs0_INVx1_1``                INVx1     regs0    22.5
``spare_regs1_NAND2x1_0``, ``_1``      NAND2x1   regs1    21.9, 21.2
``spare_regs0_NAND2x1_0``              NAND2x1   regs0    22.4
``spare_regs1_NOR2x1_0``, ``_1``       NOR2x1    regs1    21.2, 21.5
``spare_regs1_OA21x2_0``               OA21x2    regs1    21.0
``spare_regs0_OA21x2_0``               OA21x2    regs0    21.6
``spare_regs1_OR2x2_0``                OR2x2     regs1    18.7
``spare_regs1_AO21x1_0``               AO21x1    regs1    19.5
=====================================  ========  =======  ==============

The change uses M1 (the landings of V1 vias only), V1, M2, V2, M3, V3 and M4.
``signoff/sae_top_eco3.toml`` holds V4 and every layer above it. A first
trial with M1 held failed the frozen check on 21 V1 landings.

The trial's figures are compared with ECO 2 of release 1.1 in the following
table.

=================================  ====================  =========================
Figure                             ECO 2, 1.1 (r12)      ECO 3 on the stand-in
=================================  ====================  =========================
Cells added, removed or moved      85 added or moved     0
Spares used                        none                  13 (12 gates, 1 register)
Nets wired otherwise than before   89                    15, and 12 stub pins
Equivalence to the ECO netlist     5,125 registers       5,137 registers, proved
Frozen check                       passed                passed (15 items)
Setup at SS                        +22.4 ps              +22 ps
Routing check                      passed                38 markers, all of the
                                                         stand-in's own route
=================================  ====================  =========================

The route's checker markers fell from 9 to 4, 3 and 0 over its four rounds.
Hold on the stand-in reads -75 ps before and after the change, from the
stand-in's own clock stubs, and says nothing of ECO 3.

3 Not Done
==========

ECO 3 was not run on the real ECO 2 top, so it has no sign-off run, no clock
wiring report and no scan shift on a real database. Three stubs of the trial
are long (129, 47 and 42 um), because the only nets with their values are
driven far away. The route stage does not yet check new wires against the
clock roots' rule spacing as the ECO route does.
