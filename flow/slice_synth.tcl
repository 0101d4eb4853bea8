# =============================================================================
# slice_synth.tcl
# Yosys synthesis of sae_slice at the slow corner
# =============================================================================

yosys -import
source $::env(FLOW_DIR)/platform.tcl

set design     sae_slice
set out_dir    $::env(OUT_DIR)
set lanes      $::env(LANES)
set period_ps  1111

# -----------------------------------------------------------------------------
# Libraries as black boxes
# -----------------------------------------------------------------------------

synth_read_views

# -----------------------------------------------------------------------------
# RTL
# -----------------------------------------------------------------------------

read_slang --top $design -G LANES=$lanes --ignore-assertions -D SYNTHESIS \
    {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# -----------------------------------------------------------------------------
# Generic synthesis
# -----------------------------------------------------------------------------

synth_generic $design

# Registers take the name of the signal that they hold.
yosys rename -wire -suffix _reg
opt -purge

# -----------------------------------------------------------------------------
# Flops and logic mapping
# -----------------------------------------------------------------------------

synth_map_cells $out_dir $period_ps

# -----------------------------------------------------------------------------
# Checks, reports and netlist
# -----------------------------------------------------------------------------

synth_checks $out_dir
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
