# -----------------------------------------------------------------------------
# eco.tcl : timing ECO on the routed database, one mode
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

# Setup in func with both corners, then hold in each mode, each in a
# session of its own. Hold is repaired with the fast corner alone, as
# sign-off times it. The port budgets count from the mean clock arrival at
# the registers, which the SDC picks as a reference pin when it is read,
# so the wires are extracted first. Read before them, or with the slow
# corner loaded, the reference of a capture-mode input moved by up to
# 20 ps and hid a hold miss of 8 ps at sign-off.
set mode   $::env(ECO_MODE)
set repair $::env(ECO_REPAIR)

read_db $flow_build/$::env(ECO_FROM).odb
if {$repair eq "setup"} {
    set corners {slow fast}
    read_corner_liberties
} else {
    set corners {fast}
    read_fast_corner
}
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set_thread_count $place_threads

set reports $flow_build/reports
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set spef $flow_build/8_eco_${mode}_$repair.spef
extract_for_timing $spef $corners
read_repair_sdc $mode $reports
read_parasitics $spef $corners
set setup_before [sta::worst_slack -max]
set hold_before  [sta::worst_slack -min]
set lines [list "$mode mode, $repair repair at [expr {$repair eq "setup" ? "both corners" : "the fast corner"}]" [format "before  setup %8.2f ps  hold %8.2f ps" $setup_before $hold_before]]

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
set repair_setup [expr {$repair eq "setup" && $setup_before < $eco_setup_floor}]
set repair_hold  [expr {$repair eq "hold" && $hold_before < $eco_hold_floor}]
if {$repair_setup || $repair_hold} {
    set before [cell_states]
    global_route -start_incremental
    if {$repair_hold} {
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
    detailed_route -output_drc $reports/eco_${mode}_${repair}_drc.rpt -droute_end_iter $route_iterations -verbose 1
    for {set call 1} {$call < $route_calls && [detailed_route_num_drvs] > 0} {incr call} {
        detailed_route -output_drc $reports/eco_${mode}_${repair}_drc.rpt -droute_end_iter $route_iterations -verbose 1
    }
    global_connect
    check_supplies
    lappend lines "repaired: [dict size $touched] nets rerouted"

    extract_for_timing $spef $corners
    lappend lines [format "after   setup %8.2f ps  hold %8.2f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
} else {
    lappend lines "timing met on extracted wires, nothing to repair"
}

write_lines $reports/eco_${mode}_$repair.txt $lines
puts [join $lines "\n"]
report_hold_paths $reports/eco_${mode}_${repair}_hold.txt
if {$repair eq "setup"} {
    report_clock_paths $reports/eco_paths.txt {core_clk fm_clk px_clk apb_clk}
}

check_spares eco_${mode}_$repair $flow_build/spares.txt $reports/spares_eco_${mode}_$repair.txt
write_db $flow_build/$::env(ECO_TO).odb
write_def $flow_build/$::env(ECO_TO).def
