# =============================================================================
# eco3_route.tcl
# Metal-only routing of ECO 3's changed nets
# =============================================================================

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/top_settings.tcl
foreach name {IN_DB BASE_DB CHANGES OUT_DB STAGE CORNERS MODE OUT_DIR SLICE_VIEWS THREADS} {
    if {![info exists ::env($name)]} {
        error "ECO 3 route: $name is not set"
    }
}
set out_dir $::env(OUT_DIR)
set reports $out_dir/reports
set stage   $::env(STAGE)
file mkdir $reports

# The change is wired on M2 to M4 and reaches cell pins through V1. Every
# other layer is held: no shape on it may differ from the base.
set change_layers {M1 V1 M2 V2 M3 V3 M4}
set held_routing_layers {M5 M6 M7}

read_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_thread_count $::env(THREADS)

# -----------------------------------------------------------------------------
# Change list
# -----------------------------------------------------------------------------

# Names are compared without escapes, since a block read from DEF and the
# router's reports drop them.
proc plain {name} {
    return [string map {\\ ""} $name]
}

set route_names {}
set stub_pins {}
set handle [open $::env(CHANGES)]
while {[gets $handle line] >= 0} {
    switch [lindex $line 0] {
        route_net { lappend route_names [lindex $line 1] }
        stub_pin  { lappend stub_pins [lrange $line 1 3] }
    }
}
close $handle

set route_nets {}
foreach name $route_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "ECO 3 route: listed net $name is not in the database"
    }
    if {[$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
        error "ECO 3 route: listed net $name is a clock net"
    }
    if {[$net getWire] ne "NULL"} {
        error "ECO 3 route: listed net $name still has its wire"
    }
    lappend route_nets $net
}
puts "ECO 3 route: [llength $route_nets] nets to route, [llength $stub_pins] stubs"

# -----------------------------------------------------------------------------
# Shapes
# -----------------------------------------------------------------------------

set path_itr   [odb::dbWirePathItr]
set path       [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]

# Every box of a wire, vias as their metal and cut boxes: {layer x1 y1 x2 y2}.
proc wire_boxes {wire {segments_only 0}} {
    global path_itr path path_shape
    set boxes {}
    $path_itr begin $wire
    while {[$path_itr getNextPath $path]} {
        while {[$path_itr getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                if {$segments_only} {
                    continue
                }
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

# A master's pin boxes on routing layers, placed as the cell is.
proc pin_boxes {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set w [$master getWidth]
    set h [$master getHeight]
    set bbox [$inst getBBox]
    set x0 [$bbox xMin]
    set y0 [$bbox yMin]
    set boxes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
                continue
            }
            set x1 [$box xMin]
            set y1 [$box yMin]
            set x2 [$box xMax]
            set y2 [$box yMax]
            switch -- [$inst getOrient] {
                R0 {}
                MX { lassign [list [expr {$h - $y2}] [expr {$h - $y1}]] y1 y2 }
                MY { lassign [list [expr {$w - $x2}] [expr {$w - $x1}]] x1 x2 }
                R180 {
                    lassign [list [expr {$w - $x2}] [expr {$w - $x1}] [expr {$h - $y2}] [expr {$h - $y1}]] \
                        x1 x2 y1 y2
                }
                default { error "ECO 3 route: cell [$inst getName] has orientation [$inst getOrient]" }
            }
            lappend boxes [list [$layer getName] [expr {$x0 + $x1}] [expr {$y0 + $y1}] [expr {$x0 + $x2}] \
                [expr {$y0 + $y2}]]
        }
    }
    return $boxes
}

proc boxes_meet {a b} {
    lassign $a la ax1 ay1 ax2 ay2
    lassign $b lb bx1 by1 bx2 by2
    return [expr {$la eq $lb && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

# -----------------------------------------------------------------------------
# Held wiring of the base
# -----------------------------------------------------------------------------

# The base's wire of every net, by plain name, for the final comparison.
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(BASE_DB)
set base_block [[$base_db getChip] getBlock]
set base_wires [dict create]
foreach net [$base_block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        dict set base_wires [plain [$net getName]] [lsort [wire_boxes [$net getWire]]]
    }
}

# A net routed in full loses its base wire, which must lie on the change's
# layers alone.
foreach net $route_nets {
    set key [plain [$net getName]]
    if {![dict exists $base_wires $key]} {
        continue
    }
    foreach box [dict get $base_wires $key] {
        if {[lindex $box 0] ni $change_layers} {
            error "ECO 3 route: net [$net getName] lost a pin, and its base wire uses [lindex $box 0], a held layer"
        }
    }
}

# -----------------------------------------------------------------------------
# Stubs
# -----------------------------------------------------------------------------

# A net that only gains pins keeps its wire. Each new pin gets a stub: in the
# scratch session a 240 nm piece of the net's wire on M2 to M4, clear of its
# other shapes, is cut from the held shapes and becomes the pin of a net of
# its own, which also takes the new pin; the router routes it, and its wire
# is appended to the net's.
proc stub_piece {net iterm taken} {
    set half 120
    set clear 60
    set cut_clear 200
    set pins [pin_boxes $iterm]
    set cx 0.0
    set cy 0.0
    foreach pin $pins {
        lassign $pin - x1 y1 x2 y2
        set cx [expr {$cx + ($x1 + $x2) / 2.0 / [llength $pins]}]
        set cy [expr {$cy + ($y1 + $y2) / 2.0 / [llength $pins]}]
    }
    set all [concat [wire_boxes [$net getWire]] $taken]
    set best {}
    foreach segment [wire_boxes [$net getWire] 1] {
        lassign $segment layer x1 y1 x2 y2
        if {$layer ni {M2 M3 M4}} {
            continue
        }
        set along_x [expr {($x2 - $x1) >= ($y2 - $y1)}]
        if {$along_x} {
            lassign [list $x1 $x2 $y1 $y2 $cx $cy] lo hi c1 c2 target across
        } else {
            lassign [list $y1 $y2 $x1 $x2 $cy $cx] lo hi c1 c2 target across
        }
        # The net's own vias below and above the layer are kept further
        # off, since the stub's via lands on the piece: with the layer's
        # clearance alone, a stub's V3 broke the cut spacing table against
        # the net's own via.
        set level [string range $layer 1 end]
        set cuts [list V[expr {$level - 1}] V$level]
        set blocked {}
        foreach other $all {
            lassign $other other_layer ox1 oy1 ox2 oy2
            if {$other eq $segment} {
                continue
            }
            if {$other_layer eq $layer} {
                set margin $clear
            } elseif {$other_layer in $cuts} {
                set margin $cut_clear
            } else {
                continue
            }
            if {$along_x} {
                if {$oy2 >= $c1 - $margin && $oy1 <= $c2 + $margin} {
                    lappend blocked [list [expr {$ox1 - $margin}] [expr {$ox2 + $margin}]]
                }
            } elseif {$ox2 >= $c1 - $margin && $ox1 <= $c2 + $margin} {
                lappend blocked [list [expr {$oy1 - $margin}] [expr {$oy2 + $margin}]]
            }
        }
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
            set distance [expr {abs($centre - $target) + abs(($c1 + $c2) / 2.0 - $across)}]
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

set stubs {}
set stub_lines {}
foreach entry $stub_pins {
    lassign $entry net_name inst_name pin_name
    set net [$block findNet $net_name]
    set inst [$block findInst $inst_name]
    if {$net eq "NULL" || $inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
        error "ECO 3 route: stub $entry names no net, cell or pin of the database"
    }
    set iterm [$inst findITerm $pin_name]
    if {[$iterm getNet] ne $net} {
        error "ECO 3 route: $inst_name/$pin_name is not on $net_name"
    }
    if {[$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
        error "ECO 3 route: a stub would join the clock net $net_name"
    }
    set piece [stub_piece $net $iterm [lmap stub $stubs {lrange $stub 4 8}]]
    if {![llength $piece]} {
        error "ECO 3 route: net $net_name has no piece of wire on M2 to M4 for a stub to $inst_name/$pin_name"
    }
    set name eco3_stub_[llength $stubs]
    lappend stubs [list $name $net_name $inst_name $pin_name {*}[lrange $piece 0 4]]
    lappend stub_lines [format "%-12s %-40s %-40s %-4s %s %.2f um" $name $net_name $inst_name $pin_name \
        [lindex $piece 0] [expr {[lindex $piece 5] / $dbu}]]
}
set stub_nets [lsort -unique [lmap stub $stubs {lindex $stub 1}]]

# Each round starts from the input database's wiring of the changed nets.
set input_db [odb::dbDatabase_create]
odb::read_db $input_db $::env(IN_DB)
set input_block [[$input_db getChip] getBlock]

proc reset_changed_wiring {} {
    global block input_block route_nets stub_nets
    foreach net $route_nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    foreach name $stub_nets {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        set wire [odb::dbWire_create $net]
        $wire append [[$input_block findNet $name] getWire]
    }
}

# =============================================================================
# Rounds
# =============================================================================

# Each round writes the database as DEF, and the project's scratch session
# (flow/eco_route_scratch.tcl) routes the listed nets and stubs there with
# every other net held as special wiring. The held routing layers stand as
# keep-outs over the whole die, so the router uses the change's layers
# alone. The routed wires are then copied into this database, and the
# router's checker (flow/eco_route_check.tcl) reads the result with every
# net regular. A new checker marker routes the round's nets again beside a
# keep-out over its box.
#
# Beside a held clock root the router keeps only the kit's spacing, and the
# checker does not judge the root's non-default rule. Each round's spliced
# DEF is therefore also compared with ECO 2's by scripts/eco_root_spacing.py,
# and a new wire within a root's rule spacing routes the round's nets again
# beside a band along the root.
set die [$block getDieArea]
set keepouts {}
foreach layer $held_routing_layers {
    lappend keepouts [list $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
}

proc exec_session {script log} {
    set command [list openroad -no_init -no_splash -threads $::env(THREADS) -exit $script]
    if {[catch {exec {*}$command > $log 2>@1} message]} {
        error "ECO 3 route: [file tail $script] failed: $message (see $log)"
    }
}

proc run_round {dir} {
    global route_nets stubs keepouts
    file delete -force $dir
    file mkdir $dir
    set handle [open $dir/route_nets.txt w]
    foreach net $route_nets {
        puts $handle [$net getName]
    }
    close $handle
    set handle [open $dir/stubs.txt w]
    foreach stub $stubs {
        puts $handle [join $stub " "]
    }
    close $handle
    set handle [open $dir/keepout.txt w]
    foreach box $keepouts {
        puts $handle $box
    }
    close $handle
    write_def $dir/in.def
    set ::env(LEVEL) top
    set ::env(SCRATCH_DIR) $dir
    # Five iterations: from the sixth on, stuck markers start the router's
    # stubborn-tile passes, which took over 20 GB on the whole die.
    set ::env(END_ITER) 4
    exec_session $::env(FLOW_DIR)/eco_route_scratch.tcl $dir/scratch.log
}

proc splice_round {dir} {
    global block route_nets stubs
    set scratch_db [odb::dbDatabase_create]
    odb::read_db $scratch_db $dir/routed.odb
    set scratch_block [[$scratch_db getChip] getBlock]
    foreach net $route_nets {
        set scratch_net [$scratch_block findNet [plain [$net getName]]]
        if {$scratch_net eq "NULL" || [$scratch_net getWire] eq "NULL"} {
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                error "ECO 3 route: net [$net getName] has no wire in the round's database"
            }
            continue
        }
        set wire [odb::dbWire_create $net]
        $wire append [$scratch_net getWire]
    }
    foreach stub $stubs {
        lassign $stub name net_name
        set scratch_net [$scratch_block findNet $name]
        if {$scratch_net eq "NULL" || [$scratch_net getWire] eq "NULL"} {
            error "ECO 3 route: stub $name has no wire in the round's database"
        }
        [[$block findNet $net_name] getWire] append [$scratch_net getWire]
    }
    odb::dbDatabase_destroy $scratch_db
    write_def $dir/spliced.def
}

# The extent of the change, 10 um wider, for the checker.
proc change_box {} {
    global block route_nets stubs dbu
    set x1 1e12
    set y1 1e12
    set x2 -1e12
    set y2 -1e12
    set insts {}
    foreach net $route_nets {
        foreach iterm [$net getITerms] {
            lappend insts [$iterm getInst]
        }
    }
    foreach stub $stubs {
        lappend insts [$block findInst [lindex $stub 2]]
        lassign [lrange $stub 5 8] px1 py1 px2 py2
        set x1 [expr {min($x1, $px1)}]
        set y1 [expr {min($y1, $py1)}]
        set x2 [expr {max($x2, $px2)}]
        set y2 [expr {max($y2, $py2)}]
    }
    foreach inst $insts {
        set box [$inst getBBox]
        set x1 [expr {min($x1, [$box xMin])}]
        set y1 [expr {min($y1, [$box yMin])}]
        set x2 [expr {max($x2, [$box xMax])}]
        set y2 [expr {max($y2, [$box yMax])}]
    }
    set margin [expr {10 * $dbu}]
    return [list [expr {int($x1) - $margin}] [expr {int($y1) - $margin}] [expr {int($x2) + $margin}] \
        [expr {int($y2) + $margin}]]
}

proc marker_entries {report} {
    set entries {}
    set handle [open $report]
    set text [read $handle]
    close $handle
    foreach {all type sources x1 y1 x2 y2 layer} [regexp -all -inline \
            {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text] {
        set nets {}
        foreach word $sources {
            if {[string match net:* $word]} {
                lappend nets [plain [string range $word 4 end]]
            }
        }
        lappend entries [list [string trim $type] $layer $x1 $y1 $x2 $y2 [lsort $nets]]
    }
    return $entries
}

proc check_def {dir def box} {
    set ::env(LEVEL) top
    set ::env(CHECK_DEF) $def
    set ::env(CHECK_BOX) $box
    set ::env(CHECK_RPT) $dir/check.rpt
    exec_session $::env(FLOW_DIR)/eco_route_check.tcl $dir/check.log
    if {![file exists $dir/check.rpt]} {
        error "ECO 3 route: the checker wrote no report in $dir"
    }
    set entries [marker_entries $dir/check.rpt]
    if {[llength $entries] != [router_markers $dir/check.rpt]} {
        error "ECO 3 route: [router_markers $dir/check.rpt] markers in $dir/check.rpt, [llength $entries] read"
    }
    return $entries
}

# New wires within a clock root's rule spacing: the count of places and a
# band {net layer x1 y1 x2 y2} for each, in database units.
proc root_check {dir base_def} {
    set command [list python3 $::env(FLOW_DIR)/../scripts/eco_root_spacing.py --title "ECO 3, top" \
        --base $base_def --eco $dir/spliced.def --lef $::tech_lef --report $dir/root_spacing.txt \
        --keepouts $dir/root_keepouts.txt]
    if {[catch {exec {*}$command > $dir/root_spacing.log 2>@1} message options]} {
        set code [dict get $options -errorcode]
        if {[lindex $code 0] ne "CHILDSTATUS" || [lindex $code 2] != 1} {
            error "ECO 3 route: the clock roots' spacing in $dir was not checked: $message (see $dir/root_spacing.log)"
        }
    }
    set handle [open $dir/root_spacing.txt]
    set text [read $handle]
    close $handle
    if {![regexp -line {^places\s+(\d+)$} $text -> count]} {
        error "ECO 3 route: $dir/root_spacing.txt gives no count of places"
    }
    set bands {}
    set handle [open $dir/root_keepouts.txt]
    while {[gets $handle line] >= 0} {
        if {[llength $line] != 6} {
            error "ECO 3 route: unreadable line of $dir/root_keepouts.txt: $line"
        }
        lassign $line layer x1 y1 x2 y2 name
        lappend bands [list $name $layer $x1 $y1 $x2 $y2]
    }
    close $handle
    if {!$count != ![llength $bands]} {
        error "ECO 3 route: $dir/root_spacing.txt gives $count places and [llength $bands] keep-outs"
    }
    return [list $count $bands]
}

# The base's markers in the same box are left alone.
reset_changed_wiring
set box [change_box]
set base_dir $out_dir/${stage}_base_check
file delete -force $base_dir
file mkdir $base_dir
set ::env(CHECK_DB) $::env(BASE_DB)
set ::env(CHECK_DEF) $base_dir/base.def
exec_session $::env(FLOW_DIR)/eco_route_check.tcl $base_dir/write.log
unset ::env(CHECK_DB)
set base_markers [dict create]
foreach entry [check_def $base_dir $base_dir/base.def $box] {
    dict set base_markers $entry 1
}
puts "ECO 3 route: the checker finds [dict size $base_markers] markers on the base in ($box)"

set changed_names [dict create]
foreach net $route_nets {
    dict set changed_names [plain [$net getName]] 1
}
foreach stub $stubs {
    dict set changed_names [plain [lindex $stub 1]] 1
}

set round_lines {}
set keepout_lines {}
for {set round 1} {1} {incr round} {
    set dir $out_dir/${stage}_round$round
    reset_changed_wiring
    run_round $dir
    splice_round $dir
    set router [router_markers $dir/drc.rpt]
    set new {}
    foreach entry [check_def $dir $dir/spliced.def $box] {
        if {![dict exists $base_markers $entry]} {
            lappend new $entry
        }
    }
    lassign [root_check $dir $base_dir/base.def] place_count places
    lappend round_lines [format "round %d: %d nets and %d stubs routed, %d router markers, %d new checker markers, %d new wires within a clock root's rule spacing, %d keep-outs" \
        $round [llength $route_nets] [llength $stubs] $router [llength $new] $place_count [llength $keepouts]]
    puts "ECO 3 route: [lindex $round_lines end]"
    # The checker reads every net as regular and judges the spliced result,
    # so its markers decide; the router's own are reported.
    if {![llength $new] && !$place_count} {
        break
    }
    if {$round >= 4} {
        error "ECO 3 route: [llength $new] checker markers and $place_count new wires within a clock root's rule\
            spacing remain after round $round ($router router markers), see $dir"
    }
    # A keep-out stands 50 nm beyond each new marker's box. One that an
    # earlier round placed already means the router made no progress there.
    set placed [dict create]
    foreach entry $new {
        lassign $entry type layer x1 y1 x2 y2 nets
        set ours 0
        foreach name $nets {
            if {[dict exists $changed_names $name]} {
                set ours 1
            }
        }
        if {!$ours} {
            error "ECO 3 route: a new checker marker names no changed net: $entry"
        }
        set keepout [list $layer [expr {int(floor(($x1 - 0.05) * $dbu))}] [expr {int(floor(($y1 - 0.05) * $dbu))}] \
            [expr {int(ceil(($x2 + 0.05) * $dbu))}] [expr {int(ceil(($y2 + 0.05) * $dbu))}]]
        if {$keepout in $keepouts} {
            error "ECO 3 route: a checker marker is again at a keep-out: $entry"
        }
        dict set placed $keepout 1
        lappend keepout_lines "round $round: $keepout, checker marker $type on [join $nets { and }]"
    }

    # A band along the root, as wide as the rule's spacing less the kit's.
    # Only a changed net can have a new wire, since every other net, clock
    # nets included, is held. A band that an earlier round placed is kept,
    # but each round must add one.
    set root_boxes 0
    foreach place $places {
        lassign $place name layer x1 y1 x2 y2
        if {![dict exists $changed_names [plain $name]]} {
            error "ECO 3 route: $name, which the change does not route, has a new wire within a clock root's\
                rule spacing on $layer"
        }
        set keepout [list $layer $x1 $y1 $x2 $y2]
        if {$keepout ni $keepouts && ![dict exists $placed $keepout]} {
            dict set placed $keepout 1
            lappend keepout_lines "round $round: $keepout, $name beside a clock root"
            incr root_boxes
        }
    }
    if {$place_count && !$root_boxes} {
        error "ECO 3 route: every new wire within a clock root's rule spacing after round $round is again at a\
            keep-out, see $dir/root_spacing.txt"
    }
    lappend keepouts {*}[dict keys $placed]
}

# =============================================================================
# Metal-only check
# =============================================================================

# Every net that the change does not list keeps the base's wire, shape for
# shape; a stub's net keeps it and gains shapes on the change's layers, and
# a routed net has shapes on those layers alone.
set layer_shapes [dict create]
set held_changed {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    set key [plain [$net getName]]
    set now [expr {[$net getWire] eq "NULL" ? {} : [lsort [wire_boxes [$net getWire]]]}]
    set was [expr {[dict exists $base_wires $key] ? [dict get $base_wires $key] : {}}]
    if {![dict exists $changed_names $key]} {
        if {$now ne $was} {
            lappend held_changed [$net getName]
        }
        continue
    }
    set remaining $was
    foreach box $now {
        set index [lsearch -exact $remaining $box]
        if {$index >= 0} {
            set remaining [lreplace $remaining $index $index]
            continue
        }
        if {[lindex $box 0] ni $change_layers} {
            error "ECO 3 route: net [$net getName] has a new shape on the held layer [lindex $box 0]"
        }
        dict incr layer_shapes [lindex $box 0]
    }
    if {[lsearch -exact $route_names [$net getName]] < 0 && [llength $remaining]} {
        error "ECO 3 route: the kept wire of [$net getName] lost [llength $remaining] shapes"
    }
}
if {[llength $held_changed]} {
    error "ECO 3 route: [llength $held_changed] held nets changed: [lrange $held_changed 0 9]"
}
foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        error "ECO 3 route: signal net [$net getName] is special"
    }
}

# Antennas are met by the route alone: no diode may be added in metal.
utl::teeStringBegin
check_antennas -report_file $reports/${stage}_antenna.txt
set antenna_log [utl::teeStringEnd]
if {![regexp {Found (\d+) net violations} $antenna_log -> antenna_count]} {
    error "ECO 3 route: the antenna check gave no count"
}
set antenna_nets {}
set handle [open $reports/${stage}_antenna.txt]
set text [read $handle]
close $handle
foreach name [dict keys $changed_names] {
    if {[regexp "Net: [string map {[ \\[ ] \\] . \\.} $name]\\M" $text]} {
        lappend antenna_nets $name
    }
}
if {[llength $antenna_nets]} {
    error "ECO 3 route: antenna violations on changed nets: $antenna_nets"
}

write_db $::env(OUT_DB)

set summary [open $reports/${stage}_route.txt w]
puts $summary [format "%-22s %d" nets_routed [llength $route_nets]]
puts $summary [format "%-22s %d" stubs_routed [llength $stubs]]
puts $summary [format "%-22s %d" rounds [llength $round_lines]]
puts $summary [format "%-22s %d" base_markers_in_box [dict size $base_markers]]
puts $summary [format "%-22s %d" root_spacing_places $place_count]
puts $summary [format "%-22s %d" keep_outs [llength $keepouts]]
puts $summary [format "%-22s %d" antenna_nets_design $antenna_count]
puts $summary [format "%-22s %s" change_layers $change_layers]
puts $summary [format "%-22s %s" held_routing_layers "$held_routing_layers M8 M9 and their vias"]
puts $summary [join $round_lines \n]
puts $summary "\nKeep-outs (layer and box in database units)"
puts $summary [join $keepout_lines \n]
puts $summary "\nNew shapes by layer"
dict for {layer count} $layer_shapes {
    puts $summary [format "%-6s %d" $layer $count]
}
puts $summary "\nStubs"
puts $summary [join $stub_lines \n]
close $summary
