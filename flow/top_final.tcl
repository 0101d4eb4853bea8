# =============================================================================
# top_final.tcl
# Top fill, final checks, netlist and parasitics
# =============================================================================

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/top_settings.tcl
set out_dir     $::env(OUT_DIR)
set slice_views $::env(SLICE_VIEWS)
set reports     $out_dir/reports

read_db $out_dir/5_eco.odb
set block [ord::get_db_block]
set_thread_count $::env(THREADS)

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

# Plain fillers only: decap cells placed after routing can break spacing to
# the routed M1 and M2 wires.
set fill_cells {}
foreach vt {L R SL} {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
global_connect

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net
}
check_antennas -report_file $reports/final_antenna.txt

set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
if {$unconnected} {
    error "Final: $unconnected supply pins unconnected"
}

# -----------------------------------------------------------------------------
# Database, DEF and netlist
# -----------------------------------------------------------------------------

# Extraction drops the router's patches, so the views are written first.
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog $out_dir/6_final.v

# =============================================================================
# Final timing
# =============================================================================

# The slow corner is timed alone here, because with several corners loaded
# axi_clk takes its latency up to the AXI gate from the wrong corner. The
# fast corner is left to sign-off, which times one corner a session.
set corner slow
read_kit_libs SS
read_liberty $slice_views/sae_slice_$corner.lib

set ::env(MODE) func
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

# ASAP7 has one RC set, so every corner reads the same extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_final.spef
foreach copy {slow typical fast} {
    file copy -force $out_dir/6_final.spef $out_dir/6_final_$copy.spef
}
read_spef $out_dir/6_final.spef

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
