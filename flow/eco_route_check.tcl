# =============================================================================
# eco_route_check.tcl
# The router's own rule check on an ECO round's spliced wiring
# =============================================================================

# Started by flow/eco_route.tcl after each round, with every variable below
# required:
#
#     LEVEL      slice or top
#     CHECK_DEF  the round's spliced DEF (every net as a regular net), or
#                the base's, which the session writes from CHECK_DB first
#     CHECK_BOX  x1 y1 x2 y2 in database units: the routed nets' extent
#     CHECK_RPT  marker report to write
#     FLOW_DIR, THREADS, and SLICE_VIEWS at the top
#
# In the scratch session the held nets are special nets, and the router
# keeps no corner spacing between its new wires and their shapes: the first
# ECO 1 route that held every unchanged net ended with no router marker, and
# sign-off's routing check then found 147 corner spacings (M2, M3) between
# routed and held nets. This session reads the round's result with every net
# regular, as the database holds it, and runs the router's checker
# (drt::check_drc) over the routed nets' extent. flow/eco_route.tcl judges
# the markers that name a routed net.

source $::env(FLOW_DIR)/platform.tcl
# With CHECK_DB set, the session only writes that database as CHECK_DEF.
if {[info exists ::env(CHECK_DB)]} {
    read_db $::env(CHECK_DB)
    write_def $::env(CHECK_DEF)
    exit
}
foreach name {LEVEL CHECK_DEF CHECK_BOX CHECK_RPT THREADS} {
    if {![info exists ::env($name)]} {
        error "ECO check: $name is not set"
    }
}
set level $::env(LEVEL)
source $::env(FLOW_DIR)/${level}_settings.tcl

read_kit_lefs
if {$level eq "top"} {
    read_lef $::env(SLICE_VIEWS)/sae_slice.lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set_thread_count $::env(THREADS)
set special 0
foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        incr special
    }
}
if {$special} {
    error "ECO check: $special signal nets of the DEF are special"
}

if {[$block getGCellGrid] eq "NULL"} {
    odb::dbGCellGrid_create $block
}
set grid [$block getGCellGrid]
set die  [$block getDieArea]
set step [expr {int(7 * [$block getDbUnitsPerMicron])}]
$grid resetGrid
$grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
$grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step

set box $::env(CHECK_BOX)
if {[llength $box] != 4} {
    error "ECO check: CHECK_BOX is not four numbers: $box"
}
file delete -force $::env(CHECK_RPT)
drt::check_drc -box $box -output_file $::env(CHECK_RPT)
if {![file exists $::env(CHECK_RPT)]} {
    error "ECO check: the checker wrote no report"
}
puts "ECO check: [router_markers $::env(CHECK_RPT)] markers in ($box)"
