# =============================================================================
# check_floorplan.tcl
# Slice floorplan, pin, layer and scan targets
# =============================================================================

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/slice_settings.tcl

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$tech getDbUnitsPerMicron]
set misses 0

proc miss {message} {
    global misses
    incr misses
    puts "MISS: $message"
}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc plain_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

# -----------------------------------------------------------------------------
# Planted fault
# -----------------------------------------------------------------------------

# CHECK_FAULT=turned_sram turns one SRAM in this session's copy, which the
# orientation check must catch.
if {[info exists ::env(CHECK_FAULT)] && $::env(CHECK_FAULT) eq "turned_sram"} {
    foreach inst [$block getInsts] {
        if {[regexp "^$sram_name_pattern\$" [plain_name $inst] -> index] && $index == 3} {
            $inst setPlacementStatus PLACED
            $inst setOrient R180
            $inst setPlacementStatus FIRM
            puts "Planted fault: [plain_name $inst] turned to R180"
        }
    }
}

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used_area [expr {$used_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$used_area / $core_area}]
set tolerance 0.015
if {abs($utilization - $target_utilization) > $tolerance} {
    miss [format "utilization %.1f%%, target %.0f%% within %.1f points" \
        [expr {100 * $utilization}] [expr {100 * $target_utilization}] [expr {100 * $tolerance}]]
}
set ratio [expr {double([$core dx]) / [$core dy]}]
if {abs($ratio - $aspect_ratio) > 0.05} {
    miss [format "core aspect %.2f, target %.2f" $ratio $aspect_ratio]
}
puts [format "Utilization %.1f%%, core %.2f x %.2f um, aspect %.2f" \
    [expr {100 * $utilization}] [um [$core dx]] [um [$core dy]] $ratio]

# -----------------------------------------------------------------------------
# SRAM row
# -----------------------------------------------------------------------------

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    if {![regexp "^$sram_name_pattern\$" [plain_name $inst] -> index]} {
        miss "SRAM [plain_name $inst] has no index in its name"
        continue
    }
    lappend srams [list $index $inst]
}
set srams [lsort -integer -index 0 $srams]
if {[lmap entry $srams {lindex $entry 0}] ne {0 1 2 3 4 5 6 7}} {
    miss "SRAM indices are [lmap entry $srams {lindex $entry 0}], expected 0 to 7"
}

set previous_right ""
set row_y ""
foreach entry $srams {
    lassign $entry index inst
    set name [plain_name $inst]
    set box [$inst getBBox]
    set expected [expr {$index % 2 == 0 ? "MY" : "R0"}]
    if {[$inst getOrient] ne $expected} {
        miss "$name orientation [$inst getOrient], expected $expected so that its pins face the channel"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        miss "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] ||
        [$box yMax] > [$core yMax]} {
        miss "$name lies outside the core"
    }
    if {[um [expr {[$core yMax] - [$box yMax]}]] > $sram_track_pitch} {
        miss "$name is not on the top edge of the core"
    }
    if {$row_y ne "" && [$box yMin] != $row_y} {
        miss "$name is not in one row with the other SRAMs"
    }
    set row_y [$box yMin]
    if {$previous_right ne ""} {
        set gap [um [expr {[$box xMin] - $previous_right}]]
        if {$index % 2 == 1 && abs($gap - $sram_channel) > 0.1} {
            miss [format "%s channel %.3f um, expected %.1f um" $name $gap $sram_channel]
        }
        if {$gap < 0} {
            miss "$name overlaps its left neighbour or is out of index order"
        }
    }
    set previous_right [$box xMax]
}

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------

# Before legalization (the database from global placement) the placer's
# buffers stand where their nets are, so only fixed cells are held to the
# keep-outs there. A legalized database holds every cell to them.
set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu  [expr {round($row_height * $dbu)}]
set off_grid 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
        lassign [$inst getLocation] x y
        if {($x - [$core xMin]) % $site_dbu || ($y - [$core yMin]) % $row_dbu} {
            incr off_grid
        }
    }
}
set legalized [expr {$off_grid == 0}]
puts "Keep-outs: [expr {$legalized ? "every cell" : "fixed cells only, $off_grid cells are not legalized"}]"

set halo_x [expr {round($sram_halo_x * $dbu)}]
set halo_y [expr {round($sram_halo_y * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
        continue
    }
    if {!$legalized && ![$inst isFixed]} {
        continue
    }
    set box [$inst getBBox]
    foreach entry $srams {
        set sram_box [[lindex $entry 1] getBBox]
        if {[$box xMax] > [$sram_box xMin] - $halo_x && [$box xMin] < [$sram_box xMax] + $halo_x &&
            [$box yMax] > [$sram_box yMin] - $halo_y && [$box yMin] < [$sram_box yMax] + $halo_y} {
            incr intruders
            if {$intruders <= 5} {
                miss "[plain_name $inst] lies in the keep-out of [plain_name [lindex $entry 1]]"
            }
        }
    }
}
if {$intruders > 5} {
    miss "[expr {$intruders - 5}] more cells lie in SRAM keep-outs"
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

set die [$block getDieArea]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
set group_spans {}
foreach {group patterns} $pin_groups {
    set low ""
    set high ""
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set matched 1
            }
        }
        if {!$matched} {
            continue
        }
        set pins [$bterm getBPins]
        if {[llength $pins] != 1} {
            miss "port $name has [llength $pins] pins"
            continue
        }
        set pin_box [lindex [[lindex $pins 0] getBoxes] 0]
        set layer [[$pin_box getTechLayer] getName]
        if {$layer ne $pin_layer} {
            miss "port $name is on $layer, expected $pin_layer"
        }
        if {[$pin_box yMin] != [$die yMin]} {
            miss "port $name is not on the bottom edge"
        }
        if {[$pin_box xMin] < $die_middle} {
            miss "port $name is in the left half of the bottom edge"
        }
        set low  [expr {$low eq "" ? [$pin_box xMin] : min($low, [$pin_box xMin])}]
        set high [expr {$high eq "" ? [$pin_box xMax] : max($high, [$pin_box xMax])}]
    }
    if {$low eq ""} {
        miss "pin group $group has no ports"
        continue
    }
    lappend group_spans $group $low $high
}
set previous_high ""
foreach {group low high} $group_spans {
    if {$previous_high ne "" && $low < $previous_high} {
        miss "pin group $group is not to the right of the group before it"
    }
    set previous_high $high
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M6"} {
                    miss "supply pin [$bterm getName] is on [[$box getTechLayer] getName], expected M6"
                }
            }
        }
    }
}

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

set top_level [[$tech findLayer $max_signal_layer] getRoutingLevel]
if {$max_signal_layer ne "M6"} {
    miss "the flow routes signals up to $max_signal_layer, expected M6"
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                miss "supply net [$net getName] has a shape on [$layer getName]"
                break
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                miss "net [$net getName] is routed on [$layer getName]"
                break
            }
        }
    }
}

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

array set scan_twin $scan_swap
set scan_flops {}
foreach inst [$block getInsts] {
    set base [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] ""]
    if {[string match SDFH* $base]} {
        lappend scan_flops $inst
    } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $base]} {
        miss "[plain_name $inst] is a $base, not a scan flop"
    }
}
if {![llength $scan_flops]} {
    miss "the design has no scan flops"
}

# Nets that a buffer only repeats count as one.
proc repeated_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets {*}[repeated_nets [$output getNet]]
                }
            }
        }
    }
    return $nets
}

set enable_nets [repeated_nets [$block findNet $scan_enable_port]]
foreach inst $scan_flops {
    if {[[$inst findITerm SE] getNet] ni $enable_nets} {
        miss "[plain_name $inst] SE is not on $scan_enable_port"
    }
}

set visited [dict create]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
    set out_bterm [$block findBTerm "$scan_out_port\[$chain\]"]
    set length 0
    set last ""
    while {1} {
        set next {}
        set reached_out 0
        foreach repeated [repeated_nets $net] {
            foreach iterm [$repeated getITerms] {
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend next [$iterm getInst]
                }
            }
            if {[$out_bterm getNet] eq $repeated} {
                set reached_out 1
            }
        }
        if {$reached_out && ![llength $next]} {
            break
        }
        if {[llength $next] != 1} {
            miss "chain $chain forks or breaks after $length flops"
            break
        }
        set inst [lindex $next 0]
        if {[dict exists $visited [$inst getId]]} {
            miss "chain $chain revisits [plain_name $inst]"
            break
        }
        dict set visited [$inst getId] $chain
        set last $inst
        incr length
        set net [[$inst findITerm QN] getNet]
    }
    if {$last ne "" && [string match $sync_first_stage_pattern [plain_name $last]]} {
        miss "chain $chain ends on synchronizer stage [plain_name $last]"
    }
    puts "Scan chain $chain: $length flops"
}
set unchained [expr {[llength $scan_flops] - [dict size $visited]}]
if {$unchained} {
    miss "$unchained scan flops are on no chain"
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {$misses} {
    puts "check_floorplan: FAILED with $misses misses on $::env(CHECK_DB)"
    exit 1
}
puts "check_floorplan: PASSED on $::env(CHECK_DB)"
