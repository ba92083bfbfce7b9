# -----------------------------------------------------------------------------
# eco.tcl : timing ECO on the routed database, one mode
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

# func, then shift and capture, each in a session of its own, so that the
# test modes' hold on extracted wires is repaired too.
set mode $::env(ECO_MODE)

read_db $flow_build/$::env(ECO_FROM).odb
read_corner_liberties
set ::clock_tree_built 1
read_mode_sdc $mode
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_thread_count $place_threads

set reports $flow_build/reports
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

extract_for_timing $flow_build/8_eco_$mode.spef {slow fast}
set setup_before [sta::worst_slack -max]
set hold_before  [sta::worst_slack -min]
set lines [list "$mode mode" [format "before  setup %8.2f ps  hold %8.2f ps" $setup_before $hold_before]]

# =============================================================================
# Repair, when the extracted timing misses
# =============================================================================

proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $states
}

# Setup is repaired in func alone, because the test modes' setup bounds
# are the tester's and far from binding.
set repair_setup [expr {$mode eq "func" && $setup_before < $eco_setup_floor}]
if {$repair_setup || $hold_before < $eco_hold_floor} {
    set before [cell_states]
    global_route -start_incremental
    if {$hold_before < $eco_hold_floor} {
        repair_timing -hold -hold_margin $eco_hold_margin
    }
    if {$repair_setup} {
        repair_timing -setup -setup_margin $setup_margin
    }
    detailed_placement

    # Nets on a new, resized or moved cell lose their wires, so that the
    # router joins them again.
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {![dict exists $before $name] || [dict get $before $name] ne $state} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set touched [$net getName] $net
                }
            }
        }
    }
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/eco_${mode}_drc.rpt -droute_end_iter $route_iterations -verbose 1
    for {set call 1} {$call < $route_calls && [detailed_route_num_drvs] > 0} {incr call} {
        detailed_route -output_drc $reports/eco_${mode}_drc.rpt -droute_end_iter $route_iterations -verbose 1
    }
    global_connect
    check_supplies
    lappend lines "repaired: [dict size $touched] nets rerouted"

    extract_for_timing $flow_build/8_eco_$mode.spef {slow fast}
    lappend lines [format "after   setup %8.2f ps  hold %8.2f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
} else {
    lappend lines "timing met on extracted wires, nothing to repair"
}

write_lines $reports/eco_$mode.txt $lines
puts [join $lines "\n"]
report_hold_paths $reports/eco_${mode}_hold.txt
if {$mode eq "func"} {
    report_clock_paths $reports/eco_paths.txt {core_clk fm_clk px_clk apb_clk}
}

write_db $flow_build/$::env(ECO_TO).odb
write_def $flow_build/$::env(ECO_TO).def
