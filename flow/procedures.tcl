# =============================================================================
# procedures.tcl
# Flow procedures shared by the slice and top stages
# =============================================================================

# -----------------------------------------------------------------------------
# Synthesis (Yosys)
# -----------------------------------------------------------------------------

proc synth_read_views {} {
    global sram_lib
    foreach lib [kit_libs SS] {
        read_liberty -lib -overwrite $lib
    }
    read_liberty -lib -overwrite $sram_lib
}

# No adder map and no ABC pass inside synth: adders become Kogge-Stone carry
# trees that ABC maps for delay, which the stock full-adder cells are not.
proc synth_generic {design} {
    set adder_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
    synth -flatten -top $design -noabc -extra-map $adder_map -run :fine
    synth -top $design -noabc -extra-map $adder_map -run fine:
    chformal -remove
    delete t:\$print
}

proc synth_map_cells {out_dir period_ps} {
    global lib_dir dont_use_cells buffer_cell tie_hi_cell tie_lo_cell

    # Flops
    set dont_use_args {}
    foreach pattern $dont_use_cells {
        lappend dont_use_args -dont_use $pattern
    }
    dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use_args
    opt
    setundef -zero

    # Logic
    set constraints $out_dir/abc.constr
    set handle [open $constraints w]
    puts $handle "set_driving_cell $buffer_cell"
    puts $handle "set_load 3.898"
    close $handle

    set liberty_args {}
    foreach lib [kit_libs SS] {
        lappend liberty_args -liberty $lib
    }
    abc -script $::env(FLOW_HOME)/scripts/abc_speed.script \
        {*}$liberty_args {*}$dont_use_args \
        -constr $constraints -D $period_ps

    splitnets
    opt_clean -purge
    hilomap -singleton -hicell $tie_hi_cell H -locell $tie_lo_cell L
    insbuf -buf $buffer_cell A Y
}

proc synth_checks {out_dir} {
    global sram_lib
    set liberty_args {}
    foreach lib [kit_libs SS] {
        lappend liberty_args -liberty $lib
    }
    tee -o $out_dir/reports/synth_check.txt check -assert -mapped
    tee -o $out_dir/reports/synth_stat.txt stat {*}$liberty_args -liberty $sram_lib
}

# -----------------------------------------------------------------------------
# Views and constraints (OpenROAD)
# -----------------------------------------------------------------------------

# One corner without corner names, for stages that time the slow corner alone.
proc read_corner {code {slice_lib ""}} {
    read_kit_libs $code
    if {$slice_lib ne ""} {
        read_liberty $slice_lib
    }
}

# Named corners in one session. At the top, each corner's slice model too.
proc read_corners {corners {slice_views ""}} {
    global sram_lib
    set kit_corners {slow SS typical TT fast FF}
    suppress_message STA 1212
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [kit_libs [dict get $kit_corners $corner]] {
            read_liberty -corner $corner $lib
        }
        read_liberty -corner $corner $sram_lib
        if {$slice_views ne ""} {
            read_liberty -corner $corner $slice_views/sae_slice_$corner.lib
        }
    }
}

# OpenSTA only warns about a name that matches nothing, so any STA warning
# while the SDC is read stops the stage.
proc read_constraints {sdc_file} {
    utl::teeStringBegin
    read_sdc $sdc_file
    set messages [utl::teeStringEnd]
    set warnings [regexp -all -inline -line {^\[WARNING STA-.*$} $messages]
    if {[llength $warnings]} {
        error "SDC $sdc_file: [llength $warnings] warnings, first: [lindex $warnings 0]"
    }
}

# The caller names the modes (func, shift or both), which the slice SDC reads
# as SDC_MODE and the top SDC as MODE. Scan enable stays free in the flow.
# Port budgets take their reference register from the clock arrivals of the
# moment, so after the tree the SDC is read once the parasitics are in place.
proc read_flow_constraints {} {
    if {![info exists ::env(MODE)] || [string trim $::env(MODE)] eq ""} {
        error "MODE is not set: give the stage its modes, for example MODE=func"
    }
    set ::env(SDC_MODE) $::env(MODE)
    set ::env(SDC_SCAN_FREE) 1
    read_constraints $::env(SDC_FILE)
}

# Every check_setup finding stops the stage: unclocked registers, missing
# port delays, unconstrained endpoints, loops.
proc check_constraints {} {
    utl::teeStringBegin
    check_setup -verbose
    set findings [string trim [utl::teeStringEnd]]
    if {$findings ne ""} {
        error "check_setup: [lindex [split $findings \n] 0]"
    }
}

proc set_flow_layers {top_layer} {
    global dont_use_cells min_signal_layer min_clock_layer
    set_kit_rc
    set_dont_use $dont_use_cells
    set_routing_layers -signal $min_signal_layer-$top_layer -clock $min_clock_layer-$top_layer
}

# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------

# Centre of a database box in um.
proc box_center {box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Cell and macro area with every flop counted as the scan flop that replaces it.
proc scan_cell_area {} {
    global scan_swap
    array set scan_twin $scan_swap
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set cell_area  0.0
    set macro_area 0.0
    set flop_count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        set base [regsub {_ASAP7_75t_\w+$} [$master getName] ""]
        if {[info exists scan_twin($base)]} {
            set twin [$db findMaster [regsub $base [$master getName] $scan_twin($base)]]
            set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
            incr flop_count
        }
        set cell_area [expr {$cell_area + $area}]
    }
    return [list $cell_area $macro_area $flop_count]
}

# The SRAMs in the order of the index that their names carry.
proc srams_by_index {pattern count} {
    global sram_master
    set srams {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $sram_master} {
            continue
        }
        if {![regexp "^$pattern\$" [string map {\\ ""} [$inst getName]] -> index]} {
            error "Floorplan: SRAM [$inst getName] does not match $pattern"
        }
        lappend srams [list $index $inst]
    }
    if {[llength $srams] != $count} {
        error "Floorplan: found [llength $srams] SRAMs of $sram_master, expected $count"
    }
    return [lsort -integer -index 0 $srams]
}

# Every macro must be fixed, inside the core and clear of the others.
proc check_macro_placement {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set macro_boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box  [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "Macro $name is not fixed ([$inst getPlacementStatus])"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "Macro $name lies outside the core"
        }
        foreach {other other_box} $macro_boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                error "Macro $name overlaps $other"
            }
        }
        lappend macro_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [expr {[llength $macro_boxes] / 2}]
}

# Bus bits follow their index, so each bus stays in order along the edge.
proc ports_in_order {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend matched [$bterm getName]
            }
        }
        foreach name [lsort -dictionary $matched] {
            if {$name ni $names} {
                lappend names $name
            }
        }
    }
    return $names
}

proc check_pins_placed {placed_pins} {
    set unplaced {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getName] ni $placed_pins && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
            lappend unplaced [$bterm getName]
        }
    }
    if {[llength $unplaced]} {
        error "Floorplan: ports placed by no rule: [lrange $unplaced 0 19]"
    }
}

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

proc connect_supplies {} {
    add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
    global_connect
    set_voltage_domain -name CORE -power VDD -ground VSS
}

# Rails on M1 and M2 and the M5 and M6 straps, which both levels share.
proc define_core_grid {pin_layer} {
    global rail_width strap_pitch cut_pitch_v5
    global m5_strap_width m5_strap_spacing m5_strap_offset
    global m6_strap_width m6_strap_spacing m6_strap_offset
    define_pdn_grid -name core -voltage_domains CORE -pins $pin_layer
    add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
    add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
    add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
        -pitch $strap_pitch -offset $m5_strap_offset
    add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
        -pitch $strap_pitch -offset $m6_strap_offset
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6} -cut_pitch $cut_pitch_v5
}

# M5 straps cross each SRAM at a finer pitch and join its M4 supply stripes.
proc define_sram_grid {halo_x halo_y} {
    global sram_master m5_strap_width m5_strap_spacing sram_strap_pitch cut_pitch_v5
    define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
        -halo [list $halo_x $halo_y $halo_x $halo_y]
    add_pdn_stripe -grid sram -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
        -pitch $sram_strap_pitch -offset 0.5
    add_pdn_connect -grid sram -layers {M4 M5}
    add_pdn_connect -grid sram -layers {M5 M6} -cut_pitch $cut_pitch_v5
}

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

# The scan flop has two more pins than the plain one, which dbInst swapMaster
# refuses, so each flop is rebuilt under its own name with the same nets.
# The scan input stays open until the chains are stitched after placement.
proc swap_scan_flops {scan_enable_port} {
    global scan_swap
    array set scan_twin $scan_swap
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set scan_enable_net [$block findNet $scan_enable_port]
    if {$scan_enable_net eq "NULL"} {
        error "Scan: no net $scan_enable_port"
    }

    set swapped 0
    set plain {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set base [regsub {_ASAP7_75t_\w+$} [$master getName] ""]
        if {![info exists scan_twin($base)]} {
            if {[regexp {^(DFF|SDF|DHL|DLL)} $base]} {
                lappend plain [$inst getName]
            }
            continue
        }
        set twin [$db findMaster [regsub $base [$master getName] $scan_twin($base)]]
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $name]
        foreach {pin net} $connections {
            [$inst findITerm $pin] connect $net
        }
        [$inst findITerm SE] connect $scan_enable_net
        incr swapped
    }
    global_connect

    puts "Scan: $swapped flops swapped for scan flops"
    if {[llength $plain]} {
        error "Scan: flops without a scan twin: [lrange $plain 0 19]"
    }
    return [list $swapped [llength $plain]]
}

# A chain must not end on the first stage of a synchronizer, whose output
# would then reach a port, so such a flop changes place with the one before.
proc chain_end_off_synchronizer {order pattern} {
    set last [lindex $order end]
    if {[string match $pattern [$last getName]]} {
        set order [lreplace $order end-1 end $last [lindex $order end-1]]
    }
    return $order
}

# Links the flops from the scan input net on and returns the last QN net.
# Chains invert at every flop, because the scan flop has only QN.
proc stitch_chain {scan_in_net order name} {
    set previous $scan_in_net
    foreach inst $order {
        set serial_in [$inst findITerm SI]
        if {[$serial_in getNet] ne "NULL"} {
            $serial_in disconnect
        }
        $serial_in connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create [ord::get_db_block] "${name}_[$inst getId]"]
            [$inst findITerm QN] connect $previous
        }
    }
    return $previous
}

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# M2 carries the rails' neighbours and most pin access, so it is derated most.
proc set_route_adjustments {top_layer} {
    set_global_routing_layer_adjustment M2 0.45
    set_global_routing_layer_adjustment M3 0.30
    set_global_routing_layer_adjustment M4-$top_layer 0.20
}

# Paths and slack figures of a routing step. Each entry of scenes pairs a
# corner's name in the reports with its scene, which is empty where the
# session loads one corner without names.
proc route_reports {reports stage scenes} {
    set summary [open $reports/${stage}_summary.txt w]
    foreach {corner scene} $scenes {
        set scenes_option [expr {$scene eq "" ? {} : [list -scenes $scene]}]
        set scene_option  [expr {$scene eq "" ? {} : [list -scene $scene]}]
        report_checks {*}$scenes_option -path_delay max -group_path_count 10 \
            -format full_clock_expanded -fields {slew cap input_pin fanout} -digits 3 \
            > $reports/${stage}_${corner}_setup.txt
        report_checks {*}$scenes_option -path_delay min -group_path_count 10 \
            -format full_clock_expanded -fields {slew cap input_pin fanout} -digits 3 \
            > $reports/${stage}_${corner}_hold.txt
        foreach {name value} [list \
                wns_ns      [sta::worst_slack -max {*}$scene_option] \
                tns_ns      [sta::total_negative_slack -max {*}$scene_option] \
                hold_ns     [sta::worst_slack -min {*}$scene_option] \
                hold_tns_ns [sta::total_negative_slack -min {*}$scene_option]] {
            set line [format "%-22s %.3f" ${corner}_$name [expr {$value / 1000.0}]]
            puts $summary $line
            puts "$stage: $line"
        }
    }
    close $summary
}

proc router_markers {drc_report} {
    set markers 0
    if {[file exists $drc_report]} {
        set handle [open $drc_report]
        set markers [regexp -all -line {^violation type} [read $handle]]
        close $handle
    }
    return $markers
}

# -----------------------------------------------------------------------------
# Fill, final checks and views
# -----------------------------------------------------------------------------

# Plain fillers only: decap cells placed after routing can break spacing to
# the routed M1 and M2 wires. Returns the filler masters.
proc place_fill {} {
    set fill_cells {}
    foreach vt {L R SL} {
        lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
    }
    filler_placement $fill_cells
    global_connect
    return $fill_cells
}

proc final_checks {reports} {
    check_placement -verbose
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
    check_antennas -report_file $reports/final_antenna.txt

    set unconnected 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr unconnected
            }
        }
    }
    if {$unconnected} {
        error "Final: $unconnected supply pins unconnected"
    }
}

# Extraction drops the router's patches, so the views are written first.
proc write_final_views {out_dir} {
    write_db $out_dir/6_final.odb
    write_def $out_dir/6_final.def
    write_verilog $out_dir/6_final.v
}
