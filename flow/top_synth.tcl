# =============================================================================
# top_synth.tcl
# Yosys synthesis of sae_top at the slow corner
# =============================================================================

yosys -import
source $::env(FLOW_DIR)/platform.tcl

set design     sae_top
set out_dir    $::env(OUT_DIR)
set period_ps  1111

# -----------------------------------------------------------------------------
# Libraries as black boxes
# -----------------------------------------------------------------------------

synth_read_views

# -----------------------------------------------------------------------------
# RTL
# -----------------------------------------------------------------------------

# The slice is a hardened partition, so only its ports are read here. Small
# unpacked arrays (skid entries) written under separate clock gates stay
# registers, because memory_map refuses ports on different clocks.
read_slang --top $design --ignore-assertions --no-implicit-memories -D SYNTHESIS \
    --blackboxed-module sae_slice {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# -----------------------------------------------------------------------------
# Generic synthesis
# -----------------------------------------------------------------------------

synth_generic $design

# Flops take the name of the register that they hold.
splitnets
yosys rename -wire t:*DFF*
opt -purge

# -----------------------------------------------------------------------------
# Flops and logic mapping
# -----------------------------------------------------------------------------

synth_map_cells $out_dir $period_ps

# -----------------------------------------------------------------------------
# Checks, reports and netlist
# -----------------------------------------------------------------------------

# The slice instances carry the slice's own parameters, which the netlist of
# a hardened block must not name, so they are removed.
tee -q -o $out_dir/reports/slice_cells.txt dump t:sae_slice
set handle [open $out_dir/reports/slice_cells.txt]
set slice_parameters {}
foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} [read $handle]] {
    lappend slice_parameters $name
}
close $handle
file delete $out_dir/reports/slice_cells.txt
foreach name [lsort -unique $slice_parameters] {
    setparam -unset $name t:sae_slice
}

synth_checks $out_dir

# The top's own logic excludes the slices and the writeback SRAMs.
proc count_cells {selection} {
    global out_dir
    tee -q -o $out_dir/reports/count.txt select -count {*}$selection
    set handle [open $out_dir/reports/count.txt]
    regexp {(\d+) objects} [read $handle] -> count
    close $handle
    file delete $out_dir/reports/count.txt
    return $count
}
set handle [open $out_dir/reports/synth_cells.txt w]
puts $handle [format "own_cells        %d" [count_cells "t:* t:sae_slice %d t:$sram_master %d"]]
puts $handle [format "flops            %d" [count_cells t:DFF*]]
puts $handle [format "clock_gates      %d" [count_cells t:ICG*]]
puts $handle [format "tie_cells        %d" [count_cells t:TIE*]]
puts $handle [format "slices           %d" [count_cells t:sae_slice]]
puts $handle [format "srams            %d" [count_cells t:$sram_master]]
close $handle

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
