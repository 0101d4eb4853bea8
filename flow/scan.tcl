# =============================================================================
# scan.tcl
# Swap every flop of a level for its scan twin
# =============================================================================

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)_settings.tcl
set out_dir $::env(OUT_DIR)

read_db $out_dir/2_1_floorplan.odb
read_kit_libs SS

# -----------------------------------------------------------------------------
# Flop swap
# -----------------------------------------------------------------------------

lassign [swap_scan_flops $scan_enable_port] swapped plain

# -----------------------------------------------------------------------------
# Report and database
# -----------------------------------------------------------------------------

set report [open $out_dir/reports/scan.txt w]
puts $report [format "scan_flops       %d" $swapped]
puts $report [format "plain_flops      %d" $plain]
close $report

write_db $out_dir/2_2_scan.odb
