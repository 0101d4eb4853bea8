# =============================================================================
# eco_moved_cells.tcl
# Planted fault: 300 base cells moved one site
# =============================================================================

set moved_count 0
foreach inst [$block getInsts] {
    if {$moved_count == 300} {
        break
    }
    if {[$inst getPlacementStatus] ne "PLACED" || [string match FILL* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 54}] $y
    incr moved_count
}
puts "Planted fault: $moved_count cells moved by one site"
