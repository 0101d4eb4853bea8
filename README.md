# Sparse-gradient scatter-add engine

The engine accumulates BF16 embedding-row gradients into FP32 partial sums for the backward pass of a
recommendation-training accelerator and hands evicted or drained rows to the memory-side DMA. It is built in ASAP7 at a
900 MHz core clock as two hardened levels: `sae_top` (router, writeback buffer, batch-end drain, AXI4-Lite registers,
clocking) around four copies of `sae_slice` (tag array, staging SRAMs, FP32 adder lanes). The RTL is SystemVerilog, the
flow is the project's own Yosys and OpenROAD Tcl driven by make, and sign-off is the installed `signoff` command.

![Placed top level](runs/sae_top_small.png)

The picture shows the top level placed (run top-p3) with the four slices as grey blocks around the spine and the four
writeback SRAMs in its eastern third.

## Status

The design is **not signed off**. Both levels are synthesized and placed at the 1.111 ns clock on their designed
floorplans. The slice is routed to GDS with 0 router markers but misses setup by 11 ps at SS and hold by 3 ps at FF
(run slice-r2). The top's clock tree has had one trial (`runs/top_cts.rst`) and the top is not routed. The slice's first
whole `signoff run` passed 18 checks, DRC and LVS among them, and failed on the two slack misses and on a netlist naming
fault of the scan-enable tree that stopped seven checks (`runs/slice_signoff.rst`); the fix is in the flow and waits for
a rebuild. RTL freeze has not been declared. Open items stand in `signoff/pending`, and the runs behind every figure are in `runs/README.rst`.

The table below gives each target of the requirements against the latest measured figure. Figures from placed runs
use ideal clocks; no routed figure is final yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, setup | 1.111 ns, WNS >= 0 | slice -0.011 ns routed; top +0.009 ns placed | slice-r2, top-p3 |
| Hold at SS and FF | >= 0 | slice +0.019 ns at SS, -0.003 ns at FF (routed); top not yet | slice-r2 |
| Sustained rate | 4.0 cycles a row | 4.000 | bench `+test=workload`, commit 165e385 |
| Random spread (record only) | | 6.159 cycles a row | bench `+test=random_spread`, commit 165e385 |
| Cells a slice | about 27,000 | 26,160 at synthesis (LANES 4) | lanes.rst |
| Top's own cells | about 12,000 | 14,785 at synthesis | top-p3 |
| SRAM macros | 36 | 36 (8 a slice, 4 at the top) | |
| Slice utilization | 45% at about 1.4:1 | 44.3% placed, 142.0 x 101.5 um core (1.40:1) | slice-p3 |
| Top outline | roughly square | 302.3 x 273.5 um die (1.11:1) | top-p3 |
| Channels between slices | at most 12 um | 11.66 um | top-p3 |
| SLVT share | at most 35% of cells | slice 7.8% (placed) | slice-p3 |
| Idle power | at most 15% of full load | not yet measured | |
| Static IR drop | 3% (top 2.0%, slice 1.0%) | not yet measured | |
| Layers | slice M1-M6, top M1-M7, M8-M9 power | set in the flow, not yet checked on a routed top | |
| Modes and scan | func and shift, full scan | every flop is a scan flop, 8 chains a level | slice-p3, top-p3 |

LANES is 4: the flow's first synthesis gave 31,129 cells a slice at eight lanes and 26,160 at four, and four lanes come
nearest the planned 27,000 (`runs/lanes.rst`).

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

It runs the model tests, the four-state reset simulation, `signoff run --only lock,design,bench,mutants` on the top and
`--only lock,design` on the slice, the slice flow through global placement, the floorplan check with its planted fault,
`signoff run --early` on both levels, and prints `N passed, N failed`.

Other targets:

| Target | What it does |
|---|---|
| `make model` | runs both Murphi models (outside CI, about a minute) |
| `make slice-place`, `make top-place` | each level through detailed placement |
| `make slice-route`, `make slice-final` | the slice's clock tree, routing, fill and GDS |
| `make slice-views` | the slice's abstract and Liberty views for the top |

Build results go to `build/`, which is never committed, and every stage reruns when the content of its inputs changes.
