# =============================================================================
# eco_route_report.tcl
# Extraction and slack of an ECO's routed database
# =============================================================================

source $::env(FLOW_DIR)/platform.tcl
foreach name {LEVEL IN_DB STAGE CORNERS MODE} {
    if {![info exists ::env($name)]} {
        error "ECO: $name is not set"
    }
}
set level   $::env(LEVEL)
source $::env(FLOW_DIR)/${level}_settings.tcl
set out_dir $::env(OUT_DIR)
set reports $out_dir/reports
set stage   $::env(STAGE)
set corners $::env(CORNERS)

read_db $::env(IN_DB)
set_thread_count $::env(THREADS)
read_corners $corners [expr {$level eq "top" ? $::env(SLICE_VIEWS) : ""}]
set_flow_layers [expr {$level eq "top" ? $max_signal_layer_top : $max_signal_layer}]

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/${stage}.spef
foreach corner $corners {
    read_spef -corner $corner $out_dir/${stage}.spef
}
set ::clock_tree_built 1
read_flow_constraints

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------

set route_summary $reports/${stage}_route.txt
if {![file exists $route_summary]} {
    error "ECO: no route summary $route_summary"
}
set summary [open $reports/$stage.txt w]
foreach corner $corners {
    puts $summary [format "%-8s setup %8.1f ps  tns %10.1f ps  hold %8.1f ps  hold tns %10.1f ps" \
        $corner [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
        [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
    report_checks -scenes $corner -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap input_pin fanout} -digits 3 > $reports/${stage}_${corner}_setup.txt
    report_checks -scenes $corner -path_delay min -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap input_pin fanout} -digits 3 > $reports/${stage}_${corner}_hold.txt
}
set handle [open $route_summary]
puts -nonewline $summary [read $handle]
close $handle
close $summary
puts [read [open $reports/$stage.txt]]
