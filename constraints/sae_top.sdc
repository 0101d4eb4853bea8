# =============================================================================
# sae_top.sdc
# Top timing constraints for modes func and shift
# =============================================================================

# Units are those of the kit's Liberty: ps and fF.

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

if {[info exists ::MODE]} {
    set modes $::MODE
} elseif {[info exists ::env(MODE)]} {
    set modes $::env(MODE)
} else {
    set modes func
}
foreach mode $modes {
    if {$mode ni {func shift}} {
        error "sae_top.sdc: unknown mode $mode"
    }
}

# The flow sets SDC_SCAN_FREE so that placement and repair see the shift
# paths at the core period as well as the functional ones. Only the flow may
# time both modes in one session.
set scan_free [expr {[info exists ::env(SDC_SCAN_FREE)] && $::env(SDC_SCAN_FREE)}]
if {[llength $modes] > 1 && !$scan_free} {
    error "sae_top.sdc: modes $modes together need SDC_SCAN_FREE"
}

# =============================================================================
# Clocks
# =============================================================================

set hold_margin 8

if {"func" in $modes} {
    create_clock -name core_clk -period 1111 [get_ports clk]
    set_clock_uncertainty -setup 33.3 [get_clocks core_clk]

    # The AXI gate passes every second core edge, so axi_clk rises with core
    # edges 1, 3, 5 and falls half a core period after each rise.
    create_generated_clock -name axi_clk -source [get_ports clk] -master_clock core_clk \
        -edges {1 2 5} [get_pins {u_clocking.u_axi_gate.u_icg/GCLK}]
    set_clock_uncertainty -setup 66.7 [get_clocks axi_clk]
}
if {$modes eq "shift"} {
    create_clock -name scan_clk -period 10000 [get_ports clk]
    set_clock_uncertainty -setup 300 [get_clocks scan_clk]
} elseif {"shift" in $modes} {
    create_clock -name scan_clk -period 10000 -add [get_ports clk]
    set_clock_uncertainty -setup 300 [get_clocks scan_clk]
}

# With both modes loaded in the flow, axi_clk on the AXI gate's output would
# stop scan_clk there, and the AXI registers would drop out of shift. A copy
# of scan_clk is therefore generated on the same pin. The functional clocks
# and the scan clocks share the clk port but never run together, so no path
# crosses between the two groups.
if {[llength $modes] > 1} {
    create_generated_clock -name axi_scan_clk -source [get_ports clk] -master_clock scan_clk \
        -divide_by 1 -add [get_pins {u_clocking.u_axi_gate.u_icg/GCLK}]
    set_clock_uncertainty -setup 300 [get_clocks axi_scan_clk]
    set_clock_groups -logically_exclusive -group {core_clk axi_clk} -group {scan_clk axi_scan_clk}
}
set_clock_uncertainty -hold $hold_margin [all_clocks]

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

# The writeback SRAM has only a typical view, so its own delays get twice
# the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# -----------------------------------------------------------------------------
# Scan enable
# -----------------------------------------------------------------------------

# Scan enable is held by case analysis in each mode: 0 selects the functional
# data and the gate enables in func, 1 the chains and open gates in shift.
if {!$scan_free} {
    set_case_analysis [expr {$modes eq "shift"}] [get_ports scan_en]
}

# =============================================================================
# Port environment
# =============================================================================

set driver_cell BUFx4_ASAP7_75t_L
set port_load   4

set_driving_cell -lib_cell $driver_cell -pin Y [all_inputs]
set_load $port_load [all_outputs]

set ingress_inputs [get_ports {in_valid in_last in_index[*] in_data[*]}]
set drain_outputs  [get_ports {out_valid out_last out_index[*] out_data[*]}]
set axi_inputs [get_ports {
    axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*]
    axil_bready axil_arvalid axil_araddr[*] axil_rready
}]
set axi_outputs [get_ports {
    axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready
    axil_rvalid axil_rdata[*] axil_rresp[*] axil_phase
}]

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Ingress stream (core_clk)
# -----------------------------------------------------------------------------

# The fabric router is across the die, in both directions.
if {"func" in $modes} {
    set core_outside [at_mean_arrival core_clk]

    set_input_delay  {*}$core_outside -max 555 $ingress_inputs
    set_input_delay  {*}$core_outside -min 0   $ingress_inputs
    set_output_delay {*}$core_outside -max 555 [get_ports in_ready]
    set_output_delay {*}$core_outside -min 0   [get_ports in_ready]
}

# -----------------------------------------------------------------------------
# Drain stream (core_clk)
# -----------------------------------------------------------------------------

if {"func" in $modes} {
    set_input_delay  {*}$core_outside -max 500 [get_ports out_ready]
    set_input_delay  {*}$core_outside -min 0   [get_ports out_ready]
    set_output_delay {*}$core_outside -max 500 $drain_outputs
    set_output_delay {*}$core_outside -min 0   $drain_outputs
}

# -----------------------------------------------------------------------------
# AXI4-Lite (axi_clk)
# -----------------------------------------------------------------------------

# axil_phase is a core_clk register, but the master reads it as part of the
# AXI interface, so it is budgeted against axi_clk like the other outputs.
if {"func" in $modes} {
    set axi_outside [at_mean_arrival axi_clk]

    set_input_delay  {*}$axi_outside -max 890 $axi_inputs
    set_input_delay  {*}$axi_outside -min 0   $axi_inputs
    set_output_delay {*}$axi_outside -max 890 $axi_outputs
    set_output_delay {*}$axi_outside -min 0   $axi_outputs
}

# -----------------------------------------------------------------------------
# Scan and shift
# -----------------------------------------------------------------------------

# In func the scan ports carry the chains at half the core period, as the
# flow times the chains at the core period with scan_en free.
if {"func" in $modes} {
    set scan_inputs  [get_ports {scan_in[*]}]
    set scan_outputs [get_ports {scan_out[*]}]
    set scan_budget  555.5

    set_input_delay  {*}$core_outside -max $scan_budget $scan_inputs
    set_input_delay  {*}$core_outside -min 0            $scan_inputs
    set_output_delay {*}$core_outside -max $scan_budget $scan_outputs
    set_output_delay {*}$core_outside -min 0            $scan_outputs

    # The tester samples scan_out only in shift (interface specification,
    # section 1), and in func the port has no reader, so setup to it is not
    # checked in func. A slice chain's last flop and the wire to the die edge
    # cannot both fit in half a core period when the slice already takes half.
    set_false_path -setup -from [get_clocks {core_clk axi_clk}] -to $scan_outputs
}

# In shift the tester drives and samples the chains at the scan clock, and it
# also holds or ignores every functional port, so all of them get half the
# scan period. With func loaded too, these delays are added to the
# functional ones.
if {"shift" in $modes} {
    set shift_outside [at_mean_arrival scan_clk]
    if {"func" in $modes} {
        lappend shift_outside -add_delay
    }
    set tester_budget  5000
    set tester_inputs  [concat $ingress_inputs [get_ports out_ready] $axi_inputs [get_ports {scan_in[*]}]]
    set tester_outputs [all_outputs]

    set_input_delay  {*}$shift_outside -max $tester_budget $tester_inputs
    set_input_delay  {*}$shift_outside -min 0              $tester_inputs
    set_output_delay {*}$shift_outside -max $tester_budget $tester_outputs
    set_output_delay {*}$shift_outside -min 0              $tester_outputs
}

# Scan enable and the reset pins are referred to the first mode's clock.
if {"func" in $modes} {
    set port_outside $core_outside
} else {
    set port_outside $shift_outside
}

# Only the flow leaves scan_en free. The tester switches it between shift and
# capture at the scan clock, so its paths to over 5,000 flops and every clock
# gate get one scan period, which keeps repair from stringing buffers on it.
if {$scan_free} {
    set_input_delay {*}$port_outside 0 [get_ports scan_en]
    set_max_delay 10000 -from [get_ports scan_en]
}

# -----------------------------------------------------------------------------
# Reset pins
# -----------------------------------------------------------------------------

set reset_inputs [get_ports {rst_n axil_rst_n}]

set_input_delay {*}$port_outside 0 $reset_inputs

# rst_n and axil_rst_n are asynchronous and reach only the first stage of
# their synchronizers, so one core period bounds the pin-to-stage wire.
set_max_delay 1111 -ignore_clock_latency -from $reset_inputs

# Hold has no meaning for an asynchronous input.
set_false_path -hold -from $reset_inputs
