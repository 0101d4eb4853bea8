# =============================================================================
# slice_floorplan.tcl
# Slice floorplan, SRAM placement, pins, taps and power grid
# =============================================================================

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/slice_settings.tcl
set out_dir $::env(OUT_DIR)

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

read_kit_lefs
read_kit_libs SS
read_verilog $out_dir/synth.v
link_design $design
set block [ord::get_db_block]

read_flow_constraints

# -----------------------------------------------------------------------------
# Size check
# -----------------------------------------------------------------------------

# Utilization counts every flop as the scan flop that replaces it.
lassign [scan_cell_area] cell_area macro_area flop_count
set needed_area [expr {($cell_area + $macro_area) / $target_utilization}]
set needed_height [expr {sqrt($needed_area / $aspect_ratio)}]
set needed_width [expr {$needed_height * $aspect_ratio}]

# -----------------------------------------------------------------------------
# Core and die
# -----------------------------------------------------------------------------

set core_width  [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_llx    $core_margin
set core_lly    $core_margin
set core_urx    [expr {$core_llx + $core_width}]
set core_ury    [expr {$core_lly + $core_height}]
set die_width   [expr {$core_urx + $core_margin}]
set die_height  [expr {$core_ury + $core_margin}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform_dir/openRoad/make_tracks.tcl

set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Floorplan: %d flops, cells %.0f um2 with scan flops, SRAMs %.0f um2" \
    $flop_count $cell_area $macro_area]
puts [format "Floorplan: core %.3f x %.3f um, utilization %.1f%%, %.1f x %.1f um at %.0f%%" \
    $core_width $core_height [expr {100 * $utilization}] \
    $needed_width $needed_height [expr {100 * $target_utilization}]]

# -----------------------------------------------------------------------------
# SRAM row
# -----------------------------------------------------------------------------

set srams [srams_by_index $sram_name_pattern $sram_count]

set sram_master_db [[lindex $srams 0 1] getMaster]
set sram_width  [expr {[$sram_master_db getWidth] / 1000.0}]
set sram_height [expr {[$sram_master_db getHeight] / 1000.0}]

# The outer pairs are flush with the core edges and the rest spread evenly.
# The bottom edge lies on an M4 track, so the pins of either orientation are
# on track.
set pair_count [expr {$sram_count / 2}]
set pair_width [expr {2 * $sram_width + $sram_channel}]
set pair_gap   [expr {($core_width - $pair_count * $pair_width) / ($pair_count - 1)}]
if {$pair_gap < 0} {
    error "Floorplan: four pairs with $sram_channel um channels need more than $core_width um"
}
set sram_y [expr {floor(($core_ury - $sram_height) / $sram_track_pitch) * $sram_track_pitch}]

foreach entry $srams {
    lassign $entry index inst
    set pair [expr {$index / 2}]
    set pair_x [expr {$core_llx + $pair * ($pair_width + $pair_gap)}]
    if {$index % 2 == 0} {
        set x $pair_x
        set orientation MY
    } else {
        set x [expr {$pair_x + $sram_width + $sram_channel}]
        set orientation R0
    }
    set x [expr {round($x / $site_width) * $site_width}]
    place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation $orientation
    $inst setPlacementStatus FIRM
    puts [format "Floorplan: %-28s %s at %.3f %.3f" [$inst getName] $orientation $x $sram_y]
}

# -----------------------------------------------------------------------------
# Rows and taps
# -----------------------------------------------------------------------------

tapcell -distance $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master $tap_cell \
    -halo_width_x $sram_halo_x \
    -halo_width_y $sram_halo_y

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Pins keep clear of the M5 straps so that each leaves the edge on its own track.
proc clear_of_straps {x} {
    global core_llx strap_pitch m5_strap_offset m5_strap_width m5_strap_spacing pin_pitch
    set start [expr {$core_llx + $m5_strap_offset - $pin_pitch}]
    set span  [expr {2 * $m5_strap_width + $m5_strap_spacing + 2 * $pin_pitch}]
    set phase [expr {fmod($x - $start, $strap_pitch)}]
    if {$phase < 0} {
        set phase [expr {$phase + $strap_pitch}]
    }
    return [expr {$phase > $span}]
}

set pin_track_offset 0.012
set pin_track_pitch  0.048
set pin_size [list 0.024 [expr {$core_margin - 0.1}]]
set pin_x [expr {$die_width / 2.0}]
set pin_end [expr {$die_width - $pin_corner_gap}]
set placed_pins {}
foreach {group patterns} $pin_groups {
    foreach name [ports_in_order $patterns] {
        set pin_x [expr {$pin_track_offset + ceil(($pin_x - $pin_track_offset) / $pin_track_pitch - 1e-6) * $pin_track_pitch}]
        while {![clear_of_straps $pin_x]} {
            set pin_x [expr {$pin_x + $pin_track_pitch}]
        }
        place_pin -pin_name $name -layer $pin_layer -location [list $pin_x [expr {[lindex $pin_size 1] / 2.0}]] \
            -pin_size $pin_size -placed_status
        lappend placed_pins $name
        set pin_x [expr {$pin_x + $pin_pitch}]
    }
    puts [format "Floorplan: pin group %-9s ends at x = %.3f um" $group $pin_x]
    set pin_x [expr {$pin_x + $pin_group_gap}]
}
if {$pin_x - $pin_group_gap > $pin_end} {
    error "Floorplan: pins run to x = $pin_x um, past $pin_end um"
}
check_pins_placed $placed_pins

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

connect_supplies
define_core_grid M6
define_sram_grid $sram_halo_x $sram_halo_y

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

# -----------------------------------------------------------------------------
# Reports and database
# -----------------------------------------------------------------------------

set report [open $out_dir/reports/floorplan.txt w]
puts $report [format "core_um          %.3f x %.3f" $core_width $core_height]
puts $report [format "die_um           %.3f x %.3f" $die_width $die_height]
puts $report [format "flops            %d" $flop_count]
puts $report [format "cell_area_um2    %.1f" $cell_area]
puts $report [format "macro_area_um2   %.1f" $macro_area]
puts $report [format "utilization_pct  %.1f" [expr {100 * $utilization}]]
puts $report [format "core_for_target  %.1f x %.1f" $needed_width $needed_height]
puts $report [format "pair_gap_um      %.3f" $pair_gap]
puts $report [format "pins             %d" [llength $placed_pins]]
close $report

write_db $out_dir/2_1_floorplan.odb
