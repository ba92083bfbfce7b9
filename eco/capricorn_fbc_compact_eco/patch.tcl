# -----------------------------------------------------------------------------
# patch.tcl : core_clk hold and setup repair with spares
# -----------------------------------------------------------------------------

# The function stays that of the release. Hold margin at FF is added to the
# worst core_clk hold endpoints by a spare buffer, or an inverter pair of
# one island, in front of D. Setup at SS is gained on a near-critical
# core_clk path by a spare buffer that takes the side loads off one of its
# nets. Both are chosen from the extracted timing of the routed database.

# =============================================================================
# Limits
# =============================================================================

# Times in ps, distances in um. One spare level with its detour costs up
# to about 80 ps at SS, and every path that takes one must keep 100 ps of
# setup after it, against the flow's extraction.
set patch_level_cost   80
set patch_reach        20.0

# Hold endpoints
set patch_hold_count   5
set patch_hold_scan    3000
set patch_hold_reserve 100
set patch_hold_least   5

# Setup split
set patch_setup_scan   40
set patch_setup_paths  20
set patch_side_least   2
set patch_side_reserve 100
set patch_trials       20
set patch_gain_least   2

# =============================================================================
# Timing queries
# =============================================================================

# Slack of the worst path of one side at one corner, or "" when none
proc patch_slack {side corner args} {
    set ends [find_timing_paths -path_delay $side -corner $corner {*}$args]
    if {![llength $ends]} {
        return ""
    }
    return [get_property [lindex $ends 0] slack]
}

proc patch_endpoint_slacks {pin} {
    return [list [patch_slack max slow -to $pin] [patch_slack min fast -to $pin]]
}

proc patch_path_slack {path} {
    lassign $path start through end
    return [patch_slack max slow -from $start -through $through -to $end]
}

proc patch_iterm {name} {
    set pin [get_pins $name]
    return [sta::sta_to_db_pin $pin]
}

# Free spares of a kind within reach of a point (DBU), nearest first, as
# pairs of name and distance in um. Names in "skip" are passed over.
proc patch_free_spares {kind x y skip} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set found {}
    dict for {name row} $::eco_spares {
        if {[lindex $row 3] ne "gate" || [eco_kind [lindex $row 2]] ne $kind || $name in $skip} {
            continue
        }
        lassign [eco_center [eco_find_inst $name]] spare_x spare_y
        set distance [expr {double(abs($spare_x - $x) + abs($spare_y - $y)) / $dbu}]
        if {$distance <= $::patch_reach} {
            lappend found [list $name $distance]
        }
    }
    return [lsort -real -index 1 $found]
}

# Spares for one level in front of a pin: the nearest free buffer, else
# two inverters of the nearest island that has two free
proc patch_level_spares {x y skip} {
    set buffers [patch_free_spares buf $x $y $skip]
    if {[llength $buffers]} {
        return [list buf [lindex $buffers 0 0]]
    }
    set by_island [dict create]
    foreach entry [patch_free_spares inv $x $y $skip] {
        set name [lindex $entry 0]
        set island [lindex [dict get $::eco_spares $name] 0]
        dict lappend by_island $island $name
        if {[llength [dict get $by_island $island]] == 2} {
            return [list inv {*}[dict get $by_island $island]]
        }
    }
    return {}
}

# Takes a named spare out of the listing, as eco_take_spare does for the
# nearest one, so that an inverter pair comes from one island.
proc patch_take {name} {
    set inst [eco_find_inst $name]
    eco_mark_used $name
    $inst setDoNotTouch 0
    return $inst
}

# =============================================================================
# Plan
# =============================================================================

# The stage reads the release's extraction only after the plan, so the
# plan reads it itself.
proc patch_plan {} {
    read_parasitics $::flow_build/final.spef {slow fast}
    set ::patch_release [dict create]
    set reserved {}

    # Hold endpoints: flop D pins of core_clk at FF, worst first, with
    # room at SS for one spare level
    set ::patch_hold {}
    set ends [find_timing_paths -path_delay min -corner fast -group_path_count $::patch_hold_scan \
        -endpoint_path_count 1 -sort_by_slack]
    foreach end $ends {
        if {[llength $::patch_hold] >= $::patch_hold_count} {
            break
        }
        set clock [get_property $end endpoint_clock]
        if {$clock eq "" || [get_name $clock] ne "core_clk"} {
            continue
        }
        set pin [get_property $end endpoint]
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [[$iterm getMTerm] getName] ne "D"} {
            continue
        }
        # Synchronizer stages stay abutted, so their flops are passed over.
        set inst [$iterm getInst]
        if {![[$inst getMaster] isSequential] || [string match spare_* [$inst getName]]
                || [string match *_sync.* [plain_name $inst]]} {
            continue
        }
        set name [get_full_name $pin]
        lassign [patch_endpoint_slacks $name] setup hold
        if {$setup eq "" || $setup < $::patch_level_cost + $::patch_hold_reserve} {
            puts "hold endpoint $name passed over: setup at SS [patch_ps $setup] ps"
            continue
        }
        lassign [eco_center $inst] x y
        set spares [patch_level_spares $x $y $reserved]
        if {![llength $spares]} {
            puts "hold endpoint $name passed over: no free buffer or inverter pair within $::patch_reach um"
            continue
        }
        lappend reserved {*}[lrange $spares 1 end]
        lappend ::patch_hold [list $name $spares]
        dict set ::patch_release $name [list $setup $hold]
        lappend ::eco_watch $name
        puts [format "hold endpoint %-60s setup %8s hold %8s ps, spares %s" $name [patch_ps $setup] [patch_ps $hold] $spares]
    }
    if {[llength $::patch_hold] < $::patch_hold_count} {
        error "only [llength $::patch_hold] core_clk hold endpoints fit the budget"
    }

    # Setup candidates: nets of near-critical core_clk paths at SS whose
    # side loads have room for one spare level
    set ::patch_candidates {}
    set seen [dict create]
    set paths 0
    set ends [find_timing_paths -path_delay max -corner slow -group_path_count $::patch_setup_scan \
        -endpoint_path_count 1 -sort_by_slack]
    foreach end $ends {
        set clock [get_property $end endpoint_clock]
        if {$clock eq "" || [get_name $clock] ne "core_clk" || [incr paths] > $::patch_setup_paths} {
            continue
        }
        set slack [get_property $end slack]
        set start [get_full_name [get_property $end startpoint]]
        set endpoint [get_full_name [get_property $end endpoint]]
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "input" || [$pin is_top_level_port]} {
                continue
            }
            set iterm [sta::sta_to_db_pin $pin]
            set net [$iterm getNet]
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            set sides {}
            set fit 1
            foreach load [eco_loads $net] {
                if {$load eq $iterm} {
                    continue
                }
                set load_name "[plain_name [$load getInst]]/[[$load getMTerm] getName]"
                set load_slack [get_property [get_pins $load_name] slack_max]
                if {[[$load getMTerm] getSigType] eq "CLOCK" || [[$load getInst] isDoNotTouch]
                        || $load_slack < $::patch_level_cost + $::patch_side_reserve} {
                    set fit 0
                    break
                }
                lappend sides $load_name
            }
            if {!$fit || [llength $sides] < $::patch_side_least} {
                continue
            }
            lappend ::patch_candidates [list [$net getName] [get_full_name $pin] [list $start [get_full_name $pin] $endpoint] $slack $sides]
        }
    }
    puts "setup candidates: [llength $::patch_candidates] nets on $::patch_setup_paths core_clk paths"

    # Gain at the path's endpoint, where another path may bind, of each
    # candidate, tried on placement estimates and undone, most side loads
    # first
    estimate_parasitics -placement
    set ::patch_candidates [lsort -integer -decreasing -command {apply {{a b} {
        expr {[llength [lindex $a 4]] - [llength [lindex $b 4]]}
    }}} $::patch_candidates]
    set best {}
    set best_gain 0
    foreach candidate [lrange $::patch_candidates 0 [expr {$::patch_trials - 1}]] {
        lassign $candidate net_name through path slack sides
        lassign [patch_try $candidate $reserved] path_gain gain
        puts [format "setup candidate %-12s %2d side loads, path %8s ps, gain %8s ps on the path, %8s ps at its endpoint" \
            $net_name [llength $sides] [patch_ps $slack] [patch_ps $path_gain] [patch_ps $gain]]
        if {$gain ne "" && $path_gain > 0 && $gain > $best_gain} {
            set best $candidate
            set best_gain $gain
        }
    }
    if {$best_gain < $::patch_gain_least} {
        error "no side-load split gains $::patch_gain_least ps on a near-critical core_clk path"
    }
    set ::patch_setup $best
    lassign $best net_name through path slack sides
    lassign [patch_side_spare $best $reserved] ::patch_setup_spare

    # Release figures on extracted wires
    read_parasitics $::flow_build/final.spef {slow fast}
    dict set ::patch_release path [patch_path_slack $path]
    dict set ::patch_release endpoint [patch_slack max slow -to [lindex $path 2]]
    foreach side $sides {
        dict set ::patch_release $side [list [get_property [get_pins $side] slack_max] ""]
        lappend ::eco_watch $side
    }
    lappend ::eco_watch [lindex $path 2]
    puts "setup split of $net_name ($::patch_setup_spare): [llength $sides] side loads, estimated gain [patch_ps $best_gain] ps"
}

# Buffer of a side-load split: the nearest free one to the side loads
proc patch_side_spare {candidate skip} {
    set x 0
    set y 0
    set sides [lindex $candidate 4]
    foreach side $sides {
        lassign [eco_center [[patch_iterm $side] getInst]] side_x side_y
        set x [expr {$x + $side_x}]
        set y [expr {$y + $side_y}]
    }
    set x [expr {$x / [llength $sides]}]
    set y [expr {$y / [llength $sides]}]
    return [lindex [patch_free_spares buf $x $y $skip] 0]
}

# Moves the side loads of a candidate behind a spare buffer, reads the
# gain on the path and at its endpoint, and undoes the move with the
# listing as it was.
proc patch_try {candidate skip} {
    lassign $candidate net_name through path slack sides
    set spare [lindex [patch_side_spare $candidate $skip] 0]
    if {$spare eq ""} {
        return ""
    }
    set before [patch_path_slack $path]
    set endpoint_before [patch_slack max slow -to [lindex $path 2]]
    set saved [list $::eco_spares $::eco_used [eco_touched_nets]]

    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    set inst [patch_take $spare]
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    eco_connect $inst A $net
    set split [eco_connect $inst Y eco_trial_split]
    foreach side $sides {
        set iterm [patch_iterm $side]
        eco_connect [$iterm getInst] [[$iterm getMTerm] getName] $split
    }
    estimate_parasitics -placement
    set after [patch_path_slack $path]
    set endpoint_after [patch_slack max slow -to [lindex $path 2]]

    foreach side $sides {
        set iterm [patch_iterm $side]
        eco_connect [$iterm getInst] [[$iterm getMTerm] getName] $net
    }
    eco_connect $inst A $input_net
    if {$output_net eq "NULL"} {
        [$inst findITerm Y] disconnect
    } else {
        eco_connect $inst Y $output_net
    }
    odb::dbNet_destroy $split
    $inst setDoNotTouch 1
    lassign $saved ::eco_spares ::eco_used touched
    set ::eco_touched [dict create]
    foreach name $touched {
        dict set ::eco_touched $name 1
    }
    estimate_parasitics -placement
    return [list [expr {$after - $before}] [expr {$endpoint_after - $endpoint_before}]]
}

# =============================================================================
# Edits
# =============================================================================

proc patch_apply {} {
    set ::patch_estimate [patch_figures]

    # One spare level in front of each hold endpoint
    set index 0
    foreach entry $::patch_hold {
        lassign $entry name spares
        incr index
        set iterm [patch_iterm $name]
        set flop [$iterm getInst]
        set data [$iterm getNet]
        set kind [lindex $spares 0]
        set net $data
        set level 0
        foreach spare [lrange $spares 1 end] {
            set inst [patch_take $spare]
            eco_connect $inst A $net
            set net [eco_connect $inst Y eco_hold_${index}_[incr level]]
        }
        eco_connect $flop D $net
    }

    # Side loads of the setup net behind a spare buffer
    lassign $::patch_setup net_name through path slack sides
    set net [[ord::get_db_block] findNet $net_name]
    set inst [patch_take $::patch_setup_spare]
    eco_connect $inst A $net
    set split [eco_connect $inst Y eco_setup_split]
    foreach side $sides {
        set iterm [patch_iterm $side]
        eco_connect [$iterm getInst] [[$iterm getMTerm] getName] $split
    }
}

# Setup at SS and hold at FF of every touched path, as a dict by pin
proc patch_figures {} {
    set figures [dict create]
    foreach entry $::patch_hold {
        set name [lindex $entry 0]
        dict set figures $name [patch_endpoint_slacks $name]
    }
    lassign $::patch_setup net_name through path slack sides
    dict set figures path [patch_path_slack $path]
    dict set figures endpoint [patch_slack max slow -to [lindex $path 2]]
    foreach side $sides {
        dict set figures $side [list [get_property [get_pins $side] slack_max] ""]
    }
    return $figures
}

# =============================================================================
# Budget and report
# =============================================================================

# Estimated figures after the edits are the release's extracted ones plus
# the change that placement estimates show. Stops when a hold endpoint
# would keep less setup than its reserve or gain too little hold, when a
# side load would keep less than its reserve, or when the path gains none.
proc patch_budget {} {
    set after [patch_figures]
    set faults {}
    set lines [list "patch budget before routing, ps (setup at SS, hold at FF)" \
        [format "%-60s %9s %9s %9s %9s %9s %9s" pin "setup" "added" "estimate" "hold" "added" "estimate"]]
    foreach entry $::patch_hold {
        set name [lindex $entry 0]
        lassign [dict get $::patch_release $name] setup hold
        lassign [dict get $::patch_estimate $name] setup_before hold_before
        lassign [dict get $after $name] setup_after hold_after
        set setup_cost [expr {$setup_before - $setup_after}]
        set hold_gain [expr {$hold_after - $hold_before}]
        set setup_estimate [expr {$setup - $setup_cost}]
        lappend lines [format "%-60s %9s %9s %9s %9s %9s %9s" $name [patch_ps $setup] [patch_ps [expr {-$setup_cost}]] \
            [patch_ps $setup_estimate] [patch_ps $hold] [patch_ps $hold_gain] [patch_ps [expr {$hold + $hold_gain}]]]
        if {$setup_estimate < $::patch_hold_reserve} {
            lappend faults "$name keeps [patch_ps $setup_estimate] ps of setup"
        }
        if {$hold_gain < $::patch_hold_least} {
            lappend faults "$name gains [patch_ps $hold_gain] ps of hold"
        }
    }
    lassign $::patch_setup net_name through path slack sides
    set gain [expr {[dict get $after path] - [dict get $::patch_estimate path]}]
    set release [dict get $::patch_release path]
    lappend lines [format "%-60s %9s %9s %9s" "path through $through" [patch_ps $release] [patch_ps $gain] [patch_ps [expr {$release + $gain}]]]
    if {$gain <= 0} {
        lappend faults "the setup path gains [patch_ps $gain] ps"
    }
    set gain [expr {[dict get $after endpoint] - [dict get $::patch_estimate endpoint]}]
    set release [dict get $::patch_release endpoint]
    lappend lines [format "%-60s %9s %9s %9s" "endpoint [lindex $path 2]" [patch_ps $release] [patch_ps $gain] [patch_ps [expr {$release + $gain}]]]
    if {$gain <= 0} {
        lappend faults "the setup path's endpoint gains [patch_ps $gain] ps"
    }
    foreach side $sides {
        set release [lindex [dict get $::patch_release $side] 0]
        set cost [expr {[lindex [dict get $::patch_estimate $side] 0] - [lindex [dict get $after $side] 0]}]
        lappend lines [format "%-60s %9s %9s %9s" "side load $side" [patch_ps $release] [patch_ps [expr {-$cost}]] [patch_ps [expr {$release - $cost}]]]
        if {$release - $cost < $::patch_side_reserve} {
            lappend faults "side load $side keeps [patch_ps [expr {$release - $cost}]] ps of setup"
        }
    }
    puts [join $lines \n]
    if {[llength $faults]} {
        error "patch budget: [join $faults {; }]"
    }
    return $lines
}

# Release and ECO figures of every touched path on extracted wires
proc patch_report {} {
    set after [patch_figures]
    set lines [list "touched paths on extracted wires, ps" \
        [format "%-60s %9s %9s %9s %9s" pin "SS setup" "SS setup" "FF hold" "FF hold"] \
        [format "%-60s %9s %9s %9s %9s" "" release ECO release ECO]]
    foreach entry $::patch_hold {
        set name [lindex $entry 0]
        lassign [dict get $::patch_release $name] setup hold
        lassign [dict get $after $name] setup_after hold_after
        lappend lines [format "%-60s %9s %9s %9s %9s" $name [patch_ps $setup] [patch_ps $setup_after] [patch_ps $hold] [patch_ps $hold_after]]
    }
    lassign $::patch_setup net_name through path slack sides
    lappend lines [format "%-60s %9s %9s" "path through $through" [patch_ps [dict get $::patch_release path]] [patch_ps [dict get $after path]]]
    lappend lines [format "%-60s %9s %9s" "endpoint [lindex $path 2]" [patch_ps [dict get $::patch_release endpoint]] [patch_ps [dict get $after endpoint]]]
    foreach side $sides {
        lappend lines [format "%-60s %9s %9s" "side load $side" [patch_ps [lindex [dict get $::patch_release $side] 0]] [patch_ps [lindex [dict get $after $side] 0]]]
    }
    return $lines
}

proc patch_ps {value} {
    if {$value eq "" || abs($value) > 1e20} {
        return "-"
    }
    return [format "%.1f" $value]
}
