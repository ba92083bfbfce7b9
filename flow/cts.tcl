# -----------------------------------------------------------------------------
# cts.tcl : clock trees, then setup and hold repair
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

read_db $flow_build/5_place.odb
read_corner_liberties
read_mode_sdc func
source $platform_dir/setRC.tcl
set_thread_count $place_threads

set reports $flow_build/reports
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $layer_adjust {
    set_global_routing_layer_adjustment $layer $share
}

# The kit's estimate takes clock wires at 51 ohm/um, while the trees run
# on M5 with 19.
set_wire_rc -clock -layer $clock_estimate_layer

# =============================================================================
# Memory clock pins off the tree builder
# =============================================================================

# The tree builder would clock the memories from a tree of their own, far
# ahead of the registers, so their pins leave the root nets here and join
# the register tree's leaves once it stands.
set memory_pins {}
set root_members [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $memory_clock_pins} {
            continue
        }
        set root [$iterm getNet]
        lappend memory_pins [list $iterm [$root getName]]
        $iterm disconnect
    }
}
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
        dict lappend root_members [[$clock getNet] getName] $inst
    }
}

# =============================================================================
# Clock trees
# =============================================================================

# Tool options that bound the skew come from the tools' make include.
set cts_options [expr {[info exists ::env(CTS_OPTIONS)] ? $::env(CTS_OPTIONS) : ""}]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable -balance_levels {*}$cts_options

# Each memory clock pin gets a leaf buffer of its own, at the pin, beside
# the nearest leaf buffer of its tree and driven from the same net.
proc leaf_buffers {registers} {
    set leaves [dict create]
    foreach inst $registers {
        foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set leaves [[$iterm getInst] getName] [$iterm getInst]
            }
        }
    }
    return [dict values $leaves]
}

set tech_db [ord::get_db]
set leaves_of_root [dict create]
set memory_report {}
set memory_index 0
foreach pin $memory_pins {
    lassign $pin iterm root
    if {![dict exists $leaves_of_root $root]} {
        dict set leaves_of_root $root [leaf_buffers [dict get $root_members $root]]
    }
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    set nearest_distance 0
    foreach leaf [dict get $leaves_of_root $root] {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $leaf
            set nearest_distance $distance
        }
    }
    set parent [[$nearest findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$tech_db findMaster $memory_clock_buffer] "u_memory_clock_buffer_$memory_index"]
    set net [odb::dbNet_create $block "memory_clock_$memory_index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    place_near $buffer $box
    incr memory_index
    lappend memory_report [format "%-50s %-5s %-12s %-28s %-28s %.1f um" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] $root [$nearest getName] [$buffer getName] [expr {$nearest_distance / 1000.0}]]
}
write_lines $reports/cts_memory_clocks.txt $memory_report

# Port budgets follow the mean clock arrival once the trees stand.
set ::clock_tree_built 1
read_mode_sdc func
set_propagated_clock [all_clocks]

# =============================================================================
# Repair at both corners
# =============================================================================

estimate_parasitics -placement
report_clock_tree_summary $reports/cts_clocks_before_repair.txt

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
check_macros
global_connect
check_supplies

# =============================================================================
# Reports
# =============================================================================

estimate_parasitics -placement
report_clock_tree_summary $reports/cts_clocks.txt
report_clock_paths $reports/cts_paths.txt {core_clk fm_clk px_clk apb_clk}
report_hold_paths $reports/cts_hold.txt

# =============================================================================
# Scan chains by clock leaf
# =============================================================================

# With the trees built, the chains can follow the leaves, so that few
# shift hops cross from one leaf to another; moved latches are legalized.
if {$scan_restitch} {
    source flow/scan_chains.tcl
    source flow/scan_restitch.tcl
    restitch_scan_chains $reports/scan_chains.txt
    detailed_placement
    check_placement -verbose
}

write_db $flow_build/6_cts.odb
write_def $flow_build/6_cts.def
write_verilog -remove_cells [list $tap_master] $flow_build/6_cts.v
