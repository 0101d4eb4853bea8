# =============================================================================
# eco_room_crowded.tcl
# Planted fault: 800 buffers stacked on each cone
# =============================================================================

set crowd_master [[$block getDb] findMaster BUFx16f_ASAP7_75t_L]
set crowded {}
foreach inst [$block getInsts] {
    if {[regexp $endpoint [$inst getName] -> group] && $group ni $crowded} {
        lappend crowded $group
        lassign [$inst getLocation] x y
        for {set index 0} {$index < 800} {incr index} {
            set buffer [odb::dbInst_create $block $crowd_master planted_${group}_$index]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
        }
    }
}
puts "Planted fault: 800 buffers on the first register of each cone ([llength $crowded] cones)"
