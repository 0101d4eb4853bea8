# =============================================================================
# slice_strap_drivers.tcl
# Moves the drivers of the SRAM clock pins under the nearest M5 strap pair
# =============================================================================
#
# Each of these buffers drives four SRAM clock pins and draws about 50 uW, the
# most of any standard cell in the slice. Placed at the end of a channel row
# beside an SRAM's halo, 4.4 um of M1 and M2 rail from the nearest M5 strap,
# such a pair of buffers read 10.3 mV of static drop (1.47% of 0.7 V, run
# slice-r3), while the rest of the slice stayed under 2.6 mV. Under a strap
# pair the current enters the grid at once.

# M5 straps of one supply net as {x_low x_high y_low y_high}, in microns.
proc m5_straps {block net_name} {
    set dbu [$block getDbUnitsPerMicron]
    set straps {}
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
                continue
            }
            lappend straps [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
                                 [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        }
    }
    return $straps
}

# The row that holds an instance, as {x_low x_high}, in microns.
proc row_span {block inst} {
    set dbu [$block getDbUnitsPerMicron]
    set box [$inst getBBox]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] == [$box yMin] && [$row_box xMin] <= [$box xMin]
            && [$row_box xMax] >= [$box xMax]} {
            return [list [expr {double([$row_box xMin]) / $dbu}] [expr {double([$row_box xMax]) / $dbu}]]
        }
    }
    error "Strap drivers: no row holds [$inst getName]"
}

# Moves each instance so that its centre lies on the middle of the nearest
# VDD and VSS strap pair that crosses its row within the row's span, and
# returns one line per instance: name, distance before and after, in microns.
proc move_onto_straps {block insts site_width} {
    set dbu [$block getDbUnitsPerMicron]
    set vdd [m5_straps $block VDD]
    set vss [m5_straps $block VSS]
    set lines {}
    foreach inst $insts {
        set box    [$inst getBBox]
        set width  [expr {double([$box xMax] - [$box xMin]) / $dbu}]
        set x_low  [expr {double([$box xMin]) / $dbu}]
        set y_low  [expr {double([$box yMin]) / $dbu}]
        set y_high [expr {double([$box yMax]) / $dbu}]
        set centre [expr {$x_low + $width / 2}]
        lassign [row_span $block $inst] row_low row_high

        # Pair midpoints: a VDD strap and the nearest VSS strap beside it.
        set best ""
        foreach power $vdd {
            lassign $power p_low p_high p_bottom p_top
            if {$p_bottom > $y_low || $p_top < $y_high} {
                continue
            }
            foreach ground $vss {
                lassign $ground g_low g_high g_bottom g_top
                if {$g_bottom > $y_low || $g_top < $y_high} {
                    continue
                }
                if {abs(($g_low + $g_high) - ($p_low + $p_high)) / 2 > 0.5} {
                    continue
                }
                set middle [expr {([tcl::mathfunc::min $p_low $g_low] + [tcl::mathfunc::max $p_high $g_high]) / 2}]
                set new_low [expr {round(($middle - $width / 2 - $row_low) / $site_width) * $site_width + $row_low}]
                if {$new_low < $row_low || $new_low + $width > $row_high} {
                    continue
                }
                set distance [expr {abs($middle - $centre)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $new_low $middle]
                }
            }
        }
        if {$best eq ""} {
            error "Strap drivers: no strap pair crosses the row of [$inst getName]"
        }
        lassign $best distance new_low middle
        $inst setLocation [expr {round($new_low * $dbu)}] [$box yMin]
        lappend lines [list [$inst getName] $distance $middle]
    }
    return $lines
}

# Distance from each instance's centre to a strap pair's middle, after
# legalization, in microns.
proc strap_distance {block inst} {
    set dbu [$block getDbUnitsPerMicron]
    set box [$inst getBBox]
    set centre [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set best ""
    foreach strap [m5_straps $block VDD] {
        lassign $strap s_low s_high s_bottom s_top
        if {$s_bottom > double([$box yMin]) / $dbu || $s_top < double([$box yMax]) / $dbu} {
            continue
        }
        set distance [expr {abs(($s_low + $s_high) / 2 - $centre)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
        }
    }
    return $best
}
