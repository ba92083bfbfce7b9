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
# Memory clock gates off the tree builder
# =============================================================================

# Each memory clock pin is driven by the clock gate of its port. The tree
# builder would clock the memories from a tree of their own, far ahead of
# the registers, so the gates leave the root nets here and join the
# register tree once it stands.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

set memory_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $memory_clock_pins} {
            continue
        }
        set driver [net_driver [$iterm getNet]]
        if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
            error "[$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
        }
        set gate [$driver getInst]
        set gate_clock [$gate findITerm CLK]
        lappend memory_gates [list $iterm $gate [[$gate_clock getNet] getName]]
        $gate_clock disconnect
    }
}
set root_members [dict create]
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

# Each memory gate stands at its pin and drives it through a clock buffer
# of the tree's size; a gate on the pin itself would give about 170 ps and
# 200 ps of slew at SS. The gate is first tapped from the net that feeds
# the nearest leaf buffer of its root, then moved up the tree by timing
# below, so that the pin keeps the arrival of that leaf's flops.
# Leaf buffers are those that drive flops; those that drive register
# gates stand earlier by the gates' delay.
proc leaf_buffers {registers} {
    set leaves [dict create]
    foreach inst $registers {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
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
set memory_hookups {}
set memory_index 0
foreach entry $memory_gates {
    lassign $entry iterm gate root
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
    [$gate findITerm CLK] connect [[$nearest findITerm A] getNet]

    set gated [$iterm getNet]
    set buffer [odb::dbInst_create $block [$tech_db findMaster $memory_clock_buffer] "u_memory_clock_buffer_$memory_index"]
    set net [odb::dbNet_create $block "memory_clock_$memory_index"]
    $net setSigType CLOCK
    $gated setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    place_near $buffer $box
    place_near $gate $box
    incr memory_index
    lappend memory_hookups [list $iterm $gate $nearest $root $nearest_distance]
}

# Port budgets follow the mean clock arrival once the trees stand.
set ::clock_tree_built 1
read_mode_sdc func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Tap of each memory gate: of the nets from the leaf's input up to the
# root, the one whose arrival plus the gate's and buffer's delay comes
# nearest to the arrival at the leaf's flops, less a lead. A memory pin
# behind its flops asks for hold cells on all its inputs, since the
# views want about 50 ps of hold at every corner.
proc sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc pin_arrival {iterm} {
    return [get_property [sta_pin $iterm] arrival_max_rise]
}

# Arrival on a tree net at its load nearest to a cell, which counts the
# net's wire to that place
proc nearest_load_arrival {net inst} {
    lassign [$inst getLocation] x y
    set nearest ""
    set nearest_distance 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getInst] eq $inst} {
            continue
        }
        lassign [[$iterm getInst] getLocation] load_x load_y
        set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $iterm
            set nearest_distance $distance
        }
    }
    if {$nearest eq ""} {
        return [pin_arrival [net_driver $net]]
    }
    return [pin_arrival $nearest]
}

set memory_report {}
foreach hookup $memory_hookups {
    lassign $hookup iterm gate nearest root distance
    set flop ""
    foreach load [[[$nearest findITerm Y] getNet] getITerms] {
        if {![$load isOutputSignal] && ![string match ICG* [[[$load getInst] getMaster] getName]]} {
            set flop $load
            break
        }
    }
    set target [expr {[pin_arrival $flop] - $memory_clock_lead}]
    set gate_clock [$gate findITerm CLK]

    # The gate's delay and wire change with the tap, so the choice is made
    # again from the new tap's offset until it settles, and the tap that
    # came nearest stands.
    set tried [dict create]
    for {set round 0} {$round < 4} {incr round} {
        set current [$gate_clock getNet]
        dict set tried [$current getName] [list $current [expr {abs([pin_arrival $iterm] - $target)}]]
        set offset [expr {[pin_arrival $iterm] - [pin_arrival $gate_clock]}]
        set best $current
        set best_miss ""
        set net $current
        while {$net ne "NULL"} {
            set driver [net_driver $net]
            if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
                break
            }
            set miss [expr {abs([nearest_load_arrival $net $gate] + $offset - $target)}]
            if {$best_miss eq "" || $miss < $best_miss} {
                set best $net
                set best_miss $miss
            }
            set net [[[$driver getInst] findITerm A] getNet]
        }
        if {[dict exists $tried [$best getName]]} {
            break
        }
        $gate_clock disconnect
        $gate_clock connect $best
        estimate_parasitics -placement
    }
    set current [$gate_clock getNet]
    dict set tried [$current getName] [list $current [expr {abs([pin_arrival $iterm] - $target)}]]
    set best ""
    dict for {name entry} $tried {
        if {$best eq "" || [lindex $entry 1] < [lindex $best 1]} {
            set best $entry
        }
    }
    set best [lindex $best 0]
    if {$best ne [$gate_clock getNet]} {
        $gate_clock disconnect
        $gate_clock connect $best
        estimate_parasitics -placement
    }
    set arrival [pin_arrival $iterm]
    puts "memory gate taps and misses, [$gate getName]: [dict map {name entry} $tried {format %.1f [lindex $entry 1]}]"
    lappend memory_report [format "%-50s %-5s %-12s %-28s %-28s %6.1f um  pin %6.1f ps  aim %6.1f ps" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] $root [$nearest getName] [$best getName] \
        [expr {$distance / 1000.0}] $arrival $target]
}
write_lines $reports/cts_memory_clocks.txt $memory_report

# =============================================================================
# Repair at both corners
# =============================================================================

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

# The spare flops are sinks of the trees now and are kept as they stand.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_*_flop_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
check_spares cts $flow_build/spares.txt $reports/spares_cts.txt

write_db $flow_build/6_cts.odb
write_def $flow_build/6_cts.def
write_verilog -remove_cells [list $tap_master] $flow_build/6_cts.v
