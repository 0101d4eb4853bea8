# =============================================================================
# idle_power.tcl
# Standard-cell power of one activity window at one corner
# =============================================================================

source $::env(REPO_DIR)/flow/platform.tcl

set corner     $::env(POWER_CORNER)
set result     $::env(POWER_RESULT)
set saif       $::env(POWER_SAIF)
set top_spef   $::env(POWER_TOP_SPEF)
set slice_spef $::env(POWER_SLICE_SPEF)

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

# The kit's SIMPLE libraries carry timing groups on output pins that OpenSTA
# ignores, with one warning each (STA-1212).
suppress_msg 1212
foreach lib [kit_libs $corner] {
    read_liberty $lib
}
read_liberty $sram_lib
read_verilog $::env(POWER_SLICE_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design sae_top

set ::MODE func
set ::clock_tree_built [expr {$top_spef ne "" || $slice_spef ne ""}]
read_sdc $::env(REPO_DIR)/constraints/sae_top.sdc

set slices [get_cells -filter "ref_name == sae_slice" *]
if {[llength $slices] != 4} {
    error "idle_power: [llength $slices] sae_slice instances, 4 expected"
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# Without SPEF only pin capacitance loads the nets, so the figures are
# estimates with no wire load.
if {$top_spef ne ""} {
    read_spef $top_spef
}
if {$slice_spef ne ""} {
    foreach slice $slices {
        read_spef -path [get_full_name $slice] $slice_spef
    }
}

# -----------------------------------------------------------------------------
# Activity
# -----------------------------------------------------------------------------

read_saif -scope $::env(POWER_SCOPE) $saif

report_activity_annotation > $result.annotation

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# The SRAMs are left out by instance, whatever group their view puts them in.
set srams [get_cells -hierarchical -filter "ref_name == $sram_master" *]
if {[llength $srams] != 36} {
    error "idle_power: [llength $srams] SRAM macros found, 36 expected"
}
report_power -digits 6 > $result.groups
report_power -digits 6 -format json > $result.design.json
report_power -digits 6 -format json -instances $srams > $result.srams.json

# Each group or instance of a JSON power report, as name and four figures
proc read_power_json {file} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    set pattern {"(?:name": )?"?([^"\n]+)"?[:,]?\s*\{?\s*"internal": (\S+),\s*"switching": (\S+),\s*"leakage": (\S+),\s*"total": (\S+)\s*\}}
    set rows {}
    foreach {all name internal switching leakage total} [regexp -all -inline $pattern $text] {
        lappend rows [list $name $internal $switching $leakage $total]
    }
    return $rows
}

set groups [read_power_json $result.design.json]
set sram_rows [read_power_json $result.srams.json]
if {[lindex $groups end 0] ne "Total"} {
    error "idle_power: no Total group in $result.design.json"
}
if {[llength $sram_rows] != [llength $srams]} {
    error "idle_power: [llength $sram_rows] SRAM figures read for [llength $srams] SRAMs"
}

set stream [open $result w]
puts $stream "corner $corner"
puts $stream "saif $saif"
puts $stream "srams [llength $srams]"
foreach row $groups {
    puts $stream "group [join $row { }]"
}
set sram_sum {0.0 0.0 0.0 0.0}
foreach row $sram_rows {
    set sram_sum [lmap sum $sram_sum value [lrange $row 1 end] {expr {$sum + $value}}]
}
puts $stream "sram_sum [join $sram_sum { }]"
close $stream
