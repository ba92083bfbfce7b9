# -----------------------------------------------------------------------------
# common.tcl : kit loading and checks shared by the stages
# -----------------------------------------------------------------------------

proc read_kit {corner} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] {
        read_lef $lef
    }
    read_liberties $corner
}

proc read_liberties {corner} {
    set libs [expr {$corner eq "fast" ? $::fast_libs : $::slow_libs}]
    foreach lib [concat $libs $::macro_libs] {
        read_liberty $lib
    }
}

# Reads a mode's constraints and stops if any query in them matched
# nothing, so that a renamed instance can't drop a constraint silently.
proc read_mode_sdc {mode {file ""}} {
    if {$file eq ""} {
        set file constraints/$mode.sdc
    }
    set ::unmatched {}
    foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename ::$query ::sdc_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::sdc_QUERY {*}$args]
            if {[llength $found] == 0 && "-quiet" ni $args} {
                lappend ::unmatched "QUERY [lindex $args end]"
            }
            return $found
        }]
    }
    try {
        read_sdc $file
    } finally {
        foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
            rename ::$query {}
            rename ::sdc_$query ::$query
        }
    }
    if {[llength $::unmatched]} {
        foreach miss $::unmatched {
            puts "SDC query matched nothing: $miss"
        }
        error "$file: [llength $::unmatched] queries matched nothing"
    }
}

# The test-mode repairs read a copy of the shift SDC in which scan_en is
# held at 1 on the pins it feeds, except the test enables of the register
# clock gates. The timer passes no edge through a gate whose test enable is
# constant, so with the port held every gated flop would go untimed, while
# the sign-off times them. Returns the copy's path.
proc write_flow_shift_sdc {file} {
    set block [ord::get_db_block]
    set held_pins {1 {} 0 {}}
    set gates 0
    set nets [list [[$block findBTerm $::scan_enable_port] getNet] 1]
    while {[llength $nets]} {
        lassign $nets net value
        set nets [lrange $nets 2 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend nets [[$inst findITerm Y] getNet] $value
            } elseif {[string match INV* $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
                lappend nets [[$inst findITerm Y] getNet] [expr {1 - $value}]
            } elseif {[string match ICG* $master]} {
                incr gates
            } else {
                dict lappend held_pins $value [string map {\\ {} [ \\[ ] \\]} "[$inst getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    set in [open constraints/shift.sdc]
    set text [read $in]
    close $in
    set held {set_case_analysis 1 [get_ports scan_en]}
    set lines [split $text \n]
    set index [lsearch -exact $lines $held]
    if {$index < 0} {
        error "constraints/shift.sdc does not hold scan_en at 1 on its port"
    }
    set case_lines {}
    foreach value {1 0} {
        if {[llength [dict get $held_pins $value]]} {
            lappend case_lines "set_case_analysis $value \[get_pins {[join [dict get $held_pins $value] { }]}\]"
        }
    }
    lset lines $index [join $case_lines \n]
    set text [join $lines \n]
    set text [string map {{[file dirname [info script]]} constraints} $text]
    set out [open $file w]
    puts -nonewline $out $text
    close $out
    puts "flow shift SDC: scan_en held on [llength [dict get $held_pins 1]] pins at 1 and\
        [llength [dict get $held_pins 0]] at 0, $gates clock gate test enables left free"
    return $file
}

# Stops on a register or latch clock pin that no clock reaches in the
# mode at hand, because the repair would leave it untimed.
proc check_clocked {report} {
    with_output_to_variable text { check_setup -verbose -no_clock }
    set out [open $report w]
    puts $out $text
    close $out
    if {[string trim $text] ne ""} {
        puts $text
        error "registers without a clock, see $report"
    }
}

# A mode's constraints as the flow's repairs read them, with the clocks
# propagated: shift from the copy above, the others as written. Stops on
# a register that no clock reaches.
proc read_repair_sdc {mode reports} {
    if {$mode eq "shift"} {
        read_mode_sdc shift [write_flow_shift_sdc $::flow_build/shift_flow.sdc]
    } else {
        read_mode_sdc $mode
    }
    set_propagated_clock [all_clocks]
    check_clocked $reports/clocked_$mode.txt
}

# Stops on endpoints that no constraint reaches.
proc check_constrained {report} {
    with_output_to_variable text { check_setup -verbose }
    set out [open $report w]
    puts $out $text
    close $out
    if {[string trim $text] ne ""} {
        puts $text
        error "timing setup is incomplete, see $report"
    }
}

# Stops on a supply pin left off the grid.
proc check_supplies {} {
    set loose 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                incr loose
            }
        }
    }
    if {$loose} {
        error "$loose supply pins are unconnected"
    }
}

# Worst paths of every clock, with a summary line each.
proc report_clock_paths {report clocks} {
    set out [open $report w]
    foreach clock $clocks {
        puts $out "==== $clock"
        with_output_to_variable text {
            report_checks -path_delay max -path_group $clock -group_path_count 5 -format end
            report_checks -path_delay max -path_group $clock -fields {fanout cap slew} -digits 1
        }
        puts $out $text
    }
    with_output_to_variable text {
        report_checks -path_delay max -group_path_count 3 -format end
        report_worst_slack -max
        report_tns
    }
    puts $out "==== summary"
    puts $out $text
    close $out
}

# Instance name without the escapes that the database keeps in front of
# brackets, for matching against plain patterns.
proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

# Stops on a macro that is unplaced, outside the core, off the
# manufacturing grid or over another macro.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set tech [ord::get_db_tech]
    set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
    set faults {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set name [$inst getName]
        if {![$inst isPlaced]} {
            lappend faults "$name is not placed"
        } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        } elseif {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name $box
    }
    foreach fault $faults {
        puts $fault
    }
    if {[llength $faults]} {
        error "[llength $faults] macro placement faults"
    }
}

# Both corners of the kit, for repair at setup and hold
proc read_corner_liberties {} {
    define_corners slow fast
    foreach lib [concat $::slow_libs $::macro_libs] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat $::fast_libs $::macro_libs] {
        read_liberty -corner fast $lib
    }
}

# The fast corner alone, under its own name, for hold as sign-off times it
proc read_fast_corner {} {
    define_corners fast
    foreach lib [concat $::fast_libs $::macro_libs] {
        read_liberty -corner fast $lib
    }
}

proc write_lines {file lines} {
    set out [open $file w]
    puts $out [join $lines "\n"]
    close $out
}

# Latency and skew of every tree at each corner
proc report_clock_tree_summary {report} {
    set out [open $report w]
    foreach corner {slow fast} {
        with_output_to_variable text {
            report_clock_latency -corner $corner -digits 1
            report_clock_skew -setup -corner $corner -digits 1
            report_clock_skew -hold -corner $corner -digits 1
        }
        puts $out "==== $corner"
        puts $out $text
    }
    close $out
}

# Worst hold paths at the fast corner
proc report_hold_paths {report} {
    with_output_to_variable text {
        report_checks -path_delay min -corner fast -group_path_count 10 -format end
        report_checks -path_delay min -corner fast -fields {fanout cap slew} -digits 1
        report_worst_slack -min
        report_tns -min
    }
    write_lines $report [list $text]
}

# Puts a new cell at the centre of a box, for the placer to legalize.
proc place_near {inst box} {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Extracted parasitics reach the timer through a SPEF, read once for each
# corner of the session.
proc extract_for_timing {spef {corners {}}} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
    read_parasitics $spef $corners
}

# A load set by the SDC is timed only once the SPEF is read again.
proc read_parasitics {spef {corners {}}} {
    if {[llength $corners] == 0} {
        read_spef $spef
    }
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}

# Repairs slew, capacitance and fanout with the test pins free. Under the
# functional case analysis their nets are constant, and repair would leave
# them as they are, while sign-off holds them to the limits in every mode.
proc repair_design_all_modes {options} {
    set test_pins [get_ports {test_mode scan_en}]
    unset_case_analysis $test_pins
    repair_design {*}$options
    set_case_analysis 0 $test_pins
}

# Marks the cell between each port and its logic, which buffer_ports put
# there, so that repair keeps it.
proc keep_port_buffers {} {
    set kept 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set iterms [$net getITerms]
        if {[llength $iterms] != 1} {
            continue
        }
        set inst [[lindex $iterms 0] getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
            incr kept
        }
    }
    return $kept
}

source flow/spares.tcl
