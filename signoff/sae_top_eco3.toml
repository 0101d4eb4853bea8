# =============================================================================
# sae_top_eco3.toml
# Sign-off configuration of the top with ECO 3
# =============================================================================
include  = ["signoff/sae_top.limits.toml"]
design   = "eco/sae_top_eco3.json"
patience = 4

[files]
synth = "build/eco3/sae_top/1_synth.v"
odb   = "build/eco3/sae_top/6_final.odb"
gds   = "build/eco3/sae_top/6_final.gds"

# SRAM with the project's model and the run-time view without power groups
[[macro]]
name  = "fakeregfile_128x64"
lib   = "build/views/fakeregfile_128x64.lib"
model = ["sim/fakeregfile_128x64.sv"]

# hardened slice with ECO 1, from its own run
[[macro]]
name = "sae_slice"
lef  = "build/eco/sae_slice/views/sae_slice.lef"
gds  = "build/eco/sae_slice/6_final.gds"
lib  = { slow = "build/eco/sae_slice/views/sae_slice_slow.lib", typical = "build/eco/sae_slice/views/sae_slice_typical.lib", fast = "build/eco/sae_slice/views/sae_slice_fast.lib" }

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

# scan ports in func carry the chains at half the core period; the SDC does
# not check setup to scan_out in func, because the tester samples it only in
# shift and in func the port has no reader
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

# the slices' constant eviction-count bit
[[crossing]]
scheme = "static"
from   = ["u_slice_*.ev_count[0]"]
to     = ["u_evict_arbiter.ev_count_q"]
reason = "bit 0 of each slice's eviction count is a constant 0, because the count moves by the two beats of a victim, so its capture register never changes"

# slice root clocks, probed at the kit clock gates, which the main bench may not reach
[[extra_bench]]
top       = "gate_idle_tb"
files     = ["tests/gate_idle_tb.sv"]
plusargs  = ["+seed=1"]
timescale = "1ns/1ps"

# AXI4-Lite responses are always OKAY
[[allow]]
what   = "constant_output"
names  = ["axil_bresp", "axil_rresp"]
reason = "every access, mapped or not, responds OKAY (interface specification, section 4)"

# registers are word addressed
[[allow]]
what   = "unread_input"
names  = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "address bits 1:0 are the byte offset within a 32-bit register and are ignored"

# only CTRL[1:0], ERROR[1:0] and WB_THRESHOLD[4:0] take writes
[[allow]]
what   = "unread_input"
names  = ["axil_wdata[5]", "axil_wdata[6]", "axil_wdata[7]", "axil_wdata[8]", "axil_wdata[9]", "axil_wdata[10]", "axil_wdata[11]", "axil_wdata[12]", "axil_wdata[13]", "axil_wdata[14]", "axil_wdata[15]", "axil_wdata[16]", "axil_wdata[17]", "axil_wdata[18]", "axil_wdata[19]", "axil_wdata[20]", "axil_wdata[21]", "axil_wdata[22]", "axil_wdata[23]", "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]",
          "axil_wstrb[1]", "axil_wstrb[2]", "axil_wstrb[3]"]
reason = "the writable fields are CTRL bits 1:0, ERROR bits 1:0 and WB_THRESHOLD bits 4:0, all in byte lane 0; every other bit ignores writes (interface specification, section 5)"

# ECO 2's final top, changed in metal alone on its spare cells
[frozen]
start  = "build/eco/sae_top/6_final.odb"
keep   = ["base_layers", "clock_tree", "ports", "pins", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "ECO 3 is made in metal alone: the spare cells are wired on M2 to M4, reaching their pins through V1 vias that land on M1, and every cell, fill cell and shape from V4 up stays as in ECO 2's final top"
