# -----------------------------------------------------------------------------
# scan_restitch.tcl : scan chains stitched again by clock leaf
# -----------------------------------------------------------------------------

# Leaf stripes of about one leaf's height
set scan_leaf_stripe_rows 40

# Driver of a net, or NULL
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Clock or data input of a cell on a clock tree: pin A of a buffer or
# inverter, CLK of a clock gate
proc tree_input {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return [$inst findITerm CLK]
    }
    return [$inst findITerm A]
}

# Input pins of a cell and the nets that feed them, each traced up
# through buffers to its source, which name a clock tree's root driver and
# its clones alike: the tree builder can give a clone its clock from
# another leaf of the port's own tree.
proc source_net {net} {
    for {set step 0} {$step < 64} {incr step} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] || [$inst findITerm A] eq "NULL" || [[$inst findITerm A] getNet] eq "NULL"} {
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    return [$net getName]
}

proc input_nets {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pins [[$iterm getMTerm] getName] [source_net [$iterm getNet]]
        }
    }
    return $pins
}

# Whether a net reaches a pin through buffers and inverters alone
proc reaches_through_buffers {net target} {
    for {set step 0} {$step < 32 && $net ne "NULL"} {incr step} {
        if {[$net getName] eq [$target getName]} {
            return 1
        }
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![buffer_like [$driver getInst]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

# Buffers and inverters that repair put on nets, which a re-stitch may
# leave without loads
proc buffer_like {inst} {
    if {[$inst isDoNotTouch]} {
        return 0
    }
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master] && ![string match HB* $master]} {
        return 0
    }
    return [expr {[$inst findITerm A] ne "NULL"}]
}

# Moves a chain element's scan input to a net, keeping the old net for
# the sweep of load-less buffers. The port buffers are kept from repair
# and are let go for the move alone.
proc restitch_input {iterm net orphans_var} {
    upvar 1 $orphans_var orphans
    set old [$iterm getNet]
    if {$old ne "NULL" && [reaches_through_buffers $old $net]} {
        return 0
    }
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        lappend orphans [$old getName]
        $iterm disconnect
    }
    $iterm connect $net
    $inst setDoNotTouch $kept
    return 1
}

proc restitch_scan_chains {report} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set stripe [expr {int($::scan_stripe_rows * $::row_height * $dbu)}]
    set leaf_stripe [expr {int($::scan_leaf_stripe_rows * $::row_height * $dbu)}]

    # Chain elements by leaf. A leaf's tree is found up through the tree's
    # buffers and clock gates at the root's driver, or at a clone of it that
    # repair made, which has the driver's inputs. A gated leaf is a leaf of
    # its own, so its elements stay together on a chain.
    set tree_of_root [dict create]
    foreach {tree driver} $::scan_tree_roots {
        dict set tree_of_root [input_nets [$block findInst $driver]] $tree
        dict set elements $tree {}
    }
    set tree_of_leaf [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match SDF* $master]} {
            if {![string match DFFASRHQN* $master] || [$block findInst "[$inst getName]_scan_mux"] eq "NULL"} {
                continue
            }
        }
        set leaf [[$inst findITerm CLK] getNet]
        set name [$leaf getName]
        if {![dict exists $tree_of_leaf $name]} {
            set net $leaf
            set tree ""
            set walk {}
            for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
                set driver [net_driver $net]
                if {$driver eq "NULL"} {
                    break
                }
                lappend walk "[[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"
                set key [input_nets [$driver getInst]]
                if {[dict exists $tree_of_root $key]} {
                    set tree [dict get $tree_of_root $key]
                    break
                }
                set input [tree_input [$driver getInst]]
                if {$input eq "NULL"} {
                    break
                }
                set net [$input getNet]
            }
            if {$tree eq ""} {
                error "scan flop [$inst getName] is clocked by $name, which reaches no tree root (drivers: $walk; last inputs: [input_nets [$driver getInst]]; roots: [dict keys $tree_of_root])"
            }
            dict set tree_of_leaf $name $tree
        }
        dict lappend leaf_members $name $inst
    }

    # Leaves in a serpentine over leaf stripes by their elements' centre,
    # each leaf's elements in a serpentine over chain stripes that starts
    # in the leaf's direction
    foreach {tree driver} $::scan_tree_roots {
        set leaves {}
        dict for {name members} $leaf_members {
            if {[dict get $tree_of_leaf $name] ne $tree} {
                continue
            }
            set sum_x 0
            set sum_y 0
            foreach inst $members {
                lassign [$inst getLocation] x y
                incr sum_x $x
                incr sum_y $y
            }
            set x [expr {$sum_x / [llength $members]}]
            set y [expr {$sum_y / [llength $members]}]
            set band [expr {$y / $leaf_stripe}]
            lappend leaves [list $band [expr {$band % 2 ? -$x : $x}] $name]
        }
        foreach leaf [lsort -integer -index 1 [lsort -integer -index 0 $leaves]] {
            lassign $leaf leaf_band key name
            set items {}
            foreach inst [dict get $leaf_members $name] {
                lassign [$inst getLocation] x y
                set band [expr {$y / $stripe}]
                set key [expr {($band + $leaf_band) % 2 ? -$x : $x}]
                lappend items [list $band $key $inst]
            }
            foreach item [lsort -integer -index 1 [lsort -integer -index 0 $items]] {
                dict lappend elements $tree [lindex $item 2]
            }
        }
    }
    set order {}
    set order_tree {}
    foreach {tree driver} $::scan_tree_roots {
        foreach inst [dict get $elements $tree] {
            lappend order $inst
            lappend order_tree $tree
        }
    }
    set order [first_stages_off_crossings $order $order_tree]
    set order [scan_flops_after_crossings $order $order_tree]
    set total [llength $order]
    set count $::scan_chain_count
    set base [expr {$total / $count}]
    set extra [expr {$total % $count}]

    # Chains over the new order
    set orphans {}
    set moved 0
    set lockups 0
    set out [open $report w]
    puts $out [format "%-6s %-7s %-8s %s" chain length lockups trees]
    set first 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set length [expr {$base + ($chain < $extra ? 1 : 0)}]
        set last [expr {$first + $length - 1}]

        # End rule of stitch_scan_chains: a chain must not end on a
        # synchronizer's first stage, so the nearest element of the same
        # tree that is none trades places with it. A leaf often holds a
        # synchronizer's stages side by side.
        if {[string match *first_stage* [plain_name [lindex $order $last]]]} {
            for {set index [expr {$last - 1}]} {$index >= $first} {incr index -1} {
                set inst [lindex $order $index]
                if {[lindex $order_tree $index] eq [lindex $order_tree $last] && ![string match *first_stage* [plain_name $inst]]} {
                    lset order $index [lindex $order $last]
                    lset order $last $inst
                    break
                }
            }
        }

        # Head from the scan input buffer
        set head [lindex $order $first]
        set buffer [$block findInst "u_scan_in_buffer_$chain"]
        incr moved [restitch_input [scan_input $head] [[$buffer findITerm Y] getNet] orphans]

        set trees [list [lindex $order_tree $first]]
        set chain_lockups 0
        for {set index [expr {$first + 1}]} {$index <= $last} {incr index} {
            set previous [lindex $order [expr {$index - 1}]]
            set inst [lindex $order $index]
            set data [[$previous findITerm QN] getNet]
            set from_tree [lindex $order_tree [expr {$index - 1}]]
            set to_tree [lindex $order_tree $index]
            if {$from_tree ne $to_tree} {
                # Lockup latch of the crossing
                set latch [$block findInst "u_scan_lockup_${chain}_$to_tree"]
                if {$latch eq "NULL"} {
                    error "chain $chain crosses from $from_tree to $to_tree, which has no lockup latch"
                }
                incr moved [restitch_input [$latch findITerm D] $data orphans]
                set data [[$latch findITerm Q] getNet]

                # The tree already stands, so the latch joins the leaf of
                # the element that launches into it and stands beside it.
                # Moved away from its own leaf, its clock pin broke the
                # clock slew limit.
                set clock_pin [$latch findITerm CLK]
                set leaf [[$previous findITerm CLK] getNet]
                if {[$clock_pin getNet] ne $leaf} {
                    $clock_pin disconnect
                    $clock_pin connect $leaf
                }
                place_near $latch [$previous getBBox]
                lappend trees $to_tree
                incr chain_lockups
            }
            incr moved [restitch_input [scan_input $inst] $data orphans]
        }

        # Tail to the scan output buffer
        set tail [lindex $order $last]
        set buffer [$block findInst "u_scan_out_buffer_$chain"]
        incr moved [restitch_input [$buffer findITerm A] [[$tail findITerm QN] getNet] orphans]

        puts $out [format "%-6d %-7d %-8d %s" $chain $length $chain_lockups [join $trees " > "]]
        incr lockups $chain_lockups
        set first [expr {$last + 1}]
    }
    close $out

    # Buffers left without loads, back towards their sources
    set removed 0
    while {[llength $orphans] > 0} {
        set net [$block findNet [lindex $orphans 0]]
        set orphans [lrange $orphans 1 end]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
            continue
        }
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                incr loads
            }
        }
        if {$loads > 0} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![buffer_like [$driver getInst]]} {
            continue
        }
        set inst [$driver getInst]
        set source [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        if {$source ne "NULL"} {
            lappend orphans [$source getName]
        }
    }
    puts "scan chains restitched: $count chains of $base to [expr {$base + ($extra ? 1 : 0)}] flops, $total flops,\
        [dict size $leaf_members] leaves, $lockups lockup latches, $moved inputs moved, $removed buffers removed"
}
