# =============================================================================
# eco_count.tcl
# ECO cell count against the frozen base
# =============================================================================

foreach name {OUT_DIR ECO_NAME CEILING FINAL_DB BASE_CELLS CHANGE_LISTS} {
    if {![info exists ::env($name)]} {
        error "Count: $name is not set"
    }
}
set out_dir  $::env(OUT_DIR)
set reports  $out_dir/reports
file mkdir $reports
set prefix   $::env(ECO_NAME)
set ceiling  $::env(CEILING)

read_db $::env(FINAL_DB)
set block [ord::get_db_block]
if {[info exists ::env(COUNT_FAULT)]} {
    source $::env(COUNT_FAULT)
}

# -----------------------------------------------------------------------------
# Base cells
# -----------------------------------------------------------------------------

# Written by the patch stage from the routed base database. Fill, taps and
# other cells without signal pins are left out on both sides, as sign-off's
# frozen check leaves them out.
proc is_logic {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            return 1
        }
    }
    return 0
}

set db [ord::get_db]
set base [dict create]
set handle [open $::env(BASE_CELLS)]
while {[gets $handle line] >= 0} {
    if {[string match #* $line]} {
        continue
    }
    lassign $line name master x y orient
    set master_object [$db findMaster $master]
    if {$master_object ne "NULL" && [is_logic $master_object]} {
        dict set base $name [list $master $x $y $orient]
    }
}
close $handle
if {![dict size $base]} {
    error "Count: no base cells in $::env(BASE_CELLS)"
}

# -----------------------------------------------------------------------------
# Changes
# -----------------------------------------------------------------------------

set added   {}
set moved   {}
set resized {}
set flops   {}
set seen    [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_logic $master]} {
        continue
    }
    set name [$inst getName]
    dict set seen $name 1
    if {![dict exists $base $name]} {
        lappend added $name
        if {[regexp {^(DFF|SDF)} [$master getName]]} {
            lappend flops $name
        }
        continue
    }
    lassign [dict get $base $name] base_master x y orient
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
        lappend moved $name
    }
    if {[$master getName] ne $base_master} {
        lappend resized $name
    }
}
set removed {}
foreach name [dict keys $base] {
    if {![dict exists $seen $name]} {
        lappend removed $name
    }
}

# The ceiling counts cells added or moved; removed and resized cells are
# reported beside it.
set changed [expr {[llength $added] + [llength $moved]}]
set summary [open $reports/${prefix}_count.txt w]
foreach {label value} [list \
        base_cells    [dict size $base] \
        cells_added   [llength $added] \
        flops_added   [llength $flops] \
        cells_moved   [llength $moved] \
        cells_removed [llength $removed] \
        cells_resized [llength $resized] \
        added_moved   $changed \
        ceiling       $ceiling] {
    puts $summary [format "%-14s %d" $label $value]
    puts [format "Count: %-14s %d" $label $value]
}
puts $summary "\nMoved cells"
puts $summary [join $moved \n]
puts $summary "\nRemoved cells"
puts $summary [join $removed \n]
close $summary

# -----------------------------------------------------------------------------
# Exceptions of the frozen check
# -----------------------------------------------------------------------------

# The exceptions come from the cells that the patch and repair stages list
# as changed by them (CHANGE_LISTS): the cells added, removed and rewired and
# the flops that join clock leaf nets (patch), and the cells that a repair
# stage created, resized or, in its legalization, moved. Nothing is taken
# from the comparison above, so a move of any other cell is left for
# sign-off's frozen check to judge. That check refuses an exception that
# matches no change (367 such names in the first sign-off run of slice-eco1-r6,
# which listed every cell on the lists), so only the listed kinds that it
# judges are written: removed cells, flops added on clock leaves, and cells
# that a repair stage moved. Names are written without escapes, as that
# check prints them.
set listed [dict create]
set excepted [dict create]
set created [dict create]
set moved_only [dict create]
set kept_kinds [dict create]
set kinds [dict create]
foreach list_file $::env(CHANGE_LISTS) {
    set handle [open $list_file]
    while {[gets $handle line] >= 0} {
        if {[string match #* $line] || ![string length [string trim $line]]} {
            continue
        }
        if {[llength $line] != 2} {
            error "Count: unreadable line in $list_file: $line"
        }
        lassign $line kind name
        set plain [string map {\\ ""} $name]
        switch -- $kind {
            added - rewired - created - resized {
                dict set listed $plain 1
                dict incr kinds $kind
                if {$kind in {added created}} {
                    dict set created $plain 1
                }
            }
            removed - leaf_flop - moved {
                dict set listed $plain 1
                dict set excepted $plain 1
                dict incr kinds $kind
                if {$kind eq "moved"} {
                    dict set moved_only $plain 1
                } elseif {$kind eq "removed" && [dict exists $created $plain]} {
                    # Created by an earlier stage and removed by a later
                    # one: never in the base, so nothing for the frozen
                    # check to except.
                    dict unset excepted $plain
                } else {
                    dict set kept_kinds $plain 1
                }
            }
            leaf_net {
            }
            default {
                error "Count: unknown kind $kind in $list_file"
            }
        }
    }
    close $handle
}
# A cell that a stage created and a later repair moved was never in the
# base, so the frozen check sees no move of it and refuses the exception.
foreach name [dict keys $moved_only] {
    if {[dict exists $created $name] && ![dict exists $kept_kinds $name]} {
        dict unset excepted $name
    }
}

set unlisted {}
foreach name [concat $moved $removed $flops] {
    if {![dict exists $excepted [string map {\\ ""} $name]]} {
        lappend unlisted $name
    }
}
set handle [open $reports/${prefix}_count.txt a]
puts $handle "\nListed as changed by the patch and repair stages"
dict for {kind count} $kinds {
    puts $handle [format "%-14s %d" $kind $count]
}
puts $handle "\nMoved, removed or added flops not excepted, left for the frozen check"
puts $handle [join $unlisted \n]
close $handle
puts "Count: [dict size $listed] cells listed as changed, [dict size $excepted] excepted, [llength $unlisted] moved, removed or added flops not listed"

set handle [open $out_dir/${prefix}_frozen.toml w]
puts $handle "# Generated by flow/eco_count.tcl from the change lists of the patch and repair stages:"
foreach list_file $::env(CHANGE_LISTS) {
    puts $handle "#     $list_file"
}
puts $handle "\[frozen\]"
puts $handle "except = \["
foreach name [lsort [dict keys $excepted]] {
    puts $handle "    \"$name\","
}
puts $handle "\]"
close $handle

if {$changed > $ceiling} {
    error "Count: $changed cells added or moved, over the ceiling of $ceiling"
}
puts "Count: $changed cells added or moved, ceiling $ceiling"
