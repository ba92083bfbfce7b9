# -----------------------------------------------------------------------------
# check_handoff.tcl : hand-off views against the signed-off layout
# -----------------------------------------------------------------------------

set view      $::env(CHECK_VIEW)
set check_dir $::env(CHECK_DIR)

# A model may differ from the flat netlist by 2% or 3 ps, whichever is
# larger.
set tolerance_share 0.02
set tolerance_ps    3.0

proc write_result {file lines} {
    set out [open $file.new w]
    puts $out [join $lines \n]
    close $out
    file rename -force $file.new $file
}

# =============================================================================
# Comparison of the results
# =============================================================================

proc read_rows {file} {
    if {![file exists $file]} {
        error "$file is missing"
    }
    set input [open $file]
    set rows [split [string trim [read $input]] \n]
    close $input
    return $rows
}

proc signoff_figures {file} {
    package require json
    set input [open $file]
    set report [json::json2dict [read $input]]
    close $input
    return [dict get $report figures]
}

# Warnings and errors that the timer gave while it read the SDC
proc sdc_messages {log} {
    set reading 0
    set count 0
    foreach line [read_rows $log] {
        if {$line eq "SDC READ BEGIN"} {
            set reading 1
        } elseif {$line eq "SDC READ END"} {
            return $count
        } elseif {$reading && [regexp {WARNING|ERROR|Error|Warning|matched nothing} $line]} {
            puts "  $log: $line"
            incr count
        }
    }
    error "$log does not show the SDC being read"
}

if {$view eq "compare"} {
    set modes   {func shift capture}
    set corners {ss ff}
    set failures {}

    # LEF abstract
    puts "LEF abstract against the routed DEF"
    foreach row [read_rows $check_dir/lef.txt] {
        lassign $row item verdict
        puts [format "  %-28s %-5s %s" $item $verdict [lrange $row 2 end]]
        if {$verdict ne "pass"} {
            lappend failures "lef $item"
        }
    }

    # Timing models
    foreach mode $modes {
        foreach corner $corners {
            set case ${mode}_$corner
            set flat  {}
            set model {}
            foreach row [read_rows $check_dir/flat_$case.txt] {
                dict set flat [lrange $row 0 2] [lindex $row 3]
            }
            foreach row [read_rows $check_dir/model_$case.txt] {
                dict set model [lrange $row 0 2] [lindex $row 3]
            }
            if {[dict size $flat] == 0} {
                error "flat_$case.txt holds no port timing"
            }

            # Every port check of the flat netlist must be in the model,
            # also where another bit of the bus sets the group's worst.
            set model_ports {}
            foreach row [read_rows $check_dir/model_${case}_ports.txt] {
                dict set model_ports $row 1
            }
            foreach row [read_rows $check_dir/flat_${case}_ports.txt] {
                if {![dict exists $model_ports $row]} {
                    puts "  [lindex $row 0] [lindex $row 1] [lindex $row 2] is missing in the model"
                    lappend failures "$case [join $row { }] missing in the model"
                }
            }
            puts ""
            puts "Model $case against the flat netlist, ps"
            puts [format "  %-14s %-6s %-10s %10s %10s %8s  %s" group check clock flat model diff verdict]
            foreach key [lsort -dictionary [lsort -unique [concat [dict keys $flat] [dict keys $model]]]] {
                lassign $key group check clock
                if {![dict exists $flat $key] || ![dict exists $model $key]} {
                    set side [expr {[dict exists $flat $key] ? "model" : "flat netlist"}]
                    set flat_value  [expr {[dict exists $flat $key] ? [dict get $flat $key] : "-"}]
                    set model_value [expr {[dict exists $model $key] ? [dict get $model $key] : "-"}]
                    puts [format "  %-14s %-6s %-10s %10s %10s %8s  %s" $group $check $clock $flat_value $model_value - "FAIL, missing in the $side"]
                    lappend failures "$case $group $check $clock missing in the $side"
                    continue
                }
                set flat_value  [dict get $flat $key]
                set model_value [dict get $model $key]
                set difference  [expr {$model_value - $flat_value}]
                set allowed [expr {max($tolerance_ps, $tolerance_share * abs($flat_value))}]
                set verdict [expr {abs($difference) <= $allowed ? "pass" : "FAIL"}]
                puts [format "  %-14s %-6s %-10s %10.1f %10.1f %8.1f  %s" $group $check $clock $flat_value $model_value $difference $verdict]
                if {$verdict ne "pass"} {
                    lappend failures "$case $group $check $clock differs by [format %.1f $difference] ps"
                }
            }
        }
    }

    # Constraints read back, against the sign-off's slack
    set figures [signoff_figures $::env(SIGNOFF_REPORT)]
    puts ""
    puts "Hand-off SDC read back on the netlist and SPEF, worst slack in ps"
    puts [format "  %-8s %-6s %10s %10s %10s %10s  %s" mode corner setup signoff hold signoff verdict]
    foreach mode $modes {
        foreach corner $corners {
            set case ${mode}_$corner
            set result [dict create {*}[join [read_rows $check_dir/sdc_$case.txt]]]
            dict set result messages [sdc_messages $check_dir/sdc_$case.log]
            set problems {}
            if {[dict get $result unmatched] != 0} {
                lappend problems "[dict get $result unmatched] unmatched objects"
            }
            if {[dict get $result messages] != 0} {
                lappend problems "[dict get $result messages] warnings or errors"
            }
            set corner_name [string toupper $corner]
            set signoff_setup [expr {1000.0 * [dict get $figures setup_slack_${mode}_${corner_name}_ns]}]
            set signoff_hold  [expr {1000.0 * [dict get $figures hold_slack_${mode}_${corner_name}_ns]}]
            # The constraints must give the sign-off's worst slack, within
            # 2% or 3 ps, in the sign-off's own timer.
            foreach {side readback signoff} [list setup [dict get $result setup] $signoff_setup \
                                                 hold [dict get $result hold] $signoff_hold] {
                if {abs($readback - $signoff) > max(3.0, 0.02 * abs($signoff))} {
                    lappend problems [format "%s %.1f ps against %.1f" $side $readback $signoff]
                }
            }
            set verdict [expr {[llength $problems] ? "FAIL, [join $problems {, }]" : "pass"}]
            puts [format "  %-8s %-6s %10.1f %10.1f %10.1f %10.1f  %s" $mode $corner \
                [dict get $result setup] $signoff_setup [dict get $result hold] $signoff_hold $verdict]
            if {[llength $problems]} {
                lappend failures "sdc $case: [join $problems {, }]"
            }
        }
    }

    puts ""
    if {[llength $failures]} {
        foreach failure $failures {
            puts "FAIL $failure"
        }
        puts "hand-off check FAILED: [llength $failures] faults"
        exit 1
    }
    puts "hand-off check PASSED"
    exit 0
}

# =============================================================================
# Sessions of the layout tool
# =============================================================================

source flow/settings.tcl
source flow/common.tcl

set handoff_dir $::env(HANDOFF_DIR)
set corner_libraries {ss slow ff fast}

# Reads an SDC and counts the queries in it that match nothing.
proc read_sdc_counted {file} {
    set ::unmatched 0
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::counted_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::counted_QUERY {*}$args]
            if {[llength $found] == 0} {
                incr ::unmatched
                puts "SDC query matched nothing: QUERY $args"
            }
            return $found
        }]
    }
    try {
        read_sdc $file
    } finally {
        foreach query $queries {
            rename ::$query {}
            rename ::counted_$query ::$query
        }
    }
    return $::unmatched
}

# Ports of the netlist as {direction bit}, one for each bit of a bus
proc netlist_ports {netlist} {
    set input [open $netlist]
    set ports {}
    while {[gets $input line] >= 0} {
        if {[regexp {^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\w+);} $line -> direction high low name]} {
            if {$high eq ""} {
                lappend ports [list $direction $name]
                continue
            }
            for {set bit $low} {$bit <= $high} {incr bit} {
                lappend ports [list $direction $name\[$bit\]]
            }
        } elseif {[llength $ports]} {
            break
        }
    }
    close $input
    if {![llength $ports]} {
        error "$netlist declares no ports"
    }
    return $ports
}

# The hand-off SDC without port budgets, drivers, uncertainty or path
# exceptions, with every port at 0 against every clock in their place and
# paths between clocks cut, so that the slack of a port against each clock
# gives its setup time, hold time or delay. The model is written without
# the exceptions too. For the model, lines that name the block's inside
# are left out.
proc port_constraints {sdc_file netlist out_file for_model} {
    set input [open $sdc_file]
    set text [string map [list "\\\n" " "] [read $input]]
    close $input
    set dropped {current_design set_driving_cell set_clock_uncertainty set_input_delay set_output_delay
                 set_false_path set_max_delay set_min_delay set_multicycle_path}
    set lines {}
    set clocks {}
    set settled {}
    foreach line [split $text \n] {
        set command [lindex [regexp -inline {^\s*(\S+)} $line] 1]
        if {$command in $dropped} {
            continue
        }
        if {$command eq "create_clock"} {
            lappend clocks [lindex [regexp -inline { -name (\S+)} $line] 1]
        }
        if {$command in {create_clock set_case_analysis}} {
            foreach {-> port} [regexp -all -inline {get_ports \{([^\}]*)\}} $line] {
                dict set settled $port 1
            }
        }
        if {$for_model && [regexp {get_pins|get_cells|get_nets|get_lib_cells} $line]} {
            continue
        }
        lappend lines $line
    }
    foreach port [netlist_ports $netlist] {
        lassign $port direction name
        if {[dict exists $settled $name]} {
            continue
        }
        foreach clock $clocks {
            lappend lines "set_${direction}_delay 0 -clock \[get_clocks {$clock}\] -add_delay \[get_ports {$name}\]"
        }
    }
    foreach launch $clocks {
        foreach capture $clocks {
            if {$launch ne $capture} {
                lappend lines "set_false_path -from \[get_clocks {$launch}\] -to \[get_clocks {$capture}\]"
            }
        }
    }
    write_lines $out_file $lines
}

# Bus name of a port
proc port_group {name} {
    regsub {\[\d+\]$} $name {} group
    return $group
}

# Worst setup and hold time of each input group and the latest and
# earliest delay of each output group, by clock, in ps, and the checks
# found at each port. Only paths that start and end on one clock count,
# so that each starts at time 0.
proc port_timing {} {
    set worst {}
    set found {}
    foreach port [get_ports *] {
        set name  [get_full_name $port]
        set group [port_group $name]
        set direction [get_property $port direction]
        if {$direction eq "input"} {
            foreach {side check} {max setup min hold} {
                foreach end [find_timing_paths -from $port -path_delay $side -group_path_count 50 -endpoint_path_count 8] {
                    set clock [get_property $end endpoint_clock]
                    if {$clock eq "" || $clock ne [get_property $end startpoint_clock]} {
                        continue
                    }
                    set period [expr {[$clock period] * 1e12}]
                    set edge   [expr {[[$end target_clk_edge] time] * 1e12}]
                    set slack  [get_property $end slack]
                    if {$check eq "setup"} {
                        set value [expr {($edge > 0 ? $edge : $period) - $slack}]
                    } else {
                        set value [expr {-$slack - ($edge > 0 ? $edge - $period : 0)}]
                    }
                    set key [list $group $check [get_property $clock name]]
                    dict set found [list $name $check [get_property $clock name]] 1
                    if {![dict exists $worst $key] || $value > [dict get $worst $key]} {
                        dict set worst $key $value
                    }
                }
            }
        } elseif {$direction eq "output"} {
            foreach {side check} {max late min early} {
                foreach end [find_timing_paths -to $port -path_delay $side -group_path_count 50 -endpoint_path_count 8] {
                    set clock [get_property $end startpoint_clock]
                    if {$clock eq "" || $clock ne [get_property $end endpoint_clock]} {
                        continue
                    }
                    set value [get_property [lindex [get_property $end points] end] arrival]
                    set key [list $group $check [get_property $clock name]]
                    dict set found [list $name $check [get_property $clock name]] 1
                    if {![dict exists $worst $key]
                        || ($check eq "late" && $value > [dict get $worst $key])
                        || ($check eq "early" && $value < [dict get $worst $key])} {
                        dict set worst $key $value
                    }
                }
            }
        }
    }
    return [list [lmap {key value} $worst { format "%s %.2f" $key $value }] [dict keys $found]]
}

# Top module holding the block as one instance, with the block's ports
proc write_wrapper {netlist out_file} {
    set input [open $netlist]
    set declarations {}
    set names {}
    while {[gets $input line] >= 0} {
        if {[regexp {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+);} $line -> direction range name]} {
            lappend declarations "  $direction $range $name;"
            lappend names $name
        } elseif {[llength $names]} {
            break
        }
    }
    close $input
    set connections [lmap name $names { string cat . $name ( $name ) }]
    write_lines $out_file [list \
        "module ${::design_top}_wrapper ([join $names {, }]);" \
        {*}$declarations \
        "  $::design_top u_block ([join $connections {, }]);" \
        "endmodule"]
}

proc read_flat_netlist {corner} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] {
        read_lef $lef
    }
    read_liberties [dict get $::corner_libraries $corner]
    read_verilog $::handoff_dir/$::design_top.v
    link_design $::design_top
    read_spef $::handoff_dir/${::design_top}_$corner.spef
}

switch -glob $view {
    lef {
        # =====================================================================
        # LEF abstract against the routed DEF
        # =====================================================================

        set obstruction_layers {M1 M2 M3 M4 M5 M6 M7}
        set strap_layers       {M8 M9}

        # The abstract alone, as the top level's router reads it
        read_lef $tech_lef
        read_lef $handoff_dir/$design_top.lef
        set master [[ord::get_db] findMaster $design_top]
        if {$master eq "NULL"} {
            error "the abstract holds no macro $design_top"
        }
        set abstract_size [list [$master getWidth] [$master getHeight]]
        set abstract_pins {}
        foreach mterm [$master getMTerms] {
            set shapes {}
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            dict set abstract_pins [$mterm getName] [list [$mterm getSigType] [lsort $shapes]]
        }
        set obstructed {}
        foreach box [$master getObstructions] {
            dict incr obstructed [[$box getTechLayer] getName]
        }

        # The routed layout
        foreach lef [concat $cell_lefs $macro_lefs] {
            read_lef $lef
        }
        read_def $flow_build/final.def
        set block [ord::get_db_block]
        set die [$block getDieArea]
        set layout_pins {}
        foreach bterm [$block getBTerms] {
            set shapes {}
            if {[$bterm getSigType] in {POWER GROUND}} {
                foreach swire [[$bterm getNet] getSWires] {
                    foreach box [$swire getWires] {
                        if {![$box isVia] && [[$box getTechLayer] getName] in $strap_layers} {
                            lappend shapes [list [[$box getTechLayer] getName] \
                                [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
                                [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
                        }
                    }
                }
            } else {
                foreach bpin [$bterm getBPins] {
                    foreach box [$bpin getBoxes] {
                        lappend shapes [list [[$box getTechLayer] getName] \
                            [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
                            [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
                    }
                }
            }
            dict set layout_pins [$bterm getName] [list [$bterm getSigType] [lsort $shapes]]
        }

        set results {}
        set layout_size [list [$die dx] [$die dy]]
        lappend results [list outline [expr {$abstract_size eq $layout_size ? "pass" : "fail"}] \
            abstract $abstract_size layout $layout_size dbu]

        set missing [lmap name [dict keys $layout_pins] { if {[dict exists $abstract_pins $name]} continue; set name }]
        set extra   [lmap name [dict keys $abstract_pins] { if {[dict exists $layout_pins $name]} continue; set name }]
        lappend results [list pin_names [expr {[llength $missing] + [llength $extra] == 0 ? "pass" : "fail"}] \
            [dict size $abstract_pins] in abstract, [dict size $layout_pins] in layout, \
            missing [lrange $missing 0 4] extra [lrange $extra 0 4]]

        set moved {}
        set signal_layers {}
        foreach name [dict keys $layout_pins] {
            lassign [dict get $layout_pins $name] type shapes
            if {$type in {POWER GROUND} || ![dict exists $abstract_pins $name]} {
                continue
            }
            if {[lindex [dict get $abstract_pins $name] 1] ne $shapes} {
                lappend moved $name
            }
            foreach shape $shapes {
                dict incr signal_layers [lindex $shape 0]
            }
        }
        lappend results [list pin_shapes [expr {[llength $moved] == 0 ? "pass" : "fail"}] \
            [llength $moved] differ [lrange $moved 0 4] layers $signal_layers]

        foreach {name type} {VDD POWER VSS GROUND} {
            set verdict fail
            set detail "no such pin"
            if {[dict exists $abstract_pins $name] && [dict exists $layout_pins $name]} {
                lassign [dict get $abstract_pins $name] abstract_type abstract_shapes
                set layout_shapes [lindex [dict get $layout_pins $name] 1]
                set counts {}
                foreach shape $abstract_shapes {
                    dict incr counts [lindex $shape 0]
                }
                set on_straps [expr {[lsort [dict keys $counts]] eq $strap_layers}]
                if {$abstract_type eq $type && $on_straps && $abstract_shapes eq $layout_shapes} {
                    set verdict pass
                }
                set detail "$abstract_type, shapes $counts, layout straps [llength $layout_shapes]"
            }
            lappend results [list supply_$name $verdict {*}$detail]
        }

        set stray [lmap layer [dict keys $obstructed] { if {$layer in $obstruction_layers} continue; set layer }]
        set open_layers [lmap layer $obstruction_layers { if {[dict exists $obstructed $layer]} continue; set layer }]
        lappend results [list obstructions [expr {[llength $stray] + [llength $open_layers] == 0 ? "pass" : "fail"}] \
            $obstructed outside M1-M7 [list $stray] uncovered [list $open_layers]]

        write_result $check_dir/lef.txt $results
    }

    flat_* -
    model_* {
        # =====================================================================
        # Port timing of the flat netlist or of the model
        # =====================================================================

        lassign [split $view _] kind mode corner
        set sdc_file $check_dir/${view}.sdc
        port_constraints $handoff_dir/${design_top}_$mode.sdc $handoff_dir/$design_top.v $sdc_file [expr {$kind eq "model"}]

        if {$kind eq "flat"} {
            read_flat_netlist $corner
        } else {
            read_lef $tech_lef
            read_lef $handoff_dir/$design_top.lef
            read_liberty $handoff_dir/${design_top}_${mode}_$corner.lib
            write_wrapper $handoff_dir/$design_top.v $check_dir/${view}_wrapper.v
            read_verilog $check_dir/${view}_wrapper.v
            link_design ${design_top}_wrapper
        }
        if {[read_sdc_counted $sdc_file]} {
            error "$sdc_file: $::unmatched queries matched nothing"
        }
        set_propagated_clock [all_clocks]

        lassign [port_timing] groups ports
        write_result $check_dir/${view}_ports.txt $ports
        write_result $check_dir/$view.txt $groups
    }

    sdc_* {
        # =====================================================================
        # Hand-off SDC read back on the netlist and SPEF
        # =====================================================================

        lassign [split $view _] kind mode corner
        read_flat_netlist $corner

        # Messages between these two lines count against the SDC. The SPEF
        # is read again after it, because its loads are timed only then.
        puts "SDC READ BEGIN"
        set unmatched [read_sdc_counted $handoff_dir/${design_top}_$mode.sdc]
        puts "SDC READ END"
        read_spef $handoff_dir/${design_top}_$corner.spef

        # OpenROAD's timer passes no clock edge through a clock gate whose
        # test enable is held at 1, so with scan_en held on its port the
        # gated registers go untimed in shift mode, while the sign-off times
        # them. The read-back holds scan_en on the pins that it feeds except
        # the gates' test enables, as the view was written, so that it times
        # the registers that the sign-off times.
        if {$mode eq "shift"} {
            set held_file [write_flow_shift_sdc $check_dir/${view}_held.sdc]
            set input [open $held_file]
            set held_lines {}
            foreach line [split [read $input] \n] {
                if {[regexp {^set_case_analysis [01] \[get_pins \{.*\}\]$} $line]} {
                    lappend held_lines $line
                }
            }
            close $input
            if {[llength $held_lines] == 0} {
                error "$held_file holds scan_en on no pin"
            }
            unset_case_analysis [get_ports $scan_enable_port]
            foreach line $held_lines {
                eval $line
            }
            puts "scan_en held on [llength $held_lines] pin lists in place of its port"
        }

        set setup [sta::worst_slack -max]
        set hold  [sta::worst_slack -min]
        write_result $check_dir/$view.txt [list \
            "setup [format %.2f $setup]" \
            "hold [format %.2f $hold]" \
            "unmatched $unmatched"]
    }

    default {
        error "unknown check view $view"
    }
}
