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

set slow_libs [kit_libs SS]
foreach lib $slow_libs {
    read_liberty -lib -overwrite $lib
}
read_liberty -lib -overwrite $sram_lib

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

# No adder map and no ABC pass inside synth: adders become Kogge-Stone carry
# trees that ABC maps for delay, which the stock full-adder cells are not.
set adder_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -flatten -top $design -noabc -extra-map $adder_map -run :fine
synth -top $design -noabc -extra-map $adder_map -run fine:
chformal -remove
delete t:\$print

# Registers take the name of the signal that they hold.
yosys rename -wire -suffix _reg
opt -purge

# -----------------------------------------------------------------------------
# Flops
# -----------------------------------------------------------------------------

set dont_use_args {}
foreach pattern $dont_use_cells {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use_args
opt
setundef -zero

# -----------------------------------------------------------------------------
# Logic mapping
# -----------------------------------------------------------------------------

set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $buffer_cell"
puts $handle "set_load 3.898"
close $handle

set liberty_args {}
foreach lib $slow_libs {
    lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script \
    {*}$liberty_args {*}$dont_use_args \
    -constr $constraints -D $period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_hi_cell H -locell $tie_lo_cell L
insbuf -buf $buffer_cell A Y

# -----------------------------------------------------------------------------
# Checks, reports and netlist
# -----------------------------------------------------------------------------

tee -o $out_dir/reports/synth_check.txt check -assert -mapped
tee -o $out_dir/reports/synth_stat.txt stat {*}$liberty_args -liberty $sram_lib
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
