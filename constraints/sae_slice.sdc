# =============================================================================
# sae_slice.sdc
# Slice timing constraints for modes func and shift
# =============================================================================

# Units are those of the kit's Liberty: ps and fF.

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

if {[info exists ::env(SIGNOFF_MODE)]} {
    set modes $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(SDC_MODE)]} {
    set modes $::env(SDC_MODE)
} else {
    set modes func
}
foreach mode $modes {
    if {$mode ni {func shift}} {
        error "sae_slice.sdc: unknown mode $mode"
    }
}

# The flow sets SDC_SCAN_FREE so that placement and repair see the scan
# shift paths at the core period as well as the functional ones. Only the
# flow may time both modes in one session.
set scan_free [expr {[info exists ::env(SDC_SCAN_FREE)] && $::env(SDC_SCAN_FREE)}]
if {[llength $modes] > 1 && !$scan_free} {
    error "sae_slice.sdc: modes $modes together need SDC_SCAN_FREE"
}

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

set clock_periods  {core_clk 1111 scan_clk 10000}
set setup_margins  {core_clk 33.3 scan_clk 300}
set hold_margin    8

set clock_names {}
foreach mode $modes {
    lappend clock_names [dict get {func core_clk shift scan_clk} $mode]
}
set add {}
foreach clock_name $clock_names {
    create_clock -name $clock_name -period [dict get $clock_periods $clock_name] {*}$add [get_ports clk]
    set_clock_uncertainty -setup [dict get $setup_margins $clock_name] [get_clocks $clock_name]
    set_clock_uncertainty -hold  $hold_margin [get_clocks $clock_name]
    set add -add
}

# With both modes loaded in the flow, core_clk and scan_clk share the clk
# port but never run together, so no path crosses between them.
if {[llength $clock_names] > 1} {
    set_clock_groups -logically_exclusive -group core_clk -group scan_clk
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has only a typical view, so its own delays get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# -----------------------------------------------------------------------------
# Scan enable
# -----------------------------------------------------------------------------

# Scan enable is held by case analysis in each mode: 0 selects the functional
# data in func, 1 the chains in shift. The flow leaves it free.
if {!$scan_free} {
    set_case_analysis [expr {$modes eq "shift"}] [get_ports scan_en]
}

# -----------------------------------------------------------------------------
# Port electrical environment
# -----------------------------------------------------------------------------

# Every slice port is driven by, or drives, a register of the top.
set driver_cell      BUFx4_ASAP7_75t_L
set port_load        4

set data_inputs  [all_inputs -no_clocks]
set data_outputs [all_outputs]

set_driving_cell -lib_cell $driver_cell -pin Y [all_inputs]
set_load $port_load $data_outputs

# -----------------------------------------------------------------------------
# Slice boundary budget
# -----------------------------------------------------------------------------

# Both sides of the boundary are registered, and each side has half the
# period for its clock-to-output, wire and setup.
#
#     top register and wire   555 ps   input delay
#     slice register and wire 555 ps   output delay
#     minimum delay             0 ps   both directions
set input_budget     555
set output_budget    555
set minimum_budget   0

source /opt/signoff/sdc.tcl
set add {}
foreach clock_name $clock_names {
    set outside [concat [at_mean_arrival $clock_name] $add]

    set_input_delay  {*}$outside -max $input_budget   $data_inputs
    set_input_delay  {*}$outside -min $minimum_budget $data_inputs
    set_output_delay {*}$outside -max $output_budget  $data_outputs
    set_output_delay {*}$outside -min $minimum_budget $data_outputs
    set add -add_delay
}
