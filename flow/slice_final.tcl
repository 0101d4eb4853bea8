# =============================================================================
# slice_final.tcl
# Slice fill, final checks, netlist and parasitics
# =============================================================================

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/slice_settings.tcl
set out_dir $::env(OUT_DIR)
set reports $out_dir/reports

read_db $out_dir/5_eco.odb
set block [ord::get_db_block]

read_corners {slow typical fast}

# -----------------------------------------------------------------------------
# Fill, checks and views
# -----------------------------------------------------------------------------

set fill_cells [place_fill]
final_checks $reports
write_final_views $out_dir

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# ASAP7 has one RC set, so every corner's SPEF holds the same extraction.
# The names are those that the views stage looks for beside the database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_final_slow.spef
foreach corner {typical fast} {
    file copy -force $out_dir/6_final_slow.spef $out_dir/6_final_$corner.spef
}
foreach corner {slow typical fast} {
    read_spef -corner $corner $out_dir/6_final_$corner.spef
}

# The port budgets' reference register is chosen on the extracted clock tree,
# as sign-off chooses it.
set ::clock_tree_built 1
read_flow_constraints

# -----------------------------------------------------------------------------
# Final timing
# -----------------------------------------------------------------------------

# Scan enable is held at 0, as sign-off does in func.
set_case_analysis 0 [get_ports $scan_enable_port]

set summary [open $reports/final.txt w]
foreach corner {slow typical fast} {
    report_checks -scenes $corner -path_delay max -group_path_count 10 \
        -format full_clock_expanded -fields {slew cap input_pin fanout} -digits 3 \
        > $reports/final_${corner}_setup.txt
    report_checks -scenes $corner -path_delay min -group_path_count 10 \
        -format full_clock_expanded -fields {slew cap input_pin fanout} -digits 3 \
        > $reports/final_${corner}_hold.txt
    report_clock_skew -setup -scenes $corner -digits 3 > $reports/final_${corner}_skew.txt
    report_clock_latency -scenes $corner -digits 3 > $reports/final_${corner}_latency.txt
    report_check_types -scenes $corner -max_slew -max_capacitance -max_fanout -violators \
        > $reports/final_${corner}_electrical.txt
    foreach {name value} [list \
            wns_ns  [sta::worst_slack -max -scene $corner] \
            tns_ns  [sta::total_negative_slack -max -scene $corner] \
            hold_ns [sta::worst_slack -min -scene $corner] \
            hold_tns_ns [sta::total_negative_slack -min -scene $corner]] {
        puts $summary [format "%-22s %.3f" ${corner}_$name [expr {$value / 1000.0}]]
    }
}

set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $fill_cells || [$master getName] eq $tap_cell} {
        continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
    incr cell_count
}
set core [$block getCoreArea]
puts $summary [format "%-22s %d" cells $cell_count]
puts $summary [format "%-22s %.1f" cell_area_um2 $cell_area]
puts $summary [format "%-22s %.1f" core_area_um2 [expr {[$core dx] * [$core dy] / 1e6}]]
close $summary
