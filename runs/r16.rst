=====================================================
Run r16: First Sign-off Run of the Mended Rate Design
=====================================================

Run r16 is a ``make signoff`` (record mode) in a clean clone of the
repository with an empty ``build/``, in a folder beside no lock, so that
sign-off's ``lock`` check had nothing to compare (N/A). It was the first run
of the ECO revision's top (ECO 2) and of ECO 3 on the design with the
six-beat eviction buffers and the arbiter's wait limit. Figures below name
the stage or sign-off run that gave them.

1 How the run went
==================

The run began at commit cdf1651 and built the slice, its sign-off and its
own checks. The top's stage ``5_3_eco_slow`` was then ended by the
out-of-memory killer, while ECO route trials in other folders shared the
machine. The clone was checked out at commit 853fa5c, whose changes touch the
ECO route alone (rings around the clock roots, and added cells moved off held
clock wires near their pins), and ``make signoff`` was started again on the
same build. Every stage whose inputs' content had not changed was kept: the
whole slice and the top up to ``5_route``. Every part ran again. The run
ended with 4 of its 13 parts failed or not run::

    part slice-signoff: 1 passed, 0 failed
    part slice-checks: 4 passed, 0 failed
    part eco-slice-signoff: 1 passed, 0 failed
    part eco-slice-checks: 3 passed, 0 failed
    part top-signoff: 1 passed, 0 failed
    part top-checks: 5 passed, 0 failed
    part ir: 1 passed, 0 failed
    part faults: 8 passed, 0 failed
    part eco-top-signoff: FAILED, exit 1, 0 passed, 1 failed
        failed: sae_top_eco2 sign-off
    part eco-top-checks: FAILED, exit 1, 3 passed, 1 failed
        failed: flat timing, ECO
    part eco-ir: 1 passed, 0 failed
    part eco3-top-signoff: did not run
    part eco3-top-checks: did not run

========================  ==============================================  ========  ========
Configuration             Verdict                                         Setup SS  Hold FF
========================  ==============================================  ========  ========
``sae_slice``             SIGNOFF PASS, 27 checks (lock N/A)              +7.6 ps   +6.7 ps
``sae_top``               SIGNOFF PASS, 29 checks (lock N/A)              +13.1 ps  +6.1 ps
``sae_slice_eco1``        SIGNOFF PASS, 28 checks (lock N/A)              +4.9 ps   +6.6 ps
``sae_top_eco2``          SIGNOFF FAIL: gatesim, equiv, rtl, frozen,      -4.6 ps   +6.1 ps
                          slack; 24 passed
========================  ==============================================  ========  ========

2 ECO 2's route
===============

The route stage of commit 853fa5c routed ECO 2 in four rounds and a repair,
and ended with no router or checker marker and no new wire within a clock
root's double spacing (``reports/5_3_route.txt``): 7,980 ring boxes around the
roots, 156 nets and 8 stubs in round 1 with 7 router and 47 checker markers,
then 15, 1 and 0 nets, with 5 keep-outs in all. The flops
``u_regs.threshold_q[0]`` and ``[2]`` and the cell ``eco2_cell_60`` moved off
markers. The clock wiring report passed: 2 clock nets changed, the listed leaf
nets ``clknet_leaf_18_clk_regs`` and
``clknet_1_1__leaf_u_axil_slave.u_write_gate.gated_clk``, which kept their
base wiring and gained stubs; 178 rule nets kept. ECO 1's route took two
rounds and a repair, with 23 router markers in round 1 and none at the end.

3 Why ECO 2 failed
==================

``equiv``, ``rtl`` and ``gatesim``: one register, ``u_axil_slave.rdata_q[4]``,
differed from the ECO netlist, and the bench read ``WB_THRESHOLD`` back
without bit 4 (0x02 for 0x12). The patch had made its input the old value ORed
with the threshold register's address decode ANDed with a net that its
simulation took for bit 4's read term. That net read ``threshold_q[0]``, bit
0's term. The simulation drives each bus in blocks of 32 patterns as random,
all zeros, all ones, sparse or dense; the few patterns that reached the
register's address held equal bits in the whole threshold bus, so the two
terms could not be told apart.

``slack``: the output ``axil_phase`` missed its setup budget at SS by 4.6 ps.
ECO 2's hold step at FF on placement estimates found a hold miss on that
output and buffered it (``hold8946``); the routed base has no such miss. The
threshold swap after the route took the path from -18.4 to -4.6 ps and could
go no further. Flat timing of the ECO revision failed on the same path.

``frozen``: the SS setup repair removed the base's buffer ``hold7587``, and no
stage's change list named it.

ECO 3's patch then stopped: it found ``rdata_q[4]`` changed against ECO 2's
database, since ECO 2 had left it wrong, and the cone needed 25 gates, more
free ``INVx1`` spares than lie within 60 um.

4 Changes after the run
=======================

Commits 97c4731 and the next change ECO stages only; no base stage's inputs
change.

- The patch compares each patched input and each new flop's data input with
  its cone in the ECO netlist, over every assignment of the names that the
  two cones read where they read at most 22, and on 65,536 independent random
  patterns otherwise (not a proof). A difference is a counterexample: the
  stage fails and ``flow/eco_patch.sh`` runs it again with the counterexample
  among its patterns. On run r16's ECO 2 inputs the first attempt found
  ``rdata_q[4]`` different (20 names), and the second proved 13 of the 14
  inputs; ``u_ingress.in_ready_q`` (38 names) was equal on the random patterns
  and is left to sign-off's equivalence check. The patch adds 66 cells.
- ECO 2's hold steps keep the nets of every output port's fan-in cone out of
  the repair (``flow/eco_hold_guard.tcl``). A first try read the base's
  extraction in place of the placement estimates; the nets that the patch
  added then had no parasitics (wire-load models), read hold misses of up to
  57 ps at SS, and the two steps inserted 119 buffers and left setup at
  -30.7 ps, so that stage was stopped.
- The stages' change lists name removed cells, and the count excepts them.

Run r17 is the next ``make signoff`` from a clean clone, at commit 97c4731.
