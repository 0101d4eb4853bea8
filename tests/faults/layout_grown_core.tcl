# =============================================================================
# layout_grown_core.tcl
# Planted fault: core grown 5% each way
# =============================================================================

set core [$fault_block getCoreArea]
set die  [$fault_block getDieArea]
set grow_x [expr {[$core dx] / 20}]
set grow_y [expr {[$core dy] / 20}]
$fault_block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] \
    [expr {[$core xMax] + $grow_x}] [expr {[$core yMax] + $grow_y}]]
$fault_block setDieArea [odb::new_Rect [$die xMin] [$die yMin] \
    [expr {[$die xMax] + $grow_x}] [expr {[$die yMax] + $grow_y}]]
puts "Planted fault: core grown to [um [[$fault_block getCoreArea] dx]] x [um [[$fault_block getCoreArea] dy]] um"
