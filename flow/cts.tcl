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

# Faster clock gates ahead of the tree builder, which balances them
foreach {pattern from to} $fast_clock_gates {
    set master [[ord::get_db] findMaster $to]
    if {$master eq "NULL"} {
        error "no cell $to"
    }
    set swapped 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $from && [string match $pattern [plain_name $inst]]} {
            $inst swapMaster $master
            incr swapped
        }
    }
    if {$swapped == 0} {
        error "no $from matches $pattern"
    }
    puts "clock gates: $swapped $from to $to ($pattern)"
}

# Tool options that bound the skew come from the tools' make include.
set cts_options [expr {[info exists ::env(CTS_OPTIONS)] ? $::env(CTS_OPTIONS) : ""}]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable -balance_levels {*}$cts_options

# PLL clock into each OCC
# The tree builder gives each PLL net a small tree of its own, two or three
# buffers deep, for the OCC's mode switch, pulse gate and control flops, so
# every register of the domain comes that much later in every mode. These
# few loads sit together in the OCC and are driven from the buffer at the
# port instead, and the buffers between go.
foreach port {core_clk fm_clk} {
    set port_net [[$block findBTerm $port] getNet]
    set root ""
    foreach iterm [$port_net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set root [$iterm getInst]
        }
    }
    if {$root eq "" || [llength [$port_net getITerms]] != 1} {
        error "$port does not drive a single buffer after the tree"
    }
    set root_net [[$root findITerm Y] getNet]
    set loads {}
    set buffers {}
    set nets [list $root_net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend buffers $inst
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {$net ne $root_net} {
                lappend loads $iterm
            }
        }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $root_net
    }
    foreach buffer $buffers {
        set output [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
    }
    puts "OCC entry: $port drives [llength [$root_net getITerms]] pins from [$root getName], [llength $buffers] buffers removed"
}

# Clock ports without a buffer
# The tree builder can take a port's buffer into its tree and leave the
# port wired straight to logic, as seen for scan_clk, which feeds only
# clock multiplexers. Such a port gets a buffer of its own again.
foreach port {core_clk fm_clk px_clk apb_clk scan_clk} {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set loads [$net getITerms]
    set buffered 0
    foreach iterm $loads {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set buffered 1
        }
    }
    if {$buffered || [llength $loads] == 0} {
        continue
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] "u_port_buffer_$port"]
    set buffered_net [odb::dbNet_create $block "${port}_buffered"]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $buffered_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered_net
    place_near $buffer [$bterm getBBox]
    puts "port buffer: $port drives [llength $loads] pins through u_port_buffer_$port"
}

# Each memory gate stands at its pin and drives it through a clock buffer
# of the tree's size; a gate on the pin itself would give about 170 ps and
# 200 ps of slew at SS. The gate is first tapped from the net that feeds
# the nearest leaf buffer of its root, then moved up the tree by timing
# below, so that the pin leads the arrival of that leaf's flops.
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

# Tap of each memory gate. Tree levels stand 15 to 40 ps apart and the
# gate with its pin buffer takes about 75 ps, so a gate hung on a tree net
# seldom lands near its aim, and its wire to the memory (up to 100 um)
# slows that net for every other load. The gate therefore takes its clock
# through a branch buffer of its own at the tap, whose size and Vt add 20
# to 65 ps. Nets from the leaf's input up to the root net are tried with
# each buffer, and the pair whose pin comes nearest to the arrival at the
# leaf's flops, less a lead, stands. A memory pin behind its flops asks
# for hold cells on all its inputs, since the views want about 50 ps of
# hold at every corner.
proc sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc pin_arrival {iterm} {
    return [get_property [sta_pin $iterm] arrival_max_rise]
}

# Load of a tree net nearest to a cell, or its driver if it has none
proc nearest_load {net inst} {
    lassign [$inst getLocation] x y
    set nearest [net_driver $net]
    set nearest_distance ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [[$iterm getInst] getLocation] load_x load_y
        set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
        if {$nearest_distance eq "" || $distance < $nearest_distance} {
            set nearest $iterm
            set nearest_distance $distance
        }
    }
    return $nearest
}

proc tap_branch {branch net gate} {
    place_near $branch [[[nearest_load $net $gate] getInst] getBBox]
    [$branch findITerm A] connect $net
}

# Branch buffers
set memory_taps {}
set branch_index 0
foreach hookup $memory_hookups {
    lassign $hookup iterm gate nearest root distance
    set flop ""
    foreach load [[[$nearest findITerm Y] getNet] getITerms] {
        if {![$load isOutputSignal] && ![string match ICG* [[[$load getInst] getMaster] getName]]} {
            set flop $load
            break
        }
    }
    set gate_clock [$gate findITerm CLK]
    set net [$gate_clock getNet]
    set branch [odb::dbInst_create $block [$tech_db findMaster [lindex $memory_branch_buffers 0]] "u_memory_branch_buffer_$branch_index"]
    set branch_net [odb::dbNet_create $block "memory_branch_$branch_index"]
    $branch_net setSigType CLOCK
    $gate_clock disconnect
    $gate_clock connect $branch_net
    [$branch findITerm Y] connect $branch_net
    tap_branch $branch $net $gate
    incr branch_index
    lappend memory_taps [list $iterm $gate $branch $nearest $root $flop $distance]
}
estimate_parasitics -placement

# Every choice moves loads between tree nets and so shifts the arrivals
# that the others were chosen on. Gates left more than 5 ps from their aim
# are chosen again, for up to three rounds.
set settled_miss 5.0
for {set round 1} {$round <= 3} {incr round} {
    set moved 0
    foreach tap $memory_taps {
        lassign $tap iterm gate branch nearest root flop distance
        set target [expr {[pin_arrival $flop] - $memory_clock_lead}]
        if {$round > 1 && abs([pin_arrival $iterm] - $target) <= $settled_miss} {
            continue
        }
        [$branch findITerm A] disconnect

        # The buffers are tried fastest first, so that the first late one
        # ends the net. Arrivals fall up the tree, so the climb ends at the
        # first net at which every buffer leaves the pin early.
        set tried {}
        set best ""
        set net [[$nearest findITerm A] getNet]
        while {$net ne "NULL"} {
            tap_branch $branch $net $gate
            set early 1
            foreach master $memory_branch_buffers {
                $branch swapMaster [$tech_db findMaster $master]
                estimate_parasitics -placement
                set miss [expr {[pin_arrival $iterm] - $target}]
                lappend tried [format "%s %s %+.1f" [$net getName] $master $miss]
                if {$best eq "" || abs($miss) < abs([lindex $best 2])} {
                    set best [list $net $master $miss]
                }
                if {$miss > 0} {
                    set early 0
                    break
                }
            }
            [$branch findITerm A] disconnect
            set driver [net_driver $net]
            if {$early || $driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
                break
            }
            set net [[[$driver getInst] findITerm A] getNet]
        }
        lassign $best net master
        tap_branch $branch $net $gate
        $branch swapMaster [$tech_db findMaster $master]
        estimate_parasitics -placement
        incr moved
        puts "memory gate taps and misses, round $round, [$gate getName]: [join $tried {, }]"
    }
    if {$moved == 0} {
        break
    }
}

set memory_report {}
foreach tap $memory_taps {
    lassign $tap iterm gate branch nearest root flop distance
    lappend memory_report [format "%-50s %-5s %-12s %-28s %-28s %-22s %6.1f um  pin %6.1f ps  aim %6.1f ps" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] $root [$nearest getName] \
        [[[$branch findITerm A] getNet] getName] [[$branch getMaster] getName] \
        [expr {$distance / 1000.0}] [pin_arrival $iterm] [expr {[pin_arrival $flop] - $memory_clock_lead}]]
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
