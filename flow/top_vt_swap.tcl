# =============================================================================
# top_vt_swap.tcl
# Threshold swap on the routed top's last setup misses
# =============================================================================

source $::env(FLOW_DIR)/platform.tcl

# The base top runs this stage; ECO 1 runs it on the slice with LEVEL=slice.
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "top"}]
source $::env(FLOW_DIR)/${level}_settings.tcl
set out_dir $::env(OUT_DIR)
set reports $out_dir/reports
set stage   $::env(STAGE)

read_db $::env(IN_DB)
set block [ord::get_db_block]
set_thread_count $::env(THREADS)

# -----------------------------------------------------------------------------
# Slow corner, extracted
# -----------------------------------------------------------------------------

# Extraction drops the router's patches from the database, which left 14,465
# M2 minimum-area errors and three unstreamed wires in a first run of this
# stage. The SPEF that the repair stage extracted from the same routing is
# read instead, and nothing is extracted here.
if {$level eq "top"} {
    read_corner SS $::env(SLICE_VIEWS)/sae_slice_slow.lib
    set_flow_layers $max_signal_layer_top
} else {
    read_corner SS
    set_flow_layers $max_signal_layer
}
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_flow_constraints

# -----------------------------------------------------------------------------
# Swap
# -----------------------------------------------------------------------------

# Every cell on a setup path within the margin at SS, the launching register
# included, takes the SLVT master of the same function and size. The three
# flavours share footprint and pins, so the routing stands as it is. The
# hold patch after routing costs the slow corner a few picoseconds on the
# port paths (axil_phase read -0.4 ps in run top-r5), which this mends
# without another routing.
set margin     3.0
# ECO 1's routed slice read -65.7 ps in run r15 (placement estimate +5.7 ps)
# and still -2.7 ps after four rounds, one endpoint left in each of rounds 2
# to 4; five rounds gave +4.5 ps. The slice takes up to twelve.
set max_rounds [expr {$level eq "slice" ? 12 : 4}]
set db         [ord::get_db]

set before [sta::worst_slack -max]
set swapped {}
for {set round 1} {$round <= $max_rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
                  -slack_max $margin]
    set count 0
    foreach path_end $ends {
        foreach point [get_property $path_end points] {
            set iterm [sta::sta_to_db_pin [get_property $point pin]]
            if {$iterm eq "NULL" || $iterm eq ""} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base]} {
                continue
            }
            set twin [$db findMaster ${base}_ASAP7_75t_SL]
            if {$twin eq "NULL"} {
                continue
            }
            $inst swapMaster $twin
            lappend swapped [list [$inst getName] $master [$twin getName]]
            incr count
        }
    }
    puts "VT swap: round $round, [llength $ends] endpoints within $margin ps, $count cells swapped"
    if {$count == 0} {
        break
    }
}
set after [sta::worst_slack -max]

write_db $::env(OUT_DB)

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pin fanout} -digits 3 > $reports/${stage}_slow_setup.txt

set summary [open $reports/$stage.txt w]
puts $summary [format "%-18s %8.1f ps" setup_before $before]
puts $summary [format "%-18s %8.1f ps" setup_after $after]
puts $summary [format "%-18s %d" cells_swapped [llength $swapped]]
foreach entry $swapped {
    puts $summary "swapped [join $entry { }]"
}
close $summary
puts [format "VT swap: setup at SS %.1f ps before, %.1f ps after, %d cells" $before $after [llength $swapped]]
