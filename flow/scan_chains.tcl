# -----------------------------------------------------------------------------
# scan_chains.tcl : scan chain stitching by location
# -----------------------------------------------------------------------------

# Clock trees in chain order, by the cell that drives each tree's root net
set scan_tree_roots {
    core u_core_occ.u_mode_switch
    fm   u_fm_occ.u_mode_switch
    px   u_px_clock_mux.u_mux
    apb  u_apb_clock_mux.u_mux
}

set scan_lockup_master DLLx1_ASAP7_75t_R
set scan_port_buffer   BUFx2_ASAP7_75t_R
set scan_stripe_rows   10

# Scan input pin of a chain element: SI of a scan flop, or the scan leg of
# the mux in front of a clear flop.
proc scan_input {inst} {
    set iterm [$inst findITerm SI]
    if {$iterm ne "NULL"} {
        return $iterm
    }
    set mux [[ord::get_db_block] findInst "[$inst getName]_scan_mux"]
    return [$mux findITerm B1]
}

# Clock net of a flop up through a register clock gate to its tree's root
# net; before the trees stand nothing else lies between them.
proc ungated_clock_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return [[[$iterm getInst] findITerm CLK] getNet]
        }
    }
    return $net
}

# A synchronizer's first stage may feed only its second stage and the
# next element's scan input. Where the order passes from one tree to the
# next, a lockup latch would load it too, so the nearest element of the
# same tree that is no first stage trades places with it.
proc first_stages_off_crossings {order order_tree} {
    for {set index 0} {$index < [llength $order] - 1} {incr index} {
        set tree [lindex $order_tree $index]
        if {$tree eq [lindex $order_tree [expr {$index + 1}]] || ![string match *first_stage* [plain_name [lindex $order $index]]]} {
            continue
        }
        for {set other [expr {$index - 1}]} {$other >= 0 && [lindex $order_tree $other] eq $tree} {incr other -1} {
            set inst [lindex $order $other]
            if {![string match *first_stage* [plain_name $inst]]} {
                lset order $other [lindex $order $index]
                lset order $index $inst
                break
            }
        }
    }
    return $order
}

# Past a lockup latch the next element must be a scan flop: in func the
# path from the latch into its SI pin is what the lockup crossings'
# exceptions bound, and behind a clear flop's scan mux scan_en = 0 cuts it.
# The nearest scan flop of the same tree trades places with a clear flop
# there. Used by the re-stitch, whose order the chains keep.
proc scan_flops_after_crossings {order order_tree} {
    for {set index 1} {$index < [llength $order]} {incr index} {
        set tree [lindex $order_tree $index]
        if {$tree eq [lindex $order_tree [expr {$index - 1}]] || [string match SDF* [[[lindex $order $index] getMaster] getName]]} {
            continue
        }
        for {set other [expr {$index + 1}]} {$other < [llength $order] && [lindex $order_tree $other] eq $tree} {incr other} {
            set inst [lindex $order $other]
            if {[string match SDF* [[$inst getMaster] getName]]} {
                lset order $other [lindex $order $index]
                lset order $index $inst
                break
            }
        }
    }
    return $order
}

proc stitch_scan_chains {report} {
    set block [ord::get_db_block]
    set tech_db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set stripe [expr {int($::scan_stripe_rows * $::row_height * $dbu)}]

    # Chain elements by clock tree
    set tree_of_net [dict create]
    foreach {tree driver} $::scan_tree_roots {
        set iterm [[$block findInst $driver] findITerm Y]
        dict set tree_of_net [[$iterm getNet] getName] $tree
        dict set tree_clock $tree [$iterm getNet]
        dict set elements $tree {}
    }
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match SDF* $master]} {
            if {![string match DFFASRHQN* $master] || [$block findInst "[$inst getName]_scan_mux"] eq "NULL"} {
                continue
            }
        }
        set clock [ungated_clock_net [[$inst findITerm CLK] getNet]]
        if {![dict exists $tree_of_net [$clock getName]]} {
            error "scan flop [$inst getName] is clocked by [$clock getName], which is no tree root"
        }
        lassign [$inst getLocation] x y
        set band [expr {$y / $stripe}]
        set key [expr {$band % 2 ? -$x : $x}]
        dict lappend elements [dict get $tree_of_net [$clock getName]] [list $band $key $inst]
    }

    # Serpentine order over stripes, tree after tree
    set order {}
    set order_tree {}
    foreach {tree driver} $::scan_tree_roots {
        foreach item [lsort -integer -index 1 [lsort -integer -index 0 [dict get $elements $tree]]] {
            lappend order [lindex $item 2]
            lappend order_tree $tree
        }
    }
    set order [first_stages_off_crossings $order $order_tree]
    set total [llength $order]
    set count $::scan_chain_count
    set base [expr {$total / $count}]
    set extra [expr {$total % $count}]

    set scan_enable_net [[$block findBTerm $::scan_enable_port] getNet]
    set lockups 0
    set out [open $report w]
    puts $out [format "%-6s %-7s %-8s %s" chain length lockups trees]
    set first 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set length [expr {$base + ($chain < $extra ? 1 : 0)}]
        set last [expr {$first + $length - 1}]

        # A chain must not end on a synchronizer's first stage, so that
        # element trades places with the one ahead of it.
        if {[string match *first_stage* [plain_name [lindex $order $last]]]} {
            set swap [lindex $order $last]
            lset order $last [lindex $order [expr {$last - 1}]]
            lset order [expr {$last - 1}] $swap
        }

        # Scan input port through its buffer, which repair must keep,
        # because every port that switches needs a cell of its own.
        set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set head [lindex $order $first]
        set buffer [odb::dbInst_create $block [$tech_db findMaster $::scan_port_buffer] "u_scan_in_buffer_$chain"]
        set chain_net [odb::dbNet_create $block "scan_chain_${chain}_in"]
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect $chain_net
        [scan_input $head] disconnect
        [scan_input $head] connect $chain_net
        place_near $buffer [[$block findBTerm "scan_in\[$chain\]"] getBBox]
        $buffer setDoNotTouch 1

        set trees [list [lindex $order_tree $first]]
        set chain_lockups 0
        for {set index [expr {$first + 1}]} {$index <= $last} {incr index} {
            set previous [lindex $order [expr {$index - 1}]]
            set inst [lindex $order $index]
            set data [[$previous findITerm QN] getNet]
            set from_tree [lindex $order_tree [expr {$index - 1}]]
            set to_tree [lindex $order_tree $index]
            if {$from_tree ne $to_tree} {
                # Lockup latch, open in the low phase of the launching tree
                set latch [odb::dbInst_create $block [$tech_db findMaster $::scan_lockup_master] "u_scan_lockup_${chain}_$to_tree"]
                set latch_net [odb::dbNet_create $block "scan_chain_${chain}_lockup_$to_tree"]
                [$latch findITerm D] connect $data
                [$latch findITerm CLK] connect [dict get $tree_clock $from_tree]
                [$latch findITerm Q] connect $latch_net
                place_near $latch [$inst getBBox]
                set data $latch_net
                lappend trees $to_tree
                incr chain_lockups
            }
            [scan_input $inst] disconnect
            [scan_input $inst] connect $data
        }

        # Scan output port through its buffer, in place of the tie cell
        set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        foreach iterm [$port_net getITerms] {
            set tie [$iterm getInst]
            $tie setDoNotTouch 0
            $iterm disconnect
            set used 0
            foreach other [$tie getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    set used 1
                }
            }
            if {!$used} {
                odb::dbInst_destroy $tie
            }
        }
        set tail [lindex $order $last]
        set buffer [odb::dbInst_create $block [$tech_db findMaster $::scan_port_buffer] "u_scan_out_buffer_$chain"]
        [$buffer findITerm A] connect [[$tail findITerm QN] getNet]
        [$buffer findITerm Y] connect $port_net
        place_near $buffer [[$block findBTerm "scan_out\[$chain\]"] getBBox]
        $buffer setDoNotTouch 1

        puts $out [format "%-6d %-7d %-8d %s" $chain $length $chain_lockups [join $trees " > "]]
        incr lockups $chain_lockups
        set first [expr {$last + 1}]
    }
    close $out
    puts "scan chains: $count chains of $base to [expr {$base + ($extra ? 1 : 0)}] flops, $total flops, $lockups lockup latches"
}
