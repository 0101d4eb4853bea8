==============================================================
Run r18: One Sign-off Run of Both Revisions on the Mended Rate
==============================================================

Run r18 is one ``make signoff`` (record mode) at commit 39c3853, in a clean
clone of the repository with an empty ``build/`` (a folder under
``/var/cache``, not committed), on a machine that held no earlier build. The
clone stood beside the locked limits, so sign-off's ``lock`` check compared
them. The run builds every level and revision from the sources: the slice,
the top, ECO 1, ECO 2 and ECO 3. It was not stopped or started again. Figures below name the stage or the sign-off
run that gave them.

1 Parts
=======

The parts, with the clock times (UTC) of the run's log. The flows took 4,733 s of stage time for the
slice, 8,166 s for the top and 2,927 s for ECO 1.

============================  ========  ========  ========================
Part                          Started   Ended     Result
============================  ========  ========  ========================
slice-signoff                 16:04:48  16:13:49  1 passed, 0 failed
slice-checks                  16:04:48  16:10:25  4 passed, 0 failed
eco-slice-signoff             16:53:14  17:02:54  1 passed, 0 failed
eco-slice-checks              16:53:14  16:59:04  3 passed, 0 failed
top-signoff                   18:20:54  18:48:29  1 passed, 0 failed
top-checks                    18:20:54  19:00:28  5 passed, 0 failed
ir                            18:48:29  18:48:29  1 passed, 0 failed
faults                        19:00:28  19:17:22  8 passed, 0 failed
eco-top-signoff               19:44:35  20:21:15  1 passed, 0 failed
eco-top-checks                19:44:35  20:45:29  4 passed, 0 failed
eco-ir                        20:21:15  20:21:15  1 passed, 0 failed
eco3-top-signoff              -         -         did not run: ECO 3's patch
                                                  stopped
eco3-top-checks               -         -         did not run: ECO 3's patch
                                                  stopped
============================  ========  ========  ========================

The run began at 14:43 and ended at 20:45 (about 6 hours) with ``sign-off
parts: 2 of 13 failed or did not run``: the two ECO 3 parts.

2 Verdicts
==========

========================  ===================================  ========  ========
Configuration             Verdict                              Setup SS  Hold FF
========================  ===================================  ========  ========
``sae_slice``             SIGNOFF PASS, 28 checks              +7.6 ps   +6.7 ps
``sae_top``               SIGNOFF PASS, 30 checks              +13.1 ps  +6.1 ps
``sae_slice_eco1``        SIGNOFF PASS, 29 checks              +4.9 ps   +6.6 ps
``sae_top_eco2``          SIGNOFF PASS, 30 checks              +16.0 ps  +6.1 ps
``sae_top_eco3``          not run: patch stopped               -         -
========================  ===================================  ========  ========

Each passed ``lock`` (2 of 2 items). The slice's sign-off lists as not
applicable ``frozen``, ``antenna``, ``rebuilt``, ``levels``, ``faults`` and
``record`` (14 figures written to ``runs/signoff.csv``, not compared); the
top's ``frozen``, ``antenna``, ``rebuilt`` and ``record``.

3 Base Revision
===============

The slice's and the top's figures equal run r16's to their digits: the base
stages' inputs are unchanged since then.

- Slice: 28,057 cells after the scan step, 45.48% after global placement,
  core 144.13 x 102.87 um, SLVT 7.09%, static drop 0.384% VDD and 0.372%
  VSS, 29.93 mW; 8 scan chains of 821 flops; spare map 24.7 um at most.
- Top: die 306.50 x 276.21 um, channels 11.676 um, 15,108 cells after the
  scan step and 17,089 placed, static drop 1.560% VDD and 1.478% VSS, IR
  split 1.943% and 1.850% against 3.0%; 40 chains, 31,420 scan flops.
- Flat timing (func): setup +10.6 ps at SS, hold +6.1 ps at FF on a crossing
  path; slice means -8.7 to +9.4 ps from the top's. Idle power 8.84% at SS
  and 3.54% at TT.
- The routed top's picture equals the committed one (run top-r15) byte for
  byte; the slice's picture was drawn again from this run.

4 ECO 1
=======

The patch changed 96 register inputs with 168 cells and removed one; each
input's cone reads 43 names, more than the stage's exhaustive limit of 22, so
each was compared on 65,536 random patterns and is "not proved" there (no
counterexample). Sign-off's ``equiv`` proved all 6,570 register next states
and 289 outputs. The repair on placement estimates took SS setup from -85.8
to +5.7 ps. The route took two rounds (378 nets; 23 router and 118 checker
markers in round 1) and one repair pass, and ended with no marker; 10 held
signal nets were routed again. Routed, SS setup read -70.6 ps; the threshold
swap changed 139 cells and left +4.9 ps. The count: 172 cells added, 1 moved,
1 removed and 96 resized, 173 added or moved against the ceiling of 290. The
clock wiring report: no clock net changed, 72 of 72 rule nets kept.

5 ECO 2
=======

The patch found ``u_axil_slave.rdata_q[4]`` different from the ECO
netlist on its first attempt (one counterexample) and, with it, proved 13 of
its 14 patched inputs and new flops' data inputs on the second;
``u_ingress.in_ready_q`` (38 names) was equal on 65,536 random patterns. It
added 66 cells, 8 of them flops, and removed none. The SS repair took setup
from -16.9 to +5.4 ps and hold from -86.5 to +12.5 ps; the FF repair took
hold from -23.7 to +7.9 ps (placement estimates, output ports' fan-in cones
held).

The route: 7,980 ring boxes around the clock roots; round 1 routed 156
nets and 8 stubs (7 router and 59 checker markers; the added cell
``eco2_cell_61`` moved off the markers), round 2 16 nets and 3 stubs (55
checker markers), round 3 one net (54 checker markers, between signal nets,
left to the repair). Three repair passes each left 3 checker markers; round
4 routed their net again beside keep-outs and ended with none (the change of
commit 959a304, run here for the first time). 147 nets were routed, 13 held
signal nets released, 178 of 178 rule nets kept, no new wire within a clock
root's rule spacing. Routed, SS setup read +16.0 ps and hold +12.8 ps; the
threshold swap changed nothing; the FF hold step found nothing to repair
(+6.1 ps), so the second route had no net to route. The count: 92 cells
added (8 flops), 1 moved (``hold8411``), 1 removed, 1 resized; 93 against
the ceiling of 165. The clock wiring report: only the two listed leaf nets
changed, with their base wiring kept and stubs added.

Sign-off: SIGNOFF PASS, 30 checks, setup +16.0 ps at SS, hold +6.1 ps at FF;
``equiv`` proved 5,161 register next states and 325 outputs (with
``u_ingress.in_ready_q``), ``frozen`` passed, mutants 27 of 30 (all) and 19
of 20 (control), static drop 1.56% VDD and 1.48% VSS. Own checks: scan shift
through 40 chains (31,428 flops; chain 3 holds 652), flat timing (setup
+4.9 ps at SS inside a slice, hold +6.1 ps at FF) and layout figures passed,
and idle power (8.97% at SS, 3.57% at TT): 4 of 4.

6 ECO 3
=======

The patch stopped, so ECO 3 has no layout and its sign-off and own checks
did not run. The changed inputs were ``u_axil_slave.rdata_q[1]`` (the old
net ORed with a product of 4 literals) and the spare register
``spare_regs0_SDFHx1_0``, which becomes ``drain_ignored_q``. The cone mapped
to 18 gates, 14 of them AND2x2; each spare cluster holds one AND2x2, two
NAND2x1 and two INVx1. Without AND2x2 it took 21 gates (7 NAND2x1), without
NAND2x1 35 (17 INVx1), and the clusters within 60 um of the cone's anchor
(the centre of the two registers) held too few of a type each time. The
mapping, not the spare count, is the first suspect: a 4-literal product ORed
with the old net and a sticky flag need far fewer gates. Not yet examined.
