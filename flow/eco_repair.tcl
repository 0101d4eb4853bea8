# =============================================================================
# eco_repair.tcl
# Timing repair on a routed database
# =============================================================================

# Called as a make stage, with every variable below required:
#
#     LEVEL     slice or top
#     IN_DB     routed database to repair
#     OUT_DB    repaired and routed database
#     STAGE     name of the stage's reports and SPEF files in OUT_DIR
#     CORNERS   slow, typical or fast, several in one session at the slice
#     STEPS     any of design setup hold hold_patch, run in that order
#     MODE      modes that the SDC times at once (func, shift, or "func shift")
#     ROUTE     all: every signal wire is destroyed and the level routed again
#               touched: only the nets of new, resized or moved cells
#               none: the nets of new, resized or moved cells lose their
#               wires and take new guides; flow/eco_route.tcl routes them
#     OUT_DIR, SDC_FILE, FLOW_DIR, SRAM_LIB, THREADS, and SLICE_VIEWS at the top
#
# Optional:
#
#     PARASITICS  extract (the default): the routed wires are extracted
#                 placement: every net is estimated from placement, for a
#                 database whose edited nets have no wires yet (the ECO
#                 stages); only with ROUTE=none
#                 spef: the file SPEF is read, for a routed database; only
#                 with ROUTE=none

source $::env(FLOW_DIR)/platform.tcl
foreach name {LEVEL IN_DB OUT_DB STAGE CORNERS STEPS MODE ROUTE} {
    if {![info exists ::env($name)]} {
        error "ECO: $name is not set"
    }
}
set level $::env(LEVEL)
source $::env(FLOW_DIR)/${level}_settings.tcl
set out_dir $::env(OUT_DIR)
set reports $out_dir/reports
set stage   $::env(STAGE)
set corners $::env(CORNERS)
set steps   $::env(STEPS)
set route   $::env(ROUTE)
if {$route ni {all touched none}} {
    error "ECO: ROUTE must be all, touched or none, not $route"
}
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "extract"}]
if {$parasitics ni {extract placement spef} || ($parasitics ne "extract" && $route ne "none")} {
    error "ECO: PARASITICS must be extract, or placement or spef with ROUTE=none, not $parasitics"
}

read_db $::env(IN_DB)
set block [ord::get_db_block]
set_thread_count $::env(THREADS)

# -----------------------------------------------------------------------------
# Corners and parasitics
# -----------------------------------------------------------------------------

# The top loads one corner a session, because with two its axi_clk takes the
# source latency of the other.
read_corners $corners [expr {$level eq "top" ? $::env(SLICE_VIEWS) : ""}]
set top_layer [expr {$level eq "top" ? $max_signal_layer_top : $max_signal_layer}]
set_flow_layers $top_layer

if {$parasitics eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out_dir/${stage}_before.spef
    foreach corner $corners {
        read_spef -corner $corner $out_dir/${stage}_before.spef
    }
} elseif {$parasitics eq "spef"} {
    # Extraction drops the router's patches from the database, which then
    # broke the connectivity of 647 nets in the next route: a routed
    # database without new wires reads the SPEF of its route stage instead.
    foreach corner $corners {
        read_spef -corner $corner $::env(SPEF)
    }
} else {
    # Steiner estimates on the kit's layer RC. The repair re-estimates each
    # net that it changes, so no buffer tree is built from global routes.
    estimate_parasitics -placement
}

# Read after the SPEF, so that the port budgets take the reference register
# that sign-off takes on the same extraction.
set ::clock_tree_built 1
read_flow_constraints

proc slack_lines {label} {
    global corners
    set lines {}
    foreach corner $corners {
        lappend lines [format "%-8s %-8s setup %8.1f ps  tns %10.1f ps  hold %8.1f ps  hold tns %10.1f ps" \
            $label $corner [sta::worst_slack -max -scene $corner] \
            [sta::total_negative_slack -max -scene $corner] \
            [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
    }
    return $lines
}
set before [slack_lines before]
puts [join $before \n]

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# New and resized cells take the extracted parasitics of their nets' old
# wiring, so the figures after repair are estimates until extraction.
set locations {}
foreach inst [$block getInsts] {
    dict set locations [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# At the top, hold misses left after routing are mended by delay buffers in
# front of each endpoint (step hold_patch). repair_timing -hold on the
# extracted top (run top-r2) inserted 42 buffers and then took them all back:
# every net that it split lost its extracted parasitics, the estimate read
# -22.1 ps in place of -8.0 ps, and it ended with RSZ-0064 and no change.
set patch_buffer  BUFx2_ASAP7_75t_R
set patch_margin  6.0
set patch_step    10.0
set patch_limit   400

proc hold_patch {} {
    global corners patch_buffer patch_margin patch_step patch_limit
    set corner [lindex $corners end]
    set ends {}
    foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count $patch_limit \
                          -endpoint_path_count 1 -slack_max $patch_margin] {
        set pin [get_property $path_end endpoint]
        set slack [get_property $path_end slack]
        # Output ports are left to the budgets.
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} {
            continue
        }
        lappend ends [list [get_full_name $pin] $slack]
    }
    set added 0
    set lines {}
    foreach entry $ends {
        lassign $entry name slack
        set count [expr {int(ceil(($patch_margin - $slack) / $patch_step))}]
        set pin [get_pins $name]
        set inst [[sta::sta_to_db_pin $pin] getInst]
        set location [box_center [$inst getBBox]]
        for {set index 0} {$index < $count} {incr index} {
            set net [get_full_name [get_nets -of_objects $pin]]
            insert_buffer -buffer_cell $patch_buffer -net $net -load_pins $pin -location $location \
                -buffer_name hold_patch_$added -net_name hold_patch_${added}_net
            incr added
        }
        lappend lines [format "%s %.1f ps %d buffers" $name $slack $count]
    }
    puts "ECO: hold patch at $corner, [llength $ends] endpoints under $patch_margin ps, $added buffers"
    return $lines
}

# HOLD_MARGIN (ps) raises the hold step's target where the estimate is
# known to read better than the routed figure.
set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 8}]
set patch_lines {}
global_route -start_incremental
foreach step $steps {
    switch $step {
        design {
            # Slew limits of 0.32 ns at SS were missed by up to 23.5 ps at 7
            # pins after routing (run top-r2).
            repair_design -slew_margin 10
        }
        setup {
            repair_timing -setup -setup_margin 5 -repair_tns 100
        }
        hold {
            repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2
        }
        hold_patch {
            set patch_lines [hold_patch]
        }
        default {
            error "ECO: unknown step $step"
        }
    }
}
# Without routing (ROUTE=none) only new and resized cells may move: every
# cell that the session left as it found it is locked while legalizing.
set locked {}
if {$route eq "none"} {
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $locations $name] && [$inst getPlacementStatus] eq "PLACED" &&
            [dict get $locations $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets of moved, resized or new cells lose their wiring and are routed again.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $locations $name] && [dict get $locations $name] eq $now} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
puts "ECO: [dict size $touched] nets touched"

proc destroy_wires {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

if {$route in {touched none}} {
    destroy_wires [dict values $touched]
}
global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt
global_connect

# Without routing, the database keeps the new guides for the route stage, and
# the figures after repair are the placement estimates.
if {$route eq "none"} {
    write_db $::env(OUT_DB)
    estimate_parasitics -placement
    set after [slack_lines after]
    set summary [open $reports/$stage.txt w]
    puts $summary [join $before \n]
    puts $summary [join $after \n]
    puts $summary [format "%-8s %d" touched_nets [dict size $touched]]
    puts $summary [format "%-8s %s" route $route]
    puts $summary [format "%-8s %s" parasitics $parasitics]
    foreach line $patch_lines {
        puts $summary "hold_patch $line"
    }
    close $summary
    puts [join $after \n]
    exit 0
}

# With only the touched nets unrouted, the detailed router of the base flow
# met guides that no longer matched untouched nets (ev_data[53], "pin not
# visited") and stopped after a million markers. There every signal wire is
# removed and the whole level routed again on the new guides.
if {$route eq "all"} {
    set signal_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
            lappend signal_nets $net
        }
    }
    destroy_wires $signal_nets
}

# A pin left without an access point stops the router with DRT-1231, also on
# nets that were not touched. Those nets lose their wires too and the router
# runs again.
proc nets_named_in {lines} {
    global block
    set nets {}
    foreach line $lines {
        foreach word [regexp -all -inline {\S+} $line] {
            set name [string map {\\ ""} [string trim $word "().,:;'\""]]
            set net [$block findNet $name]
            if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $name -> inst_name pin_name]} {
                set inst [$block findInst $inst_name]
                if {$inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL"} {
                    set net [[$inst findITerm $pin_name] getNet]
                }
            }
            if {$net ne "NULL" && $net ne "" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    return [dict values $nets]
}

set route_rounds 3
for {set round 1} {1} {incr round} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $reports/${stage}_drc.rpt -verbose 1} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    set access_lines [regexp -all -inline -line {^.*DRT-1231.*$} "$route_log\n$message"]
    if {$route ne "touched" || $round >= $route_rounds || ![llength $access_lines]} {
        error "ECO: detailed_route failed in round $round: $message"
    }
    set blocked [nets_named_in $access_lines]
    if {![llength $blocked]} {
        error "ECO: DRT-1231 names no net of the design: [lindex $access_lines 0]"
    }
    puts "ECO: DRT-1231 on [llength $blocked] nets in round $round, their wires destroyed"
    destroy_wires $blocked
}

set markers [router_markers $reports/${stage}_drc.rpt]
puts "ECO: $markers router markers"
write_db $::env(OUT_DB)

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/${stage}.spef
foreach corner $corners {
    read_spef -corner $corner $out_dir/${stage}.spef
}

# The constraints are not read a second time: with both modes loaded, a second
# reading crashes OpenSTA (signal 11 in enqueueRefPinInputDelays), so the
# reports keep the reference registers chosen before the repair.
set after [slack_lines after]

set summary [open $reports/$stage.txt w]
puts $summary [join $before \n]
puts $summary [join $after \n]
puts $summary [format "%-8s %d" touched_nets [dict size $touched]]
puts $summary [format "%-8s %d" router_markers $markers]
puts $summary [format "%-8s %s" route $route]
foreach line $patch_lines {
    puts $summary "hold_patch $line"
}
close $summary
puts [join $after \n]

foreach corner $corners {
    report_checks -scenes $corner -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap input_pin fanout} -digits 3 > $reports/${stage}_${corner}_setup.txt
    report_checks -scenes $corner -path_delay min -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap input_pin fanout} -digits 3 > $reports/${stage}_${corner}_hold.txt
}
