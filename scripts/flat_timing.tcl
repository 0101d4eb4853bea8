# =============================================================================
# flat_timing.tcl
# Flat timing of sae_top and its slices, one corner
# =============================================================================

set mode          $::env(FLAT_MODE)
set corner        $::env(FLAT_CORNER)
set out_dir       $::env(FLAT_OUT)
set top_netlist   $::env(TOP_NETLIST)
set top_spef      $::env(TOP_SPEF)
set slice_netlist $::env(SLICE_NETLIST)
set slice_spef    $::env(SLICE_SPEF)
set sdc_file      $::env(SDC_FILE)
set sram_lib      $::env(SRAM_LIB)
set development   [expr {[info exists ::env(FLAT_TIMING_DEV)] && $::env(FLAT_TIMING_DEV) eq "1"}]

set slices        {u_slice_0 u_slice_1 u_slice_2 u_slice_3}
set corner_codes  {slow SS fast FF typical TT}
set levels        [concat top $slices]

set failures      {}
set summary       {}
set opened_gates  {}
set warned_gates  {}

proc fail {text} {
    lappend ::failures $text
    puts "flat_timing: FAIL $text"
}

proc note {text} {
    lappend ::summary $text
}

proc progress {step} {
    puts [format "flat_timing: %-24s %5d s" $step [expr {[clock seconds] - $::session_start}]]
}

proc ps {value} {
    return [format %.1f $value]
}

# The level of a pin or instance name: a slice copy or the top.
proc level_of {name} {
    if {[regexp {^(u_slice_[0-3])/} $name -> slice]} {
        return $slice
    }
    return top
}

# -----------------------------------------------------------------------------
# Reading with warnings counted
# -----------------------------------------------------------------------------

# OpenSTA only warns about a pin missing from a SPEF or a name that matches
# nothing in the SDC, so every warning but the kit's known ones is a failure.
# The kit's SIMPLE libraries carry timing groups on output pins (1212), and
# the final netlists hold filler and tap cells without timing (198).
proc quiet_step {label script} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $script} result]
    set output [sta::redirect_string_end]
    set counts {}
    set first {}
    foreach line [split $output \n] {
        if {![regexp {^(Warning|Error):? ?([0-9]*)} $line -> kind id]} continue
        if {$id eq "1212"} continue
        if {$id eq "1521" && [opened_gate_warning $line]} continue
        if {$id eq "198" && [regexp {module (FILLER|TAPCELL|DECAP)\S* not found} $line]} continue
        dict incr counts "$kind $id"
        if {![dict exists $first "$kind $id"]} {
            dict set first "$kind $id" [string trim $line]
        }
    }
    dict for {key count} $counts {
        fail "$label: $count x [dict get $first $key]"
    }
    if {$status} {
        error "$label: $result"
    }
    return $result
}

# Each opened gate warns that its SE value differs from the propagated one,
# at every update of the constants, which is expected.
proc opened_gate_warning {line} {
    if {[regexp {^Warning 1521: .* on pin (\S+)\.$} $line -> pin] && [dict exists $::opened_gates $pin]} {
        dict set ::warned_gates $pin 1
        return 1
    }
    return 0
}

proc require_file {label path} {
    if {![file readable $path]} {
        error "$label $path is missing"
    }
}

# =============================================================================
# Session
# =============================================================================

proc run_session {} {
    global mode corner out_dir top_netlist top_spef slice_netlist slice_spef
    global sdc_file sram_lib development slices corner_codes levels

    # -------------------------------------------------------------------------
    # Views and netlists
    # -------------------------------------------------------------------------

    if {![dict exists $corner_codes $corner]} {
        error "unknown corner $corner"
    }
    if {$mode ni {func shift}} {
        error "unknown mode $mode"
    }
    uplevel #0 [list source $::env(FLOW_DIR)/platform.tcl]

    foreach {label path} [list "top netlist" $top_netlist "slice netlist" $slice_netlist \
                              "slice SPEF" $slice_spef "SDC" $sdc_file "SRAM view" $sram_lib] {
        require_file $label $path
    }
    set top_spef_read [file readable $top_spef]
    if {!$top_spef_read} {
        if {$development} {
            note "Development run: the top SPEF $top_spef is missing, so top nets are unannotated."
        } else {
            fail "top SPEF $top_spef is missing"
        }
    }

    quiet_step "Liberty" {
        foreach lib [kit_libs [dict get $corner_codes $corner]] {
            read_liberty $lib
        }
        read_liberty $sram_lib
    }

    quiet_step "netlists" {
        read_verilog $slice_netlist
        read_verilog $top_netlist
        link_design sae_top
    }

    # -------------------------------------------------------------------------
    # Parasitics
    # -------------------------------------------------------------------------

    # The top SPEF is read first. Read after the slices', it leaves every net
    # across a slice pin partially annotated, while in this order OpenSTA
    # joins the two networks at the pin. The slice SPEF names the slice's own
    # nets, so each copy reads it under its instance path.
    if {$top_spef_read} {
        quiet_step "top SPEF" {
            read_spef $top_spef
        }
    }
    # The planted fault 'unannotated' leaves one copy without its SPEF.
    set skipped [expr {[info exists ::env(FLAT_TIMING_SKIP_SPEF)] ? $::env(FLAT_TIMING_SKIP_SPEF) : ""}]
    foreach slice $slices {
        if {$slice eq $skipped} continue
        quiet_step "slice SPEF on $slice" {
            read_spef -path $slice $slice_spef
        }
    }

    # -------------------------------------------------------------------------
    # Constraints
    # -------------------------------------------------------------------------

    # OpenSTA passes no rising edge through an ICG whose SE is held at 1,
    # which would leave every gated register untimed in shift. The gates' SE
    # pins are set to 0 instead, so the clock passes as it does under a
    # switching enable, through the same arc.
    if {$mode eq "shift"} {
        set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
        set gate_enables [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
        if {![llength $gate_enables]} {
            error "no clock gate SE pin found"
        }
        foreach pin $gate_enables {
            dict set ::opened_gates [get_full_name $pin] 1
        }
        quiet_step "clock gates opened" {
            set_case_analysis 0 $gate_enables
        }
        note [format "%-32s %8d" "Clock gates opened for shift" [llength $gate_enables]]
    }

    # at_mean_arrival fixes each port's reference register while the SDC is
    # read, from the clock arrivals of that moment. The top's sign-off takes
    # the mean over the top's own registers, with parasitics read and every
    # gate passing the clock. Here the gates are opened first and the clock
    # is held off the slices and the top's SRAMs until the SDC is read, so
    # the ports refer to the same register.
    set held {}
    foreach slice $slices {
        set entries [get_pins -quiet -of_objects [get_nets $slice/clk] -filter "direction == input"]
        if {![llength $entries]} {
            error "no clock entry found in $slice"
        }
        lappend held {*}$entries
    }
    set srams [get_cells -quiet -filter "ref_name == $::sram_master" *]
    set sram_clocks [get_pins -quiet -of_objects $srams -filter "is_clock == 1"]
    if {![llength $sram_clocks]} {
        error "no clock pin found on the top's SRAMs"
    }
    lappend held {*}$sram_clocks
    quiet_step "clock held off the slices" {
        set_case_analysis 0 $held
    }

    set ::MODE $mode
    set ::clock_tree_built 1
    quiet_step "SDC $sdc_file" {
        uplevel #0 [list source $sdc_file]
    }

    quiet_step "clock released" {
        unset_case_analysis $held
    }
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        lassign [split $key ,] clock pin
        note [format "%-32s %s (%s ps early)" "Port reference of $clock" $pin \
                  [ps [get_property $::clock_arrival::chosen($key) arrival_min_rise]]]
    }

    progress "read"

    report_annotation
    progress "annotation"
    report_constraints
    progress "check_setup"
    report_paths
    progress "paths"
    if {$mode eq "func"} {
        report_balance
        progress "balance"
    }
}

# =============================================================================
# Parasitic annotation
# =============================================================================

proc driver_has_loads {name} {
    if {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } elseif {[get_pins -quiet $name] ne ""} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
    } else {
        return 1
    }
    if {$net eq ""} {
        return 0
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    return [expr {[llength $loads] + [llength $outputs] > 0}]
}

proc report_annotation {} {
    global out_dir development top_spef levels

    set report $out_dir/annotation.txt
    sta::redirect_file_begin $report
    report_parasitic_annotation -report_unannotated
    sta::redirect_file_end

    # Each heading lists drivers one a line. Under a partially annotated
    # driver, the loads missing from its network follow, indented further.
    set drivers {}
    set kind ""
    set handle [open $report]
    while {[gets $handle line] >= 0} {
        if {[regexp {^Found ([0-9]+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
            dict set drivers $kind {}
            dict set expected $kind $count
        } elseif {$kind ne "" && [regexp {^ (\S+)$} $line -> pin]} {
            dict set drivers $kind $pin {}
        } elseif {$kind ne "" && [regexp {^  (\S+)$} $line -> load]} {
            dict set drivers $kind $pin [concat [dict get $drivers $kind $pin] [list $load]]
        } elseif {[string trim $line] ne ""} {
            close $handle
            error "annotation report: unparsed line '$line'"
        }
    }
    close $handle

    # A development run without the top SPEF excuses the top's own drivers,
    # and slice drivers whose only missing loads are at the top.
    set excuse [expr {$development && ![file readable $top_spef]}]
    foreach kind {unannotated "partially unannotated"} {
        if {![dict exists $drivers $kind]} {
            error "annotation report: no count of $kind drivers"
        }
        if {[dict size [dict get $drivers $kind]] != [dict get $expected $kind]} {
            error "annotation report: $kind count differs from its list"
        }
        set groups {}
        set loadless {}
        dict for {pin loads} [dict get $drivers $kind] {
            # A port that drives nothing (an unread AXI bit) has no wire to annotate.
            if {$kind eq "unannotated" && ![driver_has_loads $pin]} {
                lappend loadless $pin
                continue
            }
            set level [level_of $pin]
            set load_levels [lsort -unique [lmap load $loads { level_of $load }]]
            set excused [expr {$excuse && ($level eq "top" || $load_levels eq "top")}]
            dict lappend groups [list $level $excused] [concat $pin [lrange $loads 0 0]]
        }
        if {[llength $loadless]} {
            note "[llength $loadless] unannotated drivers have no load, for example [lindex $loadless 0]"
        }
        note [format "%-32s %8d" "Drivers $kind" [dict get $expected $kind]]
        foreach level $levels {
            foreach excused {0 1} {
                if {![dict exists $groups [list $level $excused]]} continue
                set members [dict get $groups [list $level $excused]]
                set text "[llength $members] drivers $kind at $level,\
                    for example [join [lindex $members 0] { to }]"
                if {$excused} {
                    note "Development run, excused: $text"
                } else {
                    fail $text
                }
            }
        }
    }
}

# =============================================================================
# Constraint coverage
# =============================================================================

proc report_constraints {} {
    global out_dir opened_gates

    sta::redirect_string_begin
    check_setup -verbose
    set output [sta::redirect_string_end]

    set handle [open $out_dir/check_setup.txt w]
    puts -nonewline $handle $output
    close $handle

    set findings {}
    foreach line [split $output \n] {
        if {[opened_gate_warning $line]} {
            continue
        } elseif {[regexp {^Warning: (.*)$} $line -> text]} {
            lappend findings $text
        } elseif {[regexp {^  \S} $line]} {
            continue
        } elseif {[string trim $line] ne ""} {
            lappend findings "unparsed line '$line'"
        }
    }
    if {[dict size $::warned_gates] != [dict size $opened_gates]} {
        lappend findings "[dict size $::warned_gates] of [dict size $opened_gates] opened gates reported"
    }
    foreach text $findings {
        fail "check_setup: $text"
    }
    note [format "%-32s %8d" "check_setup findings" [llength $findings]]
}

# =============================================================================
# Slack by path class
# =============================================================================

# Paths are classed by where they start and end: inside one slice, inside
# the top, or across a slice boundary.
proc path_class {start end} {
    set from [level_of $start]
    set to   [level_of $end]
    if {$from eq $to} {
        return [expr {$from eq "top" ? "top" : "slice"}]
    }
    return crossing
}

proc report_paths {} {
    global out_dir

    # Start points of each level: register clock pins, and the ports for the top.
    set slice_starts {}
    set top_starts [all_inputs]
    foreach pin [all_registers -clock_pins] {
        if {[level_of [get_full_name $pin]] eq "top"} {
            lappend top_starts $pin
        } else {
            lappend slice_starts $pin
        }
    }

    set class_names {slice "inside a slice" top "top only" crossing "crossing" all "all paths"}
    foreach side {max min} {
        set check [expr {$side eq "max" ? "setup" : "hold"}]

        # Worst slack of every endpoint in each class. One search starts at
        # the top and one at the slices, so a path across the boundary is
        # never hidden behind a worse one inside a level at the same
        # endpoint. Path ends die with the next search, so only names, pins
        # and slacks are kept.
        set worst {}
        set ends {}
        foreach {origin starts} [list top $top_starts slices $slice_starts] {
            foreach path_end [find_timing_paths -from $starts -path_delay $side \
                                  -group_path_count 10000000 -endpoint_path_count 1] {
                set start_pin [get_property $path_end startpoint]
                set end_pin   [get_property $path_end endpoint]
                set start [get_full_name $start_pin]
                set end   [get_full_name $end_pin]
                set slack [get_property $path_end slack]
                foreach class [list [path_class $start $end] all] {
                    if {![dict exists $worst $class $end] || $slack < [dict get $worst $class $end]} {
                        dict set worst $class $end $slack
                    }
                    if {![dict exists $ends $class] || $slack < [lindex [dict get $ends $class] 0]} {
                        dict set ends $class [list $slack $start $end $start_pin $end_pin]
                    }
                }
            }
            progress "$check from $origin"
        }

        # The classes together must give the timer's own worst slack.
        if {![dict exists $ends all]} {
            fail "$check: no path found"
            continue
        }
        set timer_worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
        set class_worst [lindex [dict get $ends all] 0]
        if {abs($class_worst - $timer_worst) > 0.05} {
            fail "$check: classed paths give [ps $class_worst] ps, the timer [ps $timer_worst] ps"
        }

        note ""
        note [format "%-16s %10s %12s %10s  %s" [string totitle $check] "WNS (ps)" "TNS (ps)" "Failing" \
                  "Worst endpoint (startpoint)"]
        foreach {class name} $class_names {
            if {![dict exists $ends $class]} {
                note [format "%-16s %10s %12s %10s  %s" $name - - - "no path"]
                continue
            }
            set tns 0.0
            set failing 0
            dict for {end slack} [dict get $worst $class] {
                if {$slack < 0} {
                    set tns [expr {$tns + $slack}]
                    incr failing
                }
            }
            lassign [dict get $ends $class] wns start end
            note [format "%-16s %10s %12s %10d  %s (%s)" $name [ps $wns] [ps $tns] $failing $end $start]
            if {$class ne "all" && $wns < 0} {
                fail "$check $name: WNS [ps $wns] ps, TNS [ps $tns] ps at $failing endpoints, worst $end"
            }
        }

        # Worst path of each class
        foreach class {slice top crossing} {
            if {![dict exists $ends $class]} continue
            lassign [dict get $ends $class] wns start end start_pin end_pin
            sta::redirect_file_begin $out_dir/${check}_$class.txt
            report_checks -from $start_pin -to $end_pin -path_delay $side \
                -format full_clock_expanded -fields {slew cap input_pin fanout} -digits 1
            sta::redirect_file_end
        }
    }
}

# =============================================================================
# Balance of the levels
# =============================================================================

# The midpoint of early and late arrival at each register's clock pin,
# for each level and clock. SRAM clock pins and clock gates are left out.
proc report_balance {} {
    global levels

    set arrivals {}
    set unclear {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match fakeregfile* $cell]} continue
        set level [level_of [get_full_name $pin]]
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} {
            dict lappend unclear $level "[get_full_name $pin] ([llength $clocks] clocks)"
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        dict lappend arrivals [list $level [get_name $clocks]] [expr {($early + $late) / 2.0}]
    }
    dict for {level pins} $unclear {
        fail "balance: [llength $pins] registers of $level without exactly one clock, for example [lindex $pins 0]"
    }

    set core_period [get_property [get_clocks core_clk] period]
    set limit [expr {0.05 * $core_period}]
    if {![dict exists $arrivals {top core_clk}]} {
        error "balance: no top register on core_clk"
    }

    note ""
    note "Clock arrival at the registers of each level (ps), midway between early and late. The mean is"
    note "the level's insertion delay, the skew is from its earliest to its latest register, and the"
    note "offset is a slice's mean less the top's."
    note [format "%-16s %-9s %9s %9s %9s %9s %9s %9s %9s" \
              Level Clock Registers Mean "Std dev" Min Max Skew Offset]
    set top_mean ""
    foreach level $levels {
        foreach clock {core_clk axi_clk} {
            if {![dict exists $arrivals [list $level $clock]]} {
                if {$clock eq "core_clk"} {
                    fail "balance: no register of $level on core_clk"
                }
                continue
            }
            set values [dict get $arrivals [list $level $clock]]
            set count [llength $values]
            set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
            set low  [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            set square 0.0
            foreach value $values {
                set square [expr {$square + ($value - $mean) ** 2}]
            }
            set deviation [expr {sqrt($square / $count)}]
            if {$level eq "top" && $clock eq "core_clk"} {
                set top_mean $mean
            }
            set offset -
            if {$clock eq "core_clk" && $level ne "top"} {
                set offset [ps [expr {$mean - $top_mean}]]
                if {abs($mean - $top_mean) > $limit} {
                    fail "balance: $level mean arrival is $offset ps from the top's, limit [format %.2f $limit] ps"
                }
            }
            note [format "%-16s %-9s %9d %9s %9s %9s %9s %9s %9s" $level $clock $count \
                      [ps $mean] [ps $low] [ps $high] [ps [expr {$high - $low}]] [ps $deviation] $offset]
        }
    }
    note "Offset limit: [format %.2f $limit] ps (5% of the core period)."
}

# =============================================================================
# Run and summary
# =============================================================================

file mkdir $out_dir
set session_start [clock seconds]
set status [catch run_session message]
if {$status} {
    fail "session stopped: $message"
}

set handle [open $out_dir/summary.txt w]
foreach line $summary {
    puts $handle $line
}
close $handle

set handle [open $out_dir/failures.txt w]
foreach line $failures {
    puts $handle $line
}
close $handle

# The driver takes a session without this line as one that did not finish.
set handle [open $out_dir/done w]
puts $handle "[llength $failures] failures"
close $handle
