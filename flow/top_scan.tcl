# =============================================================================
# top_scan.tcl
# Swap every top flop for its scan twin
# =============================================================================

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/top_settings.tcl
set out_dir $::env(OUT_DIR)

read_db $out_dir/2_1_floorplan.odb
read_kit_libs SS
set db    [ord::get_db]
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Flop swap
# -----------------------------------------------------------------------------

# The scan flop has two more pins than the plain one, which dbInst swapMaster
# refuses, so each flop is rebuilt under its own name with the same nets.
# The scan input stays open until the chains are stitched after placement.
array set scan_twin $scan_swap
set scan_enable_net [$block findNet $scan_enable_port]
if {$scan_enable_net eq "NULL"} {
    error "Scan: no net $scan_enable_port"
}

set swapped 0
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set base [regsub {_ASAP7_75t_\w+$} [$master getName] ""]
    if {![info exists scan_twin($base)]} {
        if {[regexp {^(DFF|SDF|DHL|DLL)} $base]} {
            lappend plain [$inst getName]
        }
        continue
    }
    set twin [$db findMaster [regsub $base [$master getName] $scan_twin($base)]]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable_net
    incr swapped
}
global_connect

puts "Scan: $swapped flops swapped for scan flops"
if {[llength $plain]} {
    error "Scan: flops without a scan twin: [lrange $plain 0 19]"
}

# -----------------------------------------------------------------------------
# Report and database
# -----------------------------------------------------------------------------

set report [open $out_dir/reports/scan.txt w]
puts $report [format "scan_flops       %d" $swapped]
puts $report [format "plain_flops      %d" [llength $plain]]
close $report

write_db $out_dir/2_2_scan.odb
