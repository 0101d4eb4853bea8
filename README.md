# Sparse-gradient scatter-add engine

The engine accumulates BF16 embedding-row gradients into FP32 partial sums for the backward pass of a
recommendation-training accelerator and hands evicted or drained rows to the memory-side DMA. It is built in ASAP7 at a
900 MHz core clock as two hardened levels: `sae_top` (router, writeback buffer, batch-end drain, AXI4-Lite registers,
clocking) around four copies of `sae_slice` (tag array, staging SRAMs, FP32 adder lanes). The RTL is SystemVerilog, the
flow is the project's own Yosys and OpenROAD Tcl driven by make, and sign-off is the installed `signoff` command.

![Routed top level](runs/sae_top_final.png)

The picture shows the routed top level (run top-r2): the four slices as grey blocks around the spine, the four
writeback SRAMs in its eastern part, and the top's own logic and wiring in the spine. The routed slice is in
`runs/sae_slice_final.png`.

## Status

The design is **not signed off**. Both levels reach GDS at the 1.111 ns clock, and `signoff run` has run in full on
both. The RTL is frozen (see below).

- `sae_slice` (run slice-r3): setup +9.9 ps at SS, hold +7.6 ps at FF, 0 router markers, and every check of its last
  whole `signoff run` passes but the static IR drop, 1.12% on VDD and 1.47% on VSS against its 1.0% share
  (`runs/slice_signoff.rst`).
- `sae_top`: (run top-r2) setup +3.5 ps at SS in flat timing with the slices' SPEF, hold -2.4 ps at FF at two scan inputs,
  0 router markers. Its `signoff run` passes DRC, LVS, its own IR drop share (1.73%), equivalence, crossings, power and mutants, and misses on
  that hold, on two register clock pins with 252 ps of slew at TT, on slew at seven data pins, on gate-level simulation
  (the slices' RTL assertions read their state before reset) and on the slice's open IR drop (`runs/top_route.rst`).
- The own checks ran one by one on these runs: the scan shift simulation and the layout figures pass at both levels,
  idle power passes, flat timing misses the same hold, and the IR split misses because the VSS drops add to 3.20%.
  `make signoff`, which builds both levels and runs all of them in turn, has not yet run end to end.
- Open items stand in `signoff/pending` with their figures and causes, and the runs behind every figure are in
  `runs/README.rst`.

The table below gives each target of the requirements against the latest measured figure.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, setup | 1.111 ns, WNS >= 0 | slice +9.9 ps; whole design +3.5 ps (flat) | slice-r3, top-r2 |
| Hold at SS and FF | >= 0 | slice +7.6 ps at FF; top -2.4 ps at FF (2 scan inputs) | slice-r3, top-r2 |
| Sustained rate | 4.0 cycles a row | 4.000 | bench `+test=workload`, commit 165e385 |
| Random spread (record only) | | 6.159 cycles a row | bench `+test=random_spread`, commit 165e385 |
| Cells a slice | about 27,000 | 26,160 at synthesis (LANES 4), 33,132 routed | lanes.rst, slice-r3 |
| Top's own cells | about 12,000 | 14,785 at synthesis | top-p3 |
| SRAM macros | 36 | 36 (8 a slice, 4 at the top) | |
| Slice utilization | 45% at about 1.4:1 | 48.2% routed, 142.0 x 101.5 um core (1.40:1) | slice-r3 |
| Top outline | roughly square | 302.3 x 273.5 um die (1.11:1) | top-r2 |
| Channels between slices | at most 12 um | 11.66 um | top-r2 |
| SLVT share | at most 35% of cells | slice 7.2%, top 1.8%, whole design 6.5% | slice-r3, top-r2 |
| Idle power | at most 15% of full load | 8.33% at SS, 3.28% at TT | top-r1 with slice-r3 |
| Static IR drop | 3% (top 2.0%, slice 1.0%) | slice 1.12% VDD, 1.47% VSS (miss); top 1.14% VDD, 1.73% VSS; VSS sum 3.20% (miss) | slice-r3, top-r2 |
| Layers | slice M1-M6, top M1-M7, M8-M9 power | held by sign-off's routing check at both levels | slice-r3, top-r2 |
| Modes and scan | func and shift, full scan | 40 chains of 638 to 749 flops flushed at gate level | slice-r3, top-r2 |
| Levels' clock balance (own) | slices within 5% of the period | slice means -0.4 to +41.0 ps from the top's at SS | top-r2 |

Figures of paths that touch an SRAM rest on its typical-only view and are estimates. The idle-power figure is from
the top of run top-r1, whose logic and clock structure equal top-r2's but for one register's clock tap.

### RTL freeze

The RTL is frozen at commit 165e385, the last commit that changed `rtl/`. From here on an RTL change needs a reason
from a report, a review or a failing test. At freeze the routed slice holds 4,642.7 um2 of standard cells and
2,247.2 um2 of SRAM (eight 8.36 x 33.6 um macros), 6,889.9 um2 in all. At 45% utilization and 1.4:1 that gives a
core of about 146.4 x 104.6 um; the slice's core is 142.0 x 101.5 um (47.8%). The top's die is 302.3 x 273.5 um
(1.11:1). Coverage joins CI from the freeze on.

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

The own checks cover what the sign-off command does not measure: a gate-level shift through every scan chain of both
levels, flat timing of the whole hierarchy in OpenSTA with each copy's SPEF, utilization, aspect, channels, SLVT share
and clock insertion per level, idle against sustained standard-cell power at SS and TT, and the IR drop of the two
levels against their shares. Each one is also run on planted faults in `scripts/signoff.sh`.

Build results go to `build/`, which is never committed, and every stage reruns when the content of its inputs changes.
