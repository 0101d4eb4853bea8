==========================================
Release 1.1: ECO routes that hold the base
==========================================

Release 1.0 routed each ECO's changed nets with the clock roots' non-default
rule (double spacing) taken off for the session, let the router reroute
untouched nets beside them, and took sign-off's [frozen] exceptions from a
comparison of the finished ECO database with the base. A DEF comparison of
run r9's databases gave 330 of 33,901 slice nets and 211 of 23,145 top nets
with other wiring, and none of the 68 (slice) and 141 (top) nets that carry
the rule in the base carried it in the ECO databases. This record gives the
cause of the markers that the rule brought, the ECO runs of release 1.1, and
their figures against release 1.0. The base revision's RTL, scripts and
databases are unchanged.

1 Cause of the markers with the rule on
=======================================

The route stage of release 1.0 was run again on the ECO 1 repair database
of run r9, with the rule kept on every net that had it
(``scripts/eco_route_ndr_probe.tcl``: the 1.0 stage without the step that
took the rule off and without its second route of marked nets, capped at
PROBE_ITERS iterations; 4 and 3 threads). It ran twice: to 8 iterations,
and to 1 with the markers written after each iteration. The router's own
lines::

    8 iterations                                  1 iteration
    [INFO DRT-0199]   Number of violations = 886.   [INFO DRT-0199]   Number of violations = 886.
    [INFO DRT-0199]   Number of violations = 304.   [INFO DRT-0199]   Number of violations = 304.
    [INFO DRT-0199]   Number of violations = 1149.  Probe: 304 router markers after 1 iterations
    [INFO DRT-0199]   Number of violations = 585.
    [INFO DRT-0199]   Number of violations = 554.
    [INFO DRT-0199]   Number of violations = 283.
    [INFO DRT-0199]   Number of violations = 278.   (and 278 four times more)
    Probe: 278 router markers after 8 iterations

Two of the markers after the first iteration, as the router wrote them::

    violation type: Metal Spacing
        srcs: net:VDD net:clknet_0_gen_lane\[0\].u_add.add_clk
        bbox = (33.6100, 59.0940) - (33.6470, 59.1210) on Layer M2
    violation type: Metal Spacing
        srcs: net:VSS net:clknet_0_gen_lane\[0\].u_add.round_clk
        bbox = (33.8400, 66.9260) - (33.8580, 66.9510) on Layer M1

``scripts/eco_markers.py`` read every marker against the shapes of its nets
in the probe's database and in the base slice's (``5_eco.odb`` of run r9,
the ECO's start), both written by ``scripts/eco_marker_shapes.tcl``. A
shape within 0.1 um of a marker on its layer is old when the base holds the
same shape on the same net, new otherwise.

- After the first iteration, 200 of the 304 markers are spacings between a
  supply rail and one of 64 of the 68 nets that carry the rule, 122 on M2
  and 78 on M1, and at every one of them the rule net's shapes are old: the
  base's own wiring, untouched by the ECO. The same nets and shapes ended
  the base route with no marker, with the rule on.
- At all 200 places the base DEF has a TAPER statement of that net (a
  stretch at the default rule next to a pin) beside statements at the rule.
- After eight iterations, 200 of the 278 markers are again rail-to-rule-net
  spacings on the same layers (122 on M2, 78 on M1), now at new wire (104),
  new and old wire (4) or at the net's pin with no wire of its own left
  near (92): the router had ripped those nets up and routed them again.
  The other 78 markers are 16 shorts and 62 spacing or end-of-line
  markers; 37 of them name a rule net and no rail, 2 a rail and no rule
  net, and 39 neither.

The cause: read back from the routed database, the clock roots' own wiring
at their pins, which the base route had tapered to the default rule, is
judged by the router at the rule's double spacing from the rails, and
fails there. The router then rips those roots up, as it may any regular
net of its session, and its new wiring misses the rule beside the rails as
well, so the markers stay. Taking the rule off, as release 1.0 did, hid
both and left the rerouted parts at single spacing.

The fix is in the route: no clock net that the ECO does not change is
routed, and none is judged by the router with the rule on. Each round of
``flow/eco_route.tcl`` writes the database as DEF and routes in a scratch
session read from it (``flow/eco_route_scratch.tcl``), where every net that
the round does not route becomes a special net whose special wiring is its
wire's shapes; the router neither rips up nor reroutes it. The routed nets'
wires are copied back into the database, whose held nets keep their wires
and their rule as the base routed them, and the copy is compared with the
round's DEF net by net. The scratch session is read from DEF because on the
database itself the router crashed once nets were special
(``dbITerm::setAccessPoint`` in ``updateDbAccessPoints``). The router also
keeps no routed wire off the pins of special nets: the first ECO 1 route of
this kind ended with no marker, and sign-off's LVS found two routed nets
shorted to held nets' pins (``_21813_`` to ``eco1_net_0``, ``_19327_`` to
``scan_en_tree_0_1113132``). The held nets' pins within 10 um of a routed
net's cell therefore stand as obstructions on their own layers in the
scratch session. Nor does it keep corner spacing from special wiring; the
stage's checker and its repair, in which signal nets may be routed again
and every clock net's wire is copied back afterwards, see to that (section
2).

The router's own check on the base slice's database (``drt::check_drc``,
rule on, ``5_eco.odb`` of run r9) gave 316 markers, none of them between a
rule net and a rail; the route that made that database had ended with
none. Read from the base's DEF instead, as the stage's checker reads each
round, the same check finds none on the slice.

2 How the route holds the base
==============================

The route stage came to its form in trials on the dev build, each an ECO
route on the base databases of run r9. Trials 1 and 2 were read by
``signoff run signoff/sae_slice_eco1.toml`` (``--only`` with the checks
named); the later ones by the stage's own checker (below).

- Trial 1 held every unchanged net, its vias as vias. The route ended with
  no router marker. LVS: 2 shorts, routed nets against held nets' pins;
  routing: 70 corner spacings (M2, M3) and 3 end-of-line rules; DRC: 9
  corner-to-corner spacings; frozen: 367 exceptions that matched no change
  (section 4).
- Trial 2 held the same nets, their vias as metal and cut rectangles, with
  the held pins near routed cells as obstructions, and routed the held
  signal nets whose wires lay over pins of changed cells. LVS passed;
  routing: 147 corner spacings (M2 107, M3 40), one of them beside a clock
  net; DRC: 24 corner-to-corner spacings.
- Trial 3 held only the clock nets (USE CLOCK or a rule) and left signal
  nets regular with their wires. Its first round did not settle (1,369,
  814, 2,163, 1,604 router markers) and was stopped (section 3).
- Trial 4 went back to holding every unchanged net, and added the checker
  (``flow/eco_route_check.tcl``): after each round it reads the spliced
  DEF with every net regular and runs the router's checker
  (``drt::check_drc``) on the whole die. On trial 2's final database it
  found the same 147 corner spacings as sign-off's routing check, and on
  the base slice none (the base top gives 6, end-of-line keep-outs of two
  nets, which sign-off's routing check passed in the base; the stage
  leaves markers that the base database has too). Trial 4 put a keep-out
  (an obstruction on the marker's layer) over every checker marker's box:
  ECO 1's round 1 left 15 router and 158 checker markers (140 corner
  spacings), and round 2, with 157 keep-outs, began at 756 router markers
  (368, 341, 213 in the next iterations); it was stopped.
- Trial 5 routed again, instead, every net that a checker marker names,
  held signal nets included. The markers fell too slowly: ECO 1 158, 108,
  93 in three rounds; ECO 2 43, 30, 23. Both were stopped.
- Trial 6 left the held nets regular, their wires as special wiring: the
  router does not see the special wiring of a regular net, and the
  checker found 1,161 markers, 897 of them shorts. Trial 7 kept the
  signal nets regular with their wires and gave them guides over the
  cells that their wires cover: the router's first iteration routed every
  one of them again (1,122 markers at 80% of it, on ECO 1) and was
  stopped.
- Trial 8 repaired trial 5's first ECO 1 round in a session on the
  database itself, where every net is regular: ``detailed_route`` with
  the rule off for the session, six iterations (16, 15, 15, 1, 1, 0
  markers), and then the checker found no marker. It moved 3 clock leaf
  nets and rewrote every rule net's statements as tapered; 147 signal
  nets changed.

The stage of release 1.1 joins trials 4, 5 and 8 (``flow/eco_route.tcl``):

- Each round holds every net that it does not route as special wiring in a
  scratch session read from DEF (``flow/eco_route_scratch.tcl``); the
  routed nets' wires are copied back and compared with the round's DEF.
- Router markers route their nets again in the next round. The pins and
  obstructions of cells that the ECO added, moved or resized are compared
  with the held wires before each round: a signal net over one is routed,
  and an added cell under a held clock wire moves.
- A new checker marker that names a held clock net, a supply rail or a
  stub's leaf net routes the routed nets that it names again, beside a
  keep-out over its box. Checker markers between signal nets only are left
  to the repair.
- When no router marker and no such checker marker is left, the repair
  runs in the stage's own session (trial 8), and every clock net's wire is
  then copied back from the database as it stood before the repair; the
  checker runs again and must find no new marker (three repairs at most).
- ECO 2's leaf nets keep their wires, and each new flop gets a stub
  (section 3).

The router keeps routed wires neither off the pins of special nets nor at
corner spacing from special wiring; the held pins near routed cells stand as
obstructions, and the checker and the repair see to the corners.

3 Trials on the dev build: stubs, ECO 1 and ECO 2
=================================================

Stubs. The patch keeps the wire of a clock leaf net to which ECO 2 adds a
flop. For each new flop whose clock pin that wire does not reach, the route
stage takes a 240 nm piece of the leaf net's wire on M2 to M4, clear by 60
nm of the net's other shapes on that layer and of other stubs' pieces,
nearest to the flop's clock pin. In the scratch session that piece is cut
out of the leaf's held shapes and becomes the pin of a net of its own,
which also takes the flop's clock pin; the router routes it, and its wire
is appended to the leaf net's. Router markers between a stub and its own
leaf net (shorts where the stub lands on the piece's ends) vanish once the
stub is part of that net, and are not counted; the checker judges the
spliced wiring. On the dev build's ECO 2, the eight stubs run from 0.15 to
6.6 um from their flops; one flop (``u_regs.threshold_q[3]``) lay under
its leaf net's wire, moved off it before the stubs were placed.

Trial 3's first round, as it ran::

    [INFO DRT-0199]   Number of violations = 1369.
    [INFO DRT-0199]   Number of violations = 814.
    [INFO DRT-0199]   Number of violations = 2163.
    [INFO DRT-0199]   Number of violations = 1604.

Its session had only the routed nets' 6,571 guides: the signal nets that
kept their wires had none, which is the likely cause of its rise; trial 7
gave them guides and the router then routed them all again.

The stage on the dev build (run r9's base databases; ECO 2 on the ECO 1
slice views of trial 2):

- ECO 1, route stage (``slice-eco1-t8``): round 1 routed 500 nets (15
  router markers, 158 checker markers), round 2 routed 28 nets (1 router
  marker, 147 checker markers, 3 keep-outs at held clock nets), round 3
  routed 2 nets (no router marker, 145 checker markers, all between signal
  nets), and one repair ended with no router marker, no clock net moved and
  no checker marker. Its clock wiring report against the base slice
  (``5_eco.odb`` of run r9) passed: 352 nets rewired, no clock net changed,
  68 of 68 rule nets kept.
- ECO 2, first route stage (``top-eco2-t8``): round 1 routed 149 nets and
  8 stubs (3 router markers, and 24 between stubs and their own leaf nets;
  43 new checker markers), round 2 routed 7 nets and 3 stubs (0 router
  markers, 30 checker markers, 6 keep-outs), and one repair ended with no
  router marker, no clock net moved and no checker marker. Its clock wiring
  report against the base top passed: 89 nets rewired, the 2 listed leaf
  nets changed (47 and 61 base statements, none lost; 62 and 38 new), 141
  of 141 rule nets kept.

4 Frozen exceptions
===================

The patch stage writes its change list beside its database
(``eco1_patch_changes.txt``, ``eco2_patch_changes.txt``): the cells that it
adds, removes or rewires, the flops that it adds on clock leaf nets, and
those leaf nets. Each repair stage writes the cells that it created, resized
or moved in legalization, its output against its input
(``flow/eco_stage_changes.tcl``). The count stage writes sign-off's
``[frozen] except`` from those lists alone. Sign-off's frozen check refuses
an exception that matches no change: trial 1, whose exceptions named every
listed cell, failed it with 367 such names. The count therefore writes the
listed cells of the kinds that the check judges: removed cells, flops added
on clock leaves, and cells that a repair stage moved. On run r9's ECO 1
databases the lists give the same three cells as the comparison of release
1.0 did (``_38654_``, ``_39004_``, ``_41291_``, resized and moved by the
repair), and on the dev build's ECO 2 the same eight new flops. A move of
any other cell is left to the frozen check.

5 Clock wiring report
=====================

``scripts/eco_wiring.py`` compares every net of an ECO's final DEF with the
base's: connections, use, non-default rule and the routing statements. It
lists every net with other wiring and every clock net whose rule or wiring
changed, and fails on a clock net that changed and is not a leaf net that
the patch lists, on a listed leaf net that changed its rule or lost any
statement of its base routing (routed again, not given stubs), and on a
net that lost or changed its rule. It runs as a stage of both ECOs
(``reports/eco1_wiring.txt``, ``reports/eco2_wiring.txt``), on fixtures in
CI (``tests/eco_wiring_fixtures.sh``: a good ECO and five bad ones, each
caught; the fifth, a leaf net routed again, was added with the stubs) and
in the faults part of ``make signoff``.

On release 1.0's ECO databases (run r9), with no leaf net listed, it fails
as it must:

=======================  ================  ================
Release 1.0 (run r9)     ECO 1, slice      ECO 2, top
=======================  ================  ================
Nets, base / ECO         33,901 / 34,162   23,145 / 23,230
Nets with other wiring   330               211
Clock nets changed       69                143
Rule nets, base / ECO    68 / 0            141 / 0
Failures                 137               284
=======================  ================  ================

The clock nets that changed in ECO 2 include the two leaf nets
``clknet_leaf_3_clk_regs`` (five new flops) and
``clknet_1_1__leaf_u_axil_slave.u_write_gate.gated_clk`` (three): they are
the leaf nets of the new flops, which the patch stage of 1.0 unwired and the
route routed again in full. In ECO 1 the leaf net
``clknet_2_2__leaf_gen_lane[0].u_add.round_clk`` gains no flop; in the held
routes of section 2 it met the net ``eco1_net_91`` of the new cell
``eco1_cell_91`` in a short marker, where the 1.0 route was free to route
it again.

6 Release 1.1
=============

Release 1.1 is declared at commit 1b77078 from run r12, one ``make
signoff`` of that commit from an empty build, run once without a stop
(296 minutes), whose every part passed, and the release-mode run on its
build. Run r11, whose history follows, built the same databases byte for
byte, and a first release-mode run was made on its build.

Run r10 began as a clean clone of commit cd996e5 with an empty ``build/``,
built the base and ran ``make signoff`` after moving to commit 6c3ca4e; its
base databases equal run r9's byte for byte, its parts slice-signoff and
slice-checks passed, and it was stopped in its ECO 1 route (trial 2) once
trial 2's sign-off on the dev build had failed.

Run r11 began as a clean clone of commit 02fe170 with an empty ``build/``
(``/var/cache`` on the build machine, not committed). At that commit it
built the base slice and its views, both ECO netlists, the base top, and
ECO 1's patch and repair (``make slice-final slice-views``, ``make
eco1-synth eco2-synth``, ``make -k -j2 top-final
build/eco/sae_slice/5_2_repair.odb``). No base stage's inputs differ between
02fe170 and any later commit named here. Every base database equals run
r9's byte for byte: each stage database of the slice and the top from
floorplan to ``6_final.odb``, their ``6_final.def`` and ``6_final.v``, and
the slice's views; the SPEF and GDS files differ in their date lines only.

- ``make eco1-final`` at commit 03493d8 routed ECO 1 as on the dev build
  (the same counts in each round: 15 and 158, 1 and 147, 0 and 145 router
  and checker markers, then one repair with no marker and no clock net
  moved). A first ``make signoff``, at commit 1de50c9, gave SIGNOFF PASS
  for ``sae_slice`` and ``sae_slice_eco1`` and passed both slices' own
  checks. In it, ECO 2's route found the two leaf nets without their
  wires: the patch's incremental global route drops them, though the patch
  no longer touches them. The route routed them in full, which the clock
  wiring report fails, and that ``make signoff`` was stopped in ECO 2's
  route.
- Commit 2bd2058 copies such a leaf net's wire back from the base; commit
  1ffe32c runs the flows and parts of ``make signoff`` in one parallel
  make, each part after the databases and sign-off runs that it reads.
- ``make signoff`` at commit 1ffe32c, on the same build, routed ECO 1 again
  (its route script had changed): the same markers in every round, and the
  same clock wiring report. ECO 2's first route stage routed 149 nets and
  8 stubs (3 router markers, 43 checker markers), then 7 nets and 3 stubs
  (0 and 30, 6 keep-outs), and one repair ended with no marker and no clock
  net moved; the hold repair at FF added no cell, and the second route
  stage had no net to route. Its parts: slice-signoff (SIGNOFF PASS,
  ``sae_slice``, 28 checks), slice-checks (3 passed), eco-slice-signoff
  (SIGNOFF PASS, ``sae_slice_eco1``, 29), eco-slice-checks (3 passed),
  top-signoff (SIGNOFF PASS, ``sae_top``, 30), top-checks (4 passed), ir,
  faults (7 passed), eco-top-signoff (SIGNOFF PASS, ``sae_top_eco2``, 30),
  eco-top-checks (4 passed) and eco-ir passed, and the summary read
  ``sign-off parts: all 11 passed``.

=============================  ==========  ==========  ==========  ==========
Figure                         ECO 1, 1.0  ECO 1, 1.1  ECO 2, 1.0  ECO 2, 1.1
                               (r9)        (r11, r12)  (r9)        (r11, r12)
=============================  ==========  ==========  ==========  ==========
Sign-off                       PASS (29)   PASS (29)   PASS (30)   PASS (30)
Setup at SS                    +4.9 ps     +4.8 ps     +26.3 ps    +22.4 ps
Hold                           +6.8 ps     +6.5 ps     +4.9 ps     +5.3 ps
Cells added or moved           264 / 290   264 / 290   85 / 165    85 / 165
Nets with other wiring         330         352         211         89
Clock nets changed             69          0           143         2 (stubs)
Rule nets, base / ECO          68 / 0      68 / 68     141 / 0     141 / 141
DRC                            passed      passed      passed      passed
IR drop, VDD / VSS             0.36/0.40%  0.36/0.40%  1.91/1.87%  1.91/1.87%
=============================  ==========  ==========  ==========  ==========

Markers in run r11: ECO 1 ended with no router marker and no new checker
marker after three rounds and one repair, ECO 2 after two rounds and one
repair. Hold is sign-off's worst over its corners and modes.

The clock wiring reports (``reports/eco1_wiring.txt`` and
``reports/eco2_wiring.txt`` of the ECO folders) list the nets with other
wiring than the base. ECO 2's two listed leaf nets,
``clknet_1_1__leaf_u_axil_slave.u_write_gate.gated_clk`` (47 base
statements, none lost) and ``clknet_leaf_3_clk_regs`` (61, none lost),
changed by their stubs only; no other clock net of either ECO changed.

The release-mode run, ``make release`` on run r11's build after its clone
was moved to commit 1b77078 (which changes documents and the record only),
began at 11:00 and ended at 12:25 (85 minutes). It built no stage again. A
clean ``make signoff`` of commit 1b77078 (run r12) ran on the same machine
at the same time, and the kernel's out-of-memory killer ended the sign-off
run of ``sae_top_eco2`` at 11:33, after 952 s, when the last check that it
had printed was ``coverage`` and every printed check had passed::

    scripts/signoff.sh: line 36: 20430 Killed                  signoff run signoff/$name.toml -j "$THREADS" $SIGNOFF_FLAGS 2>&1
    === sae_top_eco2 sign-off FAILED in 952 s

The part eco-ir, which reads that run, failed with it. Both parts were run
again after the make had ended, the same command with the same flags, from
12:10 to 12:49 (``scripts/signoff.sh eco-top-signoff eco-ir`` with
``SIGNOFF_FLAGS=--release``). The sign-off lines at the release bars::

    SIGNOFF PASS sae_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL sae_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS sae_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL sae_top_eco2 (not signed off): 30 passed; failed: mutants; not applicable: antenna, rebuilt, faults

Each top fails ``mutants`` alone: 25 of 30 caught (83.333%, against 85%),
with the survivors 4, 11, 18, 21 and 23 of release 1.0 (``mutants.rst``).
The ``record`` check, which compares the run's figures with
``runs/signoff.csv``, passed on all four. Every own check passed:
slice-checks and eco-slice-checks (3 each), top-checks and eco-top-checks
(4 each), ir, eco-ir and faults (7). So at the release bars the ECO
revision of release 1.1 gives the same verdicts as release 1.0's run r8.

Run r12 began at 11:00 as a clean clone of commit 1b77078 with an empty
``build/`` and ran one ``make signoff`` in it, with no stop and no
restart; it ended after 296 minutes with ``sign-off parts: all 11
passed``. Each part's last line, as the summary printed it::

    part slice-signoff: 1 passed, 0 failed
    part slice-checks: 3 passed, 0 failed
    part eco-slice-signoff: 1 passed, 0 failed
    part eco-slice-checks: 3 passed, 0 failed
    part top-signoff: 1 passed, 0 failed
    part top-checks: 4 passed, 0 failed
    part ir: 1 passed, 0 failed
    part faults: 7 passed, 0 failed
    part eco-top-signoff: 1 passed, 0 failed
    part eco-top-checks: 4 passed, 0 failed
    part eco-ir: 1 passed, 0 failed
    sign-off parts: all 11 passed

The sign-off lines::

    SIGNOFF PASS sae_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sae_slice_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sae_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF PASS sae_top_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

Its databases were compared with run r11's and run r9's with ``cmp``: the
stage databases of the slice, the top and both ECOs, their ``6_final.def``
and ``6_final.v``, the slices' views, the ECOs' change lists and count and
clock wiring reports, 89 files in all, equal run r11's byte for byte, and
the base's 51 equal run r9's. The SPEF files equal with their ``*DATE``
lines left out, and the four GDS files differ from r11's (and the base's
from r9's) only in the date fields of their BGNLIB and BGNSTR records, read
record by record. The ``runs/signoff.csv`` that it wrote equals the
committed one (``git status`` in its clone was clean). Its figures are
therefore those of the table above and of run r11.

Run r12 shared the machine with the release-mode run on run r11's
build from 11:00 to 12:49, and none of r12's processes was killed.

The release-mode run, ``make release`` in run r12's clone right after its
``make signoff``, began at 15:57 and ended at 16:49 (52 minutes), with no
stage built again and no process killed. Its verdicts equal those of the
release-mode run on run r11's build and of release 1.0's run r8::

    SIGNOFF PASS sae_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL sae_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS sae_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL sae_top_eco2 (not signed off): 30 passed; failed: mutants; not applicable: antenna, rebuilt, faults

Both tops fail ``mutants`` alone, 25 of 30 caught (83.333%, against 85%),
survivors 4, 11, 18, 21 and 23; ``record`` passed on all four; the summary
read ``sign-off parts: 2 of 11 failed or did not run`` (top-signoff and
eco-top-signoff), and every own check and planted fault passed:
slice-checks and eco-slice-checks (3 each), top-checks and eco-top-checks
(4 each), ir, eco-ir and faults (7).

After it, ``make -j4 handoff`` in the same clone built the hand-off folders
of both levels and both revisions in 23 minutes, with exit status 0 and no
flow stage built again. Each of ``build/handoff/sae_slice_base``,
``sae_top_base``, ``sae_slice_eco`` and ``sae_top_eco`` lists 24 files in
its manifest. The ECO top's ``sae_top.v`` there equals its ``6_final.v``
(SHA-256 54692e0c...).
