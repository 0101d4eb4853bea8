========================================
Releases 1.0 and 1.1, and the RTL Freeze
========================================

This record keeps what the README stated about releases 1.0 and 1.1, their
ECO revision and the RTL freeze up to run r15, when the README was cut down to
the current run. The text is as it stood at commit cdf1651.

1 Release 1.1
=============

Release 1.1 is built from its commit: a clean clone checked out at 1b77078, with an empty ``build/``, and ``make
signoff`` in it (296 minutes in run r12), then ``make release`` for the release bars.

**Release 1.1** is declared at commit 1b77078, from run r12: one ``make signoff`` (record mode) of that commit in a
clean clone with an empty ``build/``, run once without a stop, which ended with all 11 parts passing in 296 minutes
(``sign-off parts: all 11 passed``): SIGNOFF PASS for ``sae_slice`` (28 checks), ``sae_top`` (30), ``sae_slice_eco1`` (29) and
``sae_top_eco2`` (30), every own check on both revisions passing, and every planted fault failing its check as it must.
Its base databases equal run r9's byte for byte, every database of both revisions equals run r11's, and the
``runs/signoff.csv`` that it wrote equals the committed record. Its release-mode run, ``make release`` on the same build
right after it (52 minutes), gave the verdicts of release 1.0: SIGNOFF PASS for ``sae_slice`` (29 checks) and
``sae_slice_eco1`` (30); ``sae_top`` and ``sae_top_eco2`` fail ``mutants`` alone (25 of 30, survivors 4, 11, 18, 21 and 23, as
in release 1.0) and pass the other 30 checks, ``record`` among them; every own check passed. An earlier release-mode run
on run r11's build, whose databases are the same, gave the same verdicts, with one part ended by the out-of-memory
killer while run r12 shared the machine and run again (``runs/eco_release_1_1.rst``, section 6). As in release 1.0, the
two tops are therefore not signed off at the release bars (mutants), and all four configurations pass at the sign-off
bars. What changed since release 1.0:

- the cause of release 1.0's markers with the clock roots' double-spacing rule kept: read back from the routed
  database, the roots' own wiring at their pins is judged against the rails at the rule's spacing, and the router
  rips the roots up and cannot route them again within it (``runs/eco_release_1_1.rst``, section 1);
- an ECO route stage that holds every net that the ECO does not change, with the base's wiring and rule, in a scratch
  session read from DEF (``flow/eco_route.tcl``, ``flow/eco_route_scratch.tcl``); the router's own checker on each round's
  spliced DEF (``flow/eco_route_check.tcl``), since the router keeps no corner spacing from held wiring; a repair of the
  checker's markers between signal nets by the detailed router, after which every clock net's wire is copied back;
- stubs from ECO 2's two clock leaf nets to their new flops: the leaf nets keep the base's wiring and gain only the
  stubs (``runs/eco_release_1_1.rst``, sections 2 and 3);
- sign-off's [frozen] exceptions from the patch and repair stages' own change lists (``flow/eco_count.tcl``);
- the clock wiring report, a stage of each ECO, which fails on release 1.0's ECO databases as it must, and on a leaf
  net that is routed again rather than given stubs; it runs on fixtures in CI and in the faults part.

The ECO revision of release 1.1 (run r12; run r11 built the same databases) against release 1.0's (run r9),
from sign-off and the clock wiring report:

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 1, slice: 1.0 (r9)
     - ECO 1: 1.1 (r12)
     - ECO 2, top: 1.0 (r9)
     - ECO 2: 1.1 (r12)
   * - Sign-off
     - PASS, 29 checks
     - PASS, 29 checks
     - PASS, 30 checks
     - PASS, 30 checks
   * - Setup at SS
     - +4.9 ps
     - +4.8 ps
     - +26.3 ps
     - +22.4 ps
   * - Hold
     - +6.8 ps
     - +6.5 ps
     - +4.9 ps
     - +5.3 ps
   * - Cells added or moved, of the ceiling
     - 264 of 290
     - 264 of 290
     - 85 of 165
     - 85 of 165
   * - Nets with other wiring than the base
     - 330
     - 352
     - 211
     - 89
   * - Clock nets changed
     - 69
     - 0
     - 143
     - 2 (the listed leaf nets, stubs only)
   * - Rule nets, base / ECO
     - 68 / 0
     - 68 / 68
     - 141 / 0
     - 141 / 141
   * - DRC
     - passed
     - passed
     - passed
     - passed
   * - Static IR drop, VDD / VSS
     - 0.36% / 0.40%
     - 0.36% / 0.40%
     - 1.91% / 1.87%
     - 1.91% / 1.87%


Run r11 began as a clean clone of commit 02fe170 with an empty ``build/``, and built the base slice, the base top and
ECO 1's patch and repair there (``make`` of those targets); no base stage's inputs differ between 02fe170 and any later
commit named here. Every base database equals run r9's (the slice's and the top's stage databases from floorplan to
``6_final.odb``, their ``6_final.def`` and ``6_final.v``, and the slice's views; the SPEF and GDS files differ in their date
lines only). A first ``make signoff``, at 1de50c9 after ECO 1 was routed at 03493d8, showed that the patch's incremental
global route leaves ECO 2's two leaf nets without their wires, so that they were routed again in full; it was
stopped in ECO 2's route. Commit 2bd2058 copies such a leaf net's wire back from the base, and commit 1ffe32c runs the
flows and parts of ``make signoff`` in one parallel make. The ``make signoff`` at 1ffe32c, on the same build, routed ECO
1 again (the same markers in every round and the same clock wiring report) and every stage of ECO 2, and ran every
part.
``runs/signoff.csv`` is the record that it wrote (``runs/eco_release_1_1.rst``, section 6).

Run r12 is the release's run: a clean clone of commit 1b77078 with an empty ``build/`` (a folder under ``/var/cache``, not
committed), and one ``make signoff`` in it, which built both revisions and ran every part without a stop or a restart in
296 minutes. Its stage databases, ``6_final`` files, views, change lists and clock wiring reports equal run r11's byte
for byte (the SPEF and GDS files differ in their date lines only), and its ``runs/signoff.csv`` equals the committed
one, which run r11 wrote.

2 Release 1.0
=============

**Release 1.0** is declared at commit 339f04d, from release run r8: one ``make release`` of both revisions in a clean
clone of that commit with an empty ``build/`` (``runs/release_r8.rst``). At the release bars the design is **not signed
off**: ``sae_top`` and ``sae_top_eco2`` each fail one check, ``mutants``, and pass the other 30; ``sae_slice`` and
``sae_slice_eco1`` end in SIGNOFF PASS. Every own check passed on both revisions, and every planted fault failed its
check as it must. Run again on the same build at the sign-off bars, where the second testbench counts too, ``sae_top``
and ``sae_top_eco2`` end in SIGNOFF PASS with 31 checks each.

::

    SIGNOFF PASS sae_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL sae_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS sae_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL sae_top_eco2 (not signed off): 30 passed; failed: mutants; not applicable: antenna, rebuilt, faults

What is closed:

- Release 1.1 (run r12, above): both ECO databases keep the base's non-default rule and wiring on every clock net but
  the two listed leaf nets of ECO 2, which gain stubs only, as the clock wiring report shows; the frozen exceptions come
  from the patch and repair stages alone.
- Release 1.1's hand-off: ``make -j4 handoff`` in run r12's clone after its release-mode run, with no flow stage built
  again, built all four folders of ``build/handoff/`` (24 files each, every manifest complete) in 23 minutes; the ECO
  top's netlist there equals its signed database's (SHA-256 54692e0c...).
- One ``make signoff`` at the sign-off bars (``--record``), run r9 in a clean clone of commit e233d97 with an empty
  ``build/``, ended all 11 of its parts passing in 271 minutes (``runs/closure_r9.rst``): SIGNOFF PASS for ``sae_slice``
  (28 checks), ``sae_top`` (30), ``sae_slice_eco1`` (29) and ``sae_top_eco2`` (30), every own check on both revisions, and
  every planted fault failing its check as it must. ``signoff/pending`` holds no row. The ``runs/signoff.csv`` that it
  wrote equals the committed file byte for byte, and its databases equal run r8's.
- Both levels of both revisions at the sign-off bars: ``signoff run --record`` ends in SIGNOFF PASS for ``sae_slice``
  and ``sae_top`` (runs slice-r6 and top-r6, commit 4eee5fc, and again r7 at 98acdc1), ``sae_slice_eco1`` (run
  slice-eco1-r3) and ``sae_top_eco2`` (run top-eco2-r4), the ECO runs at commit c74e239. Run r8 built the same
  databases byte for byte, and its figures equal the record (``runs/signoff.csv``) to its digits.
- Timing, power, IR drop, DRC, LVS, equivalence, the [frozen] tables of both ECOs and their 1% ceilings, at the
  release bars too (run r8).
- The own checks on both revisions: four-state reset simulation, scan shift through all 40 chains, flat timing,
  layout figures, idle power and IR split, each with its planted faults (run r8).
- Hand-off: ``make -j4 handoff``, run in the release clone after run r8 with no flow stage built again, built all
  four folders of ``build/handoff/`` (24 files each, every manifest complete) in 26 minutes (``runs/release_r8.rst``).

What is open:

- Mutants at the release bars (``sae_top`` and ``sae_top_eco2``). Only the main testbench counts at a release, and it
  catches 25 of the 30 drawn mutants (83.3%, against 85%). With the second testbench, which checks that the slice
  clocks stop, the top catches 26 of 30 and passes at the sign-off bars. Of the five survivors, 11 is equivalent from
  every state that the core reset leaves, 18 is redundant, 23 shows only inside a core reset shorter than the
  specification's 16-cycle minimum, and 4 and 21 change only the slice clocks, which the main bench may not probe.
  Five rounds of tests are recorded in ``runs/mutants.rst``; the design and the draw are left as they are.
- Known weaknesses: the ECOs are larger than the specification's estimates (ECO 1 adds 261 cells, not about 100;
  ECO 2 adds 8 flops, not 5), both within the 1% ceiling. In the ECO route the router keeps routed wires neither off
  held nets' pins nor at corner spacing from held wires; the stage makes up for the first with obstructions and a
  check of changed cells' pins and obstructions against held wires before each round, and for the second with its
  checker and repair, in which signal nets beside the changed ones may be routed again (in run r11's ECO 1, 352
  nets that the base has too carry other wiring, the changed ones included; 330 in release 1.0; 362 in run r13).
  The repair's router writes the clock nets back (the rule nets' statements all tapered) and may move a clock net;
  the stage copies every clock net's wire back and checks again, and on the dev build and runs r11 and r13 it moved
  none. Release 1.1's ECO databases hold new wires beside a held clock root at the kit's spacing, not at the root's
  double spacing (3 places in ECO 1 and 14 in ECO 2, all on M3); the ECO route now routes such nets again beside a
  keep-out and the clock wiring report fails on any that is left (below).

3 Earlier Runs
==============

Earlier runs:

- Runs slice-r7 and top-r7, one ``make signoff`` at commit 98acdc1 from an empty ``build/``, ended the base part ``10
  passed, 0 failed`` and passed both ECO sign-off runs; the session that ran it ended in the ECO part's idle power
  step, and its ECO IR split and planted faults never ran (``runs/closure_r7.rst``). Run r8 repeats the whole target.
- Run r6 (commit 4eee5fc) ended ``15 passed, 0 failed`` after one restart of the top's stage ``5_4_eco_fast``, which an
  out-of-memory kill had stopped (``runs/closure_r6.rst``).
- ECO 2's runs top-eco2-r1 and r2 failed the clock slew limit with the new flops up to 125 um from their leaf buffer;
  the patch now places each on the free site nearest to it (1.4 to 6.7 um). ECO 1's runs slice-eco1-r1 and r2 used
  the patch before its determinism fix (commit c74e239), which takes candidate nets in database order.
- ``runs/README.rst`` lists every run behind a figure.

4 ECO Revision of Release 1.1
=============================

ECO 1 (slice: overflow saturates) and ECO 2 (top: ``WB_THRESHOLD`` stops ingress) are RTL patches in ``eco/``, applied by
``make eco-rtl`` to a copy under ``build/eco/src/``, with the reference model's options, the ECO revision's testbench
(``eco/eco_tests.patch``, whose runs pass on the ECO RTL and fail on the base RTL, and the reverse) and sign-off
configurations ``signoff/sae_slice_eco1.toml`` and ``signoff/sae_top_eco2.toml``. CI runs the ECO revision's bench.

The ECO stages (``flow/eco.mk``) start from the routed base database before fill. The patch copies the changed
registers' input cones from the ECO netlist into the database and gives the touched nets new global routes. The base
repair code then runs in both modes at SS and FF on placement estimates, with every unchanged cell locked, and one
detailed route connects the nets without wires (``flow/eco_route.tcl``). Fill, GDS and the count against the 1%
ceiling follow, and for ECO 1 the slice views that ECO 2 reads. No level is synthesized, placed or routed again as a
whole.

The route holds every net that the ECO does not change. Each round writes the database as DEF and routes the changed
nets in a scratch session read from it (``flow/eco_route_scratch.tcl``), where every other net is a special net whose
special wiring is its wire's shapes, so that the router neither rips it up nor reroutes it; the routed nets' wires are
then copied back and compared with the round's DEF. The router keeps no corner spacing from special wiring, so after
each round the router's own checker reads the spliced DEF with every net regular (``flow/eco_route_check.tcl``).
Checker markers at held clock nets, rails or stubs route the routed nets again beside a keep-out; those between
signal nets only are repaired at the end by the detailed router in the stage's own session, after which every clock
net's wire is copied back from the database as it stood before. ECO 2's clock leaf nets keep their wires, and each new
flop gets a stub: a piece of the leaf's wire near it becomes the pin of a stub net, whose routed wire is appended to
the leaf's. The clock roots keep their double-spacing rule: release 1.0 took it off, because with it the router
judged the roots' kept wiring at their pins against the rails and, ripping the roots up, stayed at about 300 markers
(``runs/eco_release_1_1.rst``, section 1). The patch and repair stages list the cells that they change, and the count
writes sign-off's [frozen] exceptions from those lists. The clock wiring report (``scripts/eco_wiring.py``, a stage of
each ECO) compares every net of the final DEF with the base's and fails on a clock net that changed and is not a leaf
net to which ECO 2 adds a flop, and on such a leaf net that lost any of its base wiring.

The following table gives the figures of release 1.1's ECO revision: run r12 (``make signoff``, record mode) and the
release-mode run on its build. Release 1.0's figures (runs slice-eco1-r3 and top-eco2-r4, release run r8) are in
the status section's comparison and in ``runs/release_r8.rst``.

.. list-table::
   :header-rows: 1

   * - Item
     - Target
     - ECO 1, slice (r12)
     - ECO 2, top (r12)
   * - Sign-off
     - SIGNOFF PASS
     - PASS, 29 checks
     - PASS, 30 checks
   * - Sign-off at the release bars
     - SIGNOFF PASS
     - PASS, 30 checks
     - FAIL: mutants (25 of 30 by the main bench); 30 other checks pass
   * - Setup at SS
     - >= 0
     - +4.8 ps
     - +22.4 ps
   * - Hold at FF
     - >= 0
     - +6.5 ps
     - +5.3 ps
   * - Cells added or moved
     - 1% (290 slice, 165 top)
     - 264
     - 85 (8 flops)
   * - Equivalence to the ECO netlist
     - proved
     - 5,988 registers, 289 outputs
     - 5,125 registers, 325 outputs
   * - Frozen layout
     - unchanged but the listed cells
     - passed
     - passed
   * - Clock nets changed (clock wiring report)
     - none but ECO 2's listed leaf nets
     - 0
     - 2 leaf nets, stubs only
   * - Static IR drop
     - slice 1.0%, top 2.0%
     - 0.36% VDD, 0.40% VSS
     - 1.91% VDD, 1.87% VSS; sum with the slice 2.28%
   * - DRC and LVS
     - passed
     - passed
     - passed
   * - Mutants, coverage of lines
     - sign-off's bars
     - 29 of 30, 99.3%
     - 26 of 30 with the second bench, 99.7%
   * - Clock slew at TT
     - 60 ps
     - passed
     - passed


ECO 2's first pass (top-eco2-r1) missed hold at FF by 3.1 ps on four scan inputs of the new flops; a hold repair at
FF on the routed database's SPEF and a second route of the new nets closed it in run top-eco2-r2. Both runs failed
the clock slew limit on the new flops' clock pins, because the patch had placed the flops beside their logic, up to
125 um from their leaf buffer. Run top-eco2-r3 places each new flop on the free site nearest to its leaf buffer and
is signed off, as is run top-eco2-r4, which repeats it on the slice of run slice-eco1-r3.

On the ECO revision the own checks pass on runs slice-eco1-r3 and top-eco2-r4: the scan shift of both levels (29,063
flops in 40 chains at the top, the 8 new flops in chain 3), both levels' layout figures, flat timing
(func setup +5.1 ps at SS, hold +4.9 ps at FF in both modes, slice means 6.0 to 37.4 ps from the top's), idle power (8.35% at SS, 3.26% at TT, from the hand-off's simulation of these netlists) and the
IR split (2.28% per rail). The four-state reset simulation reads the patched RTL, which is unchanged since run
top-eco2-r2. The planted faults were run on the base revision only.

The release run r8 repeated these checks on the same databases, and each passed (``runs/release_r8.rst``). Run r12 ran them again on release 1.1's ECO databases, and each passed
(``runs/eco_release_1_1.rst``, section 6).

5 RTL Freeze
============

The RTL was frozen at commit 165e385. From there on an RTL change needs a reason from a report, a review or a failing
test. Four changes have been made since. Commits 1f4928a and 62fd987 mend the sustained rate on even spreads whose
misses line up across three or four slices (design review rows T4 to T6): the slice's eviction buffer holds six beats
in place of four, and the top's eviction arbiter grants the slice with the most beats waiting, with a 31-cycle wait
limit against starvation. Their reason is the workload run's placements: five misses in twenty rows, blocks of eight
and shuffled blocks of four took up to 4.445 cycles a row on the old RTL against the specification's 4.0
(``runs/rate_r14.rst``). The slice grew to 6,547 flops and its core to 144.1 x 102.9 um, the top's die to 306.5 x
276.2 um. Commit c8e33bf clears the AXI4-Lite slave's readies from the first stage of
the AXI reset synchronizer, two core cycles ahead of the slave's other registers, and lets a read taken at the last
edge be answered. Its reason is design review row C6: a handshake completed at the first ``axi_clk`` edge after the
reset was accepted and dropped, with no strobe and no response (the directed scan in ``resets`` failed 12 ways on the
old RTL). The first change is commit 1b34e4e, which makes the evict buffer's three assertions wait for a reset of at
least 8 cycles and keeps them out of synthesis (``ifndef SYNTHESIS``, with both synthesis scripts defining ``SYNTHESIS``).
Its reason is the top's gate-level simulation from random state, which stopped at 3 ns on ``a_granted_beat_present``
(run top-r2). The synthesized logic is unchanged, but ABC maps the new netlist differently: 26,051 cells against
26,152. At freeze the routed slice held 4,642.7 um2 of standard cells and 2,247.2 um2 of SRAM (eight 8.36 x 33.6 um
macros), 6,889.9 um2 in all (run slice-r3); the signed-off slice holds 4,655.1 um2, 6,902.3 um2 in all (run
slice-r4). At 45% utilization and 1.4:1 that gives a core of about 146.4 x 104.6 um (146.5 x 104.7 um for slice-r4);
the slice's core is 142.0 x 101.5 um (47.9% for slice-r4). The top's die is 302.3 x 273.5 um (1.11:1). Coverage joins CI from the
freeze on.
