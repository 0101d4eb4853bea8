# =============================================================================
# eco_route.tcl
# Detailed routing of an ECO's touched nets
# =============================================================================

# Called as a make stage, with every variable below required:
#
#     LEVEL     slice or top
#     IN_DB     database whose touched nets have guides and no wires
#               (flow/eco_patch.tcl, then flow/eco_repair.tcl with ROUTE=none)
#     OUT_DB    routed database
#     STAGE     name of the stage's reports and SPEF file in OUT_DIR
#     CORNERS   corners of the libraries (one at the top)
#     MODE      modes that the SDC times at once
#     OUT_DIR, SDC_FILE, FLOW_DIR, SRAM_LIB, THREADS, and SLICE_VIEWS at the top
#
# Untouched nets keep their wires. The router works on the whole level, as
# it must to see every neighbour, but only nets without wires or with markers
# change.

source $::env(FLOW_DIR)/platform.tcl
foreach name {LEVEL IN_DB OUT_DB STAGE CORNERS MODE} {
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
file mkdir $reports

read_db $::env(IN_DB)
set block [ord::get_db_block]

# The clock roots lose their non-default rule (double spacing) for this
# route. With it, the router met the rails at 206 pins of those nets, which
# the base route had passed, and stayed at 303 markers from its fourth
# iteration to its last, also after their wires were routed again. Without
# it the same route ended with no marker. Kept wires keep their spacing.
set ndr_nets 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
}
puts "ECO: non-default rule taken off $ndr_nets nets"
set_thread_count $::env(THREADS)
set top_layer [expr {$level eq "top" ? $max_signal_layer_top : $max_signal_layer}]

# The corners' libraries come first: the layer settings name the kit's
# excluded cells.
read_corners $corners [expr {$level eq "top" ? $::env(SLICE_VIEWS) : ""}]
set ::clock_tree_built 1
read_flow_constraints
set_flow_layers $top_layer

proc destroy_wires {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] eq "NULL" &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
puts "ECO: $unrouted nets without wires"

# -----------------------------------------------------------------------------
# Global routing
# -----------------------------------------------------------------------------

# The router takes its guides from a global route of this session, as in the
# base route stages, with the clocks on their own layers.
set_route_adjustments $top_layer
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt

# -----------------------------------------------------------------------------
# Detailed routing
# -----------------------------------------------------------------------------

# A pin without an access point stops the router with DRT-1231, also on nets
# that were not touched. Their wires go too, and the router runs again.
proc nets_named_in {lines} {
    global block
    set nets [dict create]
    foreach line $lines {
        foreach word [regexp -all -inline {\S+} $line] {
            set word [string trim $word "().,:;'\""]
            foreach name [lsort -unique [list $word [string map {\\ ""} $word]]] {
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
    }
    return [dict values $nets]
}

set drc_report $reports/${stage}_drc.rpt
for {set round 1} {1} {incr round} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -save_guide_updates -verbose 1} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    set access_lines [regexp -all -inline -line {^.*DRT-1231.*$} "$route_log\n$message"]
    set blocked [nets_named_in $access_lines]
    if {$round >= 3 || ![llength $blocked]} {
        error "ECO: detailed_route failed in round $round: $message"
    }
    puts "ECO: DRT-1231 on [llength $blocked] nets in round $round, their wires destroyed"
    destroy_wires $blocked
}

# Markers that stay name nets whose old wires no longer fit the new cells'
# pin access: on the slice, 304 markers stayed on gated clock nets beside the
# rails after 64 iterations of a first ECO 1 run. Those nets lose their wires
# and are routed again, once, which cleared them there.
set first_markers [router_markers $drc_report]
set markers $first_markers
if {$markers} {
    set handle [open $drc_report]
    set text [read $handle]
    close $handle
    set marked [dict create]
    foreach name [regexp -all -inline {net:\S+} $text] {
        set net [$block findNet [string range $name 4 end]]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set marked [$net getName] $net
        }
    }
    puts "ECO: $markers router markers on [dict size $marked] nets, which are routed again"
    destroy_wires [dict values $marked]
    detailed_route -output_drc $drc_report -save_guide_updates -verbose 1
    set markers [router_markers $drc_report]
}
puts "ECO: $markers router markers"

# Extraction and slack run in a session of their own
# (flow/eco_route_report.tcl): in this one, timing after extraction stopped
# on ORD-2018.
write_db $::env(OUT_DB)

set summary [open $reports/${stage}_route.txt w]
puts $summary [format "%-22s %d" nets_without_wires $unrouted]
puts $summary [format "%-22s %d" ndr_nets_released $ndr_nets]
puts $summary [format "%-22s %d" first_router_markers $first_markers]
puts $summary [format "%-22s %d" router_markers $markers]
close $summary
if {$markers} {
    error "ECO: $markers router markers remain, see $drc_report"
}
