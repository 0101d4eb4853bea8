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
read_corner SS $slice_views/sae_slice_slow.lib

# The router needs the clocks for their layers. The SDC is read once: a
# reading that replaces port delays with a reference register can crash
# OpenSTA (signal 11 in enqueueRefPinInputDelays), so this stage's reports
# keep the reference registers of the unrouted tree. The repair after routing
# reads the SDC after its own extraction.
set ::clock_tree_built 1
read_flow_constraints

# M8 and M9 carry only the supply mesh.
set_flow_layers $max_signal_layer_top

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

set_route_adjustments $max_signal_layer_top

# The repaired netlist is routed globally again for the detailed router's
# guides. Without -allow_congestion the stage stops here on any overflow.
global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $reports/route_congestion.rpt

estimate_parasitics -global_routing
# The session's one corner has no name.
set route_scenes {slow ""}
route_reports $reports global_route $route_scenes

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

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
read_spef $out_dir/5_route.spef
route_reports $reports route $route_scenes

set report [open $reports/route_summary.txt a]
puts $report [format "%-22s %d" router_markers $markers]
close $report
