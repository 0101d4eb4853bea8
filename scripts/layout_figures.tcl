# =============================================================================
# layout_figures.tcl
# Utilization, channels, Vt share and clock figures
# =============================================================================

source $::env(FLOW_DIR)/platform.tcl

set level   $::env(FIGURES_LEVEL)
set part    $::env(FIGURES_PART)
set section [open $::env(FIGURES_SECTION) w]
set misses  0

proc line {text} {
    global section
    puts $section $text
    puts "FIGURES: $text"
}

proc miss {text} {
    global misses
    incr misses
    line "MISS: $text"
}

read_db $::env(FIGURES_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# Vt flavour of a kit cell, empty for anything else
proc flavour {master} {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> code]} {
        return [dict get {L LVT R RVT SL SLVT} $code]
    }
    return ""
}

# Fill, taps and decap carry no logic, so they count in no share of cells.
proc physical_only {master} {
    return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP} ||
                  [string match DECAP* [$master getName]]}]
}

# Planted faults change only this session's copy of the database.
if {[info exists ::env(LAYOUT_FAULT)] && $::env(LAYOUT_FAULT) ne ""} {
    line "Planted fault: $::env(LAYOUT_FAULT)"
    set fault_block $block
    source $::env(LAYOUT_FAULT)
}

# -----------------------------------------------------------------------------
# Cell census
# -----------------------------------------------------------------------------

# Returns {logic_cells slvt_cells cell_area_um2 macro_area_um2 fill_cells
# unknown_cells} of one block.
proc census {target} {
    set logic 0
    set slvt 0
    set unknown 0
    set fill 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$target getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[$master getType] eq "CORE_SPACER"} {
            incr fill
            continue
        }
        set cell_area [expr {$cell_area + $area}]
        if {[physical_only $master]} {
            continue
        }
        incr logic
        switch [flavour $master] {
            SLVT    { incr slvt }
            ""      { incr unknown }
        }
    }
    return [list $logic $slvt $cell_area $macro_area $fill $unknown]
}

# SLVT share limit, percent of logic cells
set slvt_limit 35.0

proc share {part whole} {
    return [expr {$whole ? 100.0 * $part / $whole : 0.0}]
}

if {$part eq "geometry"} {
    lassign [census $block] logic slvt cell_area macro_area fill unknown
    set core [$block getCoreArea]
    set die  [$block getDieArea]
    set core_width  [um [$core dx]]
    set core_height [um [$core dy]]
    set die_width   [um [$die dx]]
    set die_height  [um [$die dy]]
    set core_area   [expr {$core_width * $core_height}]
    set utilization [share [expr {$cell_area + $macro_area}] $core_area]

    # -------------------------------------------------------------------------
    # Area and outline
    # -------------------------------------------------------------------------

    line "Area and outline"
    line [format "  %-38s %10.2f x %.2f" "die (um)" $die_width $die_height]
    line [format "  %-38s %10.2f x %.2f" "core (um)" $core_width $core_height]
    line [format "  %-38s %10.1f" "standard cells (um2)" $cell_area]
    line [format "  %-38s %10.1f" "macros (um2)" $macro_area]
    line [format "  %-38s %10.1f" "core (um2)" $core_area]
    set what [expr {$level eq "top" ? "utilization, slices as macros" : "utilization routed, record only"}]
    line [format "  %-38s %10.2f %%" $what $utilization]
    line [format "  %-38s %10d" "fill cells, not counted" $fill]

    if {$level eq "slice"} {
        # The slice is drawn at about 1.4:1 with no stated tolerance, so 1.3
        # to 1.5 is taken.
        set aspect [expr {$core_width / $core_height}]
        line [format "  %-38s %10.3f" "core aspect (width / height)" $aspect]
        line "  bound: aspect 1.3 to 1.5"
        if {$aspect < 1.3 || $aspect > 1.5} {
            miss [format "slice core aspect %.3f is outside 1.3 to 1.5" $aspect]
        }

        set placed_db [odb::dbDatabase_create]
        odb::read_db $placed_db $::env(FIGURES_PLACED_DB)
        set placed_block [[$placed_db getChip] getBlock]
        if {[info exists ::env(LAYOUT_PLACED_FAULT)] && $::env(LAYOUT_PLACED_FAULT) ne ""} {
            line "Planted fault in the placed database: $::env(LAYOUT_PLACED_FAULT)"
            set fault_block $placed_block
            source $::env(LAYOUT_PLACED_FAULT)
        }
        lassign [census $placed_block] - - placed_cell_area placed_macro_area
        set placed_core [$placed_block getCoreArea]
        set placed_core_area [expr {[um [$placed_core dx]] * [um [$placed_core dy]]}]
        set placed_utilization [share [expr {$placed_cell_area + $placed_macro_area}] $placed_core_area]
        set utilization_target    45.0
        set utilization_tolerance 1.5
        set utilization_low  [expr {$utilization_target - $utilization_tolerance}]
        set utilization_high [expr {$utilization_target + $utilization_tolerance}]

        line ""
        line "Utilization after global placement"
        line "  standard-cell and SRAM area over the core area after global placement,"
        line "  with scan flops and well taps counted and no fill"
        line [format "  %-38s %10.1f" "standard cells (um2)" $placed_cell_area]
        line [format "  %-38s %10.1f" "macros (um2)" $placed_macro_area]
        line [format "  %-38s %10.1f" "core (um2)" $placed_core_area]
        line [format "  %-38s %10.2f %%" "utilization" $placed_utilization]
        line [format "  bound: %.0f%% within %.1f points (%.1f%% to %.1f%%)" \
            $utilization_target $utilization_tolerance $utilization_low $utilization_high]
        if {abs($placed_utilization - $utilization_target) > $utilization_tolerance} {
            miss [format "slice utilization after global placement %.2f%% is outside %.1f%% to %.1f%%" \
                $placed_utilization $utilization_low $utilization_high]
        }
    } else {
        set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
        set core_aspect [expr {max($core_width, $core_height) / min($core_width, $core_height)}]
        line [format "  %-38s %10.3f" "die aspect (long / short)" $aspect]
        line [format "  %-38s %10.3f" "core aspect (long / short)" $core_aspect]
        line "  bound: die aspect at most 1.2; top utilization is reported only"
        if {$aspect > 1.2} {
            miss [format "top die aspect %.3f is above 1.2" $aspect]
        }
    }

    # -------------------------------------------------------------------------
    # Channels between slices
    # -------------------------------------------------------------------------

    if {$level eq "top"} {
        set slice_master $::env(FIGURES_SLICE_MASTER)
        set slices {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq $slice_master} {
                if {![$inst isPlaced]} {
                    miss "slice [$inst getName] is not placed"
                    continue
                }
                lappend slices $inst
            }
        }
        line ""
        line "Channels between slices (from the placed outlines)"
        if {[llength $slices] != 4} {
            miss "[llength $slices] placed instances of $slice_master, expected 4"
        }

        # Slices side by side share a channel, which is held to 12 um. Slices
        # one above the other face across the spine, which is reported only.
        set channel_limit 12.0
        set neighbours [dict create]
        foreach first $slices {
            foreach second $slices {
                if {[$first getName] >= [$second getName]} {
                    continue
                }
                set a [$first getBBox]
                set b [$second getBBox]
                set x_overlap [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
                set y_overlap [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
                set pair "[$first getName] / [$second getName]"
                if {$y_overlap > 0} {
                    set gap [um [expr {-$x_overlap}]]
                    line [format "  %-38s %10.3f um" "channel $pair" $gap]
                    dict lappend neighbours [$first getName] [$second getName]
                    dict lappend neighbours [$second getName] [$first getName]
                    if {$gap > $channel_limit} {
                        miss [format "channel %s is %.3f um, above %.1f um" $pair $gap $channel_limit]
                    }
                } elseif {$x_overlap > 0} {
                    line [format "  %-38s %10.3f um (spine, reported only)" "across $pair" \
                        [um [expr {-$y_overlap}]]]
                }
            }
        }
        foreach inst $slices {
            if {![dict exists $neighbours [$inst getName]]} {
                miss "slice [$inst getName] has no neighbour beside it, so no channel was measured"
            }
        }
    }

    # -------------------------------------------------------------------------
    # SLVT share
    # -------------------------------------------------------------------------

    line ""
    line "SLVT share (logic cells: fill, taps and decap left out)"
    line [format "  %-38s %10d" "$level logic cells" $logic]
    line [format "  %-38s %10d" "$level SLVT cells" $slvt]
    line [format "  %-38s %10.2f %%" "$level SLVT share" [share $slvt $logic]]
    if {$unknown} {
        miss "$unknown $level cells have no kit Vt flavour in their master name"
    }
    if {!$logic} {
        miss "$level has no logic cells"
    } elseif {[share $slvt $logic] > $slvt_limit} {
        miss [format "%s SLVT share %.2f%% is above %.0f%%" $level [share $slvt $logic] $slvt_limit]
    }

    # The top's database holds each slice as an abstract, so the slices' own
    # cells come from the slice database, once for every placed copy.
    if {$level eq "top" && [llength $slices]} {
        set slice_db [odb::dbDatabase_create]
        odb::read_db $slice_db $::env(FIGURES_SLICE_DB)
        set slice_block [[$slice_db getChip] getBlock]
        if {[info exists ::env(LAYOUT_SLICE_FAULT)] && $::env(LAYOUT_SLICE_FAULT) ne ""} {
            line "Planted fault in the slice database: $::env(LAYOUT_SLICE_FAULT)"
            set fault_block $slice_block
            source $::env(LAYOUT_SLICE_FAULT)
        }
        lassign [census $slice_block] slice_logic slice_slvt
        set copies [llength $slices]
        set slice_die [$slice_block getDieArea]
        set abstract [[lindex $slices 0] getMaster]
        if {[$slice_die dx] != [$abstract getWidth] || [$slice_die dy] != [$abstract getHeight]} {
            miss [format "slice database die %.3f x %.3f um differs from the top's %s abstract %.3f x %.3f um" \
                [um [$slice_die dx]] [um [$slice_die dy]] $slice_master \
                [um [$abstract getWidth]] [um [$abstract getHeight]]]
        }
        set all_logic [expr {$logic + $copies * $slice_logic}]
        set all_slvt  [expr {$slvt + $copies * $slice_slvt}]
        line [format "  %-38s %10d" "slice logic cells, each copy" $slice_logic]
        line [format "  %-38s %10d" "slice SLVT cells, each copy" $slice_slvt]
        line [format "  %-38s %10d" "whole design logic cells" $all_logic]
        line [format "  %-38s %10d" "whole design SLVT cells" $all_slvt]
        line [format "  %-38s %10.2f %%" "whole design SLVT share" [share $all_slvt $all_logic]]
        if {[share $all_slvt $all_logic] > $slvt_limit} {
            miss [format "whole-design SLVT share %.2f%% is above %.0f%%" \
                [share $all_slvt $all_logic] $slvt_limit]
        }
    }
}

# =============================================================================
# Clock figures of one corner and mode
# =============================================================================

if {$part eq "clock"} {
    set corner $::env(FIGURES_CORNER)
    set mode   $::env(FIGURES_MODE)
    set code   [dict get {slow SS typical TT fast FF} $corner]

    # The kit's ICG arcs from CLK to GCLK carry a when condition that the
    # timer takes as false once case analysis holds SE at 1, which stops
    # every gated clock in shift. A copy without that condition is read.
    suppress_message STA 1212
    file mkdir $::env(FIGURES_WORK)
    foreach lib [kit_libs $code] {
        if {[string match *_SEQ_* $lib]} {
            set handle [open $lib]
            set text [read $handle]
            close $handle
            set count [regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
            if {!$count} {
                miss "[file tail $lib] has no ICG arc condition to remove"
            }
            set lib $::env(FIGURES_WORK)/[file tail $lib]
            set handle [open $lib w]
            puts -nonewline $handle $text
            close $handle
        }
        read_liberty $lib
    }
    read_liberty $sram_lib
    if {$level eq "top"} {
        read_liberty $::env(FIGURES_SLICE_VIEWS)/sae_slice_$corner.lib
    }

    # Both SDC files take their mode from the environment.
    set ::env(SDC_MODE) $mode
    set ::env(MODE)     $mode
    set ::clock_tree_built 1
    read_constraints $::env(FIGURES_SDC)

    # SPEF pins that the database lacks are left to the annotation check.
    suppress_message STA 1652
    read_spef $::env(FIGURES_SPEF)

    line "Clock, corner $corner, mode $mode"
    line "  SPEF $::env(FIGURES_SPEF)"

    # -------------------------------------------------------------------------
    # Parasitics of the clock network
    # -------------------------------------------------------------------------

    # Figures on an unannotated clock net would be estimates, so every
    # driver in the clock network must carry the SPEF's parasitics.
    utl::teeStringBegin
    report_parasitic_annotation -report_unannotated
    set annotation [utl::teeStringEnd]
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set bare_clock_nets {}
    foreach text [split $annotation \n] {
        if {![regexp {^ (\S+)$} $text -> driver]} {
            continue
        }
        set pins [get_pins -quiet $driver]
        if {($driver in $clock_ports) || ([llength $pins] && [llength [get_property $pins clocks]])} {
            lappend bare_clock_nets $driver
        }
    }
    if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
        miss "report_parasitic_annotation gave no summary"
    }
    if {[llength $bare_clock_nets]} {
        miss "[llength $bare_clock_nets] clock drivers lack parasitics, first [lindex $bare_clock_nets 0]"
    }

    # -------------------------------------------------------------------------
    # Register and macro clock pins
    # -------------------------------------------------------------------------

    # Insertion is the late rise arrival at a register clock pin with the
    # SDC's derates, and the spread is its range over one clock.
    set flop_pins  {}
    set macro_pins {}
    set block_pins {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        set kind [expr {[$master getName] eq $::env(FIGURES_SLICE_MASTER) ? "block" : "macro"}]
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            if {[get_property $pin direction] eq "input" &&
                ([get_property $pin is_register_clock] || [llength [get_property $pin clocks]])} {
                lappend ${kind}_pins $pin
            }
        }
    }
    foreach pin [all_registers -clock_pins] {
        if {$pin ni $macro_pins && $pin ni $block_pins} {
            lappend flop_pins $pin
        }
    }
    if {![llength $flop_pins]} {
        miss "no register clock pins were found"
    }

    foreach kind {flop macro block} {
        set arrivals [dict create]
        set unclocked {}
        set unreached {}
        foreach pin [set ${kind}_pins] {
            set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
            set arrival [get_property $pin arrival_max_rise]
            if {![llength $clocks]} {
                lappend unclocked [get_full_name $pin]
                continue
            }
            if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
                lappend unreached [get_full_name $pin]
                continue
            }
            foreach clock $clocks {
                dict lappend arrivals $clock $arrival
            }
        }
        if {$kind eq "block" && ![llength $block_pins]} {
            continue
        }
        set label [dict get {flop "register" macro "macro" block "slice"} $kind]
        line [format "  %-38s %10d" "$label clock pins" [llength [set ${kind}_pins]]]
        line [format "  %-38s %10d" "$label clock pins without a clock" [llength $unclocked]]
        line [format "  %-38s %10d" "$label clock pins without an arrival" [llength $unreached]]
        if {[llength $unclocked]} {
            miss "[llength $unclocked] $label clock pins have no clock in $mode at $corner, first [lindex $unclocked 0]"
        }
        # A pin in the clock network that no arrival reaches is not timed,
        # for example behind an arc that case analysis disabled.
        if {[llength $unreached]} {
            miss "[llength $unreached] $label clock pins in $mode at $corner have a clock but no arrival, first [lindex $unreached 0]"
        }
        dict for {clock values} $arrivals {
            set values [lsort -real $values]
            set low  [lindex $values 0]
            set high [lindex $values end]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            line [format "  %-38s %5d pins  min %7.1f  mean %7.1f  max %7.1f  spread %6.1f" \
                "$label insertion, $clock (ps)" [llength $values] $low $mean $high [expr {$high - $low}]]
        }
        if {$kind eq "block"} {
            foreach pin $block_pins {
                if {[get_full_name $pin] ni [concat $unclocked $unreached]} {
                    line [format "    %-36s %10.1f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
                }
            }
        }
    }

    # -------------------------------------------------------------------------
    # Skew between launch and capture
    # -------------------------------------------------------------------------

    foreach check {setup hold} {
        utl::teeStringBegin
        report_clock_skew -$check -digits 1
        set text [utl::teeStringEnd]
        set clocks [regexp -all -inline -line {^Clock (\S+)$} $text]
        set skews  [regexp -all -inline -line "^\\s*(-?\[0-9.\]+) $check skew" $text]
        if {![llength $clocks] || [llength $skews] != [llength $clocks]} {
            miss "report_clock_skew -$check could not be read"
            continue
        }
        foreach {-> clock} $clocks {-> skew} $skews {
            line [format "  %-38s %10.1f" "$check skew, $clock (ps)" $skew]
        }
    }
    line "  report_clock_skew includes the clock uncertainty and the clock-gating checks at ICG pins"
    line "  skew and spread are reported only: the specification's clocking section states no bound"
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

line "END $part misses $misses"
close $section
exit [expr {$misses ? 1 : 0}]
