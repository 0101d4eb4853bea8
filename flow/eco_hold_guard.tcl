# =============================================================================
# eco_hold_guard.tcl
# flow/eco_repair.tcl with the output ports' paths kept out of hold repair
# =============================================================================

# Called in place of flow/eco_repair.tcl by ECO 2's repair stages, with the
# same variables.
#
# An ECO changes no output's logic (flow/eco_patch.tcl stops on an output
# that changes), and the base top met every output's budgets on its routed
# parasitics. In run r16, ECO 2's hold step at FF on placement estimates
# found a hold miss on the output axil_phase that the routed base does not
# have, and its buffer left that output 4.6 ps below its setup budget at SS
# after routing. With the base's extraction in place of the estimates, the
# nets that the patch added had no parasitics and read hold misses of up to
# 57 ps at SS, and the steps inserted 119 buffers. So the estimates stay,
# and while repair_timing -hold runs, every net of an output's fan-in cone,
# back to the registers, the slices, the macros and the input ports, is
# marked do-not-touch, so that the resizer inserts no buffer on it. The marks
# are taken off after each hold repair, before the database is written.

rename repair_timing eco_guarded_repair_timing

proc eco_output_cone_nets {} {
    set block [ord::get_db_block]
    set found {}
    set seen [dict create]
    set stack {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] eq "OUTPUT" && $net ne "NULL"} {
            lappend stack $net
        }
    }
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        set name [$net getName]
        if {[dict exists $seen $name] || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        dict set seen $name 1
        lappend found $net
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            # Registers, clock gates, macros and slices end the cone.
            if {[$master isBlock] || [$master findMTerm CLK] ne "NULL"} {
                continue
            }
            foreach input [$inst getITerms] {
                set other [$input getNet]
                if {[$input isInputSignal] && $other ne "NULL"} {
                    lappend stack $other
                }
            }
        }
    }
    return $found
}

proc repair_timing {args} {
    if {"-hold" ni $args} {
        return [eco_guarded_repair_timing {*}$args]
    }
    set nets {}
    foreach net [eco_output_cone_nets] {
        if {![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend nets $net
        }
    }
    puts "ECO: [llength $nets] nets of the output ports' fan-in cones held out of hold repair"
    set code [catch {eco_guarded_repair_timing {*}$args} result options]
    foreach net $nets {
        $net setDoNotTouch 0
    }
    return -options $options $result
}

source $::env(FLOW_DIR)/eco_repair.tcl
