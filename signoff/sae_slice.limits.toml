# sae_slice: accumulation slice of the scatter-add engine (hardened partition)

kind = "block"
kit  = "asap7"

# planned size is about 27,000 cells; the ceiling allows synthesis spread
cells = 54000

# core clock, functional mode
[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 1.111
uncertainty_ns = [0.008, 0.0333]

# scan shift at 100 MHz
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.3]

# signals and supplies stay on M1 to M6 inside a slice
[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# 1.0% of the 3% static drop budget belongs to the slice, 2.0% to the top
[limits]
ir_drop_pct = 1.0

# each SRAM is taken at 2.5 mW
[power]
macro_mw = { fakeregfile_128x64 = 2.5 }

# outline at RTL freeze: a 142.0 x 101.5 um core (1.40:1) in a 1.08 um margin,
# which standard cells with scan flops and the eight SRAMs fill to 44.3% after
# placement; the die stays within 3% of that outline
[[goal]]
figure = "die_area_um2"
min    = 14500
max    = 15400
