# =============================================================================
# top_route.tcl
# Top global and detailed routing on M1 to M7
# =============================================================================

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/top_settings.tcl
set out_dir     $::env(OUT_DIR)
set slice_views $::env(SLICE_VIEWS)
set reports     $out_dir/reports

read_db $out_dir/5_2_grt_fast.odb
set block [ord::get_db_block]
set_thread_count $::env(THREADS)

# One corner: with two, axi_clk takes its source latency from the other one.
read_kit_libs SS
read_liberty $slice_views/sae_slice_slow.lib

set ::env(MODE) func
set ::env(SDC_SCAN_FREE) 1
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

# M8 and M9 carry only the supply mesh.
set_kit_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_signal_layer_top \
    -clock $min_clock_layer-$max_signal_layer_top

# -----------------------------------------------------------------------------
# Slack report
# -----------------------------------------------------------------------------

proc route_reports {stage} {
    global reports
    set summary [open $reports/${stage}_summary.txt w]
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap input_pin fanout} -digits 3 > $reports/${stage}_slow_setup.txt
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap input_pin fanout} -digits 3 > $reports/${stage}_slow_hold.txt
    foreach {name value} [list \
            wns_ns      [sta::worst_slack -max] \
            tns_ns      [sta::total_negative_slack -max] \
            hold_ns     [sta::worst_slack -min] \
            hold_tns_ns [sta::total_negative_slack -min]] {
        set line [format "%-22s %.3f" slow_$name [expr {$value / 1000.0}]]
        puts $summary $line
        puts "$stage: $line"
    }
    close $summary
}

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

# M2 carries the rails' neighbours and most pin access, so it is derated most.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20

# The repaired netlist is routed globally again for the detailed router's
# guides. Without -allow_congestion the stage stops here on any overflow.
global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $reports/route_congestion.rpt

estimate_parasitics -global_routing
route_reports global_route

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

detailed_route -output_drc $reports/route_drc.rpt -save_guide_updates -verbose 1

set markers 0
if {[file exists $reports/route_drc.rpt]} {
    set handle [open $reports/route_drc.rpt]
    set markers [regexp -all -line {^violation type} [read $handle]]
    close $handle
}
puts "Route: $markers router markers"

# Extraction drops the router's patches, so the database is written first.
write_db $out_dir/5_route.odb

# -----------------------------------------------------------------------------
# Routed slack
# -----------------------------------------------------------------------------

# ASAP7 has one RC set, so both corners read the same extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/5_route.spef
read_spef $out_dir/5_route.spef
route_reports route

set report [open $reports/route_summary.txt a]
puts $report [format "%-22s %d" router_markers $markers]
close $report
