# =============================================================================
# top_cts.tcl
# Top clock tree balanced against the slices
# =============================================================================

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/top_settings.tcl
set out_dir     $::env(OUT_DIR)
set slice_views $::env(SLICE_VIEWS)
set reports     $out_dir/reports

read_db $out_dir/3_place.odb
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_thread_count $::env(THREADS)

# -----------------------------------------------------------------------------
# Corners
# -----------------------------------------------------------------------------

# Setup is repaired at the slow corner and hold at both, in one session.
suppress_message STA 1212
define_corners slow fast
foreach {corner code} {slow SS fast FF} {
    foreach lib [kit_libs $code] {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $sram_lib
    read_liberty -corner $corner $slice_views/sae_slice_$corner.lib
}

set ::env(MODE) func
set ::env(SDC_SCAN_FREE) 1
read_constraints $::env(SDC_FILE)

set_kit_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_signal_layer_top \
    -clock $min_clock_layer-$max_signal_layer_top

# -----------------------------------------------------------------------------
# Slice insertion delay
# -----------------------------------------------------------------------------

# The slice's view carries its own tree as clock tree path groups on its
# clock pin, and the midpoint of their rising values stands for the slice's
# registers. A view written before the slice's tree has none and carries the
# whole unbuffered clock net as pin load, which the builder then balances
# with hundreds of delay buffers, so such a view stops the stage.
set clock_tree_pattern {timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([^"]+)"\)}
set slice_insertion {}
foreach corner {slow fast} {
    set handle [open $slice_views/sae_slice_$corner.lib]
    set text [read $handle]
    close $handle
    set values {}
    foreach {match side value} [regexp -all -inline $clock_tree_pattern $text] {
        lappend values $value
    }
    if {![llength $values]} {
        error "CTS: sae_slice_$corner.lib has no clock tree path, write the views from the slice's tree"
    }
    set insertion [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
    dict set slice_insertion $corner $insertion
    puts [format "CTS: slice insertion at %s %.1f ps (%d clock tree path groups)" \
        $corner $insertion [llength $values]]
}

# -----------------------------------------------------------------------------
# Slice root gates
# -----------------------------------------------------------------------------

# Each slice's clock pin is driven by its root gate. The gates are held out
# of the tree and joined to it once the top's registers have their arrival.
proc clock_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            return $iterm
        }
    }
    error "CTS: [$inst getName] has no clock input"
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

set slice_clock_pin clk
set slice_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} {
        continue
    }
    set gate [[net_driver [[$inst findITerm $slice_clock_pin] getNet]] getInst]
    dict set slice_gates [$inst getName] [list $gate]
    [clock_input $gate] disconnect
}
set root_net [[$block findBTerm clk] getNet]

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

set root_buffer  BUFx12_ASAP7_75t_$primary_vt
set delay_buffer BUFx4_ASAP7_75t_$primary_vt
set tree_buffers [list BUFx4_ASAP7_75t_$primary_vt BUFx8_ASAP7_75t_$primary_vt \
                      BUFx12_ASAP7_75t_$primary_vt]

# The builder balances gated branches by the arrival of core_clk at their
# registers. It finds none behind the AXI gate while axi_clk is defined
# there (CTS-0179) and then delays that gate by some 400 ps, so generated
# clocks are removed for the build and come back with the SDC.
foreach clock [all_clocks] {
    if {[$clock is_generated]} {
        delete_generated_clock $clock
    }
}

repair_clock_inverters
clock_tree_synthesis -root_buf $root_buffer -buf_list $tree_buffers \
    -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

set top_tree_loads [$root_net getITerms]

set ::clock_tree_built 1
estimate_parasitics -placement

# =============================================================================
# Slice balance
# =============================================================================

# A slice's registers should see the clock when the top's registers do, so
# its clock pin must lead the top's mean arrival by the slice's insertion
# delay. Each gate hangs on the latest free tree net that allows this, and
# delay buffers make up the rest. Balanced at the slow corner, where setup
# is judged.
set balance_corner    slow
set balance_tolerance 8.0
set tap_radius        60.0

proc pin_arrival {pin_name corner} {
    sta::worst_slack_cmd max
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $times core_clk $corner]} {
        error "CTS: no core_clk arrival at $pin_name ($times)"
    }
    return [sta::time_sta_ui [dict get $times core_clk $corner]]
}

proc slice_offset {slice corner {top_mean ""}} {
    global slice_insertion slice_clock_pin
    if {$top_mean eq ""} {
        set top_mean [mean_clock_arrival core_clk $corner]
    }
    set arrival [pin_arrival $slice/$slice_clock_pin $corner]
    return [expr {$arrival + [dict get $slice_insertion $corner] - $top_mean}]
}

proc inst_location {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Delay buffers go in front of the given loads, one at a time, so that the
# newest sits next to them.
proc insert_delay {loads count name} {
    global delay_buffer delay_count
    set location [inst_location [[lindex $loads 0] getInst]]
    set pins [lmap iterm $loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    for {set index 0} {$index < $count} {incr index} {
        set net [[lindex $loads 0] getNet]
        insert_buffer -buffer_cell $delay_buffer -net [$net getName] -load_pins $pins \
            -location $location -buffer_name ${name}_$delay_count -net_name ${name}_${delay_count}_net
        incr delay_count
    }
    estimate_parasitics -placement
}

# Adds delay in front of the loads while the offset lies beyond the
# tolerance on the given side, sizing each round from the last step.
proc pad_delay {loads name side offset_command} {
    global balance_tolerance
    set added 0
    set offset [{*}$offset_command]
    set step 0.0
    while {$side * $offset > $balance_tolerance} {
        if {$step > 0} {
            set count [expr {max(1, int(abs($offset) / $step))}]
        } else {
            set count 1
        }
        insert_delay $loads $count $name
        incr added $count
        set next [{*}$offset_command]
        set step [expr {abs($next - $offset) / $count}]
        set offset $next
    }
    return $added
}

proc latest_offset {} {
    global slice_gates balance_corner
    return [tcl::mathfunc::max {*}[lmap slice [dict keys $slice_gates] {
        slice_offset $slice $balance_corner}]]
}

set delay_count 0
set balance_report {}
foreach {slice entry} $slice_gates {
    [clock_input [lindex $entry 0]] connect $root_net
}
estimate_parasitics -placement

# With the gates on the port net, a slice whose insertion exceeds the top's
# own tree is still late, so the top's tree is delayed behind the port.
set root_delays [pad_delay $top_tree_loads clock_root_delay 1 latest_offset]
set top_mean [mean_clock_arrival core_clk $balance_corner]
puts [format "CTS: top mean arrival %.1f ps, %d root delay buffers" $top_mean $root_delays]

# Free tree nets, from the port through buffers only, with the arrival at
# each driver's output.
set tree_nets [list [list $root_net 0.0 ""]]
set pending [list $root_net]
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                set arrival [pin_arrival [$inst getName]/[[$output getMTerm] getName] $balance_corner]
                lappend tree_nets [list [$output getNet] $arrival $inst]
                lappend pending [$output getNet]
            }
        }
    }
}

foreach {slice entry} $slice_gates {
    set gate       [lindex $entry 0]
    set gate_clock [clock_input $gate]
    set offset     [slice_offset $slice $balance_corner $top_mean]
    lassign [inst_location $gate] gate_x gate_y

    # The latest tap near the gate that keeps the slice early enough.
    set tap $root_net
    set tap_arrival 0.0
    foreach candidate $tree_nets {
        lassign $candidate net arrival driver
        if {$driver eq "" || $arrival + $offset > $balance_tolerance || $arrival <= $tap_arrival} {
            continue
        }
        lassign [inst_location $driver] x y
        if {abs($x - $gate_x) + abs($y - $gate_y) <= $tap_radius} {
            set tap $net
            set tap_arrival $arrival
        }
    }
    $gate_clock connect $tap
    estimate_parasitics -placement

    set count [pad_delay [list $gate_clock] [regsub -all {\W} $slice _]_clock_delay -1 \
        [list slice_offset $slice $balance_corner $top_mean]]
    lappend balance_report [list $slice [$gate getName] [$tap getName] $count]
    puts [format "CTS: %s on %s with %d delay buffers, offset %.1f ps" $slice [$tap getName] \
        $count [slice_offset $slice $balance_corner $top_mean]]
}

# -----------------------------------------------------------------------------
# Writeback SRAM clock pins
# -----------------------------------------------------------------------------

# The SRAM clocks come from their own gates on the register tree. A pin whose
# driver is neither such a gate nor a tree buffer would mean a separate macro
# tree.
set sram_clock_report {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [[net_driver $net] getInst]
        lappend sram_clock_report [list [$inst getName]/[[$iterm getMTerm] getName] \
            [$driver getName] [[$driver getMaster] getName]]
    }
}

# =============================================================================
# Propagated clocks and timing repair
# =============================================================================

# Port budgets count from the built tree's mean arrival, so the SDC is read
# again once the tree and its balance are final.
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
foreach corner {slow fast} {
    puts [format "CTS: before repair at %s, setup %.1f ps, hold %.1f ps" $corner \
        [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
}
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $reports/cts_before_repair_hold.txt

set hold_margin 10
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20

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

# =============================================================================
# Reports
# =============================================================================

# Scan enable is held at 0 for the reports, as sign-off does in func.
set_case_analysis 0 [get_ports $scan_enable_port]

set summary [open $reports/cts.txt w]
foreach corner {slow fast} {
    set prefix $reports/cts_$corner
    report_checks -scenes $corner -path_delay max -group_path_count 20 \
        -format full_clock_expanded -fields {slew cap input_pin fanout} -digits 3 \
        > ${prefix}_setup.txt
    report_checks -scenes $corner -path_delay min -group_path_count 20 \
        -format full_clock_expanded -fields {slew cap input_pin fanout} -digits 3 \
        > ${prefix}_hold.txt
    report_clock_skew -setup -scenes $corner -digits 3 > ${prefix}_skew.txt
    report_clock_skew -hold -scenes $corner -digits 3 >> ${prefix}_skew.txt
    report_clock_latency -scenes $corner -digits 3 > ${prefix}_latency.txt

    foreach {name value} [list \
            wns_ns      [sta::worst_slack -max -scene $corner] \
            tns_ns      [sta::total_negative_slack -max -scene $corner] \
            hold_ns     [sta::worst_slack -min -scene $corner] \
            hold_tns_ns [sta::total_negative_slack -min -scene $corner]] {
        puts $summary [format "%-28s %.3f" ${corner}_$name [expr {$value / 1000.0}]]
    }
    puts $summary [format "%-28s %.1f" ${corner}_top_mean_arrival_ps \
        [mean_clock_arrival core_clk $corner]]
    puts $summary [format "%-28s %.1f" ${corner}_slice_insertion_ps \
        [dict get $slice_insertion $corner]]
    foreach slice [dict keys $slice_gates] {
        puts $summary [format "%-28s %.1f" ${corner}_${slice}_offset_ps \
            [slice_offset $slice $corner]]
    }
}

puts $summary [format "%-28s %d" root_delay_buffers $root_delays]
foreach entry $balance_report {
    lassign $entry slice gate tap count
    puts $summary [format "%-28s %d" ${slice}_delay_buffers $count]
    puts $summary [format "%-28s %s" ${slice}_tap $tap]
}
foreach entry $sram_clock_report {
    lassign $entry pin driver master
    puts $summary [format "sram_clock  %-44s %-40s %s" $pin $driver $master]
}
close $summary
