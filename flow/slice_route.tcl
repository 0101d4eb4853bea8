# =============================================================================
# slice_route.tcl
# Slice global and detailed routing on M1 to M6
# =============================================================================

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/slice_settings.tcl
set out_dir $::env(OUT_DIR)
set reports $out_dir/reports

read_db $out_dir/4_cts.odb
set block [ord::get_db_block]

suppress_message STA 1212
define_corners slow fast
foreach {corner code} {slow SS fast FF} {
    foreach lib [kit_libs $code] {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $sram_lib
}

set ::env(SDC_SCAN_FREE) 1
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

set_kit_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_signal_layer \
    -clock $min_clock_layer-$max_signal_layer

# -----------------------------------------------------------------------------
# Slack report
# -----------------------------------------------------------------------------

proc route_reports {stage} {
    global reports
    set summary [open $reports/${stage}_summary.txt w]
    foreach corner {slow fast} {
        report_checks -scenes $corner -path_delay max -group_path_count 10 \
            -format full_clock_expanded -fields {slew cap input_pin fanout} -digits 3 \
            > $reports/${stage}_${corner}_setup.txt
        report_checks -scenes $corner -path_delay min -group_path_count 10 \
            -format full_clock_expanded -fields {slew cap input_pin fanout} -digits 3 \
            > $reports/${stage}_${corner}_hold.txt
        foreach {name value} [list \
                wns_ns      [sta::worst_slack -max -scene $corner] \
                tns_ns      [sta::total_negative_slack -max -scene $corner] \
                hold_ns     [sta::worst_slack -min -scene $corner] \
                hold_tns_ns [sta::total_negative_slack -min -scene $corner]] {
            set line [format "%-22s %.3f" ${corner}_$name [expr {$value / 1000.0}]]
            puts $summary $line
            puts "$stage: $line"
        }
    }
    close $summary
}

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

# M2 carries the rails' neighbours and most pin access, so it is derated most.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M6 0.20

# Without -allow_congestion the stage stops here on any overflow.
global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $reports/route_congestion.rpt

estimate_parasitics -global_routing
route_reports global_route

# -----------------------------------------------------------------------------
# Repair on global-route parasitics
# -----------------------------------------------------------------------------

# Hold keeps the 10 ps margin of the clock tree stage for flat timing.
set hold_margin 10
global_route -start_incremental
repair_design
set setup_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt

global_connect
estimate_parasitics -global_routing
route_reports global_route_repaired

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

set_thread_count $::env(THREADS)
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
foreach corner {slow fast} {
    read_spef -corner $corner $out_dir/5_route.spef
}
route_reports route

set report [open $reports/route_summary.txt a]
puts $report [format "%-22s %d" router_markers $markers]
close $report

