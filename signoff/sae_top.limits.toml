# sae_top: scatter-add engine top level with four sae_slice partitions

kind = "block"
kit  = "asap7"

# the top's own logic is planned at about 12,000 cells
cells = 24000

# core clock, functional mode
[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 1.111
uncertainty_ns = [0.008, 0.0333]

# AXI4-Lite clock, divided by two from the core clock
[[timing.clock]]
name           = ["axi_clk"]
modes          = ["func"]
period_ns      = 2.222
uncertainty_ns = [0.008, 0.0667]

# scan shift at 100 MHz
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.3]

# ingress stream, both directions
[[timing.port]]
name      = ["in_*"]
modes     = ["func"]
input_ns  = [0.0, 0.555]
output_ns = [0.0, 0.555]

# drain stream to the DMA, both directions
[[timing.port]]
name      = ["out_*"]
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

# AXI4-Lite, against axi_clk
[[timing.port]]
name      = ["axil_*"]
modes     = ["func"]
input_ns  = [0.0, 0.890]
output_ns = [0.0, 0.890]

# signals to M7 at the top; M8 and M9 carry only power
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# 2.0% of the 3% static drop budget belongs to the top, 1.0% to each slice
[limits]
ir_drop_pct = 2.0

# each SRAM is taken at 2.5 mW
[power]
macro_mw = { fakeregfile_128x64 = 2.5 }

# sustained rate: one row every 4 cycles on the workload run
[[goal]]
figure = "bench_cycles_per_row"
max    = 4.0

# outline at RTL freeze: a 302.3 x 273.5 um die (1.11:1) holding four slices
# around the spine with channels under 12 um; the die stays within 3% of it
[[goal]]
figure = "die_area_um2"
min    = 80200
max    = 85200
