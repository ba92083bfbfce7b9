# -----------------------------------------------------------------------------
# eco_spares.tcl : spare-cell edits of a metal-only ECO
# -----------------------------------------------------------------------------

# =============================================================================
# Spare listing
# =============================================================================

# A listing row holds island, name, master, role (gate, tie or flop) and
# the lower-left corner in DBU, by name in ::eco_spares. A spare that a
# patch takes stays listed with the role "used" and is also kept in
# ::eco_used.
proc eco_read_spares {file} {
    set ::eco_spares [dict create]
    set ::eco_spare_header {}
    set ::eco_used [dict create]
    set in [open $file]
    foreach line [split [read $in] \n] {
        if {[string match "#*" $line]} {
            lappend ::eco_spare_header $line
            continue
        }
        if {[string is list $line] && [llength $line] == 6} {
            dict set ::eco_spares [lindex $line 1] [list {*}$line]
        }
    }
    close $in
    return [dict size $::eco_spares]
}

proc eco_write_spares {file} {
    set lines $::eco_spare_header
    dict for {name row} $::eco_spares {
        lappend lines $row
    }
    write_lines $file $lines
}

# Kind of a cell from its master: NAND2xp5_ASAP7_75t_R is nand2, INVx1 inv
proc eco_kind {master} {
    if {![regexp {^([A-Z]+[0-9]*)x} $master -> kind]} {
        set kind $master
    }
    return [string tolower $kind]
}

proc eco_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

# Free spare gates of a kind, as their count
proc eco_free_count {kind} {
    set count 0
    dict for {name row} $::eco_spares {
        if {[lindex $row 3] eq "gate" && [eco_kind [lindex $row 2]] eq $kind} {
            incr count
        }
    }
    return $count
}

# Takes the free spare gate of a kind nearest to a point (DBU) out of the
# listing and returns it. Its inputs stay on the tie net until the patch
# connects them, and dont_touch is cleared so that its pins can be moved.
proc eco_take_spare {kind x y} {
    set best ""
    set best_distance 0
    dict for {name row} $::eco_spares {
        if {[lindex $row 3] ne "gate" || [eco_kind [lindex $row 2]] ne $kind} {
            continue
        }
        lassign [eco_center [eco_find_inst $name]] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no free spare of kind $kind"
    }
    set inst [eco_find_inst $best]
    eco_mark_used $best
    $inst setDoNotTouch 0
    return $inst
}

proc eco_mark_used {name} {
    set row [dict get $::eco_spares $name]
    dict set ::eco_used $name $row
    dict set ::eco_spares $name [lreplace $row 3 3 used]
}

# =============================================================================
# Connections
# =============================================================================

# Nets whose pins change lose their wires before the router runs.
proc eco_touch {net} {
    dict set ::eco_touched [$net getName] 1
}

proc eco_touched_nets {} {
    if {![info exists ::eco_touched]} {
        return {}
    }
    return [dict keys $::eco_touched]
}

# Returns the net of that name, created if it does not exist.
proc eco_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# Moves a pin onto a net (a net or its name), and marks both the old and
# the new net as touched. Tie nets and spares are dont_touch, which the
# database enforces on every connection, so the flag is lifted for the
# move and put back.
proc eco_connect {inst pin net} {
    if {![string match *_dbNet $net]} {
        set net [eco_net $net]
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    set inst_lock [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        eco_touch $old
        set old_lock [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_lock
    }
    eco_touch $net
    set net_lock [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_lock
    $inst setDoNotTouch $inst_lock
    return $net
}

# Signal input pins of a cell, clock pins aside
proc eco_input_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND CLOCK} || ![$iterm isInputSignal]} {
            continue
        }
        lappend pins [$mterm getName]
    }
    return $pins
}

# Island and tie net (lo or hi) nearest to a point
proc eco_nearest_tie {x y {level lo}} {
    set best ""
    set best_distance 0
    dict for {name row} $::eco_spares {
        if {[lindex $row 3] ni {tie used} || ![string match *_tie${level}* $name]} {
            continue
        }
        set distance [expr {abs([lindex $row 4] - $x) + abs([lindex $row 5] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "the listing has no tie-$level cell"
    }
    # A tie-high has no net until its first load.
    set tie [eco_find_inst $best]
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [eco_connect $tie [[$iterm getMTerm] getName] [regsub {_tie(lo|hi).*$} $best {_tie_\1}]]
            }
            return [list [lindex [dict get $::eco_spares $best] 0] $net $best]
        }
    }
    error "$best has no output"
}

# Tie-high net of the nearest island, for a constant 1 on a functional
# pin. The tie cell then counts as used, since it no longer feeds spares
# alone.
proc eco_take_tie_high {x y} {
    lassign [eco_nearest_tie $x $y hi] island net name
    eco_mark_used $name
    return $net
}

# A cell that the change leaves dead keeps its place, its inputs go to the
# nearest island's tie-low net, and it joins the listing as a spare of that
# island. A gate loses its output net. A flop keeps its clock, SE and scan
# connections, as the spare flops do, and only its D is tied, so the patch
# must have moved its functional loads first.
proc eco_tie_dead {inst} {
    lassign [eco_center $inst] x y
    lassign [eco_nearest_tie $x $y] island tie_net
    set master [[$inst getMaster] getName]
    set role [expr {[[$inst getMaster] isSequential] ? "flop" : "gate"}]
    $inst setDoNotTouch 0
    if {$role eq "gate"} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
                eco_touch $net
                $iterm disconnect
                if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                    dict unset ::eco_touched [$net getName]
                    odb::dbNet_destroy $net
                }
            }
        }
        set pins [eco_input_pins $inst]
    } else {
        set pins {D}
    }
    foreach pin $pins {
        eco_connect $inst $pin $tie_net
    }
    $inst setDoNotTouch 1
    $inst setPlacementStatus FIRM
    set name [$inst getName]
    dict set ::eco_spares $name [list $island $name $master $role {*}[$inst getLocation]]
    lappend ::eco_dead $name
}

# Loads of a net: the input pins on it
proc eco_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Ties the driver of a net that has no load left, then the drivers of its
# inputs that this leaves without loads, back to registers, ports and
# dont_touch cells.
proc eco_sweep {net} {
    if {$net eq "NULL" || [llength [eco_loads $net]] || [llength [$net getBTerms]]} {
        return
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [[$driver getMaster] isSequential] || [$driver isDoNotTouch]} {
        return
    }
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [eco_loads [$iterm getNet]]]} {
            return
        }
    }
    set inputs {}
    foreach pin [eco_input_pins $driver] {
        set input [[$driver findITerm $pin] getNet]
        if {$input ne "NULL"} {
            lappend inputs [$input getName]
        }
    }
    eco_tie_dead $driver
    foreach name $inputs {
        eco_sweep [[ord::get_db_block] findNet $name]
    }
}

# =============================================================================
# Logic signatures
# =============================================================================

# Signatures are bit-parallel simulations: every net gets a word of
# $::eco_width random vectors, so that two nets of equal words are equal
# with high likelihood and a proof by equivalence then confirms it.
set eco_width 1024
set eco_mask  [expr {(1 << $eco_width) - 1}]

# A random word whose bits are 1 with probability 2^-ones_shift
proc eco_random_word {{ones_shift 1}} {
    set word $::eco_mask
    for {set k 0} {$k < $ones_shift} {incr k} {
        set part 0
        for {set bit 0} {$bit < $::eco_width} {incr bit 30} {
            set part [expr {($part << 30) | int(rand() * (1 << 30))}]
        }
        set word [expr {$word & $part}]
    }
    return [expr {$word & $::eco_mask}]
}

# Output functions of a master as Tcl expressions over the array "in"
proc eco_functions {master} {
    if {[info exists ::eco_function_cache($master)]} {
        return $::eco_function_cache($master)
    }
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    set functions {}
    if {$cell ne ""} {
        foreach port [get_lib_pins -of_objects $cell] {
            set text [$port function]
            if {[sta::get_property $port direction] ne "output" || $text eq ""} {
                continue
            }
            if {$text eq "1"} {
                set text "\$::eco_mask"
            } else {
                regsub -all {[A-Za-z_][A-Za-z0-9_]*} $text {$in(&)} text
                set text [string map {! ~ * & + |} $text]
            }
            lappend functions [get_name $port] $text
        }
    }
    set ::eco_function_cache($master) $functions
    return $functions
}

# Registers, latches, clock gates, macros and cells without a function
# bound a cone.
proc eco_is_bound {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] || [$master isBlock] || [llength [eco_functions [$master getName]]] == 0}]
}

# Cells of the fan-in cones of some nets, each after its drivers
proc eco_cone {nets} {
    set ::eco_order {}
    set ::eco_seen [dict create]
    foreach net $nets {
        eco_visit $net
    }
    return $::eco_order
}

proc eco_visit {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[dict exists $::eco_seen $name]} {
            continue
        }
        dict set ::eco_seen $name 1
        if {[eco_is_bound $inst]} {
            continue
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                eco_visit [$input getNet]
            }
        }
        lappend ::eco_order $inst
    }
}

# Simulates a cone in order. Nets named in ::eco_values keep their words,
# other bounding nets get random ones, and every net reached gets its word
# in ::eco_values.
proc eco_simulate {order} {
    foreach inst $order {
        set functions [eco_functions [[$inst getMaster] getName]]
        array unset in
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set in($pin) 0
                continue
            }
            set name [$net getName]
            if {![dict exists $::eco_values $name]} {
                dict set ::eco_values $name [eco_random_word]
            }
            set in($pin) [dict get $::eco_values $name]
        }
        foreach {pin function} $functions {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} {
                dict set ::eco_values [$net getName] [expr "($function) & \$::eco_mask"]
            }
        }
    }
}

# Word of a register's state, set on the net of its Q or QN
proc eco_set_register {inst word} {
    foreach {pin value} [list Q $word QN [expr {~$word & $::eco_mask}]] {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            dict set ::eco_values [[$iterm getNet] getName] $value
        }
    }
}

# Nets of the cone whose word equals a word or its complement, as pairs
# of net name and polarity (1 equal, 0 complement)
proc eco_match {word} {
    set inverse [expr {~$word & $::eco_mask}]
    set found {}
    dict for {name value} $::eco_values {
        if {$value == $word} {
            lappend found $name 1
        } elseif {$value == $inverse} {
            lappend found $name 0
        }
    }
    return $found
}

# =============================================================================
# Budget and routing
# =============================================================================

# Manhattan distance in um between the centres of two cells
proc eco_distance {inst other} {
    lassign [eco_center $inst] x y
    lassign [eco_center $other] other_x other_y
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [expr {double(abs($x - $other_x) + abs($y - $other_y)) / $dbu}]
}

# Rows of each used spare: name, island, master, the farthest cell on its
# input nets and on its output net, in um
proc eco_spare_distances {} {
    set rows {}
    dict for {name row} $::eco_used {
        set inst [eco_find_inst $name]
        set far_in 0.0
        set far_out 0.0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} {
                    continue
                }
                set distance [eco_distance $inst [$other getInst]]
                if {[$iterm isOutputSignal]} {
                    set far_out [expr {max($far_out, $distance)}]
                } elseif {[$other isOutputSignal]} {
                    set far_in [expr {max($far_in, $distance)}]
                }
            }
        }
        lappend rows [list $name [lindex $row 0] [lindex $row 2] $far_in $far_out]
    }
    return $rows
}

# Used spares counted by island and kind, as lines
proc eco_spare_census {} {
    set counts [dict create]
    dict for {name row} $::eco_used {
        dict incr counts "[lindex $row 0] [eco_kind [lindex $row 2]]"
    }
    set lines {}
    foreach key [lsort [dict keys $counts]] {
        lappend lines [format "  island %-6s %-8s %d" {*}$key [dict get $counts $key]]
    }
    return $lines
}

# Masters and places of every cell, to show that the edits moved none
proc eco_cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

proc eco_check_cells {before} {
    set after [eco_cell_states]
    set changed {}
    dict for {name state} $before {
        if {![dict exists $after $name] || [dict get $after $name] ne $state} {
            lappend changed $name
        }
    }
    foreach name [dict keys $after] {
        if {![dict exists $before $name]} {
            lappend changed $name
        }
    }
    if {[llength $changed]} {
        error "[llength $changed] cells added, removed, moved or resized: [lrange $changed 0 9]"
    }
}

# Routes the touched nets again and returns the violations left. Global
# routing must have been started with -start_incremental before the edits.
proc eco_reroute {drc_report} {
    set block [ord::get_db_block]
    foreach name [eco_touched_nets] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    for {set call 0} {$call < $::route_calls} {incr call} {
        detailed_route -output_drc $drc_report -droute_end_iter $::route_iterations -verbose 1
        if {[detailed_route_num_drvs] == 0} {
            break
        }
    }
    return [detailed_route_num_drvs]
}
