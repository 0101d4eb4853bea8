# =============================================================================
# top_repair.tcl
# Top timing repair and reports at one corner
# =============================================================================

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/top_settings.tcl
set out_dir     $::env(OUT_DIR)
set slice_views $::env(SLICE_VIEWS)
set reports     $out_dir/reports
set corner      $::env(CORNER)
set steps       $::env(STEPS)
set parasitics  $::env(PARASITICS)
set stage       $::env(STAGE)

read_db $::env(IN_DB)
set block [ord::get_db_block]
set_thread_count $::env(THREADS)

# -----------------------------------------------------------------------------
# One corner
# -----------------------------------------------------------------------------

# With two corners in one session, axi_clk took its source latency from the
# other corner: its registers read 74 ps early at SS and 84 ps late at FF
# against the same pins under core_clk. Every repair and report of the top
# therefore loads one corner.
set kit_corners {slow SS typical TT fast FF}
read_corner [dict get $kit_corners $corner] $slice_views/sae_slice_$corner.lib

# The estimate needs the clocks, so the constraints are read once, ahead of
# estimated parasitics, and after a SPEF. With both modes loaded, a second
# reading crashes OpenSTA (signal 11 in enqueueRefPinInputDelays). Before
# routing, the port budgets therefore take their reference registers from
# the unloaded tree, and the repairs after routing, which read the SDC after
# extraction, correct what that moves.
set ::clock_tree_built 1
if {$parasitics ne "spef"} {
    read_flow_constraints
}
set_flow_layers $max_signal_layer_top

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

proc estimate {} {
    global parasitics
    if {$parasitics eq "global_route"} {
        estimate_parasitics -global_routing
    } elseif {$parasitics eq "placement"} {
        estimate_parasitics -placement
    }
}

if {$parasitics eq "global_route"} {
    set_route_adjustments $max_signal_layer_top
    global_route -congestion_iterations 50 \
        -congestion_report_file $reports/${stage}_congestion.rpt
} elseif {$parasitics eq "spef"} {
    read_spef $::env(SPEF)
    read_flow_constraints
} elseif {$parasitics ne "placement"} {
    error "Repair: unknown parasitics $parasitics"
}
estimate

proc slack_line {label} {
    global corner
    return [format "%-10s %-8s setup %8.1f ps  tns %10.1f ps  hold %8.1f ps  hold tns %10.1f ps" \
        $label $corner [sta::worst_slack -max] [sta::total_negative_slack -max] \
        [sta::worst_slack -min] [sta::total_negative_slack -min]]
}
set before [slack_line before]
puts "Repair: $before"

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Hold keeps 10 ps for flat timing across the levels. Setup keeps 10 ps at the
# clock tree for the wires that routing adds.
set hold_margin  10
set setup_margin [expr {$parasitics eq "placement" ? 10 : 0}]

if {[llength $steps]} {
    if {$parasitics eq "global_route"} {
        global_route -start_incremental
    }
    foreach step $steps {
        switch $step {
            design {
                # Routing added up to 23.5 ps of slew over the 0.32 ns
                # limit at SS (run top-r2), so the repair keeps 10% in hand.
                repair_design -slew_margin 10
            }
            setup {
                repair_timing -setup -setup_margin $setup_margin -repair_tns 100
            }
            hold {
                repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
            }
            default {
                error "Repair: unknown step $step"
            }
        }
    }
    detailed_placement
    check_placement -verbose
    if {$parasitics eq "global_route"} {
        global_route -end_incremental -congestion_report_file $reports/${stage}_congestion_repair.rpt
    }
    global_connect
    write_db $::env(OUT_DB)
    estimate
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

# Scan enable is held at 0 for the reports in func alone, as sign-off does.
# With shift among the modes it stays free, so that the shift paths show.
if {$::env(MODE) eq "func"} {
    set_case_analysis 0 [get_ports $scan_enable_port]
}

set prefix $reports/${stage}_$corner
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pin fanout} -digits 3 > ${prefix}_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pin fanout} -digits 3 > ${prefix}_hold.txt
report_clock_skew -setup -digits 3 > ${prefix}_skew.txt
report_clock_skew -hold -digits 3 >> ${prefix}_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > ${prefix}_electrical.txt

set summary [open ${prefix}.txt w]
puts $summary $before
puts $summary [slack_line after]
foreach clock {core_clk axi_clk} {
    puts $summary [format "%-28s %.1f" ${clock}_mean_arrival_ps [mean_clock_arrival $clock]]
}
close $summary
puts "Repair: [slack_line after]"
