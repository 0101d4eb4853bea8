# Sparse-gradient scatter-add engine

The engine accumulates BF16 embedding-row gradients into FP32 partial sums for the backward pass of a
recommendation-training accelerator and hands evicted or drained rows to the memory-side DMA. It is built in ASAP7 at a
900 MHz core clock as two hardened levels: `sae_top` (router, writeback buffer, batch-end drain, AXI4-Lite registers,
clocking) around four copies of `sae_slice` (tag array, staging SRAMs, FP32 adder lanes). The RTL is SystemVerilog, the
flow is the project's own Yosys and OpenROAD Tcl driven by make, and sign-off is the installed `signoff` command.

![Routed top level](runs/sae_top_final.png)

The picture shows the routed top level (run top-r5): the four slices as grey blocks, the spine between them with the
top's logic and wiring, and the four writeback SRAMs in its eastern part. The routed slice is in
`runs/sae_slice_final.png` (run slice-r5).

## Status

Both levels of the base design are **signed off**: `signoff run --record` ended `SIGNOFF PASS sae_slice: 27 passed`
on run slice-r5 and `SIGNOFF PASS sae_top: 29 passed` on run top-r5, at commit e680713. The two ECOs are **not**
closed: their RTL patches, testbench and stages are written, but neither ECO database has been routed, repaired and
signed off (section "ECO revision" below).

The closing run was made in a clean clone whose `build/` began empty, on 8 threads. `make slice-final slice-views`
built the slice (commit 537ffb5), and `make signoff` then built the top and ran sign-off and the own checks. That
`make signoff` was stopped and started again three times, each time after a fix for what it had shown: a threshold
swap stage for `axil_phase` at -0.4 ps (commit 25f387c), a stale row in `signoff/pending` (commit e45bef8), and the
swap stage's loss of the router's patches (commit e680713). The last invocation, at commit e680713, rebuilt the top
from the swap stage on and ran every step of `scripts/signoff.sh`, which ended `15 passed, 0 failed`: both sign-off
runs, every own check and every own check's planted-fault run.

- `sae_slice` (run slice-r5): setup +4.8 ps at SS, hold +8.1 ps at FF in both modes, static drop 0.40% against its
  1.0% share, 0 router markers, DRC and LVS passed (`runs/slice_route.rst`). Through detailed placement the rebuilt
  slice is byte-identical to run slice-r4 (`runs/slice_route.rst`).
- `sae_top` (run top-r5): setup +14.2 ps at SS, hold +5.2 ps at FF in func and in shift, static drop 1.91% against
  2.0%, 0 router markers, DRC and LVS passed, mutants 26 of 30, coverage 99.7% of lines (`runs/top_route.rst`). The
  shift-mode hold misses of run top-r4 are repaired in the flow, which now times func and shift in every repair.
- Own checks (same run): the four-state reset simulation, the scan shift through all 40 chains (29,055 flops), flat
  timing (func setup +8.4 ps at SS, hold +5.2 ps at FF in both modes, slice means 6.5 to 37.9 ps from the top's),
  both levels' layout figures, idle power (8.23% at SS, 3.23% at TT) and the IR split (2.27% per rail) pass, and each
  fails on its planted faults.
- `signoff/pending` is empty. Both levels' figures are in `runs/signoff.csv`, written by this run, and every run
  behind a figure is in `runs/README.rst`.

The table below gives each target of the requirements against the figures of runs slice-r5 and top-r5.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, setup | 1.111 ns, WNS >= 0 | slice +4.8 ps; top +14.2 ps; whole design +8.4 ps in flat timing (func) | slice-r5, top-r5 |
| Hold at SS, TT and FF | >= 0 | slice +8.1 ps at FF; top +5.2 ps at FF (func and shift) | slice-r5, top-r5 |
| Sustained rate | 4.0 cycles a row | 4.000 | sign-off bench, both levels |
| Random spread (record only) | | 6.159 cycles a row | sign-off bench |
| Cells a slice | about 27,000 | 26,051 at synthesis (LANES 4), 33,096 routed | slice-r5 |
| Top's own cells | about 12,000 | 14,812 at synthesis, 21,309 routed | top-r5 |
| SRAM macros | 36 | 36 (8 a slice, 4 at the top) | |
| Slice utilization | 45% within 1.5 points after global placement, about 1.4:1 | 44.1% after global placement, 142.0 x 101.5 um core (1.40:1); 48.3% routed, for the record | slice-r5 |
| Top outline | roughly square | 302.3 x 273.5 um die (1.11:1) | top-r5 |
| Channels between slices | at most 12 um | 11.664 um | top-r5 |
| SLVT share | at most 35% of cells | slice 6.99%, top 1.65%, whole design 6.25% | slice-r5, top-r5 |
| Idle power | at most 15% of full load | 8.23% at SS, 3.23% at TT | slice-r5, top-r5 |
| Static IR drop | 3% (top 2.0%, slice 1.0%) | slice 0.36% VDD, 0.40% VSS; top 1.91% VDD, 1.87% VSS; sum 2.27% per rail | slice-r5, top-r5 |
| Layers | slice M1-M6, top M1-M7, M8-M9 power | held by sign-off's routing check at both levels | slice-r5, top-r5 |
| Modes and scan | func and shift, full scan | 40 chains of 638 to 749 flops (29,055 flops) flushed at gate level, shift hold +5.2 ps at FF | slice-r5, top-r5 |
| Levels' clock balance (own) | slices within 5% of the period | slice means 6.5 to 37.9 ps from the top's at SS (limit 55.5) | top-r5 |

Figures of paths that touch an SRAM rest on its typical-only view and are estimates. The cell counts are above the
requirements' estimates (slice 26,051 against about 27,000 at synthesis is close; the top's 14,812 against about
12,000 is 23% over), with LANES at 4; nothing was added or removed to meet them.

### ECO revision

ECO 1 (slice: overflow saturates) and ECO 2 (top: `WB_THRESHOLD` stops ingress) are RTL patches in `eco/`, applied by
`make eco-rtl` to a copy under `build/eco/src/`, with the reference model's options, the ECO revision's testbench
(`eco/eco_tests.patch`, whose runs pass on the ECO RTL and fail on the base RTL, and the reverse) and sign-off
configurations `signoff/sae_slice_eco1.toml` and `signoff/sae_top_eco2.toml`. CI runs the ECO revision's bench. The
physical stages (`flow/eco.mk`, `flow/eco_patch.tcl`, `flow/eco_count.tcl`) were run on copies of runs slice-r4 and
top-r4 only: ECO 1 adds 257 cells against the ceiling of 290 and passed sign-off's equivalence and frozen checks
before routing, but its repair after routing stopped on RSZ-0074; ECO 2 adds 72 cells (8 flops, where the
specification estimates 5) against 165 and fails equivalence on `rdata_q[3]` and `rdata_q[4]` (`runs/eco1.rst`,
`runs/eco2.rst`). Neither is signed off, and release 1.0 is not declared.

### RTL freeze

The RTL was frozen at commit 165e385. From there on an RTL change needs a reason from a report, a review or a failing
test. Two changes have been made since. Commit c8e33bf clears the AXI4-Lite slave's readies from the first stage of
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
| `make signoff` | both levels to GDS, then `signoff run` on both and the project's own checks (`scripts/signoff.sh`) |
| `make scan-shift`, `flat-timing`, `layout-figures`, `idle-power`, `ir-split` | each own check alone |
| `make eco-room` | setup slack and placement density around the two ECO cones of the final databases |
| `make eco-rtl` | the ECO revision's sources under `build/eco/src/`, with every patch in `eco/` applied |
| `make eco1-final`, `make eco2-final` | the ECO stages on the routed base databases (not yet closed) |
| `make handoff-base`, `make handoff` | the hand-off views and reports of each level, base revision or both revisions, in `build/handoff/LEVEL_REVISION/` (integration notes, section 9) |

The own checks cover what the sign-off command does not measure: a gate-level shift through every scan chain of both
levels, flat timing of the whole hierarchy in OpenSTA with each copy's SPEF, utilization, aspect, channels, SLVT share
and clock insertion per level, idle against sustained standard-cell power at SS and TT, and the IR drop of the two
levels against their shares. Each one is also run on planted faults in `scripts/signoff.sh`.

Build results go to `build/`, which is never committed, and every stage reruns when the content of its inputs changes.
