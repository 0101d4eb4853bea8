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

read_corners {slow fast}

# The router needs the clocks for their layers. The SDC is read again after
# each new set of parasitics, which moves the port budgets' reference register.
set ::clock_tree_built 1
read_flow_constraints
set_flow_layers $max_signal_layer

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

set_route_adjustments $max_signal_layer

# Without -allow_congestion the stage stops here on any overflow.
global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $reports/route_congestion.rpt

estimate_parasitics -global_routing
read_flow_constraints
set route_scenes {slow slow fast fast}
route_reports $reports global_route $route_scenes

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
read_flow_constraints
route_reports $reports global_route_repaired $route_scenes

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

set_thread_count $::env(THREADS)
detailed_route -output_drc $reports/route_drc.rpt -save_guide_updates -verbose 1

set markers [router_markers $reports/route_drc.rpt]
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
read_flow_constraints
route_reports $reports route $route_scenes

set report [open $reports/route_summary.txt a]
puts $report [format "%-22s %d" router_markers $markers]
close $report

