# =============================================================================
# eco3_spares.tcl
# ECO 3 mapped onto the top's spare cells
# =============================================================================

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/top_settings.tcl
foreach name {IN_DB OUT_DB ECO_CELLS OUT_DIR SLICE_VIEWS THREADS} {
    if {![info exists ::env($name)]} {
        error "ECO 3: $name is not set"
    }
}
set out_dir $::env(OUT_DIR)
set reports $out_dir/reports
set work    $out_dir/eco3_cone
set prefix  eco3
file mkdir $reports $work

# Largest Manhattan distance in um from a used spare to the centre of the
# changed registers (for a spare register, of its module's registers).
set spare_radius [expr {[info exists ::env(SPARE_RADIUS)] ? $::env(SPARE_RADIUS) : 60.0}]

read_db $::env(IN_DB)
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_thread_count $::env(THREADS)

# Only the Liberty functions are read here, so one corner serves.
read_kit_libs SS
read_liberty $::env(SLICE_VIEWS)/sae_slice_slow.lib

# -----------------------------------------------------------------------------
# Base record
# -----------------------------------------------------------------------------

proc net_terms {net} {
    set terms {}
    foreach iterm [$net getITerms] {
        lappend terms [list [$iterm getInst] [[$iterm getMTerm] getName]]
    }
    foreach bterm [$net getBTerms] {
        lappend terms [$bterm getName]
    }
    return [lsort $terms]
}

proc cell_record {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

set base_cells [dict create]
foreach inst [$block getInsts] {
    dict set base_cells $inst [cell_record $inst]
}
set base_terms [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set base_terms $net [net_terms $net]
    }
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance_um {a b} {
    global dbu
    return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($dbu)}]
}

# =============================================================================
# Spare inventory
# =============================================================================

# A spare is free while every input is on its cluster's tie net and every
# output is open; a spare register is free while its data input is tied.
set spares {}
set cluster_members [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_([a-z0-9]+)_([A-Za-z0-9]+)_([0-9]+)$} [$inst getName] -> cluster type index]} {
        continue
    }
    dict lappend cluster_members $cluster $inst
    if {$type in {TIELOx1 TIEHIx1}} {
        continue
    }
    set tie [$block findNet spare_${cluster}_tie]
    if {$tie eq "NULL"} {
        error "ECO 3: cluster $cluster has no tie net"
    }
    set free 1
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$type ne "SDFHx1" && $net ne "NULL"} {
                set free 0
            }
        } elseif {[$iterm isInputSignal] && $pin ni {CLK SE SI} && $net ne $tie} {
            set free 0
        }
    }
    lappend spares [list $inst $type $cluster $free]
}
set free_count [llength [lsearch -all -index 3 $spares 1]]
puts "ECO 3: [dict size $cluster_members] spare clusters, [llength $spares] spare gates and registers, $free_count free"
if {![llength $spares]} {
    error "ECO 3: the database holds no spare cells"
}

# Nearest free spare of a type to a point, within the radius.
set used_spares [dict create]
proc take_spare {type point purpose} {
    global spares used_spares spare_radius
    set best ""
    foreach entry $spares {
        lassign $entry inst entry_type cluster free
        if {$entry_type ne $type || !$free || [dict exists $used_spares $inst]} {
            continue
        }
        set distance [distance_um [center $inst] $point]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $inst $distance $cluster]
        }
    }
    if {$best eq ""} {
        error "ECO 3: no free $type spare is left for $purpose"
    }
    lassign $best inst distance cluster
    if {$distance > $spare_radius} {
        error [format "ECO 3: the nearest free %s spare for %s, %s, is %.1f um away, over the %.1f um radius" \
            $type $purpose [$inst getName] $distance $spare_radius]
    }
    dict set used_spares $inst [list $type $cluster $distance $purpose]
    return $inst
}

# =============================================================================
# Cell functions
# =============================================================================

# A cell output either has a Liberty function of the cell's inputs, or is
# state: flops, clock gates, ties without a function, SRAMs and slices.
proc cell_model {master} {
    global models
    if {[info exists models($master)]} {
        return $models($master)
    }
    set master_object [[ord::get_db] findMaster $master]
    set inputs {}
    set outputs {}
    foreach mterm [$master_object getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        switch [$mterm getIoType] {
            INPUT  { lappend inputs [$mterm getName] }
            OUTPUT { lappend outputs [$mterm getName] }
        }
    }
    set functions {}
    foreach pin $outputs {
        set function ""
        set lib_pin [get_lib_pins -quiet $master/$pin]
        if {![$master_object isBlock] && $lib_pin ne ""} {
            set function [[lindex $lib_pin 0] function]
            foreach name [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function] {
                if {$name ni $inputs} {
                    set function ""
                }
            }
        }
        dict set functions $pin $function
    }
    set models($master) [list $inputs $functions]
    return $models($master)
}

proc is_state {master} {
    lassign [cell_model $master] inputs functions
    foreach {pin function} $functions {
        if {$function eq ""} {
            return 1
        }
    }
    return 0
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# =============================================================================
# ECO netlist
# =============================================================================

# The list comes from flow/eco_netlist.tcl, with the database's spelling.
set handle [open $::env(ECO_CELLS)]
while {[gets $handle line] >= 0} {
    switch [lindex $line 0] {
        port {
            lassign $line - name direction net
            if {$direction eq "INPUT"} {
                set eco_port($net) $name
            } else {
                set eco_output($name) $net
            }
        }
        inst {
            lassign $line - name master pins
            set eco_master($name) $master
            set eco_pins($name) $pins
            lassign [cell_model $master] inputs functions
            foreach {pin net} $pins {
                if {[dict exists $functions $pin]} {
                    set eco_driver($net) [list $name $pin]
                }
            }
        }
    }
}
close $handle

# -----------------------------------------------------------------------------
# Registers of both netlists
# -----------------------------------------------------------------------------

# Registers keep their names through synthesis and the flow; the few left
# unnamed (_NNN_) are paired in netlist order. Spares are in neither list.
set base_state {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] && [is_state [[$inst getMaster] getName]]} {
        dict set base_state [$inst getName] $inst
    }
}
set eco_state {}
foreach name [array names eco_master] {
    if {[is_state $eco_master($name)]} {
        dict set eco_state $name 1
    }
}
set unnamed_base {}
set unnamed_eco {}
foreach name [dict keys $eco_state] {
    if {[dict exists $base_state $name]} {
        set eco_to_base($name) $name
    } elseif {[regexp {^_([0-9]+)_$} $name -> number]} {
        lappend unnamed_eco [list $number $name]
    }
}
foreach name [dict keys $base_state] {
    if {![dict exists $eco_state $name] && [regexp {^_([0-9]+)_$} $name -> number]} {
        lappend unnamed_base [list $number $name]
    }
}
if {[llength $unnamed_eco] == [llength $unnamed_base]} {
    foreach eco [lsort -integer -index 0 $unnamed_eco] base [lsort -integer -index 0 $unnamed_base] {
        set eco_to_base([lindex $eco 1]) [lindex $base 1]
    }
}
set new_state {}
foreach name [lsort [dict keys $eco_state]] {
    if {![info exists eco_to_base($name)]} {
        lappend new_state $name
    }
}
set mapped [dict create]
foreach name [array names eco_to_base] {
    dict set mapped $eco_to_base($name) 1
}
foreach name [dict keys $base_state] {
    set master [[[dict get $base_state $name] getMaster] getName]
    if {![dict exists $mapped $name] && [regexp {^(DFF|SDF)} $master]} {
        error "ECO 3: register $name of the database is missing from the ECO netlist, and no cell may go"
    }
}
puts "ECO 3: [array size eco_to_base] registers in both netlists, [llength $new_state] new: $new_state"

# -----------------------------------------------------------------------------
# Spare registers for new registers
# -----------------------------------------------------------------------------

# A new register takes the free spare register nearest to the registers of
# its module. It stays on its clock leaf, scan enable and chain; only its
# data input changes, and its inverted output serves as the new register's.
# The tree put every spare register on a leaf of the ungated root clock, so
# only a new register on that clock may use one.
proc root_clock_leaf {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || ![regexp {^(BUF|CKINV|INV|HB)} $master]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

set flop_lines {}
set new_registers {}
foreach eco_name $new_state {
    set master $eco_master($eco_name)
    if {![regexp {^DFFHQNx[0-9]} $master]} {
        error "ECO 3: new register $eco_name is a $master; a spare register serves a plain flop only"
    }
    set eco_clock [dict get $eco_pins($eco_name) CLK]
    if {![info exists eco_port($eco_clock)]} {
        error "ECO 3: new register $eco_name is not on a root clock port"
    }
    set module [regsub {\.[^.]*$} $eco_name ""]
    set x 0
    set y 0
    set count 0
    dict for {name inst} $base_state {
        if {[string match $module.* $name]} {
            lassign [center $inst] cx cy
            incr x $cx
            incr y $cy
            incr count
        }
    }
    if {!$count} {
        error "ECO 3: no register of $module is placed"
    }
    set point [list [expr {$x / $count}] [expr {$y / $count}]]
    set inst [take_spare SDFHx1 $point "register $eco_name"]
    set leaf [[$inst findITerm CLK] getNet]
    set root [root_clock_leaf $leaf]
    if {$root ne $eco_port($eco_clock)} {
        error "ECO 3: spare register [$inst getName] is on [$leaf getName], not on a leaf of $eco_port($eco_clock)"
    }
    # The spare keeps its name. Sign-off's equivalence check pairs it with
    # the new register by function, while its clock tree check matches sinks
    # by name and reads a renamed spare as one sink removed and one added.
    set spare_name [$inst getName]
    set eco_to_base($eco_name) $spare_name
    dict set base_state $spare_name $inst
    lappend new_registers [list $eco_name $spare_name]
    lappend flop_lines [format "%-40s on %-24s %-7s %5.1f um from the registers of %s, clock leaf %s" $eco_name \
        $spare_name [lindex [dict get $used_spares $inst] 1] [lindex [dict get $used_spares $inst] 2] $module [$leaf getName]]
}

# =============================================================================
# Simulation
# =============================================================================

# Nets of both netlists are compared by their values over the same patterns
# on every register output and input port, as in the functional ECOs' patch
# stage: in each block of 32 patterns a bus is random, all zeros, all ones,
# sparse or dense. Equal values are taken as equal logic, and sign-off's
# equivalence check proves the result.
set pattern_blocks 2048
expr {srand(7)}

proc random_word {} {
    return [expr {int(rand() * 4294967296.0)}]
}

proc pattern {name} {
    global patterns bus_modes pattern_blocks
    if {[info exists patterns($name)]} {
        return $patterns($name)
    }
    set bus [regsub {\\?\[[0-9]+\\?\]([^\[]*)$} $name {\1}]
    if {![info exists bus_modes($bus)]} {
        set modes {}
        for {set index 0} {$index < $pattern_blocks} {incr index} {
            lappend modes [expr {int(rand() * 5)}]
        }
        set bus_modes($bus) $modes
    }
    set words {}
    foreach mode $bus_modes($bus) {
        switch $mode {
            0 { set word [random_word] }
            1 { set word 0 }
            2 { set word 0xffffffff }
            3 { set word [expr {[random_word] & [random_word] & [random_word] & [random_word]}] }
            4 { set word [expr {[random_word] | [random_word] | [random_word] | [random_word]}] }
        }
        lappend words [format %08x $word]
    }
    set patterns($name) [expr "0x[join $words {}]"]
    return $patterns($name)
}

proc evaluator {master pin} {
    global evaluators
    if {![info exists evaluators($master/$pin)]} {
        lassign [cell_model $master] inputs functions
        set function [dict get $functions $pin]
        set arguments [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]]
        set body [string map {! ~ * & + |} $function]
        set body [regsub -all {\m([A-Za-z_][A-Za-z0-9_]*)\M} $body {$\1}]
        set body [regsub -all {\m1\M} $body {(-1)}]
        set evaluators($master/$pin) [list $arguments [list expr $body]]
    }
    return $evaluators($master/$pin)
}

interp recursionlimit {} 100000

proc eco_value {net} {
    global eco_values eco_driver eco_port eco_pins eco_master eco_to_base
    if {[info exists eco_values($net)]} {
        return $eco_values($net)
    }
    if {[info exists eco_port($net)]} {
        set value [pattern port:$eco_port($net)]
    } elseif {![info exists eco_driver($net)]} {
        set value [pattern open:eco:$net]
    } else {
        lassign $eco_driver($net) inst pin
        lassign [cell_model $eco_master($inst)] inputs functions
        if {[dict get $functions $pin] eq ""} {
            set owner [expr {[info exists eco_to_base($inst)] ? $eco_to_base($inst) : "eco:$inst"}]
            set value [pattern $owner/$pin]
        } else {
            set lambda [evaluator $eco_master($inst) $pin]
            set arguments {}
            foreach input [lindex $lambda 0] {
                if {[dict exists $eco_pins($inst) $input]} {
                    lappend arguments [eco_value [dict get $eco_pins($inst) $input]]
                } else {
                    lappend arguments [pattern open:eco:$inst/$input]
                }
            }
            set value [apply $lambda {*}$arguments]
        }
    }
    set eco_values($net) $value
    return $value
}

proc base_value {net} {
    global base_values
    if {[info exists base_values($net)]} {
        return $base_values($net)
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
        set value [pattern open:[$net getName]]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set value [pattern port:[$bterm getName]]
            }
        }
    } else {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set pin [[$driver getMTerm] getName]
        lassign [cell_model $master] inputs functions
        if {[dict get $functions $pin] eq ""} {
            set value [pattern [$inst getName]/$pin]
        } else {
            set lambda [evaluator $master $pin]
            set arguments {}
            foreach input [lindex $lambda 0] {
                set input_net [[$inst findITerm $input] getNet]
                if {$input_net eq "NULL"} {
                    lappend arguments [pattern open:[$inst getName]/$input]
                } else {
                    lappend arguments [base_value $input_net]
                }
            }
            set value [apply $lambda {*}$arguments]
        }
    }
    set base_values($net) $value
    return $value
}

# -----------------------------------------------------------------------------
# Changed register inputs
# -----------------------------------------------------------------------------

# Clock pins are left out: the tree stays as it is.
set clock_pins {CLK clk}
set changed {}
foreach eco_name [lsort [array names eco_to_base]] {
    set inst [dict get $base_state $eco_to_base($eco_name)]
    lassign [cell_model $eco_master($eco_name)] inputs functions
    foreach {pin eco_net} $eco_pins($eco_name) {
        if {$pin in $clock_pins || $pin ni $inputs} {
            continue
        }
        set net [[$inst findITerm $pin] getNet]
        set before [expr {$net eq "NULL" ? [pattern open:[$inst getName]/$pin] : [base_value $net]}]
        if {$before != [eco_value $eco_net]} {
            lappend changed [list $inst $pin $eco_net]
        }
    }
}

# The chains replace the tied scan outputs of the netlist.
foreach port [array names eco_output] {
    if {[string match $scan_out_port* $port]} {
        continue
    }
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [eco_value $eco_output($port)] != [base_value [$bterm getNet]]} {
        error "ECO 3: output $port changes, which this stage does not patch"
    }
}
puts "ECO 3: [llength $changed] register inputs changed"
foreach entry $changed {
    lassign $entry inst pin eco_net
    puts "ECO 3:   [$inst getName]/$pin"
}

# Database nets by value, in the database's net order. Constants, clock nets
# and tie nets are not shared.
proc value_key {value} {
    return [string range [format %llx $value] end-31 end]
}
set base_by_value [dict create]
foreach net [$block getNets] {
    if {![info exists base_values($net)] || [string match spare_*_tie [$net getName]]} {
        continue
    }
    set value $base_values($net)
    if {$value == 0 || $value == -1 || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set clocked 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] in $clock_pins && [$iterm isInputSignal]} {
            set clocked 1
            break
        }
    }
    if {!$clocked} {
        dict lappend base_by_value [value_key $value] $net
    }
}

proc net_place {net} {
    set driver [net_driver $net]
    if {$driver ne ""} {
        return [center [$driver getInst]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    return ""
}

proc database_match {eco_net near} {
    global base_by_value base_values
    set value [eco_value $eco_net]
    set key [value_key $value]
    set best ""
    if {[dict exists $base_by_value $key]} {
        foreach candidate [dict get $base_by_value $key] {
            if {$base_values($candidate) != $value} {
                continue
            }
            set place [net_place $candidate]
            if {$place eq ""} {
                continue
            }
            set distance [distance_um $place $near]
            if {$best eq "" || $distance < $best_distance} {
                set best $candidate
                set best_distance $distance
            }
        }
    }
    return $best
}

# =============================================================================
# Changed logic
# =============================================================================

# The ECO netlist's cone of each changed input is cut at the first nets that
# the database already holds with the same value (the nearest such net to
# the changed registers), at ports and at register outputs. What lies
# between is the new logic.
proc cut_cone {eco_net near {root 0}} {
    global cone_cells boundary eco_driver eco_master eco_pins eco_port eco_to_base base_state block
    if {[dict exists $boundary $eco_net] || [dict exists $cone_cells $eco_net]} {
        return
    }
    if {!$root} {
        set match [database_match $eco_net $near]
        if {$match ne ""} {
            dict set boundary $eco_net $match
            return
        }
    }
    if {[info exists eco_port($eco_net)]} {
        set bterm [$block findBTerm $eco_port($eco_net)]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "ECO 3: input $eco_port($eco_net) is not in the database"
        }
        dict set boundary $eco_net [$bterm getNet]
        return
    }
    if {![info exists eco_driver($eco_net)]} {
        error "ECO 3: net $eco_net of the ECO netlist has no driver and no match"
    }
    lassign $eco_driver($eco_net) eco_inst pin
    lassign [cell_model $eco_master($eco_inst)] inputs functions
    if {[dict get $functions $pin] eq ""} {
        if {![info exists eco_to_base($eco_inst)]} {
            error "ECO 3: state cell $eco_inst of the ECO netlist has no register in the database"
        }
        set net [[[dict get $base_state $eco_to_base($eco_inst)] findITerm $pin] getNet]
        if {$net eq "NULL"} {
            error "ECO 3: $eco_to_base($eco_inst)/$pin has no net, and a register's output cannot be wired in metal alone"
        }
        dict set boundary $eco_net $net
        return
    }
    dict set cone_cells $eco_net [list $eco_inst $pin]
    foreach input $inputs {
        if {[dict exists $eco_pins($eco_inst) $input]} {
            cut_cone [dict get $eco_pins($eco_inst) $input] $near
        }
    }
}

set x 0
set y 0
foreach entry $changed {
    lassign [center [lindex $entry 0]] cx cy
    incr x $cx
    incr y $cy
}
set changed_centre [list [expr {$x / [llength $changed]}] [expr {$y / [llength $changed]}]]
set index 0
foreach entry $changed {
    set cone_cells [dict create]
    set boundary [dict create]
    cut_cone [lindex $entry 2] $changed_centre 1
    set target_cells($index) $cone_cells
    set target_boundary($index) $boundary
    puts "ECO 3: the cone of [[lindex $entry 0] getName]/[lindex $entry 1] holds [dict size $cone_cells] cells\
        of the ECO netlist over [dict size $boundary] database nets"
    incr index
}

# -----------------------------------------------------------------------------
# Old value joined with a new condition
# -----------------------------------------------------------------------------

# Synthesis may rebuild a whole read multiplexer for one new term, so a cone
# cut by values alone can be large. A changed input whose new value only
# adds ones to its old net's (or only removes them) is first sought as the
# old net ORed (ANDed) with a product of at most six literals, each a net
# of the database or its complement: nets of the cone's boundary, nets up to
# four gates above the old net and three above the same input of the
# register's other bits, and the new registers' outputs.
set pattern_mask [expr {(1 << (32 * $pattern_blocks)) - 1}]

proc upstream_nets {net depth} {
    set found {}
    set front [list $net]
    for {set level 0} {$level < $depth} {incr level} {
        set next {}
        foreach item $front {
            set driver [net_driver $item]
            if {$driver eq "" || [is_state [[[$driver getInst] getMaster] getName]]} {
                continue
            }
            foreach iterm [[$driver getInst] getITerms] {
                set other [$iterm getNet]
                if {[$iterm isInputSignal] && $other ne "NULL" && $other ni $found &&
                    [$other getSigType] ni {POWER GROUND CLOCK}} {
                    lappend found $other
                    lappend next $other
                }
            }
        }
        set front $next
    }
    return $found
}

proc popcount {value} {
    set bits [format %llb $value]
    return [expr {[string length $bits] - [string length [string map {1 ""} $bits]]}]
}

# Literals that are 1 wherever the product must be 1, tried in threes among
# the sixty that leave the fewest of the product's zeros, then greedily up
# to six.
proc product_search {onset offset literals} {
    set covering {}
    foreach literal $literals {
        set value [lindex $literal 2]
        if {($value & $onset) == $onset} {
            lappend covering [list {*}$literal [popcount [expr {$value & $offset}]]]
        }
    }
    set covering [lsort -integer -index 3 $covering]
    set best [lrange $covering 0 59]
    set count [llength $best]
    for {set first 0} {$first < $count} {incr first} {
        if {[lindex $best $first 3] == 0} {
            return [list [lindex $best $first]]
        }
    }
    for {set first 0} {$first < $count} {incr first} {
        set a [expr {[lindex $best $first 2] & $offset}]
        for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
            if {($a & [lindex $best $second 2]) == 0} {
                return [list [lindex $best $first] [lindex $best $second]]
            }
        }
    }
    for {set first 0} {$first < $count} {incr first} {
        set a [expr {[lindex $best $first 2] & $offset}]
        for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
            set ab [expr {$a & [lindex $best $second 2]}]
            for {set third [expr {$second + 1}]} {$third < $count} {incr third} {
                if {($ab & [lindex $best $third 2]) == 0} {
                    return [list [lindex $best $first] [lindex $best $second] [lindex $best $third]]
                }
            }
        }
    }
    set chosen {}
    set rest $offset
    while {[llength $chosen] < 6 && $rest != 0} {
        set pick ""
        foreach literal $covering {
            set left [popcount [expr {$rest & [lindex $literal 2]}]]
            if {$pick eq "" || $left < $pick_left} {
                set pick $literal
                set pick_left $left
            }
        }
        if {$pick eq "" || ($rest & [lindex $pick 2]) == $rest} {
            return {}
        }
        lappend chosen $pick
        set rest [expr {$rest & [lindex $pick 2]}]
    }
    return [expr {$rest == 0 ? $chosen : {}}]
}

set new_outputs {}
foreach eco_name $new_state {
    lappend new_outputs [[[dict get $base_state $eco_to_base($eco_name)] findITerm QN] getNet]
}

set index 0
foreach entry $changed {
    lassign $entry inst pin eco_net
    set target_join($index) {}
    set old [[$inst findITerm $pin] getNet]
    if {$old eq "NULL" || [string match spare_*_tie [$old getName]] || [dict size $target_cells($index)] <= 2} {
        incr index
        continue
    }
    set new_value [expr {[eco_value $eco_net] & $pattern_mask}]
    set old_value [expr {[base_value $old] & $pattern_mask}]
    if {($old_value & ~$new_value & $pattern_mask) == 0} {
        set kind or
        set onset [expr {$new_value & ~$old_value & $pattern_mask}]
        set offset [expr {~$new_value & $pattern_mask}]
    } elseif {($new_value & ~$old_value & $pattern_mask) == 0} {
        set kind and
        set onset [expr {$old_value & ~$new_value & $pattern_mask}]
        set offset [expr {$new_value}]
    } else {
        incr index
        continue
    }
    # The same input of the other bits of the register's bus
    set bus [regsub -all {\\\[[0-9]+\\\]} [$inst getName] {[*]}]
    set siblings {}
    dict for {name other} $base_state {
        if {$other ne $inst && [regsub -all {\\\[[0-9]+\\\]} $name {[*]}] eq $bus} {
            set sibling_net [[$other findITerm $pin] getNet]
            if {$sibling_net ne "NULL"} {
                lappend siblings {*}[upstream_nets $sibling_net 3]
            }
        }
    }
    set candidates [concat [dict values $target_boundary($index)] [upstream_nets $old 4] $siblings $new_outputs]
    set literals {}
    foreach net [lsort -unique $candidates] {
        if {$net eq $old || [string match spare_*_tie [$net getName]] || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set value [expr {[base_value $net] & $pattern_mask}]
        if {$value == 0 || $value == $pattern_mask} {
            continue
        }
        lappend literals [list $net 0 $value] [list $net 1 [expr {~$value & $pattern_mask}]]
    }
    set product [product_search $onset $offset $literals]
    if {[llength $product]} {
        set target_join($index) [list $kind $old $product]
        puts "ECO 3: [$inst getName]/$pin is its old net $kind a product of [llength $product] literals:\
            [lmap literal $product {string cat [expr {[lindex $literal 1] ? "!" : ""}] [[lindex $literal 0] getName]}]"
    }
    incr index
}

# -----------------------------------------------------------------------------
# Cone module
# -----------------------------------------------------------------------------

# The new logic becomes a Verilog module over the database nets that it
# reads, written from the cells' Liberty functions, so that it can be mapped
# again onto the spare types alone.
set inputs_of_module {}
set input_net [dict create]
set input_of_net [dict create]
proc module_input {net} {
    global inputs_of_module input_net input_of_net
    if {![dict exists $input_of_net $net]} {
        set name b[llength $inputs_of_module]
        lappend inputs_of_module $name
        dict set input_net $name $net
        dict set input_of_net $net $name
    }
    return [dict get $input_of_net $net]
}

set signal_of [dict create]
set signal_count 0
proc signal {eco_net} {
    global signal_of signal_count
    if {![dict exists $signal_of $eco_net]} {
        dict set signal_of $eco_net s$signal_count
        incr signal_count
    }
    return [dict get $signal_of $eco_net]
}

set lines {}
set outputs_of_module {}
set output_sink [dict create]
set cells_written [dict create]
set index 0
foreach entry $changed {
    lassign $entry inst pin eco_net
    set name t[llength $outputs_of_module]
    lappend outputs_of_module $name
    dict set output_sink $name [list $inst $pin]
    if {[llength $target_join($index)]} {
        lassign $target_join($index) kind old product
        set terms [lmap literal $product {
            string cat [expr {[lindex $literal 1] ? "~" : ""}] [module_input [lindex $literal 0]]
        }]
        if {$kind eq "or"} {
            lappend lines "  assign $name = [module_input $old] | ([join $terms { & }]);"
        } else {
            lappend lines "  assign $name = [module_input $old] & ~([join $terms { & }]);"
        }
        incr index
        continue
    }
    dict for {boundary_net net} $target_boundary($index) {
        if {[dict exists $signal_of $boundary_net] && [dict get $signal_of $boundary_net] ne [module_input $net]} {
            error "ECO 3: ECO net $boundary_net stands for two database nets"
        }
        dict set signal_of $boundary_net [module_input $net]
    }
    dict for {cell_net driver} $target_cells($index) {
        if {[dict exists $cells_written $cell_net]} {
            continue
        }
        dict set cells_written $cell_net 1
        lassign $driver eco_inst cell_pin
        set function [dict get [lindex [cell_model $eco_master($eco_inst)] 1] $cell_pin]
        set expression [string map {! ~ * & + |} $function]
        set expression [regsub -all {\m([A-Za-z_][A-Za-z0-9_]*)\M} $expression {<\1>}]
        foreach {input other} $eco_pins($eco_inst) {
            set expression [string map [list <$input> [signal $other]] $expression]
        }
        if {[regexp {<} $expression]} {
            error "ECO 3: cell $eco_inst has an open input in $function"
        }
        lappend lines "  assign [signal $cell_net] = $expression;"
    }
    lappend lines "  assign $name = [signal $eco_net];"
    incr index
}

set wires {}
foreach name [lsort -unique [dict values $signal_of]] {
    if {$name ni $inputs_of_module} {
        lappend wires $name
    }
}
set handle [open $work/cone.v w]
puts $handle "module eco3_cone ([join [concat $inputs_of_module $outputs_of_module] {, }]);"
foreach name $inputs_of_module {
    puts $handle "  input $name;"
}
foreach name $outputs_of_module {
    puts $handle "  output $name;"
}
foreach name $wires {
    puts $handle "  wire $name;"
}
puts $handle [join $lines \n]
puts $handle "endmodule"
close $handle

set handle [open $work/cone_nets.txt w]
dict for {name net} $input_net {
    puts $handle [list $name [$net getName]]
}
dict for {name sink} $output_sink {
    lassign $sink inst pin
    puts $handle [list $name [$inst getName]/$pin]
}
close $handle

# -----------------------------------------------------------------------------
# Spare cell library
# -----------------------------------------------------------------------------

# The kit's cells of the spare types, in the spares' flavour, as one
# Liberty file for ABC.
# ABC stops on a library without a buffer (status B), so BUFx2 is read
# too; a buffer that it places is a plain connection.
set gate_types {INVx1 NAND2x1 NOR2x1 AOI21x1 OAI21x1 AO21x1 OA21x2 AND2x2 OR2x2 XOR2x2}
set library_types [concat $gate_types BUFx2]
set header ""
set cell_text [dict create]
foreach file [kit_libs SS [dict get {L LVT R RVT SL SLVT} $primary_vt]] {
    set handle [open $file rb]
    set text [read $handle]
    close $handle
    if {[string match *.gz $file]} {
        set text [zlib gunzip $text]
    }
    set first [string first "  cell (" $text]
    if {$header eq "" && $first > 0} {
        set header [string range $text 0 $first-1]
    }
    foreach type $library_types {
        set start [string first "cell (${type}_ASAP7_75t_$primary_vt)" $text]
        if {$start < 0} {
            continue
        }
        set depth 0
        set open [string first "\{" $text $start]
        for {set index $open} {$index < [string length $text]} {incr index} {
            switch -- [string index $text $index] {
                "\{" { incr depth }
                "\}" { incr depth -1 }
            }
            if {!$depth} {
                break
            }
        }
        dict set cell_text $type [string range $text $start $index]
    }
}
foreach type $library_types {
    if {![dict exists $cell_text $type]} {
        error "ECO 3: the kit's Liberty files hold no ${type}_ASAP7_75t_$primary_vt"
    }
}
set spare_lib $work/spare_cells.lib
set handle [open $spare_lib w]
puts $handle [regsub {library \([^)]*\)} $header "library (eco3_spare_cells)"]
foreach type $library_types {
    puts $handle "  [dict get $cell_text $type]"
}
puts $handle "\}"
close $handle

# -----------------------------------------------------------------------------
# Mapping onto the spare types
# -----------------------------------------------------------------------------

# ABC maps the cone onto the spare types. A type that has too few free
# spares within the radius is left out and the cone mapped again.
proc map_cone {types} {
    global work gate_types spare_lib primary_vt
    set dont_use {}
    foreach type $gate_types {
        if {$type ni $types} {
            lappend dont_use -dont_use ${type}_ASAP7_75t_$primary_vt
        }
    }
    set script [join [list \
        "read_verilog $work/cone.v" \
        "hierarchy -top eco3_cone" \
        "proc" "flatten" "opt -full" "techmap" "opt -full" \
        "abc -liberty $spare_lib [join $dont_use { }]" \
        "opt_clean -purge" \
        "stat -liberty $spare_lib" \
        "write_blif -gates $work/mapped.blif"] "; "]
    if {[catch {exec yosys -q -l $work/yosys.log -p $script} message]} {
        error "ECO 3: Yosys failed on the cone (see $work/yosys.log): $message"
    }
    set gates {}
    set aliases [dict create]
    set handle [open $work/mapped.blif]
    set text [read $handle]
    close $handle
    set text [string map [list "\\\n" " "] $text]
    set lines [split $text \n]
    for {set index 0} {$index < [llength $lines]} {incr index} {
        set line [string trim [lindex $lines $index]]
        if {[string match ".gate *" $line]} {
            set words [lrange $line 1 end]
            set master [lindex $words 0]
            set type [regsub {_ASAP7_75t_\w+$} $master ""]
            set pins {}
            foreach word [lrange $words 1 end] {
                lassign [split $word =] pin signal
                lappend pins $pin $signal
            }
            if {$type eq "BUFx2"} {
                dict set aliases [dict get $pins Y] [dict get $pins A]
            } else {
                lappend gates [list $type $pins]
            }
        } elseif {[string match ".names *" $line]} {
            set names [lrange $line 1 end]
            set cover [string trim [lindex $lines [expr {$index + 1}]]]
            if {[llength $names] == 2 && $cover eq "1 1"} {
                dict set aliases [lindex $names 1] [lindex $names 0]
                incr index
            } elseif {[llength $names] == 1} {
                # A constant's driver, which Yosys writes whether used or not.
                # A gate or output that reads it finds no net below.
                continue
            } else {
                error "ECO 3: the mapped cone holds a constant or a cover that no spare gives: $line"
            }
        }
    }
    return [list $gates $aliases]
}

# The cone's anchor is the centre of its changed registers. Its other
# nets keep their wires and are reached by stubs from the nearest piece
# of wire, so their drivers' places do not count.
set x 0
set y 0
foreach name $outputs_of_module {
    lassign [center [lindex [dict get $output_sink $name] 0]] cx cy
    incr x $cx
    incr y $cy
}
set anchor [list [expr {$x / [llength $outputs_of_module]}] [expr {$y / [llength $outputs_of_module]}]]

# ABC needs an inverter, so INVx1 stays in every mapping.
set types $gate_types
for {set attempt 1} {1} {incr attempt} {
    if {[catch {map_cone $types} mapping]} {
        if {$attempt == 1} {
            error $mapping
        }
        error "ECO 3: too few free $short spares within $spare_radius um of the cone, and no mapping without\
            them ($mapping)"
    }
    lassign $mapping gates aliases
    set needs [dict create]
    foreach gate $gates {
        dict incr needs [lindex $gate 0]
    }
    puts "ECO 3: mapping $attempt gives [llength $gates] gates: $needs"

    # Free spares of each type within the radius.
    set short ""
    dict for {type count} $needs {
        set near 0
        foreach entry $spares {
            lassign $entry inst entry_type cluster free
            if {$entry_type eq $type && $free && ![dict exists $used_spares $inst] &&
                [distance_um [center $inst] $anchor] <= $spare_radius} {
                incr near
            }
        }
        if {$near < $count} {
            set short $type
            break
        }
    }
    if {$short eq ""} {
        break
    }
    if {$short eq "INVx1" || $attempt >= 8} {
        error "ECO 3: too few free $short spares within $spare_radius um of the cone, and no mapping without it"
    }
    puts "ECO 3: too few free $short spares near the cone; it is mapped again without them"
    set types [lsearch -all -inline -not -exact $types $short]
}

# =============================================================================
# Patch
# =============================================================================

# Each gate takes the free spare of its type nearest to the cone's anchor.
set net_of_signal [dict create]
dict for {name net} $input_net {
    dict set net_of_signal $name $net
}
proc resolve {signal} {
    global aliases
    while {[dict exists $aliases $signal]} {
        set signal [dict get $aliases $signal]
    }
    return $signal
}

set new_nets {}
proc new_net {} {
    global block prefix new_nets
    set net [odb::dbNet_create $block ${prefix}_net_[llength $new_nets]]
    lappend new_nets $net
    return $net
}

# Spare ties and spare gates are dont_touch, which bars every connection
# change: the used gates lose it for good, the tie nets only meanwhile.
set tie_nets [dict create]
proc free_inst {inst} {
    global block tie_nets used_spares
    $inst setDoNotTouch 0
    set cluster [lindex [dict get $used_spares $inst] 1]
    set tie [$block findNet spare_${cluster}_tie]
    if {$tie ne "NULL"} {
        $tie setDoNotTouch 0
        dict set tie_nets $tie 1
    }
}

set gate_lines {}
set gate_insts {}
foreach gate $gates {
    lassign $gate type pins
    set inst [take_spare $type $anchor "a $type of the cone"]
    free_inst $inst
    lappend gate_insts [list $inst $pins]
}

# Outputs first, so that every mapped signal has its net.
# A spare that an earlier step already wired, or that a gate of this cone
# holds, is never wired twice.
foreach entry $gate_insts {
    lassign $entry inst pins
    set tie [$block findNet spare_[lindex [dict get $used_spares $inst] 1]_tie]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {([$iterm isOutputSignal] && $net ne "NULL") || ([$iterm isInputSignal] && $net ne $tie)} {
            error "ECO 3: spare [$inst getName] would be used twice ([[$iterm getMTerm] getName] is on\
                [expr {$net eq "NULL" ? "no net" : [$net getName]}])"
        }
    }
}

foreach entry $gate_insts {
    lassign $entry inst pins
    foreach {pin signal} $pins {
        if {[[$inst findITerm $pin] isOutputSignal]} {
            set net [new_net]
            [$inst findITerm $pin] connect $net
            dict set net_of_signal $signal $net
        }
    }
}
foreach entry $gate_insts {
    lassign $entry inst pins
    foreach {pin signal} $pins {
        set iterm [$inst findITerm $pin]
        if {[$iterm isOutputSignal]} {
            continue
        }
        set signal [resolve $signal]
        if {![dict exists $net_of_signal $signal]} {
            error "ECO 3: mapped signal $signal at [$inst getName]/$pin has no net"
        }
        $iterm disconnect
        $iterm connect [dict get $net_of_signal $signal]
    }
}

# The changed register inputs move to the new logic.
set patched_lines {}
foreach name $outputs_of_module {
    lassign [dict get $output_sink $name] inst pin
    set signal [resolve $name]
    if {![dict exists $net_of_signal $signal]} {
        error "ECO 3: output $name of the cone has no net"
    }
    set net [dict get $net_of_signal $signal]
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {[dict exists $used_spares $inst]} {
        free_inst $inst
    }
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    lappend patched_lines [format "%-50s %-3s %s (was %s)" [$inst getName] $pin [$net getName] \
        [expr {$old eq "NULL" ? "open" : [$old getName]}]]
}
foreach tie [dict keys $tie_nets] {
    $tie setDoNotTouch 1
}

# =============================================================================
# Checks and change list
# =============================================================================

# Metal alone: every cell keeps its master, place, orientation and status,
# and no cell is added or removed.
if {[llength [$block getInsts]] != [dict size $base_cells]} {
    error "ECO 3: the database holds [llength [$block getInsts]] cells, the base [dict size $base_cells]"
}
dict for {inst record} $base_cells {
    if {[cell_record $inst] ne $record} {
        error "ECO 3: cell [$inst getName] changed from $record to [cell_record $inst]"
    }
}

# Nets whose pins changed: a net that lost a pin is routed again in full, so
# that no wire stays at a pin of another net; a net that only gained pins
# keeps its wire and gets stubs to them.
set route_nets {}
set stub_pins {}
set rewired {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $base_terms $net]} {
        lappend route_nets $net
        continue
    }
    set before [dict get $base_terms $net]
    set now [net_terms $net]
    if {$now eq $before} {
        continue
    }
    foreach term [concat $before $now] {
        if {($term ni $before || $term ni $now) && [llength $term] == 2 &&
            ![dict exists $used_spares [lindex $term 0]] && [lindex $term 0] ni $rewired} {
            lappend rewired [lindex $term 0]
        }
    }
    set lost 0
    foreach term $before {
        if {$term ni $now} {
            set lost 1
        }
    }
    if {$lost || [$net getWire] eq "NULL"} {
        lappend route_nets $net
    } else {
        foreach term $now {
            if {$term ni $before} {
                lassign $term inst pin
                lappend stub_pins [list [$net getName] [$inst getName] $pin]
            }
        }
    }
}
foreach net $route_nets {
    if {[$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
        error "ECO 3: the clock net [$net getName] would be routed again"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

write_db $::env(OUT_DB)

# The route stage reads this list: the spares used, the new registers,
# the nets to route in full and the pins to reach by stubs.
set handle [open $out_dir/${prefix}_patch_changes.txt w]
puts $handle "# Generated by flow/eco3_spares.tcl from $::env(IN_DB) and $::env(ECO_CELLS)"
dict for {inst use} $used_spares {
    lassign $use type cluster distance
    puts $handle [list spare [$inst getName] $type $cluster [format %.2f $distance]]
}
foreach item $new_registers {
    puts $handle [list register {*}$item]
}
foreach inst $rewired {
    puts $handle [list rewired [$inst getName]]
}
foreach net $route_nets {
    puts $handle [list route_net [$net getName]]
}
foreach pin $stub_pins {
    puts $handle [list stub_pin {*}$pin]
}
close $handle

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set summary [open $reports/${prefix}_patch.txt w]
puts $summary [format "%-24s %d" register_inputs_changed [llength $changed]]
puts $summary [format "%-24s %d" registers_added [llength $new_state]]
puts $summary [format "%-24s %d" cone_cells_eco_netlist [dict size $cone_cells]]
puts $summary [format "%-24s %d" boundary_nets [dict size $boundary]]
puts $summary [format "%-24s %d" spare_gates_used [llength $gates]]
puts $summary [format "%-24s %d" spares_used [dict size $used_spares]]
puts $summary [format "%-24s %.1f" spare_radius_um $spare_radius]
puts $summary [format "%-24s %d" nets_routed [llength $route_nets]]
puts $summary [format "%-24s %d" stub_pins [llength $stub_pins]]
puts $summary [format "%-24s %d" other_cells_rewired [llength $rewired]]
puts $summary "\nSpares used, with their distance in um from the centre of the changed registers"
puts $summary "(for the register, from the centre of its module's registers) and the nets that they join"
dict for {inst use} $used_spares {
    lassign $use type cluster distance purpose
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets [[$iterm getMTerm] getName]=[$net getName]
        }
    }
    puts $summary [format "%-36s %-8s %-7s %5.1f  %s" [$inst getName] $type $cluster $distance $nets]
}
puts $summary "\nNew registers on spare registers"
puts $summary [join $flop_lines \n]
puts $summary "\nPatched inputs"
puts $summary [join $patched_lines \n]
puts $summary "\nNets routed in full"
puts $summary [join [lmap net $route_nets {$net getName}] \n]
puts $summary "\nPins reached by stubs from kept wires"
puts $summary [join $stub_pins \n]
close $summary
puts "ECO 3: [dict size $used_spares] spares used, [llength $route_nets] nets to route, [llength $stub_pins] stubs"
