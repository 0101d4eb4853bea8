# Sparse-gradient scatter-add engine

The engine accumulates BF16 embedding-row gradients into FP32 partial sums for the backward pass of a
recommendation-training accelerator and hands evicted or drained rows to the memory-side DMA. It is built in ASAP7 at a
900 MHz core clock as two hardened levels: `sae_top` (router, writeback buffer, batch-end drain, AXI4-Lite registers,
clocking) around four copies of `sae_slice` (tag array, staging SRAMs, FP32 adder lanes). The RTL is SystemVerilog, the
flow is the project's own Yosys and OpenROAD Tcl driven by make, and sign-off is the installed `signoff` command.

![Routed top level](runs/sae_top_final.png)

The picture shows the routed top level (run top-r15): the four slices as grey blocks, the spine between them with the
top's logic and wiring, and the four writeback SRAMs in its eastern part. The routed slice is in
`runs/sae_slice_final.png` (run slice-r5).

## Status

**Toward release 2.0, run r15** (a dev build on the machine of run r14, not a release; `runs/r15.rst`). The sustained
rate holds 4.0 cycles a row on the placements of the specification's first rate table (section 5), with six-beat
eviction buffers in the slice and grants to the slice with the most beats waiting, with a 31-cycle wait limit
(`runs/rate_r14.rst`). It **misses** the requirement on eight other placements of even spreads with at least half the
rows hitting (hits at random, blocks of eight after other traffic, blocks of sixteen, indices in pairs with blocks of
eight), at 4.008 to 4.907 cycles a row; the targets table and `signoff/pending` list each. The slice core is 144.1 x 102.9 um (45.5% after global placement), the top's die 306.50 x
276.21 um, with two spare clusters in each channel between the slices (17 clusters). What stands:

- `sae_slice` (slice-r15, databases of slice-r14b, whose repair after routing starts with an electrical repair;
  commit 9723388's flow): SIGNOFF PASS, 28 checks, setup +7.6 ps at SS, hold +6.7 ps at FF, 29.93 mW. Own checks
  pass: 8 scan chains of 821 flops, floorplan 45.5%, layout figures, spare map.
- `sae_top` (top-r15, commit e416f72's flow on slice-r15's views): SIGNOFF PASS, 30 checks, setup +13.1 ps at SS,
  hold +6.1 ps at FF, static drop 1.56% VDD and 1.48% VSS (r14: 2.10% and 2.07%; the M8 and M9 mesh is now at a 10.8
  um pitch). Own checks pass (5 of 5): 40 scan chains (31,420 flops), flat timing (setup +10.6 ps at SS, hold +6.1 ps
  at FF on a crossing path, r14: -2.8 ps, now mended by the stage `5_5_crossing_hold`), layout figures, idle power
  (8.84% at SS, 3.54% at TT), spare map (38.8 um).
- ECO 1 (slice-eco1-r15, on slice-r15): SIGNOFF PASS, 29 checks, setup +4.5 ps at SS, hold +6.6 ps at FF, 173 cells
  added or moved against the ceiling of 290, clock wiring report clean. Its first route read -65.7 ps and the
  threshold swap's four rounds left -2.7 ps, which failed sign-off; the swap now takes up to twelve rounds in the
  slice (five served). Own checks pass (3 of 3).

Open:

- ECO 2 and ECO 3. Run r14's ECO 2 ran on a stale ECO 2 netlist: `make eco2-final` reads the netlist as it stands,
  and it had been synthesized before the arbiter's wait limit, so the patch added 538 cells in one crowded place and
  the route never converged. Synthesized again in run r15, the patch adds 65 cells. Its route then stopped in round 1
  on two cases that the stage did not handle (a new flop with a stub beside a marker, and a marker box given twice in
  one round); commit dd6f95e handles both. On a copy of that build it went through round 1 (8 router markers, 66
  checker markers, 14 new wires beside clock roots) and was in round 2 when the session's runs ended. No ECO 2 or
  ECO 3 database of the current design has been routed or signed off.
- The release run (`make signoff` from an empty build, all five configurations, and its release-mode run).
- Commits after the runs change stamps of this build: the ECO route script (dd6f95e) makes ECO 1's route stage run
  again, with the same behaviour in the slice; the threshold swap's round limit (f29b290) makes the top's stage
  `5_5_vt_swap` run again, with four rounds at the top as before.
- `runs/signoff.csv` holds run r15's rows for `sae_slice`, `sae_top` and `sae_slice_eco1`, and older rows for
  `sae_top_eco2`; the release run rewrites it.
- CI at commit dd6f95e on a clean clone with an empty HOME: 15 passed, 0 failed (about 20 minutes). Later commits
  change records and documents only.

Release 1.1 is built from its commit: a clean clone checked out at 1b77078, with an empty `build/`, and `make
signoff` in it (296 minutes in run r12), then `make release` for the release bars.

**Release 1.1** is declared at commit 1b77078, from run r12: one `make signoff` (record mode) of that commit in a
clean clone with an empty `build/`, run once without a stop, which ended with all 11 parts passing in 296 minutes
(`sign-off parts: all 11 passed`): SIGNOFF PASS for `sae_slice` (28 checks), `sae_top` (30), `sae_slice_eco1` (29) and
`sae_top_eco2` (30), every own check on both revisions passing, and every planted fault failing its check as it must.
Its base databases equal run r9's byte for byte, every database of both revisions equals run r11's, and the
`runs/signoff.csv` that it wrote equals the committed record. Its release-mode run, `make release` on the same build
right after it (52 minutes), gave the verdicts of release 1.0: SIGNOFF PASS for `sae_slice` (29 checks) and
`sae_slice_eco1` (30); `sae_top` and `sae_top_eco2` fail `mutants` alone (25 of 30, survivors 4, 11, 18, 21 and 23, as
in release 1.0) and pass the other 30 checks, `record` among them; every own check passed. An earlier release-mode run
on run r11's build, whose databases are the same, gave the same verdicts, with one part ended by the out-of-memory
killer while run r12 shared the machine and run again (`runs/eco_release_1_1.rst`, section 6). As in release 1.0, the
two tops are therefore not signed off at the release bars (mutants), and all four configurations pass at the sign-off
bars. What changed since release 1.0:

- the cause of release 1.0's markers with the clock roots' double-spacing rule kept: read back from the routed
  database, the roots' own wiring at their pins is judged against the rails at the rule's spacing, and the router
  rips the roots up and cannot route them again within it (`runs/eco_release_1_1.rst`, section 1);
- an ECO route stage that holds every net that the ECO does not change, with the base's wiring and rule, in a scratch
  session read from DEF (`flow/eco_route.tcl`, `flow/eco_route_scratch.tcl`); the router's own checker on each round's
  spliced DEF (`flow/eco_route_check.tcl`), since the router keeps no corner spacing from held wiring; a repair of the
  checker's markers between signal nets by the detailed router, after which every clock net's wire is copied back;
- stubs from ECO 2's two clock leaf nets to their new flops: the leaf nets keep the base's wiring and gain only the
  stubs (`runs/eco_release_1_1.rst`, sections 2 and 3);
- sign-off's [frozen] exceptions from the patch and repair stages' own change lists (`flow/eco_count.tcl`);
- the clock wiring report, a stage of each ECO, which fails on release 1.0's ECO databases as it must, and on a leaf
  net that is routed again rather than given stubs; it runs on fixtures in CI and in the faults part.

The ECO revision of release 1.1 (run r12; run r11 built the same databases) against release 1.0's (run r9),
from sign-off and the clock wiring report:

| Figure | ECO 1, slice: 1.0 (r9) | ECO 1: 1.1 (r12) | ECO 2, top: 1.0 (r9) | ECO 2: 1.1 (r12) |
|---|---|---|---|---|
| Sign-off | PASS, 29 checks | PASS, 29 checks | PASS, 30 checks | PASS, 30 checks |
| Setup at SS | +4.9 ps | +4.8 ps | +26.3 ps | +22.4 ps |
| Hold | +6.8 ps | +6.5 ps | +4.9 ps | +5.3 ps |
| Cells added or moved, of the ceiling | 264 of 290 | 264 of 290 | 85 of 165 | 85 of 165 |
| Nets with other wiring than the base | 330 | 352 | 211 | 89 |
| Clock nets changed | 69 | 0 | 143 | 2 (the listed leaf nets, stubs only) |
| Rule nets, base / ECO | 68 / 0 | 68 / 68 | 141 / 0 | 141 / 141 |
| DRC | passed | passed | passed | passed |
| Static IR drop, VDD / VSS | 0.36% / 0.40% | 0.36% / 0.40% | 1.91% / 1.87% | 1.91% / 1.87% |

Run r11 began as a clean clone of commit 02fe170 with an empty `build/`, and built the base slice, the base top and
ECO 1's patch and repair there (`make` of those targets); no base stage's inputs differ between 02fe170 and any later
commit named here. Every base database equals run r9's (the slice's and the top's stage databases from floorplan to
`6_final.odb`, their `6_final.def` and `6_final.v`, and the slice's views; the SPEF and GDS files differ in their date
lines only). A first `make signoff`, at 1de50c9 after ECO 1 was routed at 03493d8, showed that the patch's incremental
global route leaves ECO 2's two leaf nets without their wires, so that they were routed again in full; it was
stopped in ECO 2's route. Commit 2bd2058 copies such a leaf net's wire back from the base, and commit 1ffe32c runs the
flows and parts of `make signoff` in one parallel make. The `make signoff` at 1ffe32c, on the same build, routed ECO
1 again (the same markers in every round and the same clock wiring report) and every stage of ECO 2, and ran every
part.
`runs/signoff.csv` is the record that it wrote (`runs/eco_release_1_1.rst`, section 6).

Run r12 is the release's run: a clean clone of commit 1b77078 with an empty `build/` (a folder under `/var/cache`, not
committed), and one `make signoff` in it, which built both revisions and ran every part without a stop or a restart in
296 minutes. Its stage databases, `6_final` files, views, change lists and clock wiring reports equal run r11's byte
for byte (the SPEF and GDS files differ in their date lines only), and its `runs/signoff.csv` equals the committed
one, which run r11 wrote.

**Release 1.0** is declared at commit 339f04d, from release run r8: one `make release` of both revisions in a clean
clone of that commit with an empty `build/` (`runs/release_r8.rst`). At the release bars the design is **not signed
off**: `sae_top` and `sae_top_eco2` each fail one check, `mutants`, and pass the other 30; `sae_slice` and
`sae_slice_eco1` end in SIGNOFF PASS. Every own check passed on both revisions, and every planted fault failed its
check as it must. Run again on the same build at the sign-off bars, where the second testbench counts too, `sae_top`
and `sae_top_eco2` end in SIGNOFF PASS with 31 checks each.

    SIGNOFF PASS sae_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL sae_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS sae_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL sae_top_eco2 (not signed off): 30 passed; failed: mutants; not applicable: antenna, rebuilt, faults

What is closed:

- Release 1.1 (run r12, above): both ECO databases keep the base's non-default rule and wiring on every clock net but
  the two listed leaf nets of ECO 2, which gain stubs only, as the clock wiring report shows; the frozen exceptions come
  from the patch and repair stages alone.
- Release 1.1's hand-off: `make -j4 handoff` in run r12's clone after its release-mode run, with no flow stage built
  again, built all four folders of `build/handoff/` (24 files each, every manifest complete) in 23 minutes; the ECO
  top's netlist there equals its signed database's (SHA-256 54692e0c...).
- One `make signoff` at the sign-off bars (`--record`), run r9 in a clean clone of commit e233d97 with an empty
  `build/`, ended all 11 of its parts passing in 271 minutes (`runs/closure_r9.rst`): SIGNOFF PASS for `sae_slice`
  (28 checks), `sae_top` (30), `sae_slice_eco1` (29) and `sae_top_eco2` (30), every own check on both revisions, and
  every planted fault failing its check as it must. `signoff/pending` holds no row. The `runs/signoff.csv` that it
  wrote equals the committed file byte for byte, and its databases equal run r8's.
- Both levels of both revisions at the sign-off bars: `signoff run --record` ends in SIGNOFF PASS for `sae_slice`
  and `sae_top` (runs slice-r6 and top-r6, commit 4eee5fc, and again r7 at 98acdc1), `sae_slice_eco1` (run
  slice-eco1-r3) and `sae_top_eco2` (run top-eco2-r4), the ECO runs at commit c74e239. Run r8 built the same
  databases byte for byte, and its figures equal the record (`runs/signoff.csv`) to its digits.
- Timing, power, IR drop, DRC, LVS, equivalence, the [frozen] tables of both ECOs and their 1% ceilings, at the
  release bars too (run r8).
- The own checks on both revisions: four-state reset simulation, scan shift through all 40 chains, flat timing,
  layout figures, idle power and IR split, each with its planted faults (run r8).
- Hand-off: `make -j4 handoff`, run in the release clone after run r8 with no flow stage built again, built all
  four folders of `build/handoff/` (24 files each, every manifest complete) in 26 minutes (`runs/release_r8.rst`).

What is open:

- Mutants at the release bars (`sae_top` and `sae_top_eco2`). Only the main testbench counts at a release, and it
  catches 25 of the 30 drawn mutants (83.3%, against 85%). With the second testbench, which checks that the slice
  clocks stop, the top catches 26 of 30 and passes at the sign-off bars. Of the five survivors, 11 is equivalent from
  every state that the core reset leaves, 18 is redundant, 23 shows only inside a core reset shorter than the
  specification's 16-cycle minimum, and 4 and 21 change only the slice clocks, which the main bench may not probe.
  Five rounds of tests are recorded in `runs/mutants.rst`; the design and the draw are left as they are.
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

Earlier runs:

- Runs slice-r7 and top-r7, one `make signoff` at commit 98acdc1 from an empty `build/`, ended the base part `10
  passed, 0 failed` and passed both ECO sign-off runs; the session that ran it ended in the ECO part's idle power
  step, and its ECO IR split and planted faults never ran (`runs/closure_r7.rst`). Run r8 repeats the whole target.
- Run r6 (commit 4eee5fc) ended `15 passed, 0 failed` after one restart of the top's stage `5_4_eco_fast`, which an
  out-of-memory kill had stopped (`runs/closure_r6.rst`).
- ECO 2's runs top-eco2-r1 and r2 failed the clock slew limit with the new flops up to 125 um from their leaf buffer;
  the patch now places each on the free site nearest to it (1.4 to 6.7 um). ECO 1's runs slice-eco1-r1 and r2 used
  the patch before its determinism fix (commit c74e239), which takes candidate nets in database order.
- `runs/README.rst` lists every run behind a figure.

The table below gives each target of the requirements. Rows that name slice-r15 or top-r15 come from run r15
(`runs/r15.rst`); the others from run r9 (commit e233d97), equal to release runs r8 and r12, and runs slice-r5 and
top-r5, where the path excerpts come from.

| Target | Specification | Measured | Runs |
|---|---|---|---|
| Core clock at SS, setup | 1.111 ns, WNS >= 0 | slice +7.6 ps; top +13.1 ps; whole design +10.6 ps in flat timing (func) | slice-r15, top-r15 |
| Hold at SS, TT and FF | >= 0 | slice +6.7 ps at FF; top +6.1 ps at FF (func and shift); whole design +6.1 ps at FF in flat timing | slice-r15, top-r15 |
| Sustained rate, placements of the specification's first rate table (section 5) | 4.0 cycles a row | 4.000, met | sign-off bench, both levels |
| Sustained rate, hits at random, 75% | 4.0 cycles a row | 4.000 to 4.008, **missed** | `rate_study`, seeds 1 to 4 |
| Sustained rate, hits at random, 62.5% | 4.0 cycles a row | 4.028 to 4.064, **missed** | `rate_study`, seeds 1 to 4 |
| Sustained rate, hits at random, 50% | 4.0 cycles a row | 4.316 to 4.388, **missed** | `rate_study`, seeds 1 to 4 |
| Sustained rate, indices in pairs, hits at random, 75% | 4.0 cycles a row | 4.000 to 4.010, **missed** | `rate_study`, seeds 1 to 4 |
| Sustained rate, indices in pairs, blocks of eight, 50% | 4.0 cycles a row | 4.125, **missed** | `rate_study` |
| Sustained rate, blocks of eight after random hits, 50% | 4.0 cycles a row | 4.000 to 4.812, **missed** | `rate_study`, seeds 1 to 4 |
| Sustained rate, blocks of eight after shuffled blocks of four, 50% | 4.0 cycles a row | 4.750, **missed** | `rate_study` |
| Sustained rate, blocks of sixteen misses and sixteen hits, 50% | 4.0 cycles a row | 4.907, **missed** | `rate_study` |
| Random spread (record only) | | 6.115 cycles a row | sign-off bench, top-r15 |
| Cells a slice | about 27,000 | 28,057 after the scan step (LANES 4), 28,606 placed with 336 spares | slice-r15 (r14's databases) |
| Top's own cells | about 12,000 | 15,108 after the scan step, 17,089 placed with 272 spares, 22,371 routed | top-r15 |
| SRAM macros | 36 | 36 (8 a slice, 4 at the top) | |
| Slice utilization | 45% within 1.5 points after global placement, about 1.4:1 | 45.5% after global placement, 144.1 x 102.9 um core (1.40:1) | slice-r15 (r14's databases) |
| Top outline | roughly square | 306.5 x 276.2 um die (1.11:1) | top-r15 |
| Channels between slices | at most 12 um | 11.676 um | top-r15 |
| SLVT share | at most 35% of cells | slice 7.09%, top 2.22%, whole design 6.44% | slice-r15, top-r15 |
| Idle power | at most 15% of full load | 8.84% at SS, 3.54% at TT | top-r15 |
| Static IR drop | 3% (top 2.0%, slice 1.0%) | slice 0.38% VDD, 0.37% VSS; top 1.56% VDD, 1.48% VSS | slice-r15, top-r15 |
| Layers | slice M1-M6, top M1-M7, M8-M9 power | held by sign-off's routing check at both levels | r9, r8; slice-r5, top-r5 |
| Modes and scan | func and shift, full scan | 40 chains of 640 to 821 flops (31,420 scan flops, spares included) flushed at gate level | top-r15 |
| Levels' clock balance (own) | slices within 5% of the period | slice means -8.7 to +9.4 ps from the top's at SS (limit 55.5) | top-r15 |

Figures of paths that touch an SRAM rest on its typical-only view and are estimates. The cell counts are above the
requirements' estimates (slice 28,057 against about 27,000 after the scan step is 4% over; the top's 15,108 against
about 12,000 is 26% over), with LANES at 4; nothing was added or removed to meet them.

### ECO revision

ECO 1 (slice: overflow saturates) and ECO 2 (top: `WB_THRESHOLD` stops ingress) are RTL patches in `eco/`, applied by
`make eco-rtl` to a copy under `build/eco/src/`, with the reference model's options, the ECO revision's testbench
(`eco/eco_tests.patch`, whose runs pass on the ECO RTL and fail on the base RTL, and the reverse) and sign-off
configurations `signoff/sae_slice_eco1.toml` and `signoff/sae_top_eco2.toml`. CI runs the ECO revision's bench.

The ECO stages (`flow/eco.mk`) start from the routed base database before fill. The patch copies the changed
registers' input cones from the ECO netlist into the database and gives the touched nets new global routes. The base
repair code then runs in both modes at SS and FF on placement estimates, with every unchanged cell locked, and one
detailed route connects the nets without wires (`flow/eco_route.tcl`). Fill, GDS and the count against the 1%
ceiling follow, and for ECO 1 the slice views that ECO 2 reads. No level is synthesized, placed or routed again as a
whole.

The route holds every net that the ECO does not change. Each round writes the database as DEF and routes the changed
nets in a scratch session read from it (`flow/eco_route_scratch.tcl`), where every other net is a special net whose
special wiring is its wire's shapes, so that the router neither rips it up nor reroutes it; the routed nets' wires are
then copied back and compared with the round's DEF. The router keeps no corner spacing from special wiring, so after
each round the router's own checker reads the spliced DEF with every net regular (`flow/eco_route_check.tcl`).
Checker markers at held clock nets, rails or stubs route the routed nets again beside a keep-out; those between
signal nets only are repaired at the end by the detailed router in the stage's own session, after which every clock
net's wire is copied back from the database as it stood before. ECO 2's clock leaf nets keep their wires, and each new
flop gets a stub: a piece of the leaf's wire near it becomes the pin of a stub net, whose routed wire is appended to
the leaf's. The clock roots keep their double-spacing rule: release 1.0 took it off, because with it the router
judged the roots' kept wiring at their pins against the rails and, ripping the roots up, stayed at about 300 markers
(`runs/eco_release_1_1.rst`, section 1). The patch and repair stages list the cells that they change, and the count
writes sign-off's [frozen] exceptions from those lists. The clock wiring report (`scripts/eco_wiring.py`, a stage of
each ECO) compares every net of the final DEF with the base's and fails on a clock net that changed and is not a leaf
net to which ECO 2 adds a flop, and on such a leaf net that lost any of its base wiring.

The following table gives the figures of release 1.1's ECO revision: run r12 (`make signoff`, record mode) and the
release-mode run on its build. Release 1.0's figures (runs slice-eco1-r3 and top-eco2-r4, release run r8) are in
the status section's comparison and in `runs/release_r8.rst`.

| Item | Target | ECO 1, slice (r12) | ECO 2, top (r12) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 29 checks | PASS, 30 checks |
| Sign-off at the release bars | SIGNOFF PASS | PASS, 30 checks | FAIL: mutants (25 of 30 by the main bench); 30 other checks pass |
| Setup at SS | >= 0 | +4.8 ps | +22.4 ps |
| Hold at FF | >= 0 | +6.5 ps | +5.3 ps |
| Cells added or moved | 1% (290 slice, 165 top) | 264 | 85 (8 flops) |
| Equivalence to the ECO netlist | proved | 5,988 registers, 289 outputs | 5,125 registers, 325 outputs |
| Frozen layout | unchanged but the listed cells | passed | passed |
| Clock nets changed (clock wiring report) | none but ECO 2's listed leaf nets | 0 | 2 leaf nets, stubs only |
| Static IR drop | slice 1.0%, top 2.0% | 0.36% VDD, 0.40% VSS | 1.91% VDD, 1.87% VSS; sum with the slice 2.28% |
| DRC and LVS | passed | passed | passed |
| Mutants, coverage of lines | sign-off's bars | 29 of 30, 99.3% | 26 of 30 with the second bench, 99.7% |
| Clock slew at TT | 60 ps | passed | passed |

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

The release run r8 repeated these checks on the same databases, and each passed (`runs/release_r8.rst`). Run r12 ran them again on release 1.1's ECO databases, and each passed
(`runs/eco_release_1_1.rst`, section 6).

### RTL freeze

The RTL was frozen at commit 165e385. From there on an RTL change needs a reason from a report, a review or a failing
test. Four changes have been made since. Commits 1f4928a and 62fd987 mend the sustained rate on even spreads whose
misses line up across three or four slices (design review rows T4 to T6): the slice's eviction buffer holds six beats
in place of four, and the top's eviction arbiter grants the slice with the most beats waiting, with a 31-cycle wait
limit against starvation. Their reason is the workload run's placements: five misses in twenty rows, blocks of eight
and shuffled blocks of four took up to 4.445 cycles a row on the old RTL against the specification's 4.0
(`runs/rate_r14.rst`). The slice grew to 6,547 flops and its core to 144.1 x 102.9 um, the top's die to 306.5 x
276.2 um. Commit c8e33bf clears the AXI4-Lite slave's readies from the first stage of
the AXI reset synchronizer, two core cycles ahead of the slave's other registers, and lets a read taken at the last
edge be answered. Its reason is design review row C6: a handshake completed at the first `axi_clk` edge after the
reset was accepted and dropped, with no strobe and no response (the directed scan in `resets` failed 12 ways on the
old RTL). The first change is commit 1b34e4e, which makes the evict buffer's three assertions wait for a reset of at
least 8 cycles and keeps them out of synthesis (`ifndef SYNTHESIS`, with both synthesis scripts defining `SYNTHESIS`).
Its reason is the top's gate-level simulation from random state, which stopped at 3 ns on `a_granted_beat_present`
(run top-r2). The synthesized logic is unchanged, but ABC maps the new netlist differently: 26,051 cells against
26,152. At freeze the routed slice held 4,642.7 um2 of standard cells and 2,247.2 um2 of SRAM (eight 8.36 x 33.6 um
macros), 6,889.9 um2 in all (run slice-r3); the signed-off slice holds 4,655.1 um2, 6,902.3 um2 in all (run
slice-r4). At 45% utilization and 1.4:1 that gives a core of about 146.4 x 104.6 um (146.5 x 104.7 um for slice-r4);
the slice's core is 142.0 x 101.5 um (47.9% for slice-r4). The top's die is 302.3 x 273.5 um (1.11:1). Coverage joins CI from the
freeze on.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file, with the SRAM, clock-gate and synchronizer wrappers |
| `sim/` | the project's behavioural model of the SRAM macro |
| `tb/` | the self-checking top-level testbench (twelve runs) |
| `model/` | the bit-exact reference model with its tests, and the Murphi models in `model/murphi/` |
| `tests/` | test inputs written here (`tests/cases/`), the four-state reset simulation and planted faults |
| `constraints/` | SDC of each level, modes func and shift |
| `flow/` | synthesis, floorplan, scan, placement, clock tree, routing and view scripts, and their make fragments |
| `scripts/` | the project's own checks and the CI driver |
| `signoff/` | sign-off configurations, the specification's locked limits and the pending list |
| `doc/` | specification, interface, integration notes and design review (reStructuredText) |
| `runs/` | the table of runs, their records and the layout pictures |
| `eco/` | the two ECOs as patches to a copy of the sources, the ECO revision's bench and design files |

## Tools

The project needs the machine's `signoff` command (sign-off of every level), Yosys with its built-in `read_slang`,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, Python 3, and Debian's `rumur` for the
Murphi models. The ASAP7 platform is read where it is installed (`$FLOW_HOME/platforms/asap7`), and no kit file is copied
into the repository.

## Use

The test command, which CI runs, is:

    make ci

It runs the model tests, the four-state reset simulation, `signoff run --only lock,design,bench,mutants,coverage` on
the top and `--only lock,design,coverage` on the slice, the slice flow through global placement, the floorplan check
with its planted fault, `signoff run --early` on both levels, and prints `N passed, N failed`.

Other targets:

| Target | What it does |
|---|---|
| `make model` | runs both Murphi models (outside CI, about a minute) |
| `make slice-place`, `make top-place` | each level through detailed placement |
| `make slice-final`, `make top-final` | each level's clock tree, routing, repair after routing, fill and GDS (about 1.5 hours each on 8 threads) |
| `make slice-views` | the slice's abstract and one Liberty view a corner for the top |
| `make signoff` | both levels and the three ECOs to GDS, then `signoff run` on the five configurations and the project's own checks on every revision (`scripts/signoff.sh`), in thirteen parts that start as soon as their databases are built; each part's log and status go to `build/signoff_checks/part_NAME.*`, and the summary at the end fails on any part that failed or did not run |
| `make release` | `make signoff` with `signoff run --release`: the release bars, and the figures compared with `runs/signoff.csv` |
| `make scan-shift`, `flat-timing`, `layout-figures`, `idle-power`, `ir-split` | each own check alone |
| `make eco-room` | setup slack and placement density around the two ECO cones of the final databases |
| `make eco-rtl` | the ECO revision's sources under `build/eco/src/`, with every patch in `eco/` applied |
| `make eco1-final`, `make eco2-final` | the ECO stages on the routed base databases |
| `make eco3-rtl`, `make eco3-synth`, `make eco3-final` | ECO 3's sources under `build/eco3/src/`, its netlist, and its metal-only stages on ECO 2's final top |
| `make handoff-base`, `make handoff` | the hand-off views and reports of each level, base revision or all three revisions (base, ECO 1 and 2, ECO 3 on the top), in `build/handoff/LEVEL_REVISION/` (integration notes, section 9) |

The own checks cover what the sign-off command does not measure: a gate-level shift through every scan chain of both
levels, flat timing of the whole hierarchy in OpenSTA with each copy's SPEF, utilization, aspect, channels, SLVT share
and clock insertion per level, idle against sustained standard-cell power at SS and TT, and the IR drop of the two
levels against their shares, and each level's spare map with its largest distance to a spare cluster. Each one is also run on planted faults in `scripts/signoff.sh`.

Build results go to `build/`, which is never committed, and every stage reruns when the content of its inputs changes.
