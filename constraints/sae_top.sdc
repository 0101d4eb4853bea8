# =============================================================================
# sae_top.sdc
# Top timing constraints for modes func and shift
# =============================================================================

# Units are those of the kit's Liberty: ps and fF.

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

if {[info exists ::MODE]} {
    set mode $::MODE
} elseif {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "sae_top.sdc: unknown mode $mode"
}

# The flow sets SDC_SCAN_FREE so that placement and repair see the shift
# paths at the core period as well as the functional ones.
set scan_free [expr {[info exists ::env(SDC_SCAN_FREE)] && $::env(SDC_SCAN_FREE)}]

# =============================================================================
# Clocks
# =============================================================================

set hold_margin 8

if {$mode eq "func"} {
    create_clock -name core_clk -period 1111 [get_ports clk]
    set_clock_uncertainty -setup 33.3 [get_clocks core_clk]

    # The AXI gate passes every second core edge, so axi_clk rises with core
    # edges 1, 3, 5 and falls half a core period after each rise.
    create_generated_clock -name axi_clk -source [get_ports clk] -master_clock core_clk \
        -edges {1 2 5} [get_pins {u_clocking.u_axi_gate.u_icg/GCLK}]
    set_clock_uncertainty -setup 66.7 [get_clocks axi_clk]

    set port_clock core_clk
} else {
    create_clock -name scan_clk -period 10000 [get_ports clk]
    set_clock_uncertainty -setup 300 [get_clocks scan_clk]

    set port_clock scan_clk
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
    set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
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
if {$mode eq "func"} {
    set core_outside [at_mean_arrival core_clk]

    set_input_delay  {*}$core_outside -max 555 $ingress_inputs
    set_input_delay  {*}$core_outside -min 0   $ingress_inputs
    set_output_delay {*}$core_outside -max 555 [get_ports in_ready]
    set_output_delay {*}$core_outside -min 0   [get_ports in_ready]
}

# -----------------------------------------------------------------------------
# Drain stream (core_clk)
# -----------------------------------------------------------------------------

if {$mode eq "func"} {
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
if {$mode eq "func"} {
    set axi_outside [at_mean_arrival axi_clk]

    set_input_delay  {*}$axi_outside -max 890 $axi_inputs
    set_input_delay  {*}$axi_outside -min 0   $axi_inputs
    set_output_delay {*}$axi_outside -max 890 $axi_outputs
    set_output_delay {*}$axi_outside -min 0   $axi_outputs
}

# -----------------------------------------------------------------------------
# Scan and shift
# -----------------------------------------------------------------------------

# The tester drives and samples the chains at the scan clock, and in shift it
# also holds or ignores every functional port, so all of them get half the
# scan period. In func the scan ports matter only to the flow, which times the
# chains at the core period.
set port_outside [at_mean_arrival $port_clock]
set port_period  [get_property [get_clocks $port_clock] period]
set tester_budget [expr {0.5 * $port_period}]

set tester_inputs  [get_ports {scan_in[*]}]
set tester_outputs [get_ports {scan_out[*]}]
if {$mode eq "shift"} {
    set tester_inputs [concat $ingress_inputs [get_ports out_ready] $axi_inputs $tester_inputs]
    set tester_outputs [all_outputs]
}

set_input_delay  {*}$port_outside -max $tester_budget $tester_inputs
set_input_delay  {*}$port_outside -min 0              $tester_inputs
set_output_delay {*}$port_outside -max $tester_budget $tester_outputs
set_output_delay {*}$port_outside -min 0              $tester_outputs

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
