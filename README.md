# Sparse-gradient scatter-add engine

The engine accumulates BF16 embedding-row gradients into FP32 partial sums for the backward pass of a
recommendation-training accelerator and hands evicted or drained rows to the memory-side DMA. It is built in ASAP7 at a
900 MHz core clock as two hardened levels: `sae_top` (router, writeback buffer, batch-end drain, AXI4-Lite registers,
clocking) around four copies of `sae_slice` (tag array, staging SRAMs, FP32 adder lanes). The RTL is SystemVerilog, the
flow is the project's own Yosys and OpenROAD Tcl driven by make, and sign-off is the installed `signoff` command.

![Routed top level](runs/sae_top_final.png)

The picture shows the routed top level (run top-r4): the four slices as grey blocks, the spine between them with the
top's logic and wiring, and the four writeback SRAMs in its eastern part. The routed slice is in
`runs/sae_slice_final.png` (run slice-r4).

## Status

`sae_slice` is **signed off**; `sae_top` is **not**. Both levels reach GDS at the 1.111 ns clock. `make signoff` ran
end to end on the build of runs slice-r4 and top-r4 (every stage was up to date but the top's final stage, which it
rebuilt) in about 95 minutes and ended `12 passed, 3 failed`: the top's sign-off, flat timing and the top's layout
figures, each listed below and in `signoff/pending`. The figures are from commit 7a72a11 for the top's layout and
59ad662 for the slice's.

- `sae_slice` (run slice-r4): `signoff run --record` ended `SIGNOFF PASS sae_slice: 27 passed`. Setup +5.6 ps at SS,
  hold +7.2 ps at FF, static drop 0.36% VDD and 0.40% VSS against its 1.0% share, 0 router markers
  (`runs/slice_signoff.rst`, `runs/slice_route.rst`). Its figures are in `runs/signoff.csv`, and so are top-r4's,
from its failing run.
- `sae_top` (run top-r4): `signoff run --record` ended `SIGNOFF FAIL sae_top: 29 passed; failed: slack`. Everything
  else passed, DRC, LVS, IR drop (1.91% VDD, 1.87% VSS against 2.0%), clocks, electrical, crossings, equivalence,
  gate-level simulation, mutants, coverage and the levels check among them. Setup is +1.9 ps at SS. The one miss is
  hold in shift mode at 28 endpoints fed by AXI4-Lite input ports, -10.9 ps at FF, which the flow never repairs
  because it repairs in func mode (`signoff/pending`, `runs/top_route.rst`).
- The own checks, run by `make signoff` on these runs: the four-state reset simulation, the scan shift through all
  40 chains (29,055 flops), the slice's layout figures, idle power (8.33% at SS, 3.33% at TT) and the IR split
  (2.27% per rail against 3.0%) pass. Flat timing misses on the same shift-mode hold as the top's sign-off
  (-10.9 ps at FF), with func setup +8.3 ps at SS. The top's layout figures miss on one clock buffer left without a
  load by the tree step; every figure of the top itself passes. Each own check's planted-fault run, the last steps of
  `make signoff`, failed as it must.
- Open items stand in `signoff/pending` with their figures and causes, and the runs behind every figure are in
  `runs/README.rst`.

The table below gives each target of the requirements against the latest measured figure.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, setup | 1.111 ns, WNS >= 0 | slice +5.6 ps; top +1.9 ps (sign-off); whole design +8.3 ps in flat timing (func) | slice-r4, top-r4 |
| Hold at SS, TT and FF | >= 0 | slice +7.2 ps at FF; top -10.9 ps at FF in shift (28 AXI input paths), func met | slice-r4, top-r4 |
| Sustained rate | 4.0 cycles a row | 4.000 | sign-off bench, both levels, runs slice-r4 and top-r4 |
| Random spread (record only) | | 6.159 cycles a row | sign-off bench, runs slice-r4 and top-r4 |
| Cells a slice | about 27,000 | 26,051 at synthesis (LANES 4), 33,094 routed | slice-r4 |
| Top's own cells | about 12,000 | 14,785 at synthesis | top-r4 |
| SRAM macros | 36 | 36 (8 a slice, 4 at the top) | |
| Slice utilization | 45% at about 1.4:1 | 48.3% routed, 142.0 x 101.5 um core (1.40:1) | slice-r4 |
| Top outline | roughly square | 302.3 x 273.5 um die (1.11:1) | top-r4 |
| Channels between slices | at most 12 um | 11.664 um | top-r4 |
| SLVT share | at most 35% of cells | slice 7.0%, top 1.76%, whole design 6.25% | slice-r4, top-r4 |
| Idle power | at most 15% of full load | 8.33% at SS, 3.33% at TT | slice-r4, top-r4 |
| Static IR drop | 3% (top 2.0%, slice 1.0%) | slice 0.36% VDD, 0.40% VSS; top 1.91% VDD, 1.87% VSS; sum 2.27% per rail | slice-r4, top-r4 |
| Layers | slice M1-M6, top M1-M7, M8-M9 power | held by sign-off's routing check at both levels | slice-r4, top-r4 |
| Modes and scan | func and shift, full scan | 40 chains of 638 to 749 flops flushed at gate level | slice-r4, top-r4 |
| Levels' clock balance (own) | slices within 5% of the period | slice means 7.1 to 50.0 ps from the top's at SS (limit 55.5) | top-r4 |

Figures of paths that touch an SRAM rest on its typical-only view and are estimates.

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
