# -----------------------------------------------------------------------------
# handoff.tcl : abstract, timing models and constraints of the block
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

# One view a session. With both corners loaded the fast model would take
# the slow clock-to-output times, and the modes' case analysis would pile
# up.
set view $::env(HANDOFF_VIEW)
set out  $::env(HANDOFF_DIR)
set corner_libraries {ss slow ff fast}

set ::clock_tree_built 1

# The routed netlist with the sign-off's parasitics at one corner
proc read_routed_netlist {corner} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] {
        read_lef $lef
    }
    read_liberties [dict get $::corner_libraries $corner]
    read_verilog $::flow_build/final.v
    link_design $::design_top
    read_spef $::out/${::design_top}_$corner.spef
}

switch -glob $view {
    lef {
        # =====================================================================
        # LEF abstract
        # =====================================================================

        set obstruction_layers {M1 M2 M3 M4 M5 M6 M7}
        set strap_layers       {M8 M9}
        set lef_file           $out/$design_top.lef

        read_db $flow_build/final.odb
        write_abstract_lef $lef_file.raw

        # Supply pins on the straps that the top level connects to
        set block [ord::get_db_block]
        set dbu   [$block getDbUnitsPerMicron]
        set supply_pins {}
        foreach {net_name use} {VDD POWER VSS GROUND} {
            set rects {}
            foreach swire [[$block findNet $net_name] getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia]} {
                        continue
                    }
                    set layer [[$box getTechLayer] getName]
                    if {$layer in $strap_layers} {
                        dict lappend rects $layer [lmap coordinate [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                            expr {double($coordinate) / $dbu}
                        }]
                    }
                }
            }
            set lines [list "  PIN $net_name" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT"]
            foreach layer $strap_layers {
                if {![dict exists $rects $layer]} {
                    error "$net_name has no straps on $layer"
                }
                lappend lines "      LAYER $layer ;"
                foreach rect [lsort -real -index 0 [lsort -real -index 1 [dict get $rects $layer]]] {
                    lappend lines "        RECT  [join $rect { }] ;"
                }
                puts "$net_name: [llength [dict get $rects $layer]] straps on $layer"
            }
            lappend lines "    END" "  END $net_name"
            dict set supply_pins $net_name $lines
        }

        # The abstract's own supply pins cover M9 alone, and its obstructions
        # take in the implant layers, M8 and M9. Both are rewritten, so that
        # the top level reaches the straps and may route over the block on
        # M8 and M9 between them.
        set input [open $lef_file.raw]
        set lines {}
        set written {}
        set skipping ""
        set in_obstruction 0
        set keep_layer 1
        while {[gets $input line] >= 0} {
            if {$skipping ne ""} {
                if {[string trim $line] eq "END $skipping"} {
                    lappend lines {*}[dict get $supply_pins $skipping]
                    set skipping ""
                }
                continue
            }
            if {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> pin] && [dict exists $supply_pins $pin]} {
                set skipping $pin
                dict set written $pin 1
                continue
            }
            if {[string trim $line] eq "OBS"} {
                set in_obstruction 1
            } elseif {$in_obstruction && [string trim $line] eq "END"} {
                set in_obstruction 0
                set keep_layer 1
            } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
                set keep_layer [expr {$layer in $obstruction_layers}]
            }
            if {$keep_layer} {
                lappend lines $line
            }
        }
        close $input
        foreach pin [dict keys $supply_pins] {
            if {![dict exists $written $pin]} {
                error "the abstract has no pin $pin to replace"
            }
        }
        write_lines $lef_file $lines
        file delete $lef_file.raw
    }

    model_* {
        # =====================================================================
        # Timing model of one mode at one corner
        # =====================================================================

        lassign [split $view _] -> mode corner
        read_routed_netlist $corner

        # The model leaves out the port drivers, which the level above sets
        # for itself. Written with them, every arc would carry the driver's
        # delay and the level above would read hold too optimistically.
        rename set_driving_cell port_driving_cell
        proc set_driving_cell {args} {}

        # Path exceptions stay with the constraints, which the level above
        # applies to the model. Kept here, they would bend the model's own
        # arcs: a bound that ignores clock latency would come out short by
        # the insertion delay, and the resets would lose their hold arcs.
        foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
            rename $command mode_$command
            proc $command {args} {}
        }

        # The resets and occ_two_pulses have an input delay without a clock.
        # It is set against every clock of the mode here, so that the model
        # gets their recovery and removal arcs in every domain they reach.
        rename set_input_delay mode_set_input_delay
        proc set_input_delay {args} {
            if {"-clock" in $args} {
                return [mode_set_input_delay {*}$args]
            }
            foreach clock [all_clocks] {
                mode_set_input_delay {*}[lrange $args 0 end-1] -clock $clock -add_delay [lindex $args end]
            }
        }

        read_mode_sdc $mode
        set_propagated_clock [all_clocks]

        write_timing_model -library_name ${design_top}_${mode}_$corner -cell_name $design_top \
            $out/${design_top}_${mode}_$corner.lib
    }

    sdc_* {
        # =====================================================================
        # Constraints of one mode
        # =====================================================================

        # Written by OpenROAD from the routed netlist, because the layout
        # tool takes the memories for registers of the clock trees when it
        # looks for the register nearest the mean clock arrival, and so
        # refers the port budgets to other registers than the sign-off does.
        # The slow corner chooses those registers, as in the sign-off's
        # slow-corner run.
        #
        # In shift mode the port budgets refer to the register nearest the
        # mean clock arrival. With scan_en held at 1 on its port the timer
        # passes no edge through the register clock gates, so the gated
        # registers would have no arrival and the budgets would refer to
        # another register than the sign-off's, which times them: the
        # read-back then missed the sign-off's hold at FF by 18 ps. The
        # session therefore reads the flow's copy of the shift SDC, which
        # holds scan_en on the pins it feeds except the gates' test enables,
        # and the written file holds the port again in place of those pins.
        set mode [lindex [split $view _] 1]
        read_routed_netlist ss
        set held_pins {}
        if {$mode eq "shift"} {
            set flow_sdc [write_flow_shift_sdc $flow_build/handoff_shift.sdc]
            # The pins are those of the copy's lines that the mode's own
            # file lacks.
            set own_input [open constraints/shift.sdc]
            set own_lines [split [read $own_input] \n]
            close $own_input
            set flow_input [open $flow_sdc]
            foreach line [split [read $flow_input] \n] {
                if {$line ni $own_lines && [regexp {^set_case_analysis [01] \[get_pins \{(.*)\}\]$} $line -> pins]} {
                    foreach pin $pins {
                        dict set held_pins $pin 1
                    }
                }
            }
            close $flow_input
            if {[dict size $held_pins] == 0} {
                error "$flow_sdc holds scan_en on no pin"
            }
            read_mode_sdc $mode $flow_sdc
        } else {
            read_mode_sdc $mode
        }
        set_propagated_clock [all_clocks]
        set sdc_file $out/${design_top}_$mode.sdc
        write_sdc -no_timestamp -digits 4 $sdc_file.raw

        # The resets and occ_two_pulses carry an input delay without a clock,
        # which only makes timers warn. Their set_max_delay -from the port
        # times them the same without it, so the line is left out. Drivers
        # name no library, which would tie the file to the slow corner.
        set input [open $sdc_file.raw]
        set lines {}
        set dropped 0
        set released 0
        while {[gets $input line] >= 0} {
            if {[regexp {^set_input_delay } $line] && ![regexp { -clock } $line]} {
                incr dropped
                continue
            }
            if {[dict size $held_pins] && [regexp {^set_case_analysis [01] \[get_pins \{(.*)\}\]$} $line -> pin]
                    && [dict exists $held_pins $pin]} {
                if {$released == 0} {
                    lappend lines "set_case_analysis 1 \[get_ports {$scan_enable_port}\]"
                }
                incr released
                continue
            }
            if {[regexp {^set_driving_cell } $line]} {
                regsub { -library \S+} $line {} line
            }
            lappend lines $line
        }
        close $input
        write_lines $sdc_file $lines
        file delete $sdc_file.raw
        puts "$dropped input delays without a clock left out"
        if {[dict size $held_pins]} {
            if {$released != [dict size $held_pins]} {
                error "the shift SDC holds $released of the [dict size $held_pins] pins that scan_en feeds"
            }
            puts "scan_en held on its port in place of $released pins"
        }
    }

    default {
        error "unknown hand-off view $view"
    }
}
