=================
ECO 2 on the top
=================

ECO 2 adds the ``WB_THRESHOLD`` field and lets ``in_ready`` fall at a row
boundary while the free-row count is below it. Run top-eco2-r3 (section 5)
is the signed-off one. Run top-eco2-r1 applied it by
the stages of ``flow/eco.mk`` to the routed base top of run top-r6
(``5_5_vt_swap.odb``, the database before fill), reading the views of the
ECO 1 slice of run slice-eco1-r1. The ECO netlist was synthesized from the
patched RTL by the base synthesis script. Every stage ran on 4 threads. Run
top-eco2-r2 took the first pass's database after the threshold swap and ran
the two stages added for its hold miss (section 2), fill and GDS. The stages
before them were not run again: the recipe file had changed only in lines of
later stages, as a comparison of make's dry-run commands showed, and their
content stamps were renewed by hand. A clean build runs them all.

1 New flops
===========

Synthesis of the ECO netlist adds eight flops, not the five that the
specification estimates: the field ``u_regs.threshold_q[4:0]`` and
``u_axil_slave.write_data_q[4:2]``, which the base synthesis had removed as
unread. Each was swapped for its scan twin and hangs on the existing leaf that
serves most registers of its module on the same clock, so no tree buffer was
added. Each was stitched into the chain of its nearest scan flop, which grows
that chain by one (``eco2_patch.txt``, section "Scan insertion").

2 Patch and repair
==================

Six state inputs changed: ``rdata_q[4:0]`` of the AXI4-Lite slave and
``in_ready_q``. The patch added 63 cells, 8 of them flops, and removed none.

The repair is the base top's repair code, one corner a session, on placement
estimates while the touched nets have no wires. Its hold step is the
resizer's repair: the base top's hold patch lists an endpoint once for each
clock of the merged func and shift modes, and so buffered 14 pins of the new
flops twice, 119 buffers in all in an earlier trial, over the ceiling. The
following table gives the slack of each stage, worst of func and shift.

=============================  ===========  ==========  ==========
Stage                          Setup, SS    Hold, SS    Hold, FF
=============================  ===========  ==========  ==========
Base top (top-r6)              +14.2 ps     not read    +5.2 ps
Patched, placement estimate    +29.6 ps     -115.4 ps   -20.1 ps
Repaired at SS                 +29.6 ps     +11.7 ps    not read
Repaired at FF                 not read     not read    +8.6 ps
Routed, extracted              +18.6 ps     +13.2 ps    -3.1 ps
Repaired at FF on the SPEF     not read     not read    +2.0 ps (new nets estimated)
Second route, extracted        not read     not read    +5.0 ps
Final                          +19 ps       +13 ps      +5.0 ps
=============================  ===========  ==========  ==========

The repair at SS added 26 hold buffers and the repair at FF 23. The touched
nets (187 without wires) were routed with the clock roots' non-default rule
taken off 141 nets, as for ECO 1, and the route ended with no marker. The
threshold swap found no setup path within 3 ps and changed nothing.

In the first pass the final database read -3.1 ps of hold at FF, in both
modes, on four scan inputs of the new flops (``data_q[3]`` of the first
writeback capture to ``threshold_q[1]/SI``), and sign-off failed ``slack``
on the same four endpoints with the same figure::

    fail hold/func/FF: -0.003063 ns (at least 0), u_writeback.gen_capture[0].data_q[3]$_DFF_P_/QN
         to u_regs.threshold_q[1]$_SDFFE_PP0P_/SI; 4 of 11749 endpoints miss, by 0.008031 ns in all

The placement estimate of the fast repair had read those paths 11.7 ps
better than the extraction. A margin of 20 ps on the estimate was tried and
stopped on RSZ-0060 with 513 buffers, because 4,826 endpoints of the base
top sit below 20 ps at FF. The stage after the threshold swap now reads
the route stage's SPEF and repairs hold at FF to 4 ps, below the base's own
worst figure of +5.2 ps, so that only the ECO's endpoints are touched (10
endpoints, 8 buffers), and routes the new nets again.

3 Count
=======

The following table gives the count of the first pass's final database
against the base (``eco2_count.txt``).

=============================  ==========
Item                           Count
=============================  ==========
Cells added (8 flops)          124
Cells moved                    0
Cells removed                  0
Added or moved, ceiling 165    124
=============================  ==========

The hold repair after routing adds 8 buffers, which makes 132.

4 Sign-off
==========

Sign-off ran on the first pass's final database
(``signoff run signoff/sae_top_eco2.toml -j 6 --record``) and ended::

    SIGNOFF FAIL sae_top_eco2 (not signed off): 28 passed; failed: slack, clocks; not applicable: antenna, rebuilt, faults, record

Equivalence (5,125 of 5,125 registers, 325 of 325 outputs), the frozen
check, DRC (258 rules), LVS, static IR drop (1.91% VDD, 1.87% VSS against
2.0%), the count goal (124 of 165), mutants (26 of 30, control 18 of 20) and
coverage (99.7% of lines) passed. The two failures are ``slack``, on the
hold miss above, and ``clocks``::

    fail slew/func/TT: 156.31 ps (at most 60), u_regs.threshold_q[0]$_SDFFE_PP0P_/CLK; 7 of 5119 pins over

The seven pins are clock pins of new flops. The patch hangs each new flop on
the leaf net of its module and domain, as the specification asks, but places
it beside the logic it serves: ``threshold_q[0]`` stands at (100.0, 152.8) um
and its leaf buffer ``clkbuf_leaf_3_clk_regs`` at (149.1, 229.0) um, so the
leaf's wire runs about 125 um. Placing each new flop beside its leaf buffer,
and letting the router carry its data instead, is the fix. It was not built
in this run, and ECO 2 is not signed off.

The second pass (hold repair at FF on the routed SPEF, stage
``5_5_hold_fast``) inserted 8 buffers on 10 endpoints. Its first attempt
extracted the database before the repair; extraction drops the router's
patches, and the following route stopped on broken connectivity in 647
nets (``checkConnectivity break``), so the stage now reads the route
stage's SPEF. The second route of the 16 new nets ended with no marker, and
the final database reads hold +5.0 ps at FF in both modes, +13 ps at SS and
setup +19 ps at SS, with 132 cells added against the ceiling of 165.

Sign-off of run top-eco2-r2 (``--out`` of its own, without ``--record``)
ended::

    SIGNOFF FAIL sae_top_eco2 (not signed off): 28 passed; failed: slack, record; open: clocks; not applicable: antenna, rebuilt, faults

Hold passed at +5.0 ps at FF in both modes; ``slack`` failed only because the
pending row of the first pass's hold miss had become stale, and the row was
removed. ``record`` compared the count with run top-eco2-r1's figure in
``runs/signoff.csv`` (132 against 124). ``clocks`` stays open on the slew of
the new flops' clock pins (156.5 ps at TT). Equivalence, the frozen check,
DRC, LVS, IR drop, mutants and coverage passed with the figures above.

The gate-level scan shift of the first pass's netlist passed: 29,063 flops
in 40 chains, the 8 new flops among them, each chain flushed at its traced
length. On run top-eco2-r2, with the ECO 1 slice, the other own checks of
the ECO revision passed: flat timing (func setup +4.2 ps at SS, hold +4.3 ps
at FF in both modes), layout figures of the top, idle power (8.40% at SS,
3.29% at TT), the IR split (2.28% per rail) and the four-state reset
simulation of the patched RTL. Their planted faults were run on the base
revision only.

5 Third pass, new flops beside their leaf buffers
=================================================

Run top-eco2-r3 ran every ECO stage again at commit 98acdc1, on the same
base databases and ECO 1 views, on 4 threads. ECO 1's stages ran again first,
because the patch script is shared, and gave a byte-identical database, DEF
and views, so run slice-eco1-r1 stands for it. The patch now places each new
flop before the cone cells, on the free site nearest to the driver of the
leaf net that it joins. The site search reads the row gaps between placed
cells, macros with their halos and hard blockages, on the row's site grid
and orientation, within 10 to 60 um. The flops are then locked with the
unchanged cells while the cone cells are legalized. The patch report gives
the following places.

===================================  ==========================================  ============
New flops                            Leaf buffer                                 Distance
===================================  ==========================================  ============
``threshold_q[4:0]``                 ``clkbuf_leaf_3_clk_regs``                  1.4 to 2.2 um
``write_data_q[4:2]``                ``clkbuf_1_1__f_u_axil_slave.u_write_gate``  6.2 to 6.7 um
===================================  ==========================================  ============

The flops' data nets are now the long ones, and the repair handles them. The
following table gives the slack of each stage, worst of func and shift.

=============================  ===========  ==========  ==========
Stage                          Setup, SS    Hold, SS    Hold, FF
=============================  ===========  ==========  ==========
Patched, placement estimate    +29.7 ps     -80.8 ps    -4.7 ps
Repaired at SS                 +29.7 ps     +15.9 ps    not read
Repaired at FF                 not read     not read    +7.7 ps
Routed, extracted              +26.3 ps     +14.8 ps    +4.9 ps
Repaired at FF on the SPEF     not read     not read    +4.9 ps (nothing to mend)
Final                          +26.3 ps     +14.8 ps    +4.9 ps
=============================  ===========  ==========  ==========

The route connected 145 nets without wires, with the clock roots' rule taken
off 141 nets, and ended with no marker. The threshold swap and the FF hold
step found nothing to change, and the second route had no net to connect.
All eight flops joined chain 3 of the top, which grows from 639 to 647
flops. The count of the final database is given in the following table.

=============================  ==========
Item                           Count
=============================  ==========
Cells added (8 flops)          85
Cells moved                    0
Cells removed                  0
Added or moved, ceiling 165    85
=============================  ==========

The first sign-off (``signoff run signoff/sae_top_eco2.toml -j 4 --record``)
failed only ``levels``, because the ECO 1 stream had been written again and
no run of the slice had judged the new GDS; without that check the slices'
power was also left out of the top's figure. After the slice's own run on
the new GDS (run slice-eco1-r2), the same command ended::

    SIGNOFF PASS sae_top_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

The clock check passed with the new flops on their leaves. Equivalence
(5,125 of 5,125 registers), the frozen check, DRC, LVS, static IR drop,
mutants (26 of 30, control 18 of 20) and coverage passed. The figures it
recorded replace run top-eco2-r1's rows in ``runs/signoff.csv``: setup
+26.3 ps at SS, hold +4.9 ps at FF, 85 cells added against 165.

The own checks of the ECO revision were run on this database: the scan shift
of the top (29,063 flops in 40 chains, chain 3 at 647), the top's layout
figures, flat timing (func setup +4.2 ps at SS, inside a slice; hold +4.9 ps
at FF in both modes) and idle power (8.38% at SS, 3.27% at TT). The IR split
and the reset simulation were not run again on it. Their planted faults were
run on the base revision.

6 Fourth pass, on the third ECO 1 run
=====================================

Run top-eco2-r4 ran every ECO 2 stage again at commit c74e239, where the
patch takes its candidate nets in the database's net order (``runs/eco1.rst``,
third run), on the views of run slice-eco1-r3. Its databases are
byte-identical to those of run top-eco2-r3 at every stage, so the count (85
cells of 165), the places of the new flops and the slack of each stage are
those of section 5. The stream differs, because it merges the new ECO 1
GDS. Sign-off of the new pair ended::

    SIGNOFF PASS sae_top_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup (+26.3 ps at SS), hold (+4.9 ps at FF), the count and the IR drop
(1.91% VDD, 1.87% VSS) are those of run top-eco2-r3, and the recorded
power differs by 0.01 mW. Its figures are the ECO 2 rows of
``runs/signoff.csv``. The own checks of the ECO revision passed on this pair:
the scan shift and layout figures of both levels, flat timing, idle power
(8.35% at SS and 3.26% at TT, in the hand-off's simulation) and the IR split (2.28% per rail). Flat timing read func setup +5.1 ps at SS and hold +4.9 ps at FF.
