=====================================================
Run r15: Top Grid, Crossing Hold and the ECO 2 Route
=====================================================

Run r15 is a dev build (``build/`` a folder under ``/var/cache``, not
committed) that follows run r14 on the same machine. It mends the three
misses that run r14 left at the top: the static drop, the top's own flat
timing, and ECO 2's route. Figures below name the stage or sign-off run that
gave them.

1 Slice
=======

Run r14's slice (slice-r14) failed sign-off on one slew pin, and a copy of
that build (slice-r14b) passed once the slice's repair after routing started
with an electrical repair (commit 9723388). Run r15 takes the copy's slice
folder, whose stages from synthesis to ``5_route`` are run r14's and whose
``5_eco`` and later stages were built from the committed flow. Every stage
stamp of the folder matches the committed sources (``make slice-final
slice-views`` ran no stage). Sign-off in the dev build, with the lock
compared (slice-r15):

    SIGNOFF PASS sae_slice: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Setup +7.6 ps at SS, hold +6.7 ps at FF, 29.93 mW.

2 Static drop at the top
========================

Sign-off's ``ir`` check takes each slice's power (29.93 mW, from the slice's
own run) at one node near the slice's centre. On run r14's top that node read
2.10% on VDD and 2.07% on VSS against the top's 2.0%, with the M8 and M9
mesh at a 21.6 um pitch. The grid of run r14's routed top was rebuilt with
the floorplan's own grid commands (``pdngen -ripup``, then the grid as
``flow/top_floorplan.tcl`` defines it) and judged by ``signoff run --only
power,ir,levels`` on a scratch configuration that differs from
``signoff/sae_top.toml`` in the database path alone:

==============================  ==============  ==============
Grid                            VDD             VSS
==============================  ==============  ==============
as built, mesh pitch 21.6 um    2.10%, 14.7 mV  2.07%, 14.5 mV
rebuilt, mesh pitch 21.6 um     2.10%, 14.7 mV  2.07%, 14.5 mV
rebuilt, mesh pitch 10.8 um     1.56%, 10.9 mV  1.48%, 10.3 mV
==============================  ==============  ==============

The rebuilt grid at the old pitch gives the built figures to the digit, so
the comparison holds. A first trial with ``--only ir`` alone read 0.80%,
because without ``levels`` the slices count with no power; it is not used.
The floorplan now sets the mesh at 10.8 um (commit 72f6d65). M8 and M9 carry
no signal at the top.

3 Hold on paths from the slices
===============================

Run r14's top passed sign-off's timing, but the top's own flat timing of both
netlists failed hold at FF on 48 crossing endpoints (-2.8 ps on
``u_writeback.gen_capture[3].data_q[185]`` from slice 3's
``u_evict.ev_data_q[185]_reg``). The top's flow reads the slice's timing
view, where the same path read +11.5 ps: the view carries one delay for each
arc, and the late one serves for hold too. The new stage
``5_5_crossing_hold`` (``flow/top_crossing_hold.tcl``, commit e416f72)
patches every endpoint of a path from a slice's output pin to 20 ps at FF
before the level's last full route. On run r14's database it patched 159
endpoints with one BUFx2 each; its route in stage ``5_6_slew_slow`` was
started on that database and stopped for memory, so the first route of the
new stage is run r15's own top.

4 ECO route
===========

On a copy of run r14's ECO 2 build (its patch and repair databases), the
route stage was run again with each change:

* A checker marker that comes back at its own keep-out (the stop of run r14)
  now moves the added cells of the routed nets within 2 um of it. In the
  copy, round 2 moved ``eco2_cell_457`` and the stage went on. It then ran
  out of rounds: 65, 14, 9, 23, 6 and 18 router markers in rounds 1 to 6,
  rounds 3 to 6 all within about 3 um of (163.5, 151.0) on M2 to M4.
* From round 3 on, a router marker at the top also releases the signal
  nets of every cell within 2 um of it.

  On the same copy it ended round 6 with 31 router markers in the same
  place. The place held 117 of ECO 2's added cells in about 7 x 8 um.

The cause of that crowd was the ECO 2 netlist. ``make eco2-final`` reads
``build/eco/sae_top/1_synth.v`` as it stands, and run r14 ran it without
``make eco2-synth``, whose netlist still came from the RTL before the
arbiter's wait limit (commit 62fd987): the patch stage read 20 registers
gone (``u_evict_arbiter.waited_q``) and added 538 cells, where release 1.1's
ECO 2 added 85. ``make signoff`` runs ``eco1-synth``, ``eco2-synth`` and
``eco3-synth`` ahead of the ECO stages, so a release build does not meet
this. Run r15 synthesized the ECO 2 netlist again before its ECO stages. The
ECO 1 netlist of run r14 reads the current slice RTL with ECO 1's patch (its
copy of ``rtl/`` differs from the sources only in the patched files).

The release of a router marker's neighbourhood (the second change above)
stays in the stage for the top. Whether it is needed once ECO 2's netlist is
right is not known: on run r14's copy it gave 10, 1 and 31 router markers in
rounds 4 to 6, against 23, 6 and 18 without it.

5 Results
=========

==================  ======================  ==============  ==============  =============================
Configuration       Sign-off                Setup at SS     Hold at FF      Own checks
==================  ======================  ==============  ==============  =============================
sae_slice           PASS, 28 checks         +7.6 ps         +6.7 ps         4 of 4 (slice-checks part)
sae_top             PASS, 30 checks         +13.1 ps        +6.1 ps         5 of 5 (top-checks part)
sae_slice_eco1      PASS, 29 checks         +4.5 ps         +6.6 ps         3 of 3 (eco-slice-checks part)
sae_top_eco2        not run                 not run         not run         not run
sae_top_eco3        not run                 not run         not run         not run
==================  ======================  ==============  ==============  =============================

The top's static drop is 1.56% on VDD and 1.48% on VSS, at the node of
``u_slice_0`` and ``u_slice_2``. The top's flat timing read setup +10.6 ps
at SS (inside slice 3) and hold +6.1 ps at FF on a crossing path
(``u_writeback.gen_capture[3].data_q[138]``), against -2.8 ps in run r14;
stage ``5_5_crossing_hold`` patched 128 endpoints with one buffer each.
Idle power is 8.84% of sustained at SS and 3.54% at TT; the spare map's
largest distance is 38.8 um at the top. The 40 scan chains hold 31,420
flops, the slice's 8 chains 821 each.

ECO 1's route of run r15 read -65.7 ps at SS (placement estimate +5.7 ps).
The threshold swap ended at -2.7 ps after its four rounds, and sign-off
failed on that one endpoint; with up to twelve rounds in the slice
(commit f29b290) it ended at +4.5 ps after five, 135 cells swapped, and
sign-off passed. ECO 1 adds 172 cells and moves one (173 of 290).

ECO 1's route stage ran on e2bd026's route script with the top-only release
of a router marker's neighbourhood added, as commit dd6f95e holds it; the rest
of dd6f95e (new flops with stubs, a marker box given twice) came later. After
the runs, commit dd6f95e changed the ECO route script and f29b290 the
threshold swap. The swap's change left the top's ``5_5_vt_swap.odb`` the
same byte for byte when the stage ran again. The route script's change
makes ECO 1's route stage run again in this build; in the slice it behaves
as before (the top-only release, and cases that only ECO 2's stubs meet).

ECO 2 of run r15 (the netlist synthesized again, 65 cells added) stopped in
its route's round 1 on commit e2bd026's script: a marker beside the new flop
``u_regs.threshold_q[1]``, whose stub from ``clknet_leaf_18_clk_regs`` keeps
it in place, and then a checker marker box that round 1 gave twice. With
commit dd6f95e the stage went through round 1 on a copy of that build (8
router markers, 66 checker markers, 14 new wires beside clock roots) and was
in round 2 when the session's runs ended. ECO 2 and ECO 3 are not routed or
signed off on the current design.
