# =============================================================================
# sae_top.toml
# Sign-off configuration of the engine's top level
# =============================================================================
include = "signoff/sae_top.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/sae_top/1_synth.v"
odb   = "build/sae_top/6_final.odb"
gds   = "build/sae_top/6_final.gds"

# SRAM with the project's model and the run-time view without power groups
[[macro]]
name  = "fakeregfile_128x64"
lib   = "build/views/fakeregfile_128x64.lib"
model = ["sim/fakeregfile_128x64.sv"]

# hardened slice, from its own run
[[macro]]
name = "sae_slice"
lef  = "build/sae_slice/views/sae_slice.lef"
gds  = "build/sae_slice/6_final.gds"
lib  = { slow = "build/sae_slice/views/sae_slice_slow.lib", typical = "build/sae_slice/views/sae_slice_typical.lib", fast = "build/sae_slice/views/sae_slice_fast.lib" }

# modes
[[mode]]
name = "func"
sdc  = ["constraints/sae_top.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/sae_top.sdc"]
vars = { MODE = "shift" }

# drivers and loads at every port
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4

# scan ports in func carry the chains at half the core period
[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.5555]
output_ns = [0.0, 0.5555]

# in shift every port is held or sampled by the tester at half the scan period
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# scan is inserted by the flow after synthesis
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are substituted and chains stitched after placement"

# reset pins
[[crossing]]
scheme = "reset"
from   = ["rst_n", "axil_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each through a two-register synchronizer on core_clk"

# the four-state reset simulation must see an unreset control register
[[fault]]
patch   = "tests/faults/xcheck_skid_count_without_reset.patch"
command = "bash scripts/reset_xcheck.sh"
says    = "reset_xcheck: FAILED"

# the bench must see the slice gate close without its command hold
[[fault]]
patch = "tests/faults/slice_gate_without_hold.patch"
fails = "bench"

# slice root clocks, probed at the kit clock gates, which the main bench may not reach
[[extra_bench]]
top       = "gate_idle_tb"
files     = ["tests/gate_idle_tb.sv"]
plusargs  = ["+seed=1"]
timescale = "1ns/1ps"

# The bench check runs only the main bench, so the second bench is built and
# run here on its own, with the project's clock gate model.
[[fault]]
patch   = "tests/faults/slice_gate_stays_open.patch"
command = "mkdir -p build/extra_bench/fault && verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DGATE_IDLE_OWN_ICG --top-module gate_idle_tb --Mdir build/extra_bench/fault -o gate_idle sim/fakeregfile_128x64.sv rtl/*.sv tests/gate_idle_tb.sv >build/extra_bench/fault/build.log 2>&1 && build/extra_bench/fault/gate_idle +seed=1"
says    = "cycles after the last activity"
