# =============================================================================
# top_floorplan.tcl
# Top floorplan with slices, spine SRAMs, pins and grid
# =============================================================================

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/top_settings.tcl
set out_dir     $::env(OUT_DIR)
set slice_views $::env(SLICE_VIEWS)

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

read_kit_lefs
read_lef $slice_views/sae_slice.lef
read_kit_libs SS
read_liberty $slice_views/sae_slice_slow.lib
read_verilog $out_dir/1_synth.v
link_design $design

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [$db getTech]
set dbu   [$block getDbUnitsPerMicron]

set ::env(MODE) func
set ::env(SDC_SCAN_FREE) 1
read_constraints $::env(SDC_FILE)
check_constraints

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}

# -----------------------------------------------------------------------------
# Core and die
# -----------------------------------------------------------------------------

set slice_db     [$db findMaster $slice_master]
set slice_width  [expr {double([$slice_db getWidth]) / $dbu}]
set slice_height [expr {double([$slice_db getHeight]) / $dbu}]

set spine_height [snap $spine_height $row_height]
set core_width   [expr {ceil((2 * $slice_width + $slice_gap) / $site_width - 1e-6) * $site_width}]
set core_height  [expr {ceil((2 * $slice_height) / $row_height - 1e-6) * $row_height + $spine_height}]
set core_llx     $core_margin
set core_lly     $core_margin
set core_urx     [expr {$core_llx + $core_width}]
set core_ury     [expr {$core_lly + $core_height}]
set die_width    [expr {$core_urx + $core_margin}]
set die_height   [expr {$core_ury + $core_margin}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform_dir/openRoad/make_tracks.tcl

# -----------------------------------------------------------------------------
# Slices
# -----------------------------------------------------------------------------

# West and south slices sit on the core edges. East and north slices sit on
# the site and row grid as close to the other edges as it allows, east ones
# two tracks in, since place_macro may move them by a track.
set west_x  $core_llx
set east_x  [expr {$core_llx + [snap_down [expr {$core_width - $slice_width - 0.096}] $site_width]}]
set south_y $core_lly
set north_y [expr {$core_lly + [snap_down [expr {$core_height - $slice_height}] $row_height]}]

set placed_slices 0
foreach {name row column orientation} $slice_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $slice_master} {
        error "Floorplan: no slice instance $name"
    }
    set x [set ${column}_x]
    set y [set ${row}_y]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    incr placed_slices
}
set slice_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
        incr slice_count
    }
}
if {$slice_count != $placed_slices} {
    error "Floorplan: $slice_count slices in the netlist, $placed_slices placed"
}

# Gaps and spine are measured on the placed boxes, since place_macro may move
# a slice by a track to put its pins on track.
proc inst_box {name} {
    global dbu
    set box [[[ord::get_db_block] findInst $name] getBBox]
    return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                 [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
set box_nw [inst_box u_slice_0]
set box_ne [inst_box u_slice_1]
set box_sw [inst_box u_slice_2]
set box_se [inst_box u_slice_3]
set north_gap   [expr {[lindex $box_ne 0] - [lindex $box_nw 2]}]
set south_gap   [expr {[lindex $box_se 0] - [lindex $box_sw 2]}]
set spine_lly   [expr {max([lindex $box_sw 3], [lindex $box_se 3])}]
set spine_ury   [expr {min([lindex $box_nw 1], [lindex $box_ne 1])}]
set gap_llx     [expr {max([lindex $box_nw 2], [lindex $box_sw 2])}]
set gap_urx     [expr {min([lindex $box_ne 0], [lindex $box_se 0])}]
foreach gap [list $north_gap $south_gap] {
    if {$gap > 12.0 + 1e-6} {
        error "Floorplan: gap of $gap um between slices, over 12 um"
    }
}
foreach {name row column orientation} $slice_places {
    set box [inst_box $name]
    puts [format "Floorplan: %-10s %-4s at %.3f %.3f" $name $orientation [lindex $box 0] [lindex $box 1]]
}

# -----------------------------------------------------------------------------
# Writeback SRAMs
# -----------------------------------------------------------------------------

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    if {![regexp "^$wb_sram_pattern\$" [string map {\\ ""} [$inst getName]] -> index]} {
        error "Floorplan: SRAM [$inst getName] does not match $wb_sram_pattern"
    }
    lappend srams [list $index $inst]
}
set srams [lsort -integer -index 0 $srams]
if {[llength $srams] != $wb_sram_count} {
    error "Floorplan: found [llength $srams] SRAMs of $sram_master, expected $wb_sram_count"
}

set sram_db     [[lindex $srams 0 1] getMaster]
set sram_width  [expr {double([$sram_db getWidth]) / $dbu}]
set sram_height [expr {double([$sram_db getHeight]) / $dbu}]

# Pins are on the R0 frame's west edge, so the western SRAM of a pair is
# mirrored. Its bottom edge lies on an M4 track, which puts the pins of either
# orientation on track.
set pair_width [expr {2 * $sram_width + $wb_sram_channel}]
set pairs_urx  [expr {$core_urx - $wb_east_room}]
set pairs_llx  [expr {$pairs_urx - 2 * $pair_width - $wb_pair_gap}]
if {$pairs_llx < $core_llx + 2.0 * $core_width / 3.0} {
    error "Floorplan: SRAM pairs start at $pairs_llx um, west of the eastern third"
}
set sram_y [snap_down [expr {($spine_lly + $spine_ury - $sram_height) / 2.0}] $sram_track_pitch]

foreach entry $srams {
    lassign $entry index inst
    set pair [expr {$index / 2}]
    set pair_x [expr {$pairs_llx + $pair * ($pair_width + $wb_pair_gap)}]
    if {$index % 2 == 0} {
        set x $pair_x
        set orientation MY
    } else {
        set x [expr {$pair_x + $sram_width + $wb_sram_channel}]
        set orientation R0
    }
    set x [expr {$core_llx + [snap [expr {$x - $core_llx}] $site_width]}]
    place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation $orientation
    $inst setPlacementStatus FIRM
    puts [format "Floorplan: %-28s %-4s at %.3f %.3f" [$inst getName] $orientation $x $sram_y]
}

# -----------------------------------------------------------------------------
# Macro legality
# -----------------------------------------------------------------------------

set core_box [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] ||
        [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
        error "Floorplan: $name lies outside the core"
    }
    foreach {other other_box} $macro_boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
            [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            error "Floorplan: $name overlaps $other"
        }
    }
    lappend macro_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# -----------------------------------------------------------------------------
# Rows and taps
# -----------------------------------------------------------------------------

tapcell -distance $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master $tap_cell \
    -halo_width_x $macro_halo_x \
    -halo_width_y $macro_halo_y

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Bus bits follow their index, so each bus stays in order along the edge.
proc ports_in_order {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend matched [$bterm getName]
            }
        }
        foreach name [lsort -dictionary $matched] {
            if {$name ni $names} {
                lappend names $name
            }
        }
    }
    return $names
}

# Track coordinates of a layer across the edge that its pins run along.
proc layer_tracks {layer_name} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        return [$grid getGridY]
    }
    return [$grid getGridX]
}

set placed_pins {}
set pin_report {}
foreach {interface side span patterns} $pin_interfaces {
    set names [ports_in_order $patterns]
    if {$side in {west east}} {
        set layer $pin_layer_horizontal
        set low   $spine_lly
        set high  $spine_ury
    } else {
        set layer $pin_layer_vertical
        set low   $gap_llx
        set high  $gap_urx
    }
    set width [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
    set tracks {}
    foreach track [layer_tracks $layer] {
        set position [expr {double($track) / $dbu}]
        if {$position > $low + 0.5 && $position < $high - 0.5} {
            lappend tracks $position
        }
    }
    set needed [expr {([llength $names] - 1) * $pin_tracks + 1}]
    if {$needed > [llength $tracks]} {
        error "Floorplan: $interface needs $needed $layer tracks, $side edge has [llength $tracks]"
    }
    set first [expr {([llength $tracks] - $needed) / 2}]
    set index $first
    foreach name $names {
        set position [lindex $tracks $index]
        switch $side {
            west  { set location [list [expr {$pin_length / 2}] $position]
                    set size [list $pin_length $width] }
            east  { set location [list [expr {$die_width - $pin_length / 2}] $position]
                    set size [list $pin_length $width] }
            south { set location [list $position [expr {$pin_length / 2}]]
                    set size [list $width $pin_length] }
            north { set location [list $position [expr {$die_height - $pin_length / 2}]]
                    set size [list $width $pin_length] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
        lappend placed_pins $name
        incr index $pin_tracks
    }
    lappend pin_report [format "%-8s %-6s %-3s %4d pins  %.3f to %.3f um" $interface $side $layer \
        [llength $names] [lindex $tracks $first] [lindex $tracks [expr {$index - $pin_tracks}]]]
}

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni $placed_pins && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "Floorplan: ports in no interface: [lrange $unplaced 0 19]"
}

# =============================================================================
# Power grid
# =============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Spine rails and straps, die mesh
# -----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
    -pitch $strap_pitch -offset $m6_strap_offset
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
    -pitch $m7_strap_pitch -offset $m7_strap_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing \
    -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing \
    -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch $cut_pitch_v5
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_v6
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch_v7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_v8

# -----------------------------------------------------------------------------
# Slice supply pins
# -----------------------------------------------------------------------------

# The M7 straps cross every slice's M6 supply pins and join them by V6 arrays.
define_pdn_grid -name slice -voltage_domains CORE -macro -cells $slice_master \
    -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch $cut_pitch_v6

# -----------------------------------------------------------------------------
# Writeback SRAMs
# -----------------------------------------------------------------------------

# M5 straps cross each SRAM at a finer pitch and join its M4 supply stripes.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
    -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_stripe -grid sram -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $sram_strap_pitch -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6} -cut_pitch $cut_pitch_v5

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

# -----------------------------------------------------------------------------
# Reports and database
# -----------------------------------------------------------------------------

# Utilization counts every flop as the scan flop that replaces it.
array set scan_twin $scan_swap
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set base [regsub {_ASAP7_75t_\w+$} [$master getName] ""]
    if {[info exists scan_twin($base)]} {
        set twin [$db findMaster [regsub $base [$master getName] $scan_twin($base)]]
        set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    }
    set cell_area [expr {$cell_area + $area}]
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}

set report [open $out_dir/reports/floorplan.txt w]
puts $report [format "die_um           %.3f x %.3f" $die_width $die_height]
puts $report [format "core_um          %.3f x %.3f" $core_width $core_height]
puts $report [format "slice_um         %.3f x %.3f" $slice_width $slice_height]
puts $report [format "north_gap_um     %.3f" $north_gap]
puts $report [format "south_gap_um     %.3f" $south_gap]
puts $report [format "spine_um         %.3f to %.3f (%.3f)" $spine_lly $spine_ury [expr {$spine_ury - $spine_lly}]]
puts $report [format "sram_pairs_um    %.3f to %.3f" $pairs_llx $pairs_urx]
puts $report [format "cell_area_um2    %.1f" $cell_area]
puts $report [format "macro_area_um2   %.1f" $macro_area]
puts $report [format "row_area_um2     %.1f" $row_area]
puts $report [format "utilization_pct  %.1f" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "row_fill_pct     %.1f" [expr {100 * $cell_area / $row_area}]]
foreach line $pin_report {
    puts $report "pins             $line"
}
close $report

write_db $out_dir/2_1_floorplan.odb
