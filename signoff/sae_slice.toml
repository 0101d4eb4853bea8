# =============================================================================
# sae_slice.toml
# Sign-off configuration of the hardened accumulation slice
# =============================================================================
include  = "signoff/sae_slice.limits.toml"
design   = "designs/sae_slice.json"
patience = 3

[files]
synth = "build/sae_slice/synth.v"
odb   = "build/sae_slice/6_final.odb"
gds   = "build/sae_slice/6_final.gds"

# SRAM with the project's model and the run-time view without power groups
[[macro]]
name  = "fakeregfile_128x64"
lib   = "build/views/fakeregfile_128x64.lib"
model = ["sim/fakeregfile_128x64.sv"]

# modes
[[mode]]
name = "func"
sdc  = ["constraints/sae_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sae_slice.sdc"]

# boundary budget, half the core period on each side
[[timing.port]]
name      = ["*"]
input_ns  = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4

# scan is inserted by the flow after synthesis
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are substituted and chains stitched after placement"

# the eviction count moves by the two beats of a victim
[[allow]]
what   = "constant_output"
names  = ["ev_count[0]"]
reason = "the count advances by two, one for each beat of a victim, so its low bit is always 0; the port keeps the width that the interface gives"
