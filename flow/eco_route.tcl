# =============================================================================
# eco_route.tcl
# Detailed routing of an ECO's changed nets, with every other net held
# =============================================================================

# Called as a make stage, with every variable below required:
#
#     LEVEL     slice or top
#     BASE_DB   the base database that the ECO starts from: the checker's
#               markers on it are left alone
#     IN_DB     database whose changed nets have no wires
#               (flow/eco_patch.tcl, then flow/eco_repair.tcl with ROUTE=none)
#     CHANGES   the patch stage's change list: its 'leaf_net' lines name the
#               clock leaf nets to which the ECO adds flops
#     OUT_DB    routed database
#     STAGE     name of the stage's reports in OUT_DIR
#     CORNERS   corners of the libraries (one at the top)
#     MODE      modes that the SDC times at once
#     OUT_DIR, SDC_FILE, FLOW_DIR, SRAM_LIB, THREADS, and SLICE_VIEWS at the top
#
# Only the changed nets are routed; every other net is held, with its wire
# and its non-default rule as the base routed it ('signoff help closing',
# section ECOs: held nets are made special in a scratch session read from
# DEF, and the changed nets' wiring is spliced back). Each round writes this
# database as DEF and runs flow/eco_route_scratch.tcl on it, which holds
# every net that it is not told to route, routes the others, and saves its
# database; the routed nets' wires are then copied from that database into
# this one, and compared with the round's DEF.
#
# The router keeps no corner spacing between its new wires and special
# wiring: a first ECO 1 route of this kind ended with no router marker, and
# sign-off's routing check then found 147 corner spacings (M2, M3) between
# routed and held nets. After each round, flow/eco_route_check.tcl
# therefore reads the spliced DEF, with every net regular, and runs the
# router's checker (drt::check_drc) on the whole die: on that first route
# it found the same 147, and on the base slice none. Its markers on the base
# database (written to DEF and checked the same way at the start of the
# stage) are left alone. A new marker that names a held clock net, a supply
# rail or a stub's leaf net routes the routed nets that it names again,
# beside a keep-out (an obstruction on the marker's layer over the marker's
# box) in every later round. Markers between signal nets only are repaired
# by the detailed router in this session, where every net is regular, once
# a round leaves no other marker (see 'Repair', below). Routing again only
# the nets that such markers name, in further rounds, did not settle: ECO 1
# went from 158 to 108 to 93 checker markers in three rounds, and ECO 2
# from 43 to 30 to 23.
#
# A clock root's non-default rule asks for twice the kit's spacing. Beside
# a held root the router keeps only the kit's, and the checker does not
# judge the rule: read with the rule kept, it found none of the three new
# wires at the kit's spacing beside roots in release 1.1's ECO 1. Every
# round therefore routes beside rings around the roots' shapes (root_rings,
# below). After each round and each repair, scripts/eco_root_spacing.py
# compares the spliced DEF with the base's, and a net whose new wire lies
# within a root's rule spacing is routed again beside a keep-out along the
# root.
#
# A listed leaf net (ECO 2's clock leaf nets that gain flops) keeps its
# wire, and each new flop on it that the wire does not reach gets a stub
# (compute_stubs, below).
#
# Router markers left after a round name the nets of the next round, which
# lose their wires: the routed nets that they name, and the other signal
# nets that they name beside a routed net. A held clock net is never routed
# again: where a marker sets one against a routed net, the cells that the
# ECO added on that net near the marker move to the nearest free site away
# from the clock wire; so does an added cell that a marker names. Before
# each round, the pins and obstructions of the cells that the ECO added,
# moved or resized are compared with the other nets' wires: a signal net
# over one is routed, and an added cell under a held clock wire, or with a
# pin within the layer's spacing of one, moves. At
# most six rounds run; markers left after the sixth stop the stage.

source $::env(FLOW_DIR)/platform.tcl
foreach name {LEVEL IN_DB BASE_DB CHANGES OUT_DB STAGE CORNERS MODE THREADS} {
    if {![info exists ::env($name)]} {
        error "ECO: $name is not set"
    }
}
set level $::env(LEVEL)
source $::env(FLOW_DIR)/${level}_settings.tcl
set out_dir $::env(OUT_DIR)
set reports $out_dir/reports
set stage   $::env(STAGE)
file mkdir $reports

read_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_thread_count $::env(THREADS)
set top_layer [expr {$level eq "top" ? $max_signal_layer_top : $max_signal_layer}]
read_corners $::env(CORNERS) [expr {$level eq "top" ? $::env(SLICE_VIEWS) : ""}]
set ::clock_tree_built 1
read_flow_constraints
set_flow_layers $top_layer

set ndr_nets 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        incr ndr_nets
    }
}
puts "ECO: $ndr_nets nets keep their non-default rule"

# -----------------------------------------------------------------------------
# Nets of the first round
# -----------------------------------------------------------------------------

set listed [dict create]
set leaf_listed {}
set leaf_flops [dict create]
set handle [open $::env(CHANGES)]
while {[gets $handle line] >= 0} {
    if {[llength $line] == 2 && [lindex $line 0] eq "leaf_net"} {
        dict set listed [lindex $line 1] [lindex $line 0]
        lappend leaf_listed [lindex $line 1]
    }
    if {[llength $line] == 2 && [lindex $line 0] eq "leaf_flop"} {
        dict set leaf_flops [lindex $line 1] 1
    }
}
close $handle

# Names are compared without escapes: this database keeps them
# (gen_sram\[0\]), the scratch session's block read from DEF and its
# router's reports do not.
proc plain {name} {
    return [string map {\\ ""} $name]
}
proc plain_names {block} {
    set names [dict create]
    foreach net [$block getNets] {
        dict set names [plain [$net getName]] $net
    }
    return $names
}
set main_nets [plain_names $block]
proc find_net {name} {
    global main_nets
    set key [plain $name]
    return [expr {[dict exists $main_nets $key] ? [dict get $main_nets $key] : "NULL"}]
}

proc is_clock {net} {
    return [expr {[$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL"}]
}

set route_names [dict create]
set unrouted 0
set leaf_restore {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {[dict exists $listed $name]} {
        # A leaf net keeps its base wire and gains stubs to its new flops
        # (below); a later route stage (ECO 2's second) finds the stubs and
        # holds it. The patch's incremental global route leaves a leaf net
        # that gained a flop without its wire (run r11's ECO 2), so a leaf
        # net that comes without one gets the base database's wire back.
        dict unset listed $name
        if {[$net getWire] eq "NULL"} {
            lappend leaf_restore $net
        }
    } elseif {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        dict set route_names $name 1
        incr unrouted
    }
}
if {[dict size $listed]} {
    error "ECO: listed nets missing from the database: [dict keys $listed]"
}
if {[llength $leaf_restore]} {
    set base_db [odb::dbDatabase_create]
    odb::read_db $base_db $::env(BASE_DB)
    set base_block [[$base_db getChip] getBlock]
    foreach net $leaf_restore {
        set base_net [$base_block findNet [$net getName]]
        if {$base_net eq "NULL" || [$base_net getWire] eq "NULL"} {
            error "ECO: the listed leaf net [$net getName] has no wire in $::env(BASE_DB)"
        }
        set wire [odb::dbWire_create $net]
        $wire append [$base_net getWire]
        puts "ECO: the listed leaf net [$net getName] gets its wire back from the base database"
    }
    odb::dbDatabase_destroy $base_db
}
set first_routed [dict size $route_names]

set leaf_wires [dict create]
foreach name $leaf_listed {
    set net [find_net $name]
    if {$net eq "NULL"} {
        error "ECO: listed leaf net $name is not in the database"
    }
    dict set leaf_wires [$net getName] 1
}
puts "ECO: $unrouted nets without wires and [expr {$first_routed - $unrouted}] listed nets with wires are routed"

# Names in the database and in the router's reports keep their escapes.
set base_cells [dict create]
set handle [open $out_dir/base_cells.txt]
while {[gets $handle line] >= 0} {
    if {![string match #* $line]} {
        dict set base_cells [lindex $line 0] [lrange $line 1 end]
    }
}
close $handle

# -----------------------------------------------------------------------------
# Rounds
# -----------------------------------------------------------------------------

proc run_round {round names} {
    global out_dir stage block
    set dir $out_dir/${stage}_round$round
    file delete -force $dir
    file mkdir $dir
    set handle [open $dir/route_nets.txt w]
    foreach name [lsort [dict keys $names]] {
        puts $handle $name
    }
    close $handle
    set handle [open $dir/keepout.txt w]
    foreach box [concat $::root_rings $::keepouts] {
        puts $handle $box
    }
    close $handle
    set handle [open $dir/stubs.txt w]
    foreach stub $::active_stubs {
        puts $handle $stub
    }
    close $handle
    write_def $dir/in.def
    set command [list openroad -no_init -no_splash -threads $::env(THREADS) -exit \
        $::env(FLOW_DIR)/eco_route_scratch.tcl]
    set ::env(SCRATCH_DIR) $dir
    set ::env(END_ITER) $::round_iterations
    puts "ECO: round $round routes [dict size $names] nets and [llength $::active_stubs] stubs, see $dir/scratch.log"
    if {[catch {exec {*}$command > $dir/scratch.log 2>@1} message]} {
        error "ECO: the scratch session of round $round failed: $message (see $dir/scratch.log)"
    }
    return $dir
}

# The wires of every signal net of the round's database, the routed nets
# and those that kept their wires there, are copied into this one; the
# stubs' wires are appended to their leaf nets'. The copy is compared with
# the round's own DEF, net by net, before it is used.
proc splice_round {dir names} {
    global block stub_leaf
    set scratch_db [odb::dbDatabase_create]
    odb::read_db $scratch_db $dir/routed.odb
    set scratch_block [[$scratch_db getChip] getBlock]
    set copied {}
    set copied_plain [dict create]
    foreach scratch_net [$scratch_block getNets] {
        if {[$scratch_net isSpecial] || [$scratch_net getSigType] in {POWER GROUND} ||
            [dict exists $stub_leaf [plain [$scratch_net getName]]]} {
            continue
        }
        set name [$scratch_net getName]
        set net [find_net $name]
        if {$net eq "NULL"} {
            error "ECO: net $name of the round is missing from the database"
        }
        if {[is_clock $net] && ![dict exists $names [$net getName]]} {
            error "ECO: the clock net $name was not held in the round"
        }
        if {[$net getWire] eq "NULL" && [$scratch_net getWire] eq "NULL"} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        set scratch_wire [$scratch_net getWire]
        if {$scratch_wire ne "NULL"} {
            set wire [odb::dbWire_create $net]
            $wire append $scratch_wire
        }
        lappend copied [$net getName]
        dict set copied_plain [plain [$net getName]] 1
    }
    foreach name [dict keys $names] {
        if {![dict exists $copied_plain [plain $name]]} {
            error "ECO: the routed net $name is not in the round's database"
        }
    }
    foreach stub $::active_stubs {
        lassign $stub stub_name leaf_name
        set scratch_net [$scratch_block findNet $stub_name]
        if {$scratch_net eq "NULL" || [$scratch_net getWire] eq "NULL"} {
            error "ECO: the stub $stub_name has no wire in the round's database"
        }
        set wire [[find_net $leaf_name] getWire]
        $wire append [$scratch_net getWire]
    }
    odb::dbDatabase_destroy $scratch_db
    set handle [open $dir/copied_nets.txt w]
    puts $handle [join $copied \n]
    close $handle
    write_def $dir/spliced.def
    if {[catch {exec python3 $::env(FLOW_DIR)/../scripts/eco_wiring.py --same $dir/copied_nets.txt \
            $dir/routed.def $dir/spliced.def > $dir/splice.log 2>@1} message]} {
        error "ECO: the spliced wires differ from the round's (see $dir/splice.log): $message"
    }
    return [llength $copied]
}

# A keep-out over a marker's box, in database units, at least 2 wide.
proc keepout_box {layer x1 y1 x2 y2} {
    global dbu
    set bx1 [expr {int(floor($x1 * $dbu))}]
    set by1 [expr {int(floor($y1 * $dbu))}]
    set bx2 [expr {int(ceil($x2 * $dbu))}]
    set by2 [expr {int(ceil($y2 * $dbu))}]
    if {$bx2 <= $bx1} {
        incr bx1 -1
        incr bx2
    }
    if {$by2 <= $by1} {
        incr by1 -1
        incr by2
    }
    return [list $layer $bx1 $by1 $bx2 $by2]
}

# The checker's session on the round's spliced DEF, over the whole die.
proc check_round {dir {def spliced.def}} {
    global block
    set die [$block getDieArea]
    set ::env(CHECK_DEF) $dir/$def
    set ::env(CHECK_BOX) [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    set ::env(CHECK_RPT) $dir/check.rpt
    set command [list openroad -no_init -no_splash -threads $::env(THREADS) -exit \
        $::env(FLOW_DIR)/eco_route_check.tcl]
    if {[catch {exec {*}$command > $dir/check.log 2>@1} message]} {
        error "ECO: the check of round [file tail $dir] failed: $message (see $dir/check.log)"
    }
    if {![file exists $dir/check.rpt] || ![regexp {ECO check: (\d+) markers} [exec cat $dir/check.log] -> count]} {
        error "ECO: the check of [file tail $dir] wrote no report or no count (see $dir/check.log)"
    }
    if {$count != [router_markers $dir/check.rpt] || $count != [llength [marker_entries $dir/check.rpt]]} {
        error "ECO: the check of [file tail $dir] counted $count markers and reported [router_markers $dir/check.rpt]"
    }
    set new 0
    foreach entry [marker_entries $dir/check.rpt] {
        if {![dict exists $::base_markers [marker_key $entry]]} {
            incr new
        }
    }
    return $new
}

# New wires of the round's spliced DEF within a clock root's rule spacing
# (scripts/eco_root_spacing.py against the base's DEF): the count of places
# and, for each keep-out, {net layer x1 y1 x2 y2} in database units.
proc root_check {dir} {
    set command [list python3 $::env(FLOW_DIR)/../scripts/eco_root_spacing.py --base $::base_def \
        --eco $dir/spliced.def --lef $::tech_lef --report $dir/root_spacing.txt --keepouts $dir/root_keepouts.txt]
    if {[catch {exec {*}$command > $dir/root_spacing.log 2>@1} message options]} {
        set code [dict get $options -errorcode]
        if {[lindex $code 0] ne "CHILDSTATUS" || [lindex $code 2] != 1} {
            error "ECO: the clock roots' spacing of [file tail $dir] was not checked: $message (see $dir/root_spacing.log)"
        }
    }
    if {![regexp -line {^places\s+(\d+)$} [exec cat $dir/root_spacing.txt] -> count]} {
        error "ECO: $dir/root_spacing.txt gives no count of places"
    }
    set keepouts {}
    set handle [open $dir/root_keepouts.txt]
    while {[gets $handle line] >= 0} {
        if {[llength $line] != 6} {
            error "ECO: unreadable line of $dir/root_keepouts.txt: $line"
        }
        lassign $line layer x1 y1 x2 y2 name
        lappend keepouts [list $name $layer $x1 $y1 $x2 $y2]
    }
    close $handle
    if {!$count != ![llength $keepouts]} {
        error "ECO: $dir/root_spacing.txt gives $count places and [llength $keepouts] keep-outs"
    }
    return [list $count $keepouts]
}

# A new checker marker's nets: {routed leafs held_fixed held_signal}, where
# held_fixed are held clock nets and supply rails, and leafs the leaf nets
# that carry stubs.
proc marker_classes {entry} {
    global ever_routed stub_leaves
    lassign $entry marker_nets x1 y1 x2 y2 layer marker_insts
    set routed {}
    set leafs {}
    set held_fixed {}
    set held_signal {}
    foreach name $marker_nets {
        set net [find_net $name]
        if {$net eq "NULL"} {
            error "ECO: checker marker names net $name, which is not in the database"
        }
        if {[dict exists $ever_routed [$net getName]]} {
            lappend routed $net
        } elseif {[dict exists $stub_leaves [$net getName]]} {
            lappend leafs [$net getName]
        } elseif {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [is_clock $net]} {
            lappend held_fixed $net
        } else {
            lappend held_signal $net
        }
    }
    return [list $routed $leafs $held_fixed $held_signal]
}

# The new checker markers that name a held clock net, a rail or a stub's
# leaf net: the rounds resolve these. The others, between signal nets only,
# are left to the repair in this session (below).
proc fixed_markers {report} {
    set count 0
    foreach entry [marker_entries $report] {
        if {[dict exists $::base_markers [marker_key $entry]]} {
            continue
        }
        lassign [marker_classes $entry] routed leafs held_fixed held_signal
        if {[llength $leafs] || [llength $held_fixed]} {
            incr count
        }
    }
    return $count
}

# The checker on the base database, whose markers the ECO leaves alone.
proc check_base {} {
    global out_dir stage
    set dir $out_dir/${stage}_base_check
    file delete -force $dir
    file mkdir $dir
    set ::env(CHECK_DB) $::env(BASE_DB)
    set ::env(CHECK_DEF) $dir/base.def
    set command [list openroad -no_init -no_splash -threads 1 -exit $::env(FLOW_DIR)/eco_route_check.tcl]
    if {[catch {exec {*}$command > $dir/write.log 2>@1} message] || ![file exists $dir/base.def]} {
        error "ECO: the base's DEF was not written: $message (see $dir/write.log)"
    }
    unset ::env(CHECK_DB)
    check_round $dir base.def
    set markers [dict create]
    foreach entry [marker_entries $dir/check.rpt] {
        dict set markers [marker_key $entry] 1
    }
    set ::base_def $dir/base.def
    return $markers
}

# The router keeps only the kit's spacing from a held clock root, whatever
# its rule, so every round routes beside a ring around each root shape on M3
# and above, as wide as the rule's spacing less the kit's. On ECO 2 of run
# r15 the keep-outs at single places moved the new wires along the AXI
# roots from round to round (14, 8, 8, 6, 1 and 1 places). No ring is drawn
# on M2, where cells have pins, and a ring over a macro's, a slice's or a
# port's pin shape of another net is dropped.
proc root_rings {} {
    global out_dir stage block
    set dir $out_dir/${stage}_base_check
    set command [list python3 $::env(FLOW_DIR)/../scripts/eco_root_spacing.py --base $::base_def \
        --eco $::base_def --lef $::tech_lef --report $dir/root_rings_check.txt --rings $dir/root_rings.txt]
    if {[catch {exec {*}$command > $dir/root_rings.log 2>@1} message]} {
        error "ECO: the rings around the clock roots were not written: $message (see $dir/root_rings.log)"
    }
    set shapes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            foreach box [pin_boxes $iterm] {
                lappend shapes [list [$iterm getNet] {*}$box]
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [$bterm getNet] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set bin [expr {2 * $::dbu}]
    set pins [dict create]
    foreach shape $shapes {
        lassign $shape net layer x1 y1 x2 y2
        for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
            for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
                dict lappend pins $layer,$bx,$by $shape
            }
        }
    }
    set rings {}
    set dropped 0
    set handle [open $dir/root_rings.txt]
    while {[gets $handle line] >= 0} {
        if {[llength $line] != 6} {
            error "ECO: unreadable line of $dir/root_rings.txt: $line"
        }
        lassign $line layer x1 y1 x2 y2 name
        if {$layer in {M1 M2}} {
            continue
        }
        set root [find_net $name]
        set clear 1
        for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
            for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
                if {![dict exists $pins $layer,$bx,$by]} {
                    continue
                }
                foreach pin [dict get $pins $layer,$bx,$by] {
                    lassign $pin net pin_layer px1 py1 px2 py2
                    if {$net ne $root && $x1 < $px2 && $x2 > $px1 && $y1 < $py2 && $y2 > $py1} {
                        set clear 0
                    }
                }
            }
        }
        if {$clear} {
            lappend rings [list $layer $x1 $y1 $x2 $y2]
        } else {
            incr dropped
        }
    }
    close $handle
    puts "ECO: [llength $rings] ring boxes around the clock roots, $dropped dropped over pins of other nets"
    return $rings
}

proc marker_entries {report} {
    set entries {}
    set handle [open $report]
    set text [read $handle]
    close $handle
    foreach {all type srcs x1 y1 x2 y2 layer} [regexp -all -inline \
            {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text] {
        set nets {}
        set insts {}
        foreach word $srcs {
            if {[string match net:* $word]} {
                lappend nets [string range $word 4 end]
            } elseif {[string match inst:* $word]} {
                lappend insts [string range $word 5 end]
            }
        }
        lappend entries [list $nets $x1 $y1 $x2 $y2 $layer $insts [string trim $type]]
    }
    return $entries
}

# A marker's rule, layer, box and sources, names without escapes.
proc marker_key {entry} {
    lassign $entry nets x1 y1 x2 y2 layer insts type
    return [list $type $layer $x1 $y1 $x2 $y2 [lsort [lmap name $nets {plain $name}]] \
        [lsort [lmap name $insts {plain $name}]]]
}

# A cell that the ECO added moves off a marker: a hard blockage covers the
# marker's place for one legalization, in which every other cell is locked.
# An added cell may move unless a pin of it is on a held clock net or on a
# leaf net with stubs (a new flop).
proc cell_can_move {inst} {
    global leaf_wires stub_leaves
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[dict exists $stub_leaves [$net getName]] ||
            ([is_clock $net] && ![dict exists $leaf_wires [$net getName]])} {
            return 0
        }
    }
    return 1
}

# The signal nets of the cells within margin (um) of a box, less clock nets,
# supply nets, special nets and leaf nets with stubs.
proc nets_near_box {x1 y1 x2 y2 margin} {
    global block dbu stub_leaves
    set lx [expr {int(($x1 - $margin) * $dbu)}]
    set ly [expr {int(($y1 - $margin) * $dbu)}]
    set ux [expr {int(($x2 + $margin) * $dbu)}]
    set uy [expr {int(($y2 + $margin) * $dbu)}]
    set found [dict create]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] < $lx || [$box xMin] > $ux || [$box yMax] < $ly || [$box yMin] > $uy} {
            continue
        }
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial] ||
                [is_clock $net] || [dict exists $stub_leaves [$net getName]]} {
                continue
            }
            dict set found [$net getName] 1
        }
    }
    return [dict keys $found]
}

proc move_cells_off {cells boxes} {
    global block dbu
    set blockages {}
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        # 2 um beyond the marker along the wire, 0.3 um across it.
        set along_x [expr {($x2 - $x1) >= ($y2 - $y1)}]
        set dx [expr {$along_x ? 2.0 : 0.3}]
        set dy [expr {$along_x ? 0.3 : 2.0}]
        lappend blockages [odb::dbBlockage_create $block \
            [expr {int(($x1 - $dx) * $dbu)}] [expr {int(($y1 - $dy) * $dbu)}] \
            [expr {int(($x2 + $dx) * $dbu)}] [expr {int(($y2 + $dy) * $dbu)}]]
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $cells} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach blockage $blockages {
        odb::dbBlockage_destroy $blockage
    }
    check_placement -verbose
}

# -----------------------------------------------------------------------------
# Pins of changed cells under held wires
# -----------------------------------------------------------------------------

# The router does not report a held net's wire over a pin of a cell that the
# ECO added, moved or resized: both are fixed in its session. Sign-off's LVS
# found two such shorts after the first ECO 1 route of this kind (the M2
# pins of two gates that repair cloned, under held M2 wires). Before each round, every pin shape of such a cell on a
# routing layer is compared with the held nets' wire shapes: a held signal
# net over it is routed in the round, and an added cell under a held clock
# wire moves.
proc pin_boxes {iterm} {
    set boxes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        lappend boxes {*}[placed_boxes [$iterm getInst] [$mpin getGeometry]]
    }
    return $boxes
}

proc obstruction_boxes {inst} {
    return [placed_boxes $inst [[$inst getMaster] getObstructions]]
}

# A master's boxes on routing layers, placed as the cell is.
proc placed_boxes {inst master_boxes} {
    set master [$inst getMaster]
    set w [$master getWidth]
    set h [$master getHeight]
    set bbox [$inst getBBox]
    set x0 [$bbox xMin]
    set y0 [$bbox yMin]
    set orient [$inst getOrient]
    set boxes {}
    foreach box $master_boxes {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
            continue
        }
        set x1 [$box xMin]
        set y1 [$box yMin]
        set x2 [$box xMax]
        set y2 [$box yMax]
        switch -- $orient {
            R0 {}
            MX { lassign [list [expr {$h - $y2}] [expr {$h - $y1}]] y1 y2 }
            MY { lassign [list [expr {$w - $x2}] [expr {$w - $x1}]] x1 x2 }
            R180 {
                lassign [list [expr {$w - $x2}] [expr {$w - $x1}] [expr {$h - $y2}] [expr {$h - $y1}]] \
                    x1 x2 y1 y2
            }
            default { error "ECO: cell [$inst getName] has orientation $orient" }
        }
        lappend boxes [list [$layer getName] [expr {$x0 + $x1}] [expr {$y0 + $y1}] [expr {$x0 + $x2}] [expr {$y0 + $y2}]]
    }
    return $boxes
}

set path_itr   [odb::dbWirePathItr]
set path       [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
proc wire_boxes {wire} {
    global path_itr path path_shape
    set boxes {}
    $path_itr begin $wire
    while {[$path_itr getNextPath $path]} {
        while {[$path_itr getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set point [$path_shape cget -point]
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                foreach box [$via getBoxes] {
                    lappend boxes [list [[$box getTechLayer] getName] [expr {[$point getX] + [$box xMin]}] \
                        [expr {[$point getY] + [$box yMin]}] [expr {[$point getX] + [$box xMax]}] \
                        [expr {[$point getY] + [$box yMax]}]]
                }
            } else {
                set box [$shape getBox]
                lappend boxes [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

# Returns {held_net cell layer x1 y1 x2 y2} for each overlap.
proc pin_conflicts {names} {
    global block base_cells dbu
    set bin [expr {2 * $dbu}]
    set pins [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {[dict exists $base_cells $name] && [dict get $base_cells $name] eq $now} {
            continue
        }
        set shapes {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
                continue
            }
            foreach box [pin_boxes $iterm] {
                lappend shapes [list $net $box]
            }
        }
        # The cell's own obstructions on routing layers meet any held wire.
        foreach box [obstruction_boxes $inst] {
            lappend shapes [list OBS $box]
        }
        foreach shape $shapes {
            lassign $shape net box
            lassign $box layer x1 y1 x2 y2
            for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
                for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
                    dict lappend pins $bx,$by [list $net $name {*}$box]
                }
            }
        }
    }
    # A held clock wire closer to a pin of an added cell than the layer's
    # spacing is a conflict too: the router holds both, and the checker
    # finds the gap (ECO 2 in run r15: a new flop's M2 scan enable pin 8 nm
    # from its leaf net's via, in all six rounds).
    set conflicts [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL" ||
            [dict exists $names [$net getName]]} {
            continue
        }
        set clock [is_clock $net]
        foreach box [wire_boxes [$net getWire]] {
            lassign $box layer x1 y1 x2 y2
            set margin [expr {$clock ? [layer_spacing $layer] : 0}]
            for {set bx [expr {($x1 - $margin) / $bin}]} {$bx <= ($x2 + $margin) / $bin} {incr bx} {
                for {set by [expr {($y1 - $margin) / $bin}]} {$by <= ($y2 + $margin) / $bin} {incr by} {
                    if {![dict exists $pins $bx,$by]} {
                        continue
                    }
                    foreach pin [dict get $pins $bx,$by] {
                        lassign $pin pin_net cell pin_layer px1 py1 px2 py2
                        if {$pin_net eq $net || $pin_layer ne $layer} {
                            continue
                        }
                        if {$x1 < $px2 && $x2 > $px1 && $y1 < $py2 && $y2 > $py1} {
                            dict set conflicts [$net getName],$cell [list $net $cell $layer $x1 $y1 $x2 $y2]
                        } elseif {$margin && $pin_net ne "OBS" && ![dict exists $base_cells $cell] &&
                            $x1 - $margin < $px2 && $x2 + $margin > $px1 &&
                            $y1 - $margin < $py2 && $y2 + $margin > $py1} {
                            dict set conflicts [$net getName],$cell [list $net $cell $layer $x1 $y1 $x2 $y2]
                        }
                    }
                }
            }
        }
    }
    return [dict values $conflicts]
}

proc layer_spacing {name} {
    global layer_spacings
    if {![dict exists $layer_spacings $name]} {
        dict set layer_spacings $name [[[ord::get_db_tech] findLayer $name] getSpacing]
    }
    return [dict get $layer_spacings $name]
}
set layer_spacings [dict create]

# -----------------------------------------------------------------------------
# Stubs from listed leaf nets to their new flops
# -----------------------------------------------------------------------------

# A listed leaf net keeps the wire that the base's tree routed. Each new flop
# on it whose clock pin that wire does not reach gets a stub: in the scratch
# session a piece of the leaf net's wire near the flop (240 nm of a segment
# on M2 to M4, clear of the net's other shapes on that layer) is cut out of
# its held shapes and becomes the pin of a net of its own, which also takes
# the flop's clock pin; the router routes that net, and its wire is appended
# to the leaf net's. The leaf net's own statements stay as they were, which
# scripts/eco_wiring.py checks.
proc segment_boxes {wire} {
    global path_itr path path_shape
    set boxes {}
    $path_itr begin $wire
    while {[$path_itr getNextPath $path]} {
        while {[$path_itr getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {![$shape isVia]} {
                set box [$shape getBox]
                lappend boxes [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

proc boxes_meet {a b} {
    lassign $a la ax1 ay1 ax2 ay2
    lassign $b lb bx1 by1 bx2 by2
    return [expr {$la eq $lb && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

# The piece of the net's wire nearest to the pin, clear of the pieces taken
# for other stubs: {layer x1 y1 x2 y2 distance}, or an empty list.
proc stub_piece {wire pins taken} {
    set half 120
    set clear 60
    set cx 0.0
    set cy 0.0
    foreach pin $pins {
        lassign $pin - x1 y1 x2 y2
        set cx [expr {$cx + ($x1 + $x2) / 2.0 / [llength $pins]}]
        set cy [expr {$cy + ($y1 + $y2) / 2.0 / [llength $pins]}]
    }
    set all [concat [wire_boxes $wire] $taken]
    set best {}
    foreach seg [segment_boxes $wire] {
        lassign $seg layer x1 y1 x2 y2
        if {$layer ni {M2 M3 M4}} {
            continue
        }
        set along_x [expr {($x2 - $x1) >= ($y2 - $y1)}]
        if {$along_x} {
            lassign [list $x1 $x2 $y1 $y2 $cx $cy] lo hi c1 c2 target across
        } else {
            lassign [list $y1 $y2 $x1 $x2 $cy $cx] lo hi c1 c2 target across
        }
        # Intervals along the segment that other shapes of the net on this
        # layer cover, widened by the clearance.
        set blocked {}
        foreach other $all {
            lassign $other olayer ox1 oy1 ox2 oy2
            if {$olayer ne $layer || $other eq $seg} {
                continue
            }
            if {$along_x} {
                if {$oy2 < $c1 || $oy1 > $c2} { continue }
                lappend blocked [list [expr {$ox1 - $clear}] [expr {$ox2 + $clear}]]
            } else {
                if {$ox2 < $c1 || $ox1 > $c2} { continue }
                lappend blocked [list [expr {$oy1 - $clear}] [expr {$oy2 + $clear}]]
            }
        }
        # Candidate centres: the target clamped into the segment, and the
        # edges of every blocked interval.
        set candidates [list [expr {max($lo + $half, min($hi - $half, int($target)))}]]
        foreach interval $blocked {
            lassign $interval b1 b2
            lappend candidates [expr {int($b1) - $half}] [expr {int($b2) + $half}]
        }
        foreach centre $candidates {
            set p1 [expr {$centre - $half}]
            set p2 [expr {$centre + $half}]
            if {$p1 < $lo || $p2 > $hi} {
                continue
            }
            set free 1
            foreach interval $blocked {
                lassign $interval b1 b2
                if {$p1 < $b2 && $p2 > $b1} {
                    set free 0
                    break
                }
            }
            if {!$free} {
                continue
            }
            set mid_across [expr {($c1 + $c2) / 2.0}]
            set distance [expr {hypot($centre - $target, $mid_across - $across)}]
            if {![llength $best] || $distance < [lindex $best end]} {
                if {$along_x} {
                    set best [list $layer $p1 $c1 $p2 $c2 $distance]
                } else {
                    set best [list $layer $c1 $p1 $c2 $p2 $distance]
                }
            }
        }
    }
    return $best
}

# Run in the first round, once the changed cells have left the held wires.
set stubs {}
set stub_lines {}
set stub_leaf [dict create]
set stub_leaves [dict create]
set active_stubs {}
proc compute_stubs {} {
    global leaf_listed leaf_flops dbu stubs stub_lines stub_leaf stub_leaves active_stubs
    set stubs {}
    foreach name $leaf_listed {
        set net [find_net $name]
        if {[$net getWire] eq "NULL"} {
            continue
        }
        set wire_shapes [wire_boxes [$net getWire]]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![dict exists $leaf_flops [$inst getName]]} {
                continue
            }
            set pins [pin_boxes $iterm]
            set reached 0
            foreach pin $pins {
                foreach shape $wire_shapes {
                    if {[boxes_meet $pin $shape]} {
                        set reached 1
                    }
                }
            }
            if {$reached} {
                continue
            }
            set piece [stub_piece [$net getWire] $pins [lmap stub $stubs {lrange $stub 4 8}]]
            if {![llength $piece]} {
                error "ECO: the leaf net [$net getName] has no piece of wire on M2 to M4 for a stub to [$inst getName]"
            }
            set stub_name eco_stub_[llength $stubs]
            lappend stubs [list $stub_name [$net getName] [$inst getName] [[$iterm getMTerm] getName] {*}[lrange $piece 0 4]]
            puts [format "ECO: stub %s from %s (%s) to %s/%s, %.2f um away" $stub_name [$net getName] \
                [lrange $piece 0 4] [$inst getName] [[$iterm getMTerm] getName] [expr {[lindex $piece 5] / $dbu}]]
        }
    }
    set stub_lines [lmap stub $stubs {join $stub " "}]
    set stub_leaf [dict create]
    set stub_leaves [dict create]
    foreach stub $stubs {
        dict set stub_leaf [lindex $stub 0] [lindex $stub 1]
        dict set stub_leaves [lindex $stub 1] 1
    }
    set active_stubs $stubs
}

# Whether a router marker names only stubs of one leaf net and that net.
proc own_leaf_marker {marker_nets} {
    global stub_leaf
    set owners {}
    set stub_seen 0
    foreach name $marker_nets {
        set key [plain $name]
        if {[dict exists $stub_leaf $key]} {
            set stub_seen 1
            lappend owners [plain [dict get $stub_leaf $key]]
        } else {
            lappend owners $key
        }
    }
    return [expr {$stub_seen && [llength [lsort -unique $owners]] == 1}]
}

# A leaf net whose stub must be routed again gets its wire back from the
# base database, and all of its stubs are routed again.
set input_db ""
proc restore_leaf {name} {
    global input_db stubs active_stubs
    if {$input_db eq ""} {
        set input_db [odb::dbDatabase_create]
        odb::read_db $input_db $::env(BASE_DB)
    }
    set input_net [[[$input_db getChip] getBlock] findNet $name]
    set net [find_net $name]
    if {$input_net eq "NULL" || [$input_net getWire] eq "NULL"} {
        error "ECO: the leaf net $name has no wire in $::env(BASE_DB)"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set wire [odb::dbWire_create $net]
    $wire append [$input_net getWire]
    foreach stub $stubs {
        if {[lindex $stub 1] eq $name} {
            lappend active_stubs $stub
        }
    }
}

# -----------------------------------------------------------------------------
# Repair of the checker's markers between signal nets
# -----------------------------------------------------------------------------

# The router judges corner spacing between regular nets. Checker markers
# between signal nets that the rounds leave are repaired here by the
# detailed router in this session, where every net is regular and keeps
# its wire, and the router reroutes only around its markers: on the dev
# build's ECO 1 (a round that left 158 checker markers, 140 of them corner
# spacings), it ended with no marker, and the checker then found none. The
# non-default rule is off for the router, as the base's tapered pin wiring
# of the rule nets is judged at the rule's spacing when read back from the
# database (run record, section 1). The router also writes the clock nets
# back, the rule nets with every statement tapered, and may move a clock
# net beside a marker: every clock net's wire is therefore copied back from
# the database as it stood before the repair, and the checker runs again.
# A round that leaves no other marker calls the repair, whose result is then
# checked for new wires within a clock root's rule spacing: their nets are
# routed again in the next round.
set repair_lines {}
set repairs 0
proc repair_markers {} {
    global out_dir stage block round_iterations check_markers repair_lines repairs
    for {set pass 1} {$check_markers && $pass <= 3} {incr pass} {
        incr repairs
        set dir $out_dir/${stage}_repair$repairs
        file delete -force $dir
        file mkdir $dir
        write_db $dir/before.odb
        set rules {}
        foreach net [$block getNets] {
            if {[$net getNonDefaultRule] ne "NULL"} {
                lappend rules $net [$net getNonDefaultRule]
                $net setNonDefaultRule NULL
            }
        }
        detailed_route -output_drc $dir/drc.rpt -verbose 1 -droute_end_iter $round_iterations
        foreach {net rule} $rules {
            $net setNonDefaultRule $rule
        }
        set before_db [odb::dbDatabase_create]
        odb::read_db $before_db $dir/before.odb
        set before_block [[$before_db getChip] getBlock]
        set moved_clocks {}
        foreach net [$block getNets] {
            if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || ![is_clock $net]} {
                continue
            }
            set before_net [$before_block findNet [$net getName]]
            if {$before_net eq "NULL"} {
                error "ECO: the clock net [$net getName] is not in the database before the repair"
            }
            set now [expr {[$net getWire] eq "NULL" ? {} : [lsort [wire_boxes [$net getWire]]]}]
            set was [expr {[$before_net getWire] eq "NULL" ? {} : [lsort [wire_boxes [$before_net getWire]]]}]
            if {$now ne $was} {
                lappend moved_clocks [$net getName]
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            if {[$before_net getWire] ne "NULL"} {
                set wire [odb::dbWire_create $net]
                $wire append [$before_net getWire]
            }
        }
        odb::dbDatabase_destroy $before_db
        file delete $dir/before.odb
        write_def $dir/spliced.def
        set check_markers [check_round $dir]
        lappend repair_lines [format "repair %d: %d router markers, %d clock nets the router moved (copied back), %d checker markers" \
            $repairs [router_markers $dir/drc.rpt] [llength $moved_clocks] $check_markers]
        puts "ECO: [lindex $repair_lines end]"
        if {[llength $moved_clocks]} {
            puts "ECO: clock nets moved by the repair and copied back: $moved_clocks"
        }
    }
    # Markers that three passes of the repair leave (ECO 2 of run r16's
    # inputs after 97c4731: a minimum width and two end-of-line keep-outs on
    # an added gate's input net, the same after each pass, while the router
    # read none) go back to the rounds: the routed nets that they name are
    # routed again beside a keep-out over each, and the round limit stops the
    # stage if they stay.
    if {$check_markers} {
        puts "ECO: $check_markers checker markers remain after the repair; their nets are routed again, see $dir/check.rpt"
        set ::repair_left $dir/check.rpt
    }
    return [root_check $dir]
}

# A round's router stops after six iterations. On ECO 1 the markers stayed
# at 16 from the fifth iteration to the tenth, while the seventh to tenth
# took minutes each: every one lay against a held net that only the next
# round may route again, or a held clock wire that an added cell must leave.
set base_markers [dict create]
set base_markers [check_base]
puts "ECO: the checker finds [dict size $base_markers] markers on the base database"
set root_rings [root_rings]

set round_iterations 6
set names $route_names
set ever_routed [dict create]
set check_markers 0
set keepouts {}
set keepout_lines {}
set round_lines {}
set markers 0
set place_count 0
set places {}
set moved_cells {}
set released {}
set pin_lines {}
for {set round 1} {1} {incr round} {
    # Held wires over pins of changed cells, before the round.
    for {set pass 1} {1} {incr pass} {
        set conflicts [pin_conflicts $names]
        if {![llength $conflicts]} {
            break
        }
        if {$pass > 3} {
            error "ECO: [llength $conflicts] held wires still lie over pins of changed cells"
        }
        set cells {}
        set boxes {}
        foreach conflict $conflicts {
            lassign $conflict net cell layer x1 y1 x2 y2
            lappend pin_lines "round $round: [$net getName] over or beside a pin of $cell on $layer"
            if {![is_clock $net]} {
                if {![dict exists $names [$net getName]]} {
                    lappend released [$net getName]
                }
                dict set names [$net getName] 1
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
                continue
            }
            if {[dict exists $base_cells $cell]} {
                error "ECO: the held clock net [$net getName] lies over a pin of $cell, which the ECO did not add"
            }
            lappend cells $cell
            lappend boxes [list [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
                [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]]
        }
        if {[llength $cells]} {
            set cells [lsort -unique $cells]
            puts "ECO: [llength $cells] added cells move from under held clock wires: $cells"
            move_cells_off $cells $boxes
            lappend moved_cells {*}$cells
            foreach cell $cells {
                foreach iterm [[$block findInst $cell] getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                        if {[is_clock $net] && ![dict exists $leaf_wires [$net getName]]} {
                            error "ECO: added cell $cell on the held clock net [$net getName] would move"
                        }
                        if {[dict exists $stub_leaves [$net getName]]} {
                            error "ECO: the new flop $cell, with a stub from [$net getName], would move"
                        }
                        if {[dict exists $leaf_wires [$net getName]] && [$net getWire] ne "NULL"} {
                            # The leaf net keeps its wire; its stubs follow.
                            continue
                        }
                        dict set names [$net getName] 1
                        if {[$net getWire] ne "NULL"} {
                            odb::dbWire_destroy [$net getWire]
                        }
                    }
                }
            }
        }
    }
    if {$round == 1} {
        compute_stubs
    }
    if {![dict size $names] && ![llength $active_stubs]} {
        # Nothing changed since the last route stage (ECO 2's hold repair at
        # FF may insert no buffer).
        set markers 0
        lappend round_lines "round $round: no net to route"
        puts "ECO: no net to route"
        break
    }
    set dir [run_round $round $names]
    splice_round $dir $names
    foreach name [dict keys $names] {
        dict set ever_routed $name 1
    }
    set round_stubs [llength $active_stubs]
    set active_stubs {}
    set redo_leafs [dict create]
    # A router marker between a stub and its own leaf net, or two stubs of
    # one leaf, is no marker once the stub is part of that net; the checker
    # judges the spliced wiring.
    set markers 0
    set own_leaf 0
    foreach entry [marker_entries $dir/drc.rpt] {
        if {[own_leaf_marker [lindex $entry 0]]} {
            incr own_leaf
        } else {
            incr markers
        }
    }
    if {$markers + $own_leaf != [router_markers $dir/drc.rpt]} {
        error "ECO: [router_markers $dir/drc.rpt] router markers in $dir/drc.rpt, [expr {$markers + $own_leaf}] read"
    }
    set check_markers [check_round $dir]
    lassign [root_check $dir] place_count places
    lappend round_lines [format "round %d: %d nets and %d stubs routed, %d router markers (and %d between stubs and their own leaf nets), %d checker markers, %d new wires within a clock root's rule spacing, %d keep-outs" \
        $round [dict size $names] $round_stubs $markers $own_leaf $check_markers $place_count [llength $keepouts]]
    puts "ECO: round $round ended with $markers router markers, $check_markers checker markers and $place_count\
        new wires within a clock root's rule spacing"
    set fixed_count [fixed_markers $dir/check.rpt]
    set repair_left ""
    if {!$markers && !$fixed_count && !$place_count && $check_markers} {
        lassign [repair_markers] place_count places
        lappend round_lines "repair after round $round: $place_count new wires within a clock root's rule spacing"
        if {$repair_left ne ""} {
            lappend round_lines "repair after round $round: $check_markers checker markers left, routed again"
        }
    }
    if {!$markers && !$fixed_count && !$place_count && $repair_left eq ""} {
        break
    }
    if {$round >= 6} {
        error "ECO: $markers router markers, $fixed_count checker markers at held clock nets, rails or stubs,\
            $place_count new wires within a clock root's rule spacing and [expr {$repair_left ne "" ? $check_markers : 0}]\
            checker markers after the repair remain after round $round, see $dir"
    }

    # The nets of the next round, and the added cells to move.
    set next [dict create]
    set cells {}
    set boxes {}

    # Checker markers that the base database has too are left alone, and so
    # are those between signal nets only, which the repair below resolves.
    # A marker that names a held clock net, a rail or a stub's leaf net
    # routes again the routed nets that it names, and puts a keep-out over
    # its box; a stub's leaf net gets its stubs routed again.
    # Keep-outs from earlier rounds; a box that this round's markers give
    # twice is one place.
    # After a repair that left markers, its checker report is read instead,
    # and every new marker in it is taken, between signal nets too; a held
    # signal net that such a marker names alone is released.
    set earlier_keepouts $keepouts
    set check_report [expr {$repair_left ne "" ? $repair_left : "$dir/check.rpt"}]
    foreach entry [marker_entries $check_report] {
        lassign $entry marker_nets x1 y1 x2 y2 layer marker_insts
        if {[dict exists $base_markers [marker_key $entry]]} {
            continue
        }
        lassign [marker_classes $entry] routed_here leafs held_fixed held_signal
        if {![llength $leafs] && ![llength $held_fixed] && $repair_left eq ""} {
            continue
        }
        if {$repair_left ne "" && ![llength $routed_here] && ![llength $leafs]} {
            foreach net $held_signal {
                lappend released [$net getName]
            }
            set routed_here $held_signal
        }
        if {![llength $routed_here] && ![llength $leafs]} {
            error "ECO: a new checker marker at ($x1, $y1) on $layer names no net that may be routed:\
                $marker_nets $marker_insts"
        }
        foreach net $routed_here {
            dict set next [$net getName] 1
        }
        foreach leaf $leafs {
            dict set redo_leafs $leaf 1
        }
        set box [keepout_box $layer $x1 $y1 $x2 $y2]
        if {$box in $keepouts && $box ni $earlier_keepouts} {
            continue
        }
        if {$box in $keepouts} {
            # The keep-out did not hold the routed net off: its wire at the
            # marker is the access to a pin of a cell, which the router
            # places the same way each round (ECO 2 in run r14: the same M2
            # corner between a leaf clock net and an added gate's input in
            # rounds 1 and 2). The cells that the ECO added on the routed
            # nets within 2 um of the marker move off it, as at a router
            # marker against a held clock wire, below.
            set here {}
            foreach net $routed_here {
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    if {[dict exists $base_cells [$inst getName]] || [$inst getName] in $cells} {
                        continue
                    }
                    set ibox [$inst getBBox]
                    set cx [expr {([$ibox xMin] + [$ibox xMax]) / 2.0 / $dbu}]
                    set cy [expr {([$ibox yMin] + [$ibox yMax]) / 2.0 / $dbu}]
                    if {abs($cx - ($x1 + $x2) / 2.0) < 2.0 && abs($cy - ($y1 + $y2) / 2.0) < 2.0 &&
                        [cell_can_move $inst]} {
                        lappend here $inst
                    }
                }
            }
            if {![llength $here]} {
                # Nothing may move: the routed nets are routed again, and the
                # round limit stops the stage if the marker stays.
                lappend keepout_lines "round $round: $box again, [join $marker_nets { and }]; no added cell may move"
                continue
            }
            foreach inst $here {
                lappend cells [$inst getName]
                foreach other [$inst getITerms] {
                    set other_net [$other getNet]
                    if {$other_net eq "NULL" || [$other_net getSigType] in {POWER GROUND}} {
                        continue
                    }
                    if {[is_clock $other_net] && ![dict exists $leaf_wires [$other_net getName]]} {
                        error "ECO: added cell [$inst getName] on the held clock net [$other_net getName] would move"
                    }
                    if {[dict exists $stub_leaves [$other_net getName]]} {
                        error "ECO: the new flop [$inst getName], with a stub from [$other_net getName], would move"
                    }
                    dict set next [$other_net getName] 1
                }
            }
            lappend boxes [list $x1 $y1 $x2 $y2]
            lappend keepout_lines "round $round: $box again, [join $marker_nets { and }]; moved [join [lmap inst $here {$inst getName}] { and }]"
            continue
        }
        lappend keepouts $box
        lappend keepout_lines "round $round: $box, [join $marker_nets { and }]"
    }
    # A new wire within a clock root's rule spacing routes its net again
    # beside a keep-out: a band along the root, as wide as the rule's
    # spacing less the kit's, since the router keeps the kit's spacing from
    # a held wire whatever its rule. A stub's leaf net gets its stubs routed
    # again.
    set root_boxes 0
    foreach place $places {
        lassign $place name layer x1 y1 x2 y2
        set net [find_net $name]
        if {$net eq "NULL"} {
            error "ECO: the new wire of $name beside a clock root is not in the database"
        }
        if {[dict exists $stub_leaves [$net getName]]} {
            dict set redo_leafs [$net getName] 1
        } elseif {[is_clock $net]} {
            error "ECO: the clock net $name has a new wire within a clock root's rule spacing"
        } else {
            dict set next [$net getName] 1
            if {![dict exists $ever_routed [$net getName]]} {
                lappend released [$net getName]
            }
        }
        set box [list $layer $x1 $y1 $x2 $y2]
        if {$box ni $keepouts} {
            lappend keepouts $box
            lappend keepout_lines "round $round: $box, $name beside a clock root"
            incr root_boxes
        }
    }
    if {$place_count && !$root_boxes} {
        error "ECO: every new wire within a clock root's rule spacing after round $round is again at a keep-out,\
            see $dir/root_spacing.txt"
    }

    foreach entry [marker_entries $dir/drc.rpt] {
        lassign $entry marker_nets x1 y1 x2 y2 layer marker_insts
        if {[own_leaf_marker $marker_nets]} {
            continue
        }
        # A marker on a stub: the leaf's stubs are routed again beside a
        # keep-out over the marker.
        set stub_names {}
        set other_names {}
        foreach name $marker_nets {
            if {[dict exists $stub_leaf [plain $name]]} {
                lappend stub_names [plain $name]
            } else {
                set net [find_net $name]
                if {$net ne "NULL" && [dict exists $names [$net getName]]} {
                    lappend other_names $name
                }
            }
        }
        if {[llength $stub_names]} {
            foreach name $stub_names {
                dict set redo_leafs [dict get $stub_leaf $name] 1
            }
            set box [keepout_box $layer $x1 $y1 $x2 $y2]
            if {$box ni $keepouts} {
                lappend keepouts $box
                lappend keepout_lines "round $round: $box, router marker on [join $stub_names { and }]"
            }
            set marker_nets $other_names
            if {![llength $marker_nets]} {
                continue
            }
        }
        set routed_here {}
        set held_clock 0
        foreach name $marker_nets {
            set net [find_net $name]
            if {$net eq "NULL"} {
                error "ECO: marker names net $name, which is not in the database"
            }
            if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
                continue
            }
            if {[dict exists $names [$net getName]]} {
                lappend routed_here $net
            } elseif {[is_clock $net]} {
                set held_clock 1
            }
        }
        if {![llength $routed_here]} {
            error "ECO: a marker at ($x1, $y1) names no routed net: $marker_nets $marker_insts"
        }
        foreach net $routed_here {
            dict set next [$net getName] 1
        }
        foreach name $marker_nets {
            set net [find_net $name]
            if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
                continue
            }
            if {![dict exists $names [$net getName]] && ![is_clock $net]} {
                dict set next [$net getName] 1
                if {![dict exists $ever_routed [$net getName]]} {
                    lappend released [$net getName]
                }
            }
        }
        # At the top, from round 3 on, a router marker also releases the
        # signal nets of every cell within 2 um of it, so that the router may
        # take a crowded place apart. With only the named nets released, ECO
        # 2 on run r14's top went from 65 to 14, 9, 23, 6 and 18 router
        # markers in six rounds, the last four rounds all within about 3 um
        # of (163.5, 151.0) on M2 to M4. In the denser slice the same release
        # took 112 and 119 nets into rounds 4 and 5 of ECO 1, whose new wires
        # then lay beside clock roots until the rounds ran out; ECO 1 ended in
        # round 4 without it.
        if {$round >= 3 && $level eq "top"} {
            foreach name [nets_near_box $x1 $y1 $x2 $y2 2.0] {
                dict set next $name 1
                if {![dict exists $ever_routed $name]} {
                    lappend released $name
                }
            }
        }
        # The cells to move: a cell that a marker names, and, against a held
        # clock wire, the routed nets' cells within 2 um. Only cells that the
        # ECO added may move.
        set fixed_near 0
        set here {}
        foreach inst_name $marker_insts {
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {[ \\[ ] \\]} [plain $inst_name]]]
            }
            if {$inst eq "NULL" || [dict exists $base_cells [$inst getName]]} {
                error "ECO: a marker at ($x1, $y1) names the cell $inst_name, which the ECO did not add"
            }
            if {![cell_can_move $inst]} {
                incr fixed_near
                continue
            }
            lappend here $inst
        }
        if {$held_clock} {
            foreach net $routed_here {
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    set box [$inst getBBox]
                    set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                    set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                    if {abs($cx - ($x1 + $x2) / 2.0) < 2.0 && abs($cy - ($y1 + $y2) / 2.0) < 2.0 &&
                        ![dict exists $base_cells [$inst getName]]} {
                        if {[cell_can_move $inst]} {
                            lappend here $inst
                        } else {
                            incr fixed_near
                        }
                    }
                }
            }
            # A new flop on a leaf net with stubs stays where its stub
            # reaches it; with only such cells near, the routed nets are
            # routed again without a move (ECO 2 in run r15: a marker beside
            # u_regs.threshold_q[1] on clknet_leaf_18_clk_regs).
            if {![llength $here] && !$fixed_near} {
                error "ECO: a marker at ($x1, $y1) sets a held clock net against routed nets without an added cell near it"
            }
        }
        foreach inst $here {
            if {[$inst getName] in $cells} {
                continue
            }
            lappend cells [$inst getName]
            foreach other [$inst getITerms] {
                set other_net [$other getNet]
                if {$other_net eq "NULL" || [$other_net getSigType] in {POWER GROUND}} {
                    continue
                }
                if {[is_clock $other_net] && ![dict exists $leaf_wires [$other_net getName]]} {
                    error "ECO: added cell [$inst getName] on the held clock net [$other_net getName] would move"
                }
                if {[dict exists $stub_leaves [$other_net getName]]} {
                    error "ECO: the new flop [$inst getName], with a stub from [$other_net getName], would move"
                }
                dict set next [$other_net getName] 1
            }
        }
        if {[llength $here]} {
            lappend boxes [list $x1 $y1 $x2 $y2]
        }
    }
    if {[llength $cells]} {
        puts "ECO: [llength $cells] added cells move off the markers: $cells"
        move_cells_off $cells $boxes
        lappend moved_cells {*}$cells
    }
    foreach name [dict keys $next] {
        set net [find_net $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    foreach leaf [dict keys $redo_leafs] {
        restore_leaf $leaf
    }
    set names $next
}

set special 0
foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        incr special
    }
}
if {$special} {
    error "ECO: $special signal nets are special"
}

# Extraction and slack run in a session of their own
# (flow/eco_route_report.tcl): in this one, timing after extraction stopped
# on ORD-2018.
write_db $::env(OUT_DB)
file delete $base_def

set summary [open $reports/${stage}_route.txt w]
puts $summary [format "%-22s %d" nets_without_wires $unrouted]
puts $summary [format "%-22s %d" listed_nets_routed [expr {$first_routed - $unrouted}]]
puts $summary [format "%-22s %d" held_nets_released [llength [lsort -unique $released]]]
puts $summary [format "%-22s %d" added_cells_moved [llength [lsort -unique $moved_cells]]]
puts $summary [format "%-22s %d" ndr_nets_kept $ndr_nets]
puts $summary [format "%-22s %d" router_markers $markers]
puts $summary [format "%-22s %d" checker_markers $check_markers]
puts $summary [format "%-22s %d" checker_base_markers [dict size $base_markers]]
puts $summary [format "%-22s %d" root_spacing_places $place_count]
puts $summary [format "%-22s %d" keep_outs [llength $keepouts]]
puts $summary [format "%-22s %d" root_ring_boxes [llength $root_rings]]
puts $summary [join $round_lines \n]
puts $summary [join $repair_lines \n]
puts $summary "\nHeld signal nets routed again"
puts $summary [join [lsort -unique $released] \n]
puts $summary "\nHeld wires over pins of changed cells"
puts $summary [join $pin_lines \n]
puts $summary "\nKeep-outs at checker markers (layer and box in database units)"
puts $summary [join $keepout_lines \n]
puts $summary "\nAdded cells moved off markers"
puts $summary [join [lsort -unique $moved_cells] \n]
close $summary
