# Sparse-gradient scatter-add engine

The engine accumulates BF16 embedding-row gradients into FP32 partial sums for the backward pass of a
recommendation-training accelerator and hands evicted or drained rows to the memory-side DMA. It is built in ASAP7 at a
900 MHz core clock as two hardened levels: `sae_top` (router, writeback buffer, batch-end drain, AXI4-Lite registers,
clocking) around four copies of `sae_slice` (tag array, staging SRAMs, FP32 adder lanes). The RTL is SystemVerilog, the
flow is the project's own Yosys and OpenROAD Tcl driven by make, and sign-off is the installed `signoff` command.

![Routed top level](runs/sae_top_final.png)

The picture shows the routed top level (run top-r18): the four slices as grey blocks, the spine between them with
the top's logic and wiring, and the four writeback SRAMs in its eastern part. The routed slice (run slice-r18) is in
`runs/sae_slice_final.png`.

## Status

**Not signed off.** The design is signed off when one `make signoff` from a clean checkout gives SIGNOFF PASS for
all five configurations and the project's own checks pass. Run r18 is that run at commit 39c3853: a clean clone with
an empty `build/`, beside the locked limits, so that sign-off's `lock` check compared them (`runs/r18.rst`). The
base revision, ECO 1 and ECO 2 are signed off in it; ECO 3 is not, since its patch stopped. Each configuration's
last finished layout:

| Configuration | Last finished layout | Sign-off | Setup at SS | Hold at FF | Own checks |
|---|---|---|---|---|---|
| `sae_slice` | slice-r18, 39c3853 | SIGNOFF PASS, 28 checks | +7.6 ps | +6.7 ps | 4 of 4 pass |
| `sae_top` | top-r18, 39c3853 | SIGNOFF PASS, 30 checks | +13.1 ps | +6.1 ps | 5 of 5 pass; planted faults 8 of 8 |
| `sae_slice_eco1` | slice-eco1-r18, 39c3853 | SIGNOFF PASS, 29 checks | +4.9 ps | +6.6 ps | 3 of 3 pass |
| `sae_top_eco2` | top-eco2-r18, 39c3853 | SIGNOFF PASS, 30 checks | +16.0 ps | +6.1 ps | 4 of 4 pass |
| `sae_top_eco3` | none: run r18's patch stopped (too few free spares near the cone) | not run | | | not run |

ECO 2 signs off in run r18 with the mended patch and hold steps (specification, section 15.2): its patch found
`u_axil_slave.rdata_q[4]` different from the ECO netlist on its first attempt, ran again with the counterexample and
proved 13 of its 14 patched inputs and all 8 new flops' data inputs; its route ended round 3 with 3 checker markers
that three repair passes left, and a fourth round routed their net again with none left. Flat timing of the ECO
revision: setup +4.9 ps at SS, hold +6.1 ps at FF. **ECO 3 did not run.** Its patch (`flow/eco3_spares.tcl`) stopped:
the two changed inputs (`u_axil_slave.rdata_q[1]`, the old net ORed with a product of 4 literals, and the spare
register that becomes `drain_ignored_q`) mapped to 18 spare gates, 14 of them AND2x2; each spare cluster holds one
AND2x2, two NAND2x1 and two INVx1, and the mappings without AND2x2 (21 gates) and without NAND2x1 (35 gates, 17
INVx1) needed more of a type than the clusters within 60 um of the cone hold. ECO 3 is therefore not signed off, and
its sign-off and own checks did not run. It is listed in `signoff/pending` under `eco3_spares`.

Open:

- ECO 3 (above): `sae_top_eco3` has no layout, so the ECO 3 revision is not signed off. Run r18 ended with 11 of
  its 13 parts passing; the two ECO 3 parts did not run (`runs/r18.rst`).
- The sustained rate on eight placements of the specification's second rate table (section 5): 4.000 to 4.907
  cycles a row against 4.0 (targets below). Each stands in `signoff/pending` under a key `rate_study-...`, the
  testbench's test that measures it. Sign-off's workload run covers the first table's placements, which meet 4.0.
- Mutants at the release bars: at a release only the main testbench counts, and it caught 25 of the top's 30 drawn
  mutants (83.3%, against 85%) in release runs r8 and r12; with the second testbench, which checks that the slice clocks stop, the top catches
  26 of 30 and passes at the sign-off bars (`runs/mutants.rst`). No release-mode run has been made of the current
  design; the design and the draw are left as they are.
- Known weaknesses:
  - The slice's timing views hold late arcs only. The top therefore reads hold on paths from the slices from the
    views' late arcs; flat timing (an own check) times those paths with both netlists, and the top's stage
    `5_5_crossing_hold` repairs what it finds there.
  - ECO 1's repair works on placement estimates, and its routed setup comes out below the estimate; the slice's
    threshold swap after the route takes up to twelve rounds to recover it.
  - The ECOs are larger than the specification's estimates: ECO 1 changes 173 cells, not about 100; ECO 2 adds 8
    flops, not 5, and changes 93 cells in all. Both stay within the 1% ceiling.
  - The ECO patch proves each patched input against the ECO netlist only where its cone reads at most 22 names. ECO
    1's 96 patched inputs read 43 names each and ECO 2's `u_ingress.in_ready_q` reads 38; the stage compares those on
    65,536 random patterns (not a proof). Sign-off's `equiv` check proves them (both ECOs in run r18).
  - Every figure that rests on the SRAM's typical-only view is an estimate (integration notes, section 7).
  - The cell counts are above the requirements' estimates (targets below), with LANES at 4; nothing was added or
    removed to meet them.
- CI at commit 39c3853 on a clean clone with an empty HOME: 15 passed, 0 failed. Later commits change documents and
  run records only.

Releases 1.0 and 1.1 (runs r8 and r12, before the rate mend) and the figures of their ECO revision are recorded in
`runs/releases.rst`. Their designs are not the current one.

## Targets

The table gives each target of the requirements, from run r18 (`runs/r18.rst`) and, for the rate, from the
testbench's `rate_study` on the current RTL (specification, section 5).

| Target | Specification | Measured | Runs |
|---|---|---|---|
| Core clock at SS, setup | 1.111 ns, WNS >= 0 | slice +7.6 ps; top +13.1 ps; whole design +10.6 ps in flat timing (func) | slice-r18, top-r18 |
| Hold at SS, TT and FF | >= 0 | slice +6.7 ps at FF; top +6.1 ps at FF (func and shift); whole design +6.1 ps at FF in flat timing | slice-r18, top-r18 |
| Sustained rate, placements of the specification's first rate table (section 5) | 4.0 cycles a row | 4.000, met | sign-off bench, both levels |
| Sustained rate, hits at random, 75% | 4.0 cycles a row | 4.000 to 4.008, **missed** | `rate_study`, seeds 1 to 4 |
| Sustained rate, hits at random, 62.5% | 4.0 cycles a row | 4.028 to 4.064, **missed** | `rate_study`, seeds 1 to 4 |
| Sustained rate, hits at random, 50% | 4.0 cycles a row | 4.316 to 4.388, **missed** | `rate_study`, seeds 1 to 4 |
| Sustained rate, indices in pairs, hits at random, 75% | 4.0 cycles a row | 4.000 to 4.010, **missed** | `rate_study`, seeds 1 to 4 |
| Sustained rate, indices in pairs, blocks of eight, 50% | 4.0 cycles a row | 4.125, **missed** | `rate_study` |
| Sustained rate, blocks of eight after random hits, 50% | 4.0 cycles a row | 4.000 to 4.812, **missed** | `rate_study`, seeds 1 to 4 |
| Sustained rate, blocks of eight after shuffled blocks of four, 50% | 4.0 cycles a row | 4.750, **missed** | `rate_study` |
| Sustained rate, blocks of sixteen misses and sixteen hits, 50% | 4.0 cycles a row | 4.907, **missed** | `rate_study` |
| Random spread (record only) | | 6.115 cycles a row | sign-off bench, top-r18 |
| Cells a slice | about 27,000 | 28,057 after the scan step (LANES 4, 4% over), 28,606 placed with 336 spares | slice-r18 |
| Top's own cells | about 12,000 | 15,108 after the scan step (26% over), 17,089 placed with 272 spares, 22,371 routed | top-r18 |
| SRAM macros | 36 | 36 (8 a slice, 4 at the top) | |
| Slice utilization | 45% within 1.5 points after global placement, about 1.4:1 | 45.5% after global placement, 144.1 x 102.9 um core (1.40:1) | slice-r18 |
| Top outline | roughly square | 306.5 x 276.2 um die (1.11:1) | top-r18 |
| Channels between slices | at most 12 um | 11.676 um | top-r18 |
| SLVT share | at most 35% of cells | slice 7.09%, top 2.22%, whole design 6.44% | slice-r18, top-r18 |
| Idle power | at most 15% of full load | 8.84% at SS, 3.54% at TT | top-r18 |
| Static IR drop | 3% (top 2.0%, slice 1.0%) | slice 0.38% VDD, 0.37% VSS; top 1.56% VDD, 1.48% VSS | slice-r18, top-r18 |
| Layers | slice M1-M6, top M1-M7, M8-M9 power | held by sign-off's routing check at both levels | slice-r18, top-r18 |
| Modes and scan | func and shift, full scan | 40 chains of 640 to 821 flops (31,420 scan flops, spares included) flushed at gate level | top-r18 |
| Levels' clock balance (own) | slices within 5% of the period | slice means -8.7 to +9.4 ps from the top's at SS (limit 55.5) | top-r18 |

Figures of paths that touch an SRAM rest on its typical-only view and are estimates.

## ECO revision

ECO 1 (slice: an overflowing sum saturates), ECO 2 (top: `WB_THRESHOLD` holds the ingress) and ECO 3 (top, metal
only: the sticky flag `ERROR[1]`) are RTL patches in `eco/`, applied to copies of the sources under `build/eco/src/`
and `build/eco3/src/`, with the reference model's options, the ECO revision's bench (`eco/eco_tests.patch`) and the
sign-off configurations `signoff/sae_slice_eco1.toml`, `signoff/sae_top_eco2.toml` and `signoff/sae_top_eco3.toml`.
CI runs the ECO revision's bench. The ECO stages start from the routed base databases and change only the listed
cells and the nets that they touch; the specification describes them (section 15.2, ECO Stages). No level is
synthesized, placed or routed again as a whole.

The ECO revision's figures from sign-off and the clock wiring report of each configuration's last finished layout:

| Item | Target | ECO 1, slice (slice-eco1-r18) | ECO 2, top (top-eco2-r18) | ECO 3, top (no layout) |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 29 checks | PASS, 30 checks | not run: patch stopped |
| Setup at SS | >= 0 | +4.9 ps | +16.0 ps | not run |
| Hold at FF | >= 0 | +6.6 ps | +6.1 ps | not run |
| Cells added or moved | 1% (290 slice, 165 top) | 173 | 93 (92 added, 8 of them flops; 1 moved) | not run |
| Equivalence to the ECO netlist | proved | 6,570 register next states, 289 outputs | 5,161 register next states, 325 outputs | not run |
| Frozen layout | unchanged but the listed cells | passed | passed | not run |
| Clock nets changed (clock wiring report) | none but ECO 2's listed leaf nets | 0 (72 of 72 rule nets kept) | 2 listed leaf nets, stubs only (178 of 178 rule nets kept) | not run |
| Static IR drop | slice 1.0%, top 2.0% | 0.40% VDD, 0.37% VSS | 1.56% VDD, 1.48% VSS | not run |
| DRC and LVS | passed | passed | passed | not run |
| Mutants, coverage of lines | sign-off's bars | 30 of 30 (all), 18 of 20 (control), 99.3% | 27 of 30 (all), 19 of 20 (control), 99.7% | not run |

`scripts/eco_route_ndr_probe.tcl` is a diagnostic of release 1.0's ECO route, outside the build and CI: it reads
ECO 1's repair database of that flow and was run at commit 60310d9 (`runs/eco_release_1_1.rst`, section 1).

## RTL freeze

The RTL was frozen at commit 165e385. From there on an RTL change needs a reason from a report, a review or a failing
test, and coverage runs in CI. Four changes have been made since:

- 1b34e4e keeps the eviction buffer's three assertions out of synthesis and makes them wait for a reset of at least 8
  cycles. Reason: the top's gate-level simulation from random state stopped at 3 ns on `a_granted_beat_present` (run
  top-r2). The synthesized logic is unchanged.
- c8e33bf clears the AXI4-Lite slave's readies from the first stage of the AXI reset synchronizer, two core cycles
  ahead of its other registers, and lets a read taken at the last edge be answered. Reason: design review row C6, a
  handshake at the first `axi_clk` edge after the reset accepted and dropped (the directed scan in `resets` failed 12
  ways on the old RTL).
- 1f4928a and 62fd987 give the slice six-beat eviction buffers in place of four, and the top's eviction arbiter grants
  to the slice with the most beats waiting, with a 31-cycle wait limit. Reason: design review rows T4 to T6, even
  spreads whose misses line up across three or four slices took up to 4.445 cycles a row against 4.0
  (`runs/rate_r14.rst`). The slice grew to 6,547 flops and its core to 144.1 x 102.9 um, the top's die to 306.5 x
  276.2 um.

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
| `eco/` | the three ECOs as patches to a copy of the sources, the ECO revision's bench and design files |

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
