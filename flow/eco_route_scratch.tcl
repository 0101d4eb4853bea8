# =============================================================================
# eco_route_scratch.tcl
# One routing round of an ECO in a scratch session read from DEF
# =============================================================================

# Started by flow/eco_route.tcl, with every variable below required:
#
#     LEVEL        slice or top
#     SCRATCH_DIR  folder of the round: in.def and route_nets.txt come in;
#                  routed.odb, routed.def, drc.rpt and round.txt go out
#     CORNERS      corners of the libraries (one at the top)
#     END_ITER     the detailed router's last iteration
#     OUT_DIR, SDC_FILE, FLOW_DIR, SRAM_LIB, THREADS, and SLICE_VIEWS at the top
#
# The session reads the kit's LEF files and the round's DEF, not the
# database: with the database and its stored access points, the router
# crashed on writing them back (dbITerm::setAccessPoint in
# updateDbAccessPoints) once nets were special. Every net that has a wire and
# is not named in route_nets.txt is held: its wire becomes the special
# wiring of a special net, which the router neither rips up nor reroutes.
# The router keeps no corner spacing from special wiring; flow/eco_route.tcl
# checks every round's result with every net regular, and repairs what its
# checker finds there. The named nets are routed in full. Each line of
# stubs.txt names a stub from a listed clock leaf net to a new flop's clock
# pin, and a piece of the leaf net's wire: that piece is cut out of the
# leaf's held shapes and becomes the pin of a net of its own, which also
# takes the flop's clock pin, and which the router routes. Each line of
# keepout.txt (a layer and a box in database units, where
# flow/eco_route_check.tcl found a routed wire too near a held clock wire or
# rail, or scripts/eco_root_spacing.py one within a clock root's rule
# spacing) stands as an obstruction. flow/eco_route.tcl copies the routed
# nets' wires back into the database.

source $::env(FLOW_DIR)/platform.tcl
foreach name {LEVEL SCRATCH_DIR CORNERS THREADS} {
    if {![info exists ::env($name)]} {
        error "ECO scratch: $name is not set"
    }
}
set level $::env(LEVEL)
source $::env(FLOW_DIR)/${level}_settings.tcl
set dir $::env(SCRATCH_DIR)

read_kit_lefs
if {$level eq "top"} {
    read_lef $::env(SLICE_VIEWS)/sae_slice.lef
}
read_def $dir/in.def
set block [ord::get_db_block]
set_thread_count $::env(THREADS)
set top_layer [expr {$level eq "top" ? $max_signal_layer_top : $max_signal_layer}]
# The corners' libraries come first: the layer settings name the kit's
# excluded cells.
read_corners $::env(CORNERS) [expr {$level eq "top" ? $::env(SLICE_VIEWS) : ""}]
set ::clock_tree_built 1
read_flow_constraints
set_flow_layers $top_layer

# -----------------------------------------------------------------------------
# Held nets
# -----------------------------------------------------------------------------

# Names are compared without escapes: the database keeps them
# (gen_sram\[0\]), a block read from DEF does not.
proc plain {name} {
    return [string map {\\ ""} $name]
}
set route_names [dict create]
set handle [open $dir/route_nets.txt]
while {[gets $handle name] >= 0} {
    if {[string length $name]} {
        dict set route_names [plain $name] 1
    }
}
close $handle
set named $route_names

set path_itr   [odb::dbWirePathItr]
set path       [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
# Shapes of a held net less the pieces cut for stubs: a piece spans its
# segment's width, so the segment splits in two along its length.
proc held_box {swire layer x1 y1 x2 y2} {
    global cuts
    set boxes [list [list $x1 $y1 $x2 $y2]]
    foreach cut [expr {[dict exists $cuts [$swire getNet] [$layer getName]] ?
            [dict get $cuts [$swire getNet] [$layer getName]] : {}}] {
        lassign $cut cx1 cy1 cx2 cy2
        set kept {}
        foreach box $boxes {
            lassign $box bx1 by1 bx2 by2
            if {$cx2 <= $bx1 || $cx1 >= $bx2 || $cy2 <= $by1 || $cy1 >= $by2} {
                lappend kept $box
                continue
            }
            if {$cy1 <= $by1 && $cy2 >= $by2} {
                if {$bx1 < $cx1} { lappend kept [list $bx1 $by1 $cx1 $by2] }
                if {$cx2 < $bx2} { lappend kept [list $cx2 $by1 $bx2 $by2] }
            } elseif {$cx1 <= $bx1 && $cx2 >= $bx2} {
                if {$by1 < $cy1} { lappend kept [list $bx1 $by1 $bx2 $cy1] }
                if {$cy2 < $by2} { lappend kept [list $bx1 $cy2 $bx2 $by2] }
            } else {
                error "ECO scratch: the stub piece ($cut) on [$layer getName] does not span a shape of\
                    [[$swire getNet] getName] ($box)"
            }
        }
        set boxes $kept
    }
    foreach box $boxes {
        odb::dbSBox_create $swire $layer {*}$box NONE
    }
}

proc hold_net {net} {
    global path_itr path path_shape
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes 0
    $path_itr begin $wire
    while {[$path_itr getNextPath $path]} {
        while {[$path_itr getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                # A via stands as its boxes, metal and cut, each a special
                # wire rectangle: held as a via, its enclosures were not kept
                # at corner spacing from routed wires (sign-off's routing
                # check found 70 corner spacings on M2 and M3 after the first
                # ECO 1 route of this kind).
                set point [$path_shape cget -point]
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set x [$point getX]
                set y [$point getY]
                foreach box [$via getBoxes] {
                    held_box $swire [$box getTechLayer] [expr {$x + [$box xMin]}] \
                        [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
                }
            } else {
                set box [$shape getBox]
                held_box $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
            incr shapes
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    dict set ::held_nets $net 1
    return $shapes
}

set held_nets [dict create]

# Stubs: stub name, leaf net, flop, pin, and the piece's layer and box.
set stubs {}
set cuts [dict create]
set handle [open $dir/stubs.txt]
while {[gets $handle line] >= 0} {
    if {![string length [string trim $line]]} {
        continue
    }
    if {[llength $line] != 9} {
        error "ECO scratch: stub line is not nine words: $line"
    }
    lassign $line stub_name leaf_name inst_name pin_name layer_name x1 y1 x2 y2
    set leaf [$block findNet [plain $leaf_name]]
    set inst [$block findInst [plain $inst_name]]
    if {$inst eq "NULL"} {
        set inst [$block findInst $inst_name]
    }
    if {$leaf eq "NULL" || $inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
        error "ECO scratch: the stub's leaf net, cell or pin is not in the DEF: $line"
    }
    if {[[$inst findITerm $pin_name] getNet] ne $leaf} {
        error "ECO scratch: $inst_name/$pin_name is not on $leaf_name"
    }
    set leaf_cuts [expr {[dict exists $cuts $leaf $layer_name] ? [dict get $cuts $leaf $layer_name] : {}}]
    lappend leaf_cuts [list $x1 $y1 $x2 $y2]
    dict set cuts $leaf $layer_name $leaf_cuts
    lappend stubs [list $stub_name $leaf $inst $pin_name $layer_name $x1 $y1 $x2 $y2]
}
close $handle

set held 0
set held_shapes 0
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    if {[dict exists $route_names [plain [$net getName]]]} {
        dict unset route_names [plain [$net getName]]
        incr routed
    } elseif {[$net getWire] ne "NULL"} {
        incr held_shapes [hold_net $net]
        incr held
    }
}
if {[dict size $route_names]} {
    error "ECO scratch: [dict size $route_names] nets to route are not in the DEF: [lrange [dict keys $route_names] 0 9]"
}
puts "ECO scratch: $routed nets routed, $held nets held with $held_shapes shapes"

set tech [ord::get_db_tech]
foreach stub $stubs {
    lassign $stub stub_name leaf inst pin_name layer_name x1 y1 x2 y2
    if {![dict exists $held_nets $leaf]} {
        error "ECO scratch: the leaf net [$leaf getName] of $stub_name has no wire to hold"
    }
    set net [odb::dbNet_create $block $stub_name]
    $net setSigType SIGNAL
    set iterm [$inst findITerm $pin_name]
    $iterm disconnect
    $iterm connect $net
    set bterm [odb::dbBTerm_create $net $stub_name]
    $bterm setIoType INPUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer_name] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus FIRM
    dict set named $stub_name 1
    incr routed
}
puts "ECO scratch: [llength $stubs] stubs routed"

# The router does not keep routed wires off the pins of special nets: a
# first ECO 1 route in this way ended with no marker, and sign-off's LVS
# found two routed nets shorted to held nets' pins. Each pin of a held net
# within 10 um of a cell of a net that the round is told to route therefore
# stands as an obstruction on its own layers.
proc pin_boxes {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set w [$master getWidth]
    set h [$master getHeight]
    set bbox [$inst getBBox]
    set x0 [$bbox xMin]
    set y0 [$bbox yMin]
    set orient [$inst getOrient]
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
            switch -- $orient {
                R0 {}
                MX { lassign [list [expr {$h - $y2}] [expr {$h - $y1}]] y1 y2 }
                MY { lassign [list [expr {$w - $x2}] [expr {$w - $x1}]] x1 x2 }
                R180 {
                    lassign [list [expr {$w - $x2}] [expr {$w - $x1}] [expr {$h - $y2}] [expr {$h - $y1}]] \
                        x1 x2 y1 y2
                }
                default { error "ECO scratch: cell [$inst getName] has orientation $orient" }
            }
            lappend boxes [list $layer [expr {$x0 + $x1}] [expr {$y0 + $y1}] [expr {$x0 + $x2}] [expr {$y0 + $y2}]]
        }
    }
    return $boxes
}
set step [expr {5 * [$block getDbUnitsPerMicron]}]
set near [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} ||
        ![dict exists $named [plain [$net getName]]]} {
        continue
    }
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set gx [expr {([$box xMin] + [$box xMax]) / 2 / $step}]
        set gy [expr {([$box yMin] + [$box yMax]) / 2 / $step}]
        for {set dx -2} {$dx <= 2} {incr dx} {
            for {set dy -2} {$dy <= 2} {incr dy} {
                dict set near [expr {$gx + $dx}],[expr {$gy + $dy}] 1
            }
        }
    }
}
set obstructions 0
foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set gx [expr {([$box xMin] + [$box xMax]) / 2 / $step}]
        set gy [expr {([$box yMin] + [$box yMax]) / 2 / $step}]
        if {![dict exists $near $gx,$gy]} {
            continue
        }
        foreach entry [pin_boxes $iterm] {
            lassign $entry layer x1 y1 x2 y2
            odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
            incr obstructions
        }
    }
}
puts "ECO scratch: $obstructions pin shapes of held nets stand as obstructions"

set keepouts 0
set handle [open $dir/keepout.txt]
while {[gets $handle line] >= 0} {
    if {![string length [string trim $line]]} {
        continue
    }
    if {[llength $line] != 5} {
        error "ECO scratch: keep-out line is not a layer and four numbers: $line"
    }
    lassign $line layer_name x1 y1 x2 y2
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
        error "ECO scratch: keep-out names no layer: $line"
    }
    odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
    incr keepouts
}
close $handle
puts "ECO scratch: $keepouts keep-outs stand as obstructions"

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# Guides come from a global route of this session, which sees only the routed
# nets, with the clocks on their own layers. An incremental global route, as
# in a session read from the database, leaves a session read from DEF
# without guides (DRT-0626).
set_route_adjustments $top_layer
global_route -congestion_report_file $dir/congestion.rpt


# A pin without an access point stops the router with DRT-1231. The routed
# nets that it names lose their wires and the router runs again; a held net
# named there stops the round.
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

set drc_report $dir/drc.rpt
if {![info exists ::env(END_ITER)]} {
    error "ECO scratch: END_ITER is not set"
}
set end_iter $::env(END_ITER)
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -save_guide_updates -verbose 1 \
        -droute_end_iter $end_iter} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    set access_lines [regexp -all -inline -line {^.*DRT-1231.*$} "$route_log\n$message"]
    set blocked {}
    foreach net [nets_named_in $access_lines] {
        if {[$net isSpecial] || [dict exists $held_nets $net]} {
            error "ECO scratch: DRT-1231 names the held net [$net getName]"
        }
        lappend blocked $net
    }
    if {$attempt >= 3 || ![llength $blocked]} {
        error "ECO scratch: detailed_route failed in attempt $attempt: $message"
    }
    puts "ECO scratch: DRT-1231 on [llength $blocked] nets in attempt $attempt, their wires destroyed"
    foreach net $blocked {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
set markers [router_markers $drc_report]
puts "ECO scratch: $markers router markers"

write_db $dir/routed.odb
write_def $dir/routed.def
set handle [open $dir/round.txt w]
puts $handle [format "%-14s %d" nets_routed $routed]
puts $handle [format "%-14s %d" nets_held $held]
puts $handle [format "%-14s %d" held_shapes $held_shapes]
puts $handle [format "%-14s %d" obstructions $obstructions]
puts $handle [format "%-14s %d" keep_outs $keepouts]
puts $handle [format "%-14s %d" markers $markers]
close $handle
