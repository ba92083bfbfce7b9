# -----------------------------------------------------------------------------
# hold_cells.tcl : hold-repair cells by the pins they delay
# -----------------------------------------------------------------------------

source flow/settings.tcl

read_db $flow_build/final.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc hold_cell {inst} {
    return [string match hold* [$inst getName]]
}

# Pins at the end of a string of hold cells, found forward from one cell
# through the buffers and inverters behind it
proc end_pins {inst} {
    set pins {}
    set queue [list $inst]
    set seen [dict create]
    while {[llength $queue]} {
        set cell [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$cell getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            foreach bterm [$net getBTerms] {
                lappend pins [list port [$bterm getName]]
            }
            foreach load [$net getITerms] {
                if {[$load isOutputSignal]} {
                    continue
                }
                set next [$load getInst]
                if {[hold_cell $next] || [regexp {^(BUF|INV)} [[$next getMaster] getName]]} {
                    if {![dict exists $seen [$next getName]]} {
                        dict set seen [$next getName] 1
                        lappend queue $next
                    }
                } else {
                    lappend pins [list [$next getMaster] [[$load getMTerm] getName] $next]
                }
            }
        }
    }
    return $pins
}

# Kind of an end pin: a scan input, a synchronizer's first stage, another
# flop's data pin, a memory pin, an output port, or another cell
proc pin_kind {pin} {
    if {[lindex $pin 0] eq "port"} {
        return port
    }
    lassign $pin master name inst
    if {[$master isBlock]} {
        return memory
    }
    if {$name eq "SI" || ($name eq "B1" && [string match *_scan_mux [$inst getName]])} {
        return scan_input
    }
    if {$name eq "D" && [string match *first_stage* [$inst getName]]} {
        return crossing
    }
    if {$name eq "D"} {
        return data
    }
    return other
}

set kinds {scan_input crossing data memory port other}
foreach kind $kinds {
    dict set count $kind 0
    dict set area $kind 0.0
}
set total 0
set total_area 0.0
foreach inst [$block getInsts] {
    if {![hold_cell $inst]} {
        continue
    }
    set master [$inst getMaster]
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    incr total
    set total_area [expr {$total_area + $cell_area}]

    # A cell counts once, under the first kind in the order above that it
    # reaches.
    set reached {}
    foreach pin [end_pins $inst] {
        lappend reached [pin_kind $pin]
    }
    foreach kind $kinds {
        if {$kind in $reached} {
            dict incr count $kind
            dict set area $kind [expr {[dict get $area $kind] + $cell_area}]
            break
        }
    }
}

set out [open $flow_build/reports/hold_cells.txt w]
puts $out [format "%-12s %8s %10s" reaches cells area_um2]
foreach kind $kinds {
    puts $out [format "%-12s %8d %10.2f" $kind [dict get $count $kind] [dict get $area $kind]]
}
puts $out [format "%-12s %8d %10.2f" total $total $total_area]
close $out
puts [exec cat $flow_build/reports/hold_cells.txt]
