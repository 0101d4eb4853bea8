# =============================================================================
# spares.tcl
# Spare cell clusters for metal-only changes
# =============================================================================

# -----------------------------------------------------------------------------
# Cluster contents
# -----------------------------------------------------------------------------

# One cluster holds these cells and a tie-low cell that drives every spare
# input. The mix follows the gates that the two functional ECOs used.
set spare_mix {
    INVx1    2
    NAND2x1  2
    NOR2x1   2
    AOI21x1  1
    OAI21x1  1
    AO21x1   1
    OA21x2   1
    AND2x2   1
    OR2x2    1
    XOR2x2   1
    TIEHIx1  1
    SDFHx1   1
}

# -----------------------------------------------------------------------------
# Cluster plans
# -----------------------------------------------------------------------------

# Each hotspot is the centroid of the registers that match its pattern, and
# gets the given number of clusters. The grid spreads the rest over the core.
# At the top the grid row lies in the spine, so the channels between the
# slices get points of their own, as fractions of the core.
set spare_plan(slice) {
    hotspots {
        lane0    {{gen_lane\[0\].u_add.round_sum_q*}} 1
        lane1    {{gen_lane\[1\].u_add.round_sum_q*}} 1
        lane2    {{gen_lane\[2\].u_add.round_sum_q*}} 1
        lane3    {{gen_lane\[3\].u_add.round_sum_q*}} 1
        tags     {u_tags.*}                          3
        control  {u_control.*}                       2
    }
    grid {4 3}
}
set spare_plan(top) {
    hotspots {
        regs     {u_regs.*}                          2
        ingress  {u_ingress.*}                       2
        drain    {u_drain.* u_batch_drain.*}         2
    }
    grid {7 1}
    points {
        south_far   0.5 0.10
        south_near  0.5 0.28
        north_near  0.5 0.72
        north_far   0.5 0.90
    }
}

# Clusters that share a hotspot stand this far apart in x, in microns.
set spare_hotspot_pitch 8.0

# -----------------------------------------------------------------------------
# Procedures
# -----------------------------------------------------------------------------

# Centre of the placed standard cell nearest to a point, so that a cluster
# never lands on a macro, a slice or a halo.
proc spare_nearest_row_point {cells x y} {
    set best ""
    set best_distance 1e30
    foreach cell $cells {
        lassign $cell cell_x cell_y
        set distance [expr {hypot($cell_x - $x, $cell_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $cell_x $cell_y]
        }
    }
    return $best
}

# Cluster centres in microns, hotspots first, from the global placement.
# Register names are matched without the escapes that the database keeps.
proc spare_cluster_centres {plan} {
    set block [ord::get_db_block]
    set cells {}
    set registers {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        lassign [box_center [$inst getBBox]] x y
        lappend cells [list $x $y]
        if {[string match SDFH* [$master getName]]} {
            lappend registers [list [string map {\\ ""} [$inst getName]] $x $y]
        }
    }

    set centres {}
    foreach {label patterns count} [dict get $plan hotspots] {
        set sum_x 0.0
        set sum_y 0.0
        set found 0
        foreach register $registers {
            lassign $register name x y
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    incr found
                    break
                }
            }
        }
        if {!$found} {
            error "Spares: no register matches $patterns"
        }
        for {set index 0} {$index < $count} {incr index} {
            set x [expr {$sum_x / $found + ($index - ($count - 1) / 2.0) * $::spare_hotspot_pitch}]
            lappend centres [list $label$index {*}[spare_nearest_row_point $cells $x [expr {$sum_y / $found}]]]
        }
    }

    set core [$block getCoreArea]
    set dbu  [$block getDbUnitsPerMicron]
    lassign [dict get $plan grid] columns rows
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {([$core xMin] + ($column + 0.5) * [$core dx] / $columns) / double($dbu)}]
            set y [expr {([$core yMin] + ($row + 0.5) * [$core dy] / $rows) / double($dbu)}]
            lappend centres [list grid$row$column {*}[spare_nearest_row_point $cells $x $y]]
        }
    }
    if {[dict exists $plan points]} {
        foreach {label fraction_x fraction_y} [dict get $plan points] {
            set x [expr {([$core xMin] + $fraction_x * [$core dx]) / double($dbu)}]
            set y [expr {([$core yMin] + $fraction_y * [$core dy]) / double($dbu)}]
            lappend centres [list $label {*}[spare_nearest_row_point $cells $x $y]]
        }
    }
    return $centres
}

# Creates every cluster at its centre. Combinational spares and the tie cells
# are dont_touch. The spare flops are not, since the tree builder stops on a
# dont_touch sink (ODB-0370). They take the given clock net and scan enable,
# and join the scan chains when those are stitched.
proc insert_spares {centres clock_net scan_enable_net vt} {
    global spare_mix
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set count 0
    set report {}
    foreach centre $centres {
        lassign $centre label x y
        set cluster spare_$label
        set members {}
        foreach {type number} [concat TIELOx1 1 $spare_mix] {
            for {set index 0} {$index < $number} {incr index} {
                set master [$db findMaster ${type}_ASAP7_75t_$vt]
                if {$master eq "NULL"} {
                    error "Spares: no master ${type}_ASAP7_75t_$vt"
                }
                lappend members [odb::dbInst_create $block $master ${cluster}_${type}_$index]
            }
        }

        # Cells stand in rows of four around the centre until detailed placement.
        set position 0
        foreach inst $members {
            set column [expr {$position % 4}]
            set row    [expr {$position / 4}]
            $inst setLocation [expr {round(($x + ($column - 2) * 0.5) * $dbu)}] \
                [expr {round(($y + ($row - 2) * 0.27) * $dbu)}]
            $inst setPlacementStatus PLACED
            incr position
        }

        set tie [lindex $members 0]
        set tie_net [odb::dbNet_create $block ${cluster}_tie]
        [$tie findITerm L] connect $tie_net
        foreach inst [lrange $members 1 end] {
            set type [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] ""]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set pin [[$iterm getMTerm] getName]
                if {$type eq "SDFHx1"} {
                    switch -- $pin {
                        CLK     { $iterm connect $clock_net }
                        SE      { $iterm connect $scan_enable_net }
                        SI      { }
                        default { $iterm connect $tie_net }
                    }
                } else {
                    $iterm connect $tie_net
                }
            }
        }

        # The supply rules skip dont_touch cells, so they are applied first.
        global_connect
        foreach inst $members {
            if {![string match SDFH* [[$inst getMaster] getName]]} {
                set_dont_touch [get_cells [$inst getName]]
            }
        }
        set_dont_touch [get_nets [$tie_net getName]]
        incr count [llength $members]
        lappend report [format "%-12s %8.2f %8.2f %3d" $cluster $x $y [llength $members]]
    }
    puts "Spares: [llength $centres] clusters, $count cells"
    return $report
}
