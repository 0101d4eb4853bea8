# =============================================================================
# slice_place.tcl
# Electrical repair, detailed placement and placed timing
# =============================================================================

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/slice_settings.tcl
set out_dir $::env(OUT_DIR)
set reports $out_dir/reports

read_db $out_dir/3_gpl.odb
read_kit_libs SS
set block [ord::get_db_block]

read_flow_constraints
set_flow_layers $max_signal_layer

# -----------------------------------------------------------------------------
# Electrical repair
# -----------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
repair_tie_fanout -separation 2 $tie_lo_cell/L
repair_tie_fanout -separation 2 $tie_hi_cell/H

# -----------------------------------------------------------------------------
# Detailed placement
# -----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# -----------------------------------------------------------------------------
# Placed timing
# -----------------------------------------------------------------------------

estimate_parasitics -placement

proc timing_reports {suffix} {
    global reports
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap input_pin fanout} -digits 3 > $reports/place_setup_$suffix.txt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap input_pin fanout} -digits 3 > $reports/place_hold_$suffix.txt
    report_worst_slack -max -digits 3 > $reports/place_summary_$suffix.txt
    report_tns -digits 3 >> $reports/place_summary_$suffix.txt
    report_worst_slack -min -digits 3 >> $reports/place_summary_$suffix.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        >> $reports/place_summary_$suffix.txt
}

# The flow view leaves scan enable free, so shift paths are timed too.
timing_reports flow
set flow_wns [sta::worst_slack -max]
set flow_tns [sta::total_negative_slack -max]

# Scan enable is then held at 0, as sign-off does in func.
set_case_analysis 0 [get_ports $scan_enable_port]
timing_reports func
set func_wns [sta::worst_slack -max]
set func_tns [sta::total_negative_slack -max]
set func_hold [sta::worst_slack -min]

# -----------------------------------------------------------------------------
# Area and cell counts
# -----------------------------------------------------------------------------

set cell_area 0.0
set macro_area 0.0
set cell_count 0
array set flavour_count {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        incr flavour_count($flavour)
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]

set report [open $reports/place.txt w]
puts $report [format "cells            %d" $cell_count]
puts $report [format "cell_area_um2    %.1f" $cell_area]
puts $report [format "macro_area_um2   %.1f" $macro_area]
puts $report [format "core_area_um2    %.1f" $core_area]
puts $report [format "utilization_pct  %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
foreach flavour {L R SL} {
    puts $report [format "cells_%-10s %d (%.1f%%)" ${flavour}VT $flavour_count($flavour) \
        [expr {100.0 * $flavour_count($flavour) / $cell_count}]]
}
puts $report [format "func_wns_ns      %.3f" [expr {$func_wns / 1000.0}]]
puts $report [format "func_tns_ns      %.3f" [expr {$func_tns / 1000.0}]]
puts $report [format "func_hold_ns     %.3f" [expr {$func_hold / 1000.0}]]
puts $report [format "flow_wns_ns      %.3f" [expr {$flow_wns / 1000.0}]]
puts $report [format "flow_tns_ns      %.3f" [expr {$flow_tns / 1000.0}]]
close $report

# -----------------------------------------------------------------------------
# Database
# -----------------------------------------------------------------------------

write_db $out_dir/3_place.odb
write_def $out_dir/3_place.def
