=====================================
Spare Cells in Both Levels: Run r13
=====================================

1 Change
========

Both levels now carry spare cells, so that a fix after the base layers are
made can be wired in metal alone. ``flow/spares.tcl`` places them right after
global placement, in clusters of 16 cells at the hotspots of each level and
on a grid over the rest of the core (specification, section 15.1). The slice
holds 21 clusters (336 cells) and the top 13 (208 cells). Combinational
spares and the tie cells are ``dont_touch``. The spare registers are scan
flops on the root clock ``clk``, so that the tree builder puts each on a leaf
of the ungated core clock, and the chains are stitched with them after they
are placed. ``scripts/spare_map.sh`` draws each level's spare map over its
final placement, gives the largest distance from a standard cell to the
nearest cluster centre, and fails on a level whose cluster or spare count is
not the specification's (a planted fault expects one spare more in the slice).

Two of the project's own scripts had to follow. The scan chain trace took
every inverter as a possible link of a chain and stopped on a spare inverter,
whose output is open (``KeyError: 'Y'``), and the ECO patch took the 21 spare
flops of the slice for registers that the ECO netlist no longer holds and
tried to remove them (``ODB-0372`` on a ``dont_touch`` tie net). Both now
leave the spares alone.

2 Run
=====

Run r13 is a build of this session in the dev folder, not a clean checkout.
The slice was built again from global placement (commit 31ef806) and the top
from its floorplan, since the slice's views changed. Stages before those were
those of release 1.1, whose inputs are unchanged.

The base's six parts of ``make signoff`` (both sign-off runs, both levels'
own checks, the IR split and the planted faults) ran on the final databases
and ended ``sign-off parts: all 6 passed``, the planted faults 8 of 8 as
expected, the spare map's among them. The following table compares the
figures of sign-off and the own checks with release 1.1 (run r12).

========================================  ===================  ===================
Figure                                    Release 1.1 (r12)    r13
========================================  ===================  ===================
Slice sign-off                            PASS, 28 checks      PASS, 28 checks
Slice setup at SS                         +4.8 ps              +3.2 ps
Slice hold at FF                          +8.1 ps              +7.8 ps
Slice placed cells                        33,096               33,514
Slice utilization after global placement  44.10%               44.34%
Slice SLVT share                          6.99%                6.89%
Slice IR drop, VDD / VSS                  0.36% / 0.40%        0.36% / 0.42%
Slice chains                              8 of 748 to 749      8 of 750 to 751
Slice largest distance to a cluster       none                 24.5 um
Top sign-off                              PASS, 30 checks      PASS, 30 checks
Top setup at SS                           +14.2 ps             +12.8 ps
Top hold at FF                            +5.2 ps              +5.8 ps
Top placed cells                          21,309               21,347
Top SLVT share                            1.65%                1.63%
Top IR drop, VDD / VSS                    1.91% / 1.87%        1.92% / 1.88%
Top chains                                8 of 638 to 639      8 of 637 to 641
Top largest distance to a cluster         none                 143.0 um
Idle power at SS / TT                     8.23% / 3.23%        8.24% / 3.27%
========================================  ===================  ===================

3 Timing
========

The slice's global placement is the same as before, since the spares come
after it, and its worst setup path is the same path in both runs, from
``u_control.op_cycle_q[0]`` to ``gen_lane[2].u_add.align_small_q[0]``. The
spares moved cells in detailed placement and their 21 flops joined the
ungated tree. On that path the launch clock arrives 7.7 ps later (300.8 ps
against 293.0 ps, each stage of the root's delay chain driving about 0.6 fF
more wire) and the capture clock 3.8 ps earlier, against a data path 9.8 ps
faster, so the slack fell by 1.7 ps.

The top's first route with the spares failed sign-off's electrical check at
one pin: ``hold_patch_08205/A`` saw 355 ps of slew at SS against its limit of
320 ps. The hold patch at FF had put that delay buffer beside its endpoint,
150 um from the port buffer ``input3557`` that drives the net, and the stage
that adds the patch loads the fast corner only. A last electrical repair at
SS (stage ``5_6_slew_slow``) now mends such nets and routes the level again.
It inserted two buffers in two nets. A first version routed only the touched
nets, and the router stopped on the old guides of the others (418,500 markers
halfway through its first pass), as the flow's notes on that mode predicted.
With the stage the top passes sign-off (30 checks), and no pin is over its
slew limit.

The top's worst setup figure at SS is the output budget of ``axil_phase``,
as in release 1.1. There the path read -0.4 ps before the VT swap, which gave
its register the SLVT twin and left +14.2 ps. In r13 the register's clock
arrives 21 ps earlier (1.549 ns against 1.570 ns), the path read +14.9 ps
before the swap, and the register stays LVT. Sign-off then gives +12.8 ps on
the slower register and output stage. The top holds 38 more placed cells
than before, 208 of them spares, since its repairs added fewer buffers.

4 Spare Maps
============

The maps are ``sae_slice_spares.png`` and ``sae_top_spares.png``. In the
slice every standard cell lies within 24.5 um of a cluster centre (an input
buffer at the bottom edge). At the top the largest distance is 143.0 um, from
an input buffer at the south edge of the channel between the two southern
slices, where no cluster stands: the seven grid clusters all lie in the
spine. The channel holds port buffers and buffers of the scan and slice
nets, so a late fix there would take spares from the spine. A cluster in each
of the north and south channels would bring the figure under about 60 um. It
is not in this run.

5 Not Done in This Run
======================

- ECO 2 on the spare-carrying top stopped in its route stage: after six
  rounds one router marker was left, a short on M2 between net ``net8297``
  and one of the keep-outs that the route lays along a clock root beside a
  new wire. The keep-out overlaps the net's own access at a pin by 2 nm, so
  the router cannot leave it. ECO 3, which starts from ECO 2's final top, was
  therefore not built on the real database either.
- ECO 1 was built again on the spare-carrying slice and passed sign-off
  (29 checks) with its own checks, no clock net changed and no new wire
  within a clock root's rule spacing.
- The release run (one ``make signoff`` from an empty build folder over all
  five configurations) was not made.
