# =============================================================================
# eco_netlist.tcl
# Cell list of a level's ECO netlist
# =============================================================================

source $::env(FLOW_DIR)/platform.tcl
set level $::env(LEVEL)
source $::env(FLOW_DIR)/${level}_settings.tcl

read_kit_lefs
read_kit_libs SS
if {$level eq "top"} {
    read_lef $::env(SLICE_VIEWS)/sae_slice.lef
    read_liberty $::env(SLICE_VIEWS)/sae_slice_slow.lib
}
read_verilog $::env(ECO_NETLIST)
link_design $design
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Cell list
# -----------------------------------------------------------------------------

# One Tcl list a line, with the names as the database spells them, so that
# the patch stage compares them with the routed database directly.
set handle [open $::env(ECO_CELLS) w]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    puts $handle [list port [$bterm getName] [$bterm getIoType] [$net getName]]
}
set count 0
foreach inst [$block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
    puts $handle [list inst [$inst getName] [[$inst getMaster] getName] $pins]
    incr count
}
close $handle
puts "ECO netlist: $count cells of $design written to $::env(ECO_CELLS)"
