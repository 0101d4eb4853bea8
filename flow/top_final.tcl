# =============================================================================
# top_final.tcl
# Top fill, final checks, netlist and parasitics
# =============================================================================

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/top_settings.tcl
set out_dir     $::env(OUT_DIR)
set slice_views $::env(SLICE_VIEWS)
set reports     $out_dir/reports

read_db [expr {[info exists ::env(IN_DB)] ? $::env(IN_DB) : "$out_dir/5_5_vt_swap.odb"}]
set block [ord::get_db_block]
set_thread_count $::env(THREADS)

# -----------------------------------------------------------------------------
# Fill, checks and views
# -----------------------------------------------------------------------------

place_fill
final_checks $reports
write_final_views $out_dir

# =============================================================================
# Final timing
# =============================================================================

# The slow corner is timed alone here, because with several corners loaded
# axi_clk takes its latency up to the AXI gate from the wrong corner. The
# fast corner is left to sign-off, which times one corner a session.
set corner slow
read_corner SS $slice_views/sae_slice_$corner.lib

# ASAP7 has one RC set, so every corner reads the same extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_final.spef
foreach copy {slow typical fast} {
    file copy -force $out_dir/6_final.spef $out_dir/6_final_$copy.spef
}
read_spef $out_dir/6_final.spef

# The port budgets' reference register is chosen on the extracted clock tree,
# as sign-off chooses it.
set ::clock_tree_built 1
read_flow_constraints

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pin fanout} -digits 3 > $reports/final_${corner}_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pin fanout} -digits 3 > $reports/final_${corner}_hold.txt
report_clock_skew -setup -digits 3 > $reports/final_${corner}_skew.txt
report_clock_skew -hold -digits 3 >> $reports/final_${corner}_skew.txt
report_clock_latency -digits 3 > $reports/final_${corner}_latency.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports/final_${corner}_electrical.txt

set summary [open $reports/final_$corner.txt w]
foreach {name value} [list \
        wns_ns      [sta::worst_slack -max] \
        tns_ns      [sta::total_negative_slack -max] \
        hold_ns     [sta::worst_slack -min] \
        hold_tns_ns [sta::total_negative_slack -min]] {
    puts $summary [format "%-22s %.3f" ${corner}_$name [expr {$value / 1000.0}]]
}
close $summary
