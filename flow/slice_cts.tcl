# =============================================================================
# slice_cts.tcl
# Slice clock tree, timing repair and legalization
# =============================================================================

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/slice_settings.tcl
set out_dir $::env(OUT_DIR)
set reports $out_dir/reports

read_db $out_dir/3_place.odb
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Corners
# -----------------------------------------------------------------------------

# Setup is repaired at the slow corner and hold at both, in one session. The
# tree builder refuses two clocks on one port (CTS-0114), so the tree is built
# in func and the repair reads the caller's modes.
set repair_modes $::env(MODE)
set ::env(MODE) func
read_corners {slow fast}
read_flow_constraints
set_flow_layers $max_signal_layer

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

set root_buffer  BUFx12_ASAP7_75t_$primary_vt
set tree_buffers [list BUFx4_ASAP7_75t_$primary_vt BUFx8_ASAP7_75t_$primary_vt \
                      BUFx12_ASAP7_75t_$primary_vt]

repair_clock_inverters
clock_tree_synthesis -root_buf $root_buffer -buf_list $tree_buffers \
    -sink_clustering_enable -balance_levels -repair_clock_nets -dont_use_dummy_load

estimate_parasitics -placement
detailed_placement

# -----------------------------------------------------------------------------
# SRAM clock pins
# -----------------------------------------------------------------------------

# The SRAM clocks come from their own two clock gates, each driving all eight
# macros. A pin whose driver is not a gate or a tree buffer of the register
# tree would mean that the builder made a separate macro tree.
set sram_clock_pins [get_pins {*u_macro/rclk *u_macro/wclk}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    foreach pin_name {rclk wclk} {
        set iterm [$inst findITerm $pin_name]
        set driver ""
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set driver [[$other getInst] getMaster]
            }
        }
        puts "CTS: [$inst getName]/$pin_name driven by [$driver getName]"
    }
}

# -----------------------------------------------------------------------------
# SRAM clock drivers on the straps
# -----------------------------------------------------------------------------

# The drivers of the SRAM clock pins draw the most current of any standard
# cell, so each is moved under the nearest M5 strap pair of its row and the
# placement legalized around it (flow/slice_strap_drivers.tcl).
source $::env(FLOW_DIR)/slice_strap_drivers.tcl
set strap_drivers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    foreach pin_name {rclk wclk} {
        foreach other [[[$inst findITerm $pin_name] getNet] getITerms] {
            if {[$other isOutputSignal] && [lsearch -exact $strap_drivers [$other getInst]] < 0} {
                lappend strap_drivers [$other getInst]
            }
        }
    }
}
set strap_moves [move_onto_straps $block $strap_drivers $site_width]
detailed_placement
set strap_report [open $reports/cts_strap_drivers.txt w]
puts $strap_report "# driver  distance_before_um  strap_pair_x_um  distance_after_um"
foreach move $strap_moves inst $strap_drivers {
    set after [strap_distance $block $inst]
    puts $strap_report [format "%s %.3f %.3f %.3f" [lindex $move 0] [lindex $move 1] [lindex $move 2] $after]
    # The legalizer may set a second driver beside the first, not farther.
    if {$after > 1.5} {
        error "CTS: [$inst getName] lies $after um from the nearest VDD strap after legalization"
    }
}
close $strap_report
puts "CTS: [llength $strap_drivers] SRAM clock drivers moved under M5 straps"

# -----------------------------------------------------------------------------
# Propagated clocks and timing repair
# -----------------------------------------------------------------------------

# Port budgets count from the built tree's mean arrival, so the SDC is read
# again once the tree and its parasitics exist.
set ::clock_tree_built 1
estimate_parasitics -placement
set ::env(MODE) $repair_modes
read_flow_constraints

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Hold inside the slice reads 4 to 6 ps worse in flat timing across both
# levels, so the slice keeps 10 ps of margin.
set hold_margin 10
repair_design
# Routing cost the slice 11 ps of setup after a repair to 0 (run slice-r2), so
# the repair keeps 15 ps in hand.
set setup_margin 15
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30

# -----------------------------------------------------------------------------
# Legalization
# -----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $out_dir/4_cts.odb
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

proc corner_reports {suffix} {
    global reports sram_clock_pins
    foreach corner {slow fast} {
        set prefix $reports/cts_${suffix}_$corner
        report_checks -scenes $corner -path_delay max -group_path_count 20 \
            -format full_clock_expanded -fields {slew cap input_pin fanout} -digits 3 \
            > ${prefix}_setup.txt
        report_checks -scenes $corner -path_delay min -group_path_count 20 \
            -format full_clock_expanded -fields {slew cap input_pin fanout} -digits 3 \
            > ${prefix}_hold.txt
        report_clock_skew -setup -scenes $corner -digits 3 > ${prefix}_skew.txt
        report_clock_skew -hold -scenes $corner -digits 3 >> ${prefix}_skew.txt
        report_clock_latency -scenes $corner -digits 3 > ${prefix}_latency.txt
        report_checks -scenes $corner -path_delay min -from $sram_clock_pins \
            -format full_clock_expanded -digits 3 > ${prefix}_sram_clock.txt
    }
}

proc slack_figures {} {
    set figures {}
    foreach corner {slow fast} {
        dict set figures $corner [list \
            [expr {[sta::worst_slack -max -scene $corner] / 1000.0}] \
            [expr {[sta::total_negative_slack -max -scene $corner] / 1000.0}] \
            [expr {[sta::worst_slack -min -scene $corner] / 1000.0}] \
            [expr {[sta::total_negative_slack -min -scene $corner] / 1000.0}]]
    }
    return $figures
}

# Scan enable is free in the flow view and held at 0 in func, as sign-off does.
corner_reports flow
set flow_figures [slack_figures]
set_case_analysis 0 [get_ports $scan_enable_port]
corner_reports func
set func_figures [slack_figures]

set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
    incr cell_count
}

set report [open $reports/cts.txt w]
puts $report [format "%-26s %d" cells $cell_count]
puts $report [format "%-26s %.1f" cell_area_um2 $cell_area]
foreach {view figures} [list flow $flow_figures func $func_figures] {
    dict for {corner values} $figures {
        foreach name {wns tns hold hold_tns} value $values {
            puts $report [format "%-26s %.3f" ${view}_${corner}_${name}_ns $value]
        }
    }
}
close $report
