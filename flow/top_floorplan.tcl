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

read_flow_constraints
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

set srams [srams_by_index $wb_sram_pattern $wb_sram_count]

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

check_macro_placement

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

check_pins_placed $placed_pins

# =============================================================================
# Power grid
# =============================================================================

connect_supplies

# -----------------------------------------------------------------------------
# Spine rails and straps, die mesh
# -----------------------------------------------------------------------------

define_core_grid M9
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
    -pitch $m7_strap_pitch -offset $m7_strap_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing \
    -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing \
    -pitch $mesh_pitch -offset $mesh_offset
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

define_sram_grid $macro_halo_x $macro_halo_y

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

# -----------------------------------------------------------------------------
# Reports and database
# -----------------------------------------------------------------------------

# Utilization counts every flop as the scan flop that replaces it.
lassign [scan_cell_area] cell_area macro_area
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
