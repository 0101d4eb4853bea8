# =============================================================================
# top_crossing_hold.tcl
# Hold margin at FF on the paths that start at a slice's output pin
# =============================================================================
#
# Called as a make stage with IN_DB, OUT_DB, SPEF, STAGE, OUT_DIR, SDC_FILE,
# FLOW_DIR, SRAM_LIB, SLICE_VIEWS, MODE and THREADS.
#
# The top times a slice by its timing view, which carries one delay for each
# arc: the late one. Hold on a path that starts at a slice's output pin then
# reads better at the top than in flat timing of both netlists
# (scripts/flat_timing.sh): in run r14, slice 3's eviction data into the
# writeback capture registers read +11.5 ps at FF from the view and -2.8 ps
# flat, with slice 3's registers clocked 8.6 ps before the top's.
# 'signoff help closing' gives 4 to 6 ps between a block alone and flat.
#
# Every endpoint that such a path reaches with less than the margin below at
# FF gets delay buffers in front of it, as the hold patch of
# flow/eco_repair.tcl places them, and the touched nets lose their wires.
# The next stage (5_6_slew_slow, ROUTE=all) routes the level again in full.
# Setup on these paths has over 100 ps at SS (134.9 ps in run r14).

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/top_settings.tcl
foreach name {IN_DB OUT_DB SPEF STAGE SLICE_VIEWS THREADS} {
    if {![info exists ::env($name)]} {
        error "Crossing hold: $name is not set"
    }
}
set out_dir $::env(OUT_DIR)
set reports $out_dir/reports
set stage   $::env(STAGE)
file mkdir $reports

read_db $::env(IN_DB)
set block [ord::get_db_block]
set_thread_count $::env(THREADS)

# One corner in the session. The SPEF of the fast repair stage holds: the
# threshold swap since then changed no wire.
read_corner FF $::env(SLICE_VIEWS)/sae_slice_fast.lib
set_flow_layers $max_signal_layer_top
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_flow_constraints

set margin      20.0
set step        10.0
set buffer      BUFx2_ASAP7_75t_R
set path_limit  2000

set slice_outputs [get_pins -of_objects [get_cells -filter "ref_name == $slice_master"] \
                       -filter "direction == output"]
if {![llength $slice_outputs]} {
    error "Crossing hold: the top has no $slice_master output pin"
}

proc crossing_ends {limit margin} {
    global slice_outputs
    set ends {}
    foreach path_end [find_timing_paths -path_delay min -from $slice_outputs -group_path_count $limit \
                          -endpoint_path_count 1 -slack_max $margin] {
        set pin [get_property $path_end endpoint]
        # Output ports are left to the budgets.
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} {
            continue
        }
        dict set ends [get_full_name $pin] [get_property $path_end slack]
    }
    return $ends
}

set before_worst [sta::worst_slack -min]
set ends [crossing_ends $path_limit $margin]
if {[dict size $ends] >= $path_limit} {
    error "Crossing hold: $path_limit or more endpoints under $margin ps, raise the path limit"
}

set locations {}
foreach inst [$block getInsts] {
    dict set locations [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental
set added 0
set lines {}
dict for {name slack} $ends {
    set count [expr {int(ceil(($margin - $slack) / $step))}]
    set pin [get_pins $name]
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set location [box_center [$inst getBBox]]
    for {set index 0} {$index < $count} {incr index} {
        set net [get_full_name [get_nets -of_objects $pin]]
        insert_buffer -buffer_cell $buffer -net $net -load_pins $pin -location $location \
            -buffer_name crossing_hold_$added -net_name crossing_hold_${added}_net
        incr added
    }
    lappend lines [format "%s %.1f ps %d buffers" $name $slack $count]
}
puts "Crossing hold: [dict size $ends] endpoints under $margin ps at FF, $added buffers"

# Only the new cells move.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $locations [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set touched {}
foreach inst [$block getInsts] {
    if {[dict exists $locations [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt
global_connect
write_db $::env(OUT_DB)

set summary [open $reports/$stage.txt w]
puts $summary [format "%-28s %.1f ps" worst_hold_ff_before $before_worst]
puts $summary [format "%-28s %d" crossing_endpoints [dict size $ends]]
puts $summary [format "%-28s %d" buffers $added]
puts $summary [format "%-28s %d" touched_nets [dict size $touched]]
puts $summary [format "%-28s %.1f ps" margin $margin]
puts $summary [join $lines \n]
close $summary
