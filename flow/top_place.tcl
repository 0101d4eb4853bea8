# =============================================================================
# top_place.tcl
# Top placement, scan stitching, repair and placed timing
# =============================================================================

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/top_settings.tcl
set out_dir     $::env(OUT_DIR)
set slice_views $::env(SLICE_VIEWS)

# -----------------------------------------------------------------------------
# Design and constraints
# -----------------------------------------------------------------------------

read_db $out_dir/2_2_scan.odb
read_corner SS $slice_views/sae_slice_slow.lib
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_thread_count $::env(THREADS)

read_flow_constraints
set_flow_layers $max_signal_layer_top

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/spares.tcl
set spare_report [insert_spares [spare_cluster_centres $spare_plan(top)] \
    [[$block findBTerm clk] getNet] [$block findNet $scan_enable_port] $primary_vt]
set report [open $out_dir/reports/spares.txt w]
puts $report [join $spare_report \n]
close $report

# =============================================================================
# Scan chains
# =============================================================================

# Flops are cut into vertical bands along the spine, one chain a band, and
# each band is walked in rows of alternating direction.
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [box_center [$inst getBBox]] x y
        lappend flops [list $x $y $inst]
    }
}
set flops [lsort -real -index 0 $flops]
set flop_count [llength $flops]
set chain_size [expr {int(ceil(double($flop_count) / $scan_chain_count))}]
set walk_row   5.4

set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set band [lrange $flops [expr {$chain * $chain_size}] [expr {($chain + 1) * $chain_size - 1}]]
    set rows [dict create]
    foreach entry $band {
        dict lappend rows [expr {int([lindex $entry 1] / $walk_row)}] $entry
    }
    set order {}
    set forward 1
    foreach row [lsort -integer [dict keys $rows]] {
        set members [lsort -real -index 0 [dict get $rows $row]]
        if {!$forward} {
            set members [lreverse $members]
        }
        foreach entry $members {
            lappend order [lindex $entry 2]
        }
        set forward [expr {!$forward}]
    }
    lappend chains [chain_end_off_synchronizer $order $sync_first_stage_pattern]
}

set buffer_master [$db findMaster $buffer_cell]
set chain_report {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set order [lindex $chains $chain]
    set in_net  [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
    set out_net [[$block findBTerm "$scan_out_port\[$chain\]"] getNet]

    set previous [stitch_chain $in_net $order scan_chain_$chain]

    # The RTL ties the chain output low. That driver is cut loose and a buffer
    # from the last flop takes its place.
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            set used 0
            foreach other [$driver getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    set used 1
                }
            }
            if {!$used} {
                odb::dbInst_destroy $driver
            }
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [box_center [[lindex $order end] getBBox]] x y
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED

    lappend chain_report [format "chain %d  %4d flops  first %s  last %s" $chain [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
}
global_connect
check_constraints

write_db $out_dir/3_1_global_place.odb

# -----------------------------------------------------------------------------
# Ports, ties and electrical repair
# -----------------------------------------------------------------------------

buffer_ports
repair_tie_fanout -separation 1 $tie_hi_cell/H
repair_tie_fanout -separation 1 $tie_lo_cell/L
estimate_parasitics -placement
repair_design

# -----------------------------------------------------------------------------
# Detailed placement
# -----------------------------------------------------------------------------

detailed_placement
global_connect
check_placement -verbose
write_db $out_dir/3_place.odb

# =============================================================================
# Placed timing at the slow corner
# =============================================================================

estimate_parasitics -placement
set reports $out_dir/reports

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout input_pin} -digits 1 > $reports/place_setup.txt
report_checks -path_delay max -group_path_count 200 -format end > $reports/place_setup_ends.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]

set cell_count 0
set cell_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    incr cell_count
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}

utl::teeStringBegin
report_design_area
set design_area [string trim [utl::teeStringEnd]]

set report [open $reports/place.txt w]
puts $report [format "setup_wns_ns     %.4f" [expr {$setup_wns / 1000.0}]]
puts $report [format "setup_tns_ns     %.3f" [expr {$setup_tns / 1000.0}]]
puts $report [format "hold_wns_ns      %.4f" [expr {$hold_wns / 1000.0}]]
puts $report [format "cells            %d" $cell_count]
puts $report [format "cell_area_um2    %.1f" $cell_area]
puts $report [format "row_fill_pct     %.1f" [expr {100 * $cell_area / $row_area}]]
puts $report [format "scan_flops       %d" $flop_count]
puts $report "design_area      $design_area"
foreach line $chain_report {
    puts $report $line
}
close $report

write_def $out_dir/3_place.def

# -----------------------------------------------------------------------------
# Congestion estimate
# -----------------------------------------------------------------------------

# A global route of the placed design gives the overflow per layer. It is not
# saved, since the clock tree comes first.
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt \
    -verbose
