# =============================================================================
# slice_global_place.tcl
# Timing-driven global placement and scan chain stitching
# =============================================================================

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/slice_settings.tcl
set out_dir $::env(OUT_DIR)

read_db $out_dir/2_2_scan.odb
read_kit_libs SS
set block [ord::get_db_block]

read_flow_constraints
set_flow_layers $max_signal_layer

# -----------------------------------------------------------------------------
# Macro legality
# -----------------------------------------------------------------------------

set macro_count [check_macro_placement]
puts "Global place: $macro_count macros fixed inside the core, no overlap"

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

# Scan enable is left alone here and gets its own tree after placement, since
# the placer's buffering strings its thousands of loads into one long chain.
set_dont_touch [get_nets $scan_enable_port]
global_placement -timing_driven -routability_driven -density $place_density
unset_dont_touch [get_nets $scan_enable_port]

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/spares.tcl
set spare_report [insert_spares [spare_cluster_centres $spare_plan(slice)] \
    [[$block findBTerm clk] getNet] [$block findNet $scan_enable_port] $primary_vt]
set report [open $out_dir/reports/spares.txt w]
puts $report [join $spare_report \n]
close $report

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# Each chain takes a vertical strip of the core with an equal share of the
# flops. It runs up the left half of its strip and down the right half, so
# both of its ends lie near the pins on the bottom edge.
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
            [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set flops [lsort -real -index 1 $flops]
set flop_count [llength $flops]

set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set first [expr {$chain * $flop_count / $scan_chain_count}]
    set last  [expr {($chain + 1) * $flop_count / $scan_chain_count - 1}]
    set strip [lrange $flops $first $last]
    set middle [expr {[llength $strip] / 2}]
    set up   [lsort -real -increasing -index 2 [lrange $strip 0 [expr {$middle - 1}]]]
    set down [lsort -real -decreasing -index 2 [lrange $strip $middle end]]
    set order [lmap entry [concat $up $down] {lindex $entry 0}]
    lappend chains [chain_end_off_synchronizer $order $sync_first_stage_pattern]
}

set tie_nets {}
set chain 0
foreach order $chains {
    set scan_in_net [$block findNet "$scan_in_port\[$chain\]"]
    if {$scan_in_net eq "NULL"} {
        error "Scan: no net for $scan_in_port\[$chain\]"
    }
    set previous [stitch_chain $scan_in_net $order scan_chain_$chain]

    # The port is driven by a buffer from the tie cell until the chain takes it over.
    set port_net [[$block findBTerm "$scan_out_port\[$chain\]"] getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "Scan: $scan_out_port\[$chain\] is not driven by a buffer"
    }
    set driver_input [$driver findITerm A]
    lappend tie_nets [$driver_input getNet]
    $driver_input disconnect
    $driver_input connect $previous
    puts "Scan: chain $chain has [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
    incr chain
}

# Tie cells left without a load are removed.
foreach net [lsort -unique $tie_nets] {
    set loads 0
    set tie ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set tie [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        if {$tie ne ""} {
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $net
    }
}

# -----------------------------------------------------------------------------
# Scan enable tree
# -----------------------------------------------------------------------------

# Loads are split at the median of the longer side of their bounding box until
# each group fits one buffer, which is placed at the group's centroid. The
# buffers then form the loads of the next level up.
proc split_by_location {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis   [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $items]
    set middle [expr {[llength $sorted] / 2}]
    return [concat [split_by_location [lrange $sorted 0 [expr {$middle - 1}]] $limit] \
                   [split_by_location [lrange $sorted $middle end] $limit]]
}

proc build_fanout_tree {net_name buffer_cell limit} {
    set block [ord::get_db_block]
    set level 0
    while {1} {
        set loads {}
        foreach iterm [[$block findNet $net_name] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set box [[$iterm getInst] getBBox]
            set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            lappend loads [list $pin [expr {([$box xMin] + [$box xMax]) / 2000.0}] \
                [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
        }
        if {[llength $loads] <= $limit} {
            break
        }
        set index 0
        foreach group [split_by_location $loads $limit] {
            set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
            # Buffers and nets take different names, because insert_buffer appends
            # the same number to both and a netlist reader refuses a cell named as a net.
            insert_buffer -net $net_name -buffer_cell $buffer_cell \
                -load_pins [lmap item $group {lindex $item 0}] \
                -location [list $x $y] \
                -buffer_name ${net_name}_buffer_${level}_$index \
                -net_name ${net_name}_tree_${level}_$index
            incr index
        }
        puts "Scan enable: level $level has $index buffers"
        incr level
    }
}

build_fanout_tree $scan_enable_port $scan_enable_buffer $scan_enable_fanout

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

global_connect
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
            puts "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
if {$unconnected} {
    error "Global place: $unconnected supply pins unconnected"
}

# Cells are not yet on rows, so only the grid's own shapes are checked here.
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

# -----------------------------------------------------------------------------
# Constraint checks
# -----------------------------------------------------------------------------

estimate_parasitics -placement
check_constraints

# -----------------------------------------------------------------------------
# Reports and database
# -----------------------------------------------------------------------------

set report [open $out_dir/reports/global_place.txt w]
puts $report [format "scan_chains      %d" $scan_chain_count]
puts $report [format "scan_flops       %d" $flop_count]
puts $report [format "wns_ns           %.3f" [expr {[sta::worst_slack -max] / 1000.0}]]
puts $report [format "tns_ns           %.3f" [expr {[sta::total_negative_slack -max] / 1000.0}]]
close $report

write_db $out_dir/3_gpl.odb
