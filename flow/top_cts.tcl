# =============================================================================
# top_cts.tcl
# Top clock tree balanced against the slices
# =============================================================================

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/top_settings.tcl

# =============================================================================
# Procedures
# =============================================================================

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc clock_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            return $iterm
        }
    }
    error "CTS: [$inst getName] has no clock input"
}

proc iterm_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Register clock pins below a gate, through buffers and nested gates
proc gate_registers {gate} {
    set sinks {}
    set pending [list [[$gate findITerm GCLK] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [input_loads $net] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                continue
            }
            if {[string match BUF* [$master getName]] || [string match ICG* [$master getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend sinks [$inst getName]/CLK
            }
        }
    }
    return $sinks
}

# Registers one combinational cone away from a data port, found on the
# netlist: in from the inputs, and back from the outputs.
proc port_cone {ports direction} {
    global block
    set found {}
    set seen {}
    set pending {}
    foreach port $ports {
        set bterm [$block findBTerm $port]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            lappend pending [$bterm getNet]
        }
    }
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {$direction eq "in" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [string match ICG* [$master getName]]} {
                continue
            }
            if {[$inst findITerm CLK] ne "NULL"} {
                dict set found [$inst getName] $inst
                continue
            }
            foreach other [$inst getITerms] {
                set next [$other getNet]
                if {$next eq "NULL" || [$next getSigType] in {POWER GROUND}} {
                    continue
                }
                if {$direction eq "in" ? [$other isOutputSignal] : [$other isInputSignal]} {
                    lappend pending $next
                }
            }
        }
    }
    return $found
}

# The rising core_clk arrival at a pin, midway between early and late
proc pin_arrival {pin_name corner} {
    sta::worst_slack_cmd max
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $times core_clk $corner]} {
        error "CTS: no core_clk arrival at $pin_name ($times)"
    }
    return [sta::time_sta_ui [dict get $times core_clk $corner]]
}

proc mean_pin_arrival {pins clock corner} {
    sta::worst_slack_cmd max
    set total 0.0
    foreach pin $pins {
        set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
        set total [expr {$total + [sta::time_sta_ui [dict get $times $clock $corner]]}]
    }
    return [expr {$total / [llength $pins]}]
}

# Mean core_clk arrival at the pins, less the target
proc arrival_offset {pins corner target} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [pin_arrival $pin $corner]}]
    }
    return [expr {$total / [llength $pins] - $target}]
}

# A slice's registers should see the clock when the top's registers do, so
# its clock pin must lead the top's mean arrival by the slice's insertion
# delay.
proc slice_offset {slice corner {top_mean ""}} {
    global slice_insertion slice_clock_pin
    if {$top_mean eq ""} {
        set top_mean [mean_clock_arrival core_clk $corner]
    }
    set arrival [pin_arrival $slice/$slice_clock_pin $corner]
    return [expr {$arrival + [dict get $slice_insertion $corner] - $top_mean}]
}

# Delay buffers go in front of the given loads, one at a time, so that the
# newest sits next to them.
proc insert_delay {loads count name} {
    global delay_buffer delay_count
    set location [box_center [[[lindex $loads 0] getInst] getBBox]]
    set pins [lmap iterm $loads {iterm_pin $iterm}]
    for {set index 0} {$index < $count} {incr index} {
        set net [[lindex $loads 0] getNet]
        insert_buffer -buffer_cell $delay_buffer -net [$net getName] -load_pins $pins \
            -location $location -buffer_name ${name}_$delay_count -net_name ${name}_${delay_count}_net
        incr delay_count
    }
    estimate_parasitics -placement
}

# The buffer's loads move to its input net, and the buffer and its output
# net go.
proc bypass_buffer {inst} {
    set input [[$inst findITerm A] getNet]
    set net   [[$inst findITerm Y] getNet]
    foreach iterm [input_loads $net] {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}

# Adds delay in front of the loads while the offset command returns more
# than the tolerance on the given side, sizing each round from the last.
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

    # One buffer is 25 to 50 ps, so the last one can overshoot further than
    # the offset that it mended. It is taken out again then.
    if {$added && abs($offset) > $balance_tolerance && abs($offset + $side * $step) < abs($offset)} {
        bypass_buffer [[net_driver [[lindex $loads 0] getNet]] getInst]
        estimate_parasitics -placement
        incr added -1
    }
    return $added
}

# =============================================================================
# Design and corners
# =============================================================================

set out_dir $::env(OUT_DIR)
read_db $out_dir/3_place.odb
set block [ord::get_db_block]
set_thread_count $::env(THREADS)

# The tree is balanced at the slow corner and reported at both.
set slice_views $::env(SLICE_VIEWS)
read_corners {slow fast} $slice_views
read_flow_constraints
set_flow_layers $max_signal_layer_top

# =============================================================================
# Slice insertion delay
# =============================================================================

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

# =============================================================================
# Slice root gates held out
# =============================================================================

# Each slice's clock pin is driven by its root gate. The gates are held out
# of the tree and joined to it once the top's registers have their arrival.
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

# =============================================================================
# Register tree
# =============================================================================

# The builder balances gated branches by the arrival of core_clk at their
# registers. It finds none behind the AXI gate while axi_clk is defined
# there (CTS-0179) and then delays that gate by some 400 ps, so generated
# clocks are removed for the build and come back with the SDC.
foreach clock [all_clocks] {
    if {[$clock is_generated]} {
        delete_generated_clock $clock
    }
}

set root_buffer  BUFx12_ASAP7_75t_$primary_vt
set tree_buffers [list BUFx4_ASAP7_75t_$primary_vt BUFx8_ASAP7_75t_$primary_vt \
                      BUFx12_ASAP7_75t_$primary_vt]
repair_clock_inverters
clock_tree_synthesis -root_buf $root_buffer -buf_list $tree_buffers \
    -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# =============================================================================
# Port buffer and slice pin drivers
# =============================================================================

# The port's own driver reached the tree's root and the slice gates at the
# die's centre over a bare wire (95 ps, 129 ps slew at SS). A strong buffer
# at the port drives that wire instead.
set port_buffer BUFx16f_ASAP7_75t_$primary_vt
set dbu         [$block getDbUnitsPerMicron]
set port_loads  [$root_net getITerms]
set port_box    [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
insert_buffer -buffer_cell $port_buffer -net [$root_net getName] \
    -load_pins [lmap iterm $port_loads {iterm_pin $iterm}] \
    -location [list [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}] \
                    [expr {[$port_box yMax] / double($dbu) + 1.0}]] \
    -buffer_name clock_port_buffer -net_name clock_port_net
set root_net [[lindex $port_loads 0] getNet]
puts "CTS: port buffer drives [$root_net getName]"

# An ICGx1 drove each slice's clock pin over its channel with 269 ps of slew
# at SS. A buffer at the pin drives the last stretch.
set slice_driver BUFx12_ASAP7_75t_$primary_vt
foreach {slice entry} $slice_gates {
    set pin_iterm [[$block findInst $slice] findITerm $slice_clock_pin]
    insert_buffer -buffer_cell $slice_driver -net [[$pin_iterm getNet] getName] \
        -load_pins [list [iterm_pin $pin_iterm]] -location [box_center [$pin_iterm getBBox]] \
        -buffer_name [regsub -all {\W} $slice _]_clock_driver \
        -net_name [regsub -all {\W} $slice _]_clock_net
}

set ::clock_tree_built 1
estimate_parasitics -placement

# =============================================================================
# Builder delay buffers removed
# =============================================================================

# The builder balanced its branches coarsely with delay buffers of its own:
# the ungated registers, the axil_phase register on a port path among them,
# came out 88 ps after the mean at SS. Those buffers are removed, and every
# branch (each gate's registers, and each subtree of ungated registers) is
# padded to the latest one below.
set builder_delays [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] delaybuf_*]
foreach name $builder_delays {
    bypass_buffer [$block findInst $name]
}

# =============================================================================
# Leaf buffers
# =============================================================================

# A register on a tree net that also feeds tree buffers hangs on that net's
# long wire, and so does one placed far from its leaf net's driver:
# u_regs.misses_q[28] (on a level-2 net, 119 um from its driver) read
# 252.5 ps and u_core_sync.meta_q (137 um from its driver) 103.7 ps of clock
# pin slew at TT against 60 ps (run top-r2), where no other register lay
# more than 42 um from its driver. Each such register gets a leaf buffer of
# its own beside it, which the branch padding counts like any tree buffer.
set leaf_distance 60.0

estimate_parasitics -placement
set bare_registers {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    set buffers 0
    set registers {}
    foreach iterm [input_loads $net] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        if {[string match BUF* [$master getName]] || [string match ICG* [$master getName]]} {
            if {[string match BUF* [$master getName]]} {
                incr buffers
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend registers $iterm
        }
    }
    if {$buffers} {
        lappend bare_registers {*}$registers
        continue
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
        continue
    }
    lassign [box_center [[$driver getInst] getBBox]] driver_x driver_y
    foreach iterm $registers {
        lassign [box_center [[$iterm getInst] getBBox]] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $leaf_distance} {
            lappend bare_registers $iterm
        }
    }
}

set delay_buffer BUFx4_ASAP7_75t_$primary_vt
set leaf_count   0
foreach iterm $bare_registers {
    set name [[$iterm getInst] getName]
    insert_buffer -buffer_cell $delay_buffer -net [[$iterm getNet] getName] \
        -load_pins [list [iterm_pin $iterm]] -location [box_center [[$iterm getInst] getBBox]] \
        -buffer_name clock_leaf_$leaf_count -net_name clock_leaf_${leaf_count}_net
    puts "CTS: leaf buffer clock_leaf_$leaf_count for $name"
    incr leaf_count
}
estimate_parasitics -placement
puts "CTS: [llength $builder_delays] builder delay buffers removed, $leaf_count leaf buffers added"

# =============================================================================
# Branches padded to the latest
# =============================================================================

# Gates in the order of their depth below the port, so that parents are
# padded before the gates that they feed. Gates are padded behind their
# output.
set gate_depth {}
set pending [list [list $root_net 0]]
while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net depth
    foreach iterm [input_loads $net] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            dict set gate_depth $inst $depth
            lappend pending [list [[$inst findITerm GCLK] getNet] [expr {$depth + 1}]]
        } elseif {[string match BUF* $master]} {
            lappend pending [list [[$inst findITerm Y] getNet] $depth]
        }
    }
}

# A subtree of ungated registers is a branch of its own where a gate or a
# macro sits beside it. The nets are walked children first and in load
# order, so that the branches keep one order from run to run.
set order {}
set pending [list $root_net]
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    lappend order $net
    foreach iterm [input_loads $net] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend pending [[[$iterm getInst] findITerm Y] getNet]
        }
    }
}

set subtrees {}
set ungated {}
foreach net [lreverse $order] {
    set sinks    {}
    set gated    0
    set direct   {}
    set children {}
    foreach iterm [input_loads $net] {
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} {
            set gated 1
        } elseif {[string match BUF* [$master getName]]} {
            lassign [dict get $subtrees [[$inst findITerm Y] getNet]] below below_gated
            lappend children [list $iterm $below $below_gated]
            lappend sinks {*}$below
            set gated [expr {$gated || $below_gated}]
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend direct $iterm
            lappend sinks [$inst getName]/CLK
        } else {
            set gated 1
        }
    }
    if {$gated} {
        foreach child $children {
            lassign $child iterm below below_gated
            if {!$below_gated && [llength $below]} {
                lappend ungated [list [list $iterm] $below]
            }
        }
        if {[llength $direct]} {
            lappend ungated [list $direct [lmap iterm $direct {
                string cat [[$iterm getInst] getName] /CLK}]]
        }
    }
    dict set subtrees $net [list $sinks $gated]
}

set branches {}
set index 0
foreach entry $ungated {
    lassign $entry loads pins
    lappend branches [list ungated_$index 0 $loads $pins]
    incr index
}
foreach {gate depth} [lsort -stride 2 -index 1 -integer $gate_depth] {
    set pins [gate_registers $gate]
    if {[llength $pins]} {
        lappend branches [list [$gate getName] $depth [input_loads [[$gate findITerm GCLK] getNet]] $pins]
    }
}

# Balanced at the slow corner, where setup is judged.
set balance_corner    slow
set balance_tolerance 8.0
set delay_count       0

set target [tcl::mathfunc::max {*}[lmap branch $branches {
    arrival_offset [lindex $branch 3] $balance_corner 0.0}]]
puts [format "CTS: %d branches, the latest at %.1f ps" [llength $branches] $target]

set branch_report {}
foreach branch $branches {
    lassign $branch name depth loads pins
    set before [arrival_offset $pins $balance_corner $target]
    set count [pad_delay $loads [regsub -all {\W} $name _]_delay -1 \
        [list arrival_offset $pins $balance_corner $target]]
    set after [arrival_offset $pins $balance_corner $target]
    lappend branch_report [list $name $depth [llength $pins] $before $after $count]
    puts [format "CTS: branch %s depth %d, %d registers, offset %.1f ps, %d delay buffers, now %.1f ps" \
        $name $depth [llength $pins] $before $count $after]
}

# =============================================================================
# Slice balance
# =============================================================================

set top_tree_loads [input_loads $root_net]
foreach {slice entry} $slice_gates {
    [clock_input [lindex $entry 0]] connect $root_net
}
estimate_parasitics -placement

# With the gates on the port net, a slice whose insertion exceeds the top's
# own tree is still late, so the top's tree is delayed behind the port until
# the latest slice is on time.
set latest_slice [list apply {{slices corner} {
    tcl::mathfunc::max {*}[lmap slice $slices {slice_offset $slice $corner}]
}} [dict keys $slice_gates] $balance_corner]
set root_delays [pad_delay $top_tree_loads clock_root_delay 1 $latest_slice]
set top_mean [mean_clock_arrival core_clk $balance_corner]
puts [format "CTS: top mean arrival %.1f ps, %d root delay buffers" $top_mean $root_delays]

# Free tree nets, from the port through buffers only, with the arrival at
# each driver's output
set tree_nets [list [list $root_net 0.0 ""]]
set pending [list $root_net]
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [input_loads $net] {
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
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

# Each gate hangs on the latest tree net within reach that lets its slice's
# registers see the clock with the top's, and delay buffers make up the rest.
set tap_radius 60.0
set balance_report {}
foreach {slice entry} $slice_gates {
    set gate       [lindex $entry 0]
    set gate_clock [clock_input $gate]
    set offset     [slice_offset $slice $balance_corner $top_mean]
    lassign [box_center [$gate getBBox]] gate_x gate_y

    set tap $root_net
    set tap_arrival 0.0
    foreach candidate $tree_nets {
        lassign $candidate net arrival driver
        if {$driver eq "" || $arrival + $offset > $balance_tolerance || $arrival <= $tap_arrival} {
            continue
        }
        lassign [box_center [$driver getBBox]] x y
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

# =============================================================================
# Port registers
# =============================================================================

# Sign-off holds every register on a port path within 30 ps of its clock's
# mean arrival, which the builder's leaves miss by up to 80 ps (axil_phase).
# A late register moves to the leaf net nearby whose registers arrive nearest
# the mean, in the same gate's domain. An early one gets delay buffers.
set port_window 25.0
set port_radius 40.0
set top_mean [mean_clock_arrival core_clk $balance_corner]

set data_inputs {}
set data_outputs {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in {clk rst_n axil_rst_n scan_en} || [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
        lappend data_inputs $name
    } else {
        lappend data_outputs $name
    }
}
set port_registers [dict merge [port_cone $data_inputs in] [port_cone $data_outputs out]]

set port_report {}
set domains {}
dict for {name inst} $port_registers {
    set clock_iterm [$inst findITerm CLK]
    set before [arrival_offset [list $name/CLK] $balance_corner $top_mean]
    set action none
    if {$before > $port_window} {

        # Domain root, the gate's or the port's net above the buffers
        set root [$clock_iterm getNet]
        while {1} {
            set driver [net_driver $root]
            if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                break
            }
            set root [[[$driver getInst] findITerm A] getNet]
        }

        # Leaf nets of the domain, with their registers' mean arrival
        if {![dict exists $domains $root]} {
            set leaves {}
            set pending [list $root]
            while {[llength $pending]} {
                set pending [lassign $pending net]
                set registers {}
                foreach load [input_loads $net] {
                    set cell   [$load getInst]
                    set master [[$cell getMaster] getName]
                    if {[string match BUF* $master]} {
                        lappend pending [[$cell findITerm Y] getNet]
                    } elseif {![[$cell getMaster] isBlock] && ![string match ICG* $master]
                              && [[$load getMTerm] getName] eq "CLK"} {
                        lappend registers [$cell getName]/CLK
                    }
                }
                if {[llength $registers]} {
                    set driver [net_driver $net]
                    if {$driver ne ""} {
                        lappend leaves [list $net [arrival_offset $registers $balance_corner 0.0] \
                            [box_center [[$driver getInst] getBBox]]]
                    }
                }
            }
            dict set domains $root $leaves
        }
        lassign [box_center [$inst getBBox]] x y

        # Nearest leaf net of the domain
        set best ""
        set best_offset $before
        foreach leaf [dict get $domains $root] {
            lassign $leaf net arrival location
            lassign $location leaf_x leaf_y
            set offset [expr {$arrival - $top_mean}]
            if {abs($leaf_x - $x) + abs($leaf_y - $y) <= $port_radius && abs($offset) < abs($best_offset)} {
                set best $net
                set best_offset $offset
            }
        }
        if {$best ne ""} {
            set old_net [$clock_iterm getNet]
            $clock_iterm disconnect
            $clock_iterm connect $best
            estimate_parasitics -placement
            set moved [arrival_offset [list $name/CLK] $balance_corner $top_mean]
            if {abs($moved) < abs($before)} {
                set action "moved to [$best getName]"
            } else {
                $clock_iterm disconnect
                $clock_iterm connect $old_net
                estimate_parasitics -placement
            }
        }

        # Earlier net with a delay buffer of its own
        #
        # With no leaf near enough, the register hangs on an earlier net of
        # its domain, behind a delay buffer of its own beside it, and is
        # padded up to the mean. The tap can lie far off: axil_phase_q on a
        # leaf net with no buffer of its own read 128.8 ps of clock slew at
        # SS after routing (run top-r3), and a net's own arrival leaves out
        # the wire to the register (one buffer behind the latest early net
        # left axil_phase_q 56.4 ps late in run top-r4's first tree). So the
        # candidates are tried from the latest down, each with its buffer in
        # place, and the first that leaves the register no later than half
        # the window is taken and padded up to the mean.
        set late [arrival_offset [list $name/CLK] $balance_corner $top_mean]
        if {$late > $port_window} {
            set candidates {}
            set pending [list $root]
            while {[llength $pending]} {
                set pending [lassign $pending net]
                set driver [net_driver $net]
                if {$driver ne ""} {
                    set cell [$driver getInst]
                    set arrival [pin_arrival [$cell getName]/[[$driver getMTerm] getName] $balance_corner]
                    lassign [box_center [$cell getBBox]] net_x net_y
                    if {$arrival < $top_mean - $port_window
                        && abs($net_x - $x) + abs($net_y - $y) <= 3 * $port_radius} {
                        lappend candidates [list $arrival $net]
                    }
                }
                foreach load [input_loads $net] {
                    if {[string match BUF* [[[$load getInst] getMaster] getName]]} {
                        lappend pending [[[$load getInst] findITerm Y] getNet]
                    }
                }
            }
            set candidates [lsort -real -decreasing -index 0 $candidates]

            set delay_name [regsub -all {\W} $name _]_clock_delay
            set old_net [$clock_iterm getNet]
            set tap ""
            foreach candidate $candidates {
                set net [lindex $candidate 1]
                $clock_iterm disconnect
                $clock_iterm connect $net
                estimate_parasitics -placement
                insert_delay [list $clock_iterm] 1 $delay_name
                set offset [arrival_offset [list $name/CLK] $balance_corner $top_mean]
                bypass_buffer [[net_driver [$clock_iterm getNet]] getInst]
                estimate_parasitics -placement
                if {$offset <= $port_window / 2} {
                    set tap $net
                    break
                }
            }
            $clock_iterm disconnect
            if {$tap ne ""} {
                $clock_iterm connect $tap
                estimate_parasitics -placement
                insert_delay [list $clock_iterm] 1 $delay_name
                set count [expr {1 + [pad_delay [list $clock_iterm] $delay_name -1 \
                    [list arrival_offset [list $name/CLK] $balance_corner $top_mean]]}]
                set action "tapped [$tap getName] with $count delay buffers"
            } else {
                $clock_iterm connect $old_net
                estimate_parasitics -placement
            }
        }
    } elseif {$before < -$port_window} {
        set count [pad_delay [list $clock_iterm] [regsub -all {\W} $name _]_clock_delay -1 \
            [list arrival_offset [list $name/CLK] $balance_corner $top_mean]]
        set action "$count delay buffers"
    }
    set after [arrival_offset [list $name/CLK] $balance_corner $top_mean]
    if {$action ne "none" || abs($after) > $port_window} {
        lappend port_report [list $name $before $after $action]
        puts [format "CTS: port register %s offset %.1f ps, %s, now %.1f ps" $name $before $action $after]
    }
}
puts "CTS: [dict size $port_registers] port registers"

# =============================================================================
# Writeback SRAM clock pins
# =============================================================================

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
# Propagated clocks
# =============================================================================

# The AXI registers' arrival is taken from core_clk before the SDC comes
# back, and from axi_clk after it, at each corner. The two differ by as much
# as this two-corner session mixes axi_clk's source latency, which is why
# repair runs one corner a session (top_repair.tcl).
set axi_registers [gate_registers [$block findInst u_clocking.u_axi_gate.u_icg]]
set axi_latency {}
foreach corner {slow fast} {
    dict set axi_latency $corner [list [mean_pin_arrival $axi_registers core_clk $corner]]
}

read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
foreach corner {slow fast} {
    dict lappend axi_latency $corner [mean_pin_arrival $axi_registers axi_clk $corner]
    puts [format "CTS: AXI registers at %s, core_clk %.1f ps, axi_clk %.1f ps" $corner \
        {*}[dict get $axi_latency $corner]]
}

# =============================================================================
# Legalization
# =============================================================================

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# =============================================================================
# Loadless tree buffers
# =============================================================================

# A register that moves to another tap can leave the buffer that fed it
# driving nothing (clock_leaf_14008 after u_core_sync.meta_q moved, run
# top-r4). Such buffers are removed, from the port down, until none is
# left, since a removed buffer can leave its own driver without a load.
# They go after legalization, so that their gaps move no other cell.
set loadless_buffers {}
while {1} {
    set found {}
    set pending [list [[$block findBTerm clk] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [input_loads $net] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![string match BUF* $master] && ![string match ICG* $master]} {
                continue
            }
            set output [expr {[string match BUF* $master] ? "Y" : "GCLK"}]
            set output_net [[$inst findITerm $output] getNet]
            if {$output_net ne "NULL" && ([llength [input_loads $output_net]]
                                          || [llength [$output_net getBTerms]])} {
                lappend pending $output_net
            } elseif {[string match BUF* $master]} {
                lappend found $inst
            }
        }
    }
    if {![llength $found]} {
        break
    }
    foreach inst $found {
        set output_net [[$inst findITerm Y] getNet]
        lappend loadless_buffers [$inst getName]
        puts "CTS: loadless tree buffer [$inst getName] ([[$inst getMaster] getName]) removed"
        odb::dbInst_destroy $inst
        if {$output_net ne "NULL"} {
            odb::dbNet_destroy $output_net
        }
    }
}
puts "CTS: [llength $loadless_buffers] loadless tree buffers removed"

# =============================================================================
# Database
# =============================================================================

write_db $out_dir/4_1_tree.odb
estimate_parasitics -placement

# =============================================================================
# Reports
# =============================================================================

# Scan enable is held at 0 for the reports, as sign-off does in func.
set_case_analysis 0 [get_ports $scan_enable_port]

set reports $out_dir/reports
set summary [open $reports/cts.txt w]
foreach corner {slow fast} {
    report_clock_latency -scenes $corner -clock core_clk -digits 3 > $reports/cts_${corner}_latency.txt
    puts $summary [format "%-28s %.1f" ${corner}_top_mean_arrival_ps \
        [mean_clock_arrival core_clk $corner]]
    puts $summary [format "%-28s %.1f %.1f" ${corner}_axi_core_vs_axi_clk_ps \
        {*}[dict get $axi_latency $corner]]
    puts $summary [format "%-28s %.1f" ${corner}_slice_insertion_ps \
        [dict get $slice_insertion $corner]]
    foreach slice [dict keys $slice_gates] {
        puts $summary [format "%-28s %.1f" ${corner}_${slice}_offset_ps \
            [slice_offset $slice $corner]]
    }
}

puts $summary [format "%-28s %d" root_delay_buffers $root_delays]
foreach entry $branch_report {
    lassign $entry name depth registers before after count
    puts $summary [format "branch  %-44s depth %d  registers %4d  offset %7.1f -> %7.1f ps  buffers %d" \
        $name $depth $registers $before $after $count]
}
foreach entry $port_report {
    lassign $entry name before after action
    puts $summary [format "port_register  %-50s offset %7.1f -> %7.1f ps  %s" $name $before $after $action]
}
foreach entry $balance_report {
    lassign $entry slice gate tap count
    puts $summary [format "%-28s %d" ${slice}_delay_buffers $count]
    puts $summary [format "%-28s %s" ${slice}_tap $tap]
}
foreach entry $sram_clock_report {
    lassign $entry pin driver master
    puts $summary [format "sram_clock  %-44s %-40s %s" $pin $driver $master]
}
puts $summary [format "%-28s %d" loadless_buffers_removed [llength $loadless_buffers]]
foreach name $loadless_buffers {
    puts $summary [format "loadless_buffer  %s" $name]
}
close $summary
