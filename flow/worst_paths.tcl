# -----------------------------------------------------------------------------
# worst_paths.tcl : worst paths of one mode and corner
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

foreach name {WORST_MODE WORST_CORNER WORST_SIDE WORST_DEF WORST_SPEF WORST_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set mode       $::env(WORST_MODE)
set corner     $::env(WORST_CORNER)
set side       $::env(WORST_SIDE)
set layout_def $::env(WORST_DEF)
set spef       $::env(WORST_SPEF)
set out_file   $::env(WORST_OUT)
foreach file [list $layout_def $spef constraints/$mode.sdc] {
    if {![file readable $file]} {
        error "missing input $file"
    }
}
if {[file extension $layout_def] ne ".def"} {
    error "$layout_def: OpenROAD reads the layout as DEF, which the flow writes beside each database"
}
set timer_corner [dict get {SS slow FF fast} $corner]
set path_count   [expr {$side eq "max" ? 5 : 1}]

# =============================================================================
# Design at one corner, as sign-off times it
# =============================================================================

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $layout_def
define_corners $timer_corner
read_liberties [expr {$corner eq "FF" ? "fast" : "slow"}]

read_spef -corner $timer_corner $spef
set ::clock_tree_built 1
# In shift, the copy of the shift SDC that leaves the register gates' SE
# pins free: held at 1, OpenROAD's timer passes no clock through them, so
# 6,790 gated flops went untimed and the scan inputs' budgets took another
# reference register than the sign-off's (23.4 ps earlier at FF).
if {$mode eq "shift"} {
    read_mode_sdc shift [write_flow_shift_sdc $flow_build/worst_shift.sdc]
} else {
    read_mode_sdc $mode
}
set_propagated_clock [all_clocks]
read_spef -corner $timer_corner $spef
set_thread_count 4

# A SPEF of another layout leaves nets bare, which would pass unnoticed.
# Drivers without a load (unused adder carries) have no wire to annotate.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {[regexp -all {Found \d+} $annotation] != 2} {
    error "unreadable parasitic annotation report: $annotation"
}
set bare 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [sta::find_pin $name]
    if {$pin in {NULL {}}} {
        error "unannotated driver $name is not in the design"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        incr bare
    }
}
if {$bare > 0} {
    error "$spef leaves $bare loaded drivers without parasitics"
}

# =============================================================================
# Path figures
# =============================================================================

package require json

proc vt_flavour {master} {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
        return $flavour
    }
    return other
}

# Figures of one path of the timer's JSON report. The launching register's
# clock-to-output delay counts as cell delay, a port's input delay as
# neither.
proc path_figures {path} {
    set points [dict get $path source_path]
    set cell_ps 0.0
    set wire_ps 0.0
    set depth 0
    set buffers 0
    set instances [dict create]

    set first [lindex $points 0]
    set previous_ps [expr {[dict get $first arrival] * 1e12}]
    set previous_instance [dict get $first instance]
    if {$previous_instance ne ""} {
        dict set instances $previous_instance [dict get $first cell]
        if {![dict exists $path source_clock_path]} {
            error "path from [dict get $path startpoint] has no launching clock"
        }
        set clock_pin [lindex [dict get $path source_clock_path] end]
        if {[dict get $clock_pin instance] ne $previous_instance} {
            error "path from [dict get $path startpoint] leaves another cell than its clock reaches"
        }
        set cell_ps [expr {$previous_ps - [dict get $clock_pin arrival] * 1e12}]
    }

    foreach point [lrange $points 1 end] {
        set arrival_ps [expr {[dict get $point arrival] * 1e12}]
        set instance [dict get $point instance]
        if {$instance ne "" && $instance eq $previous_instance} {
            set cell_ps [expr {$cell_ps + $arrival_ps - $previous_ps}]
            incr depth
            if {[regexp {^(BUF|INV|HB)} [dict get $point cell]]} {
                incr buffers
            }
        } else {
            set wire_ps [expr {$wire_ps + $arrival_ps - $previous_ps}]
            if {$instance ne ""} {
                dict set instances $instance [dict get $point cell]
            }
        }
        set previous_ps $arrival_ps
        set previous_instance $instance
    }

    set flavours [dict create R 0 L 0 SL 0 other 0]
    foreach master [dict values $instances] {
        dict incr flavours [vt_flavour $master]
    }
    return [list \
        slack   [expr {[dict get $path slack] * 1e12}] \
        start   [dict get $path startpoint] \
        end     [dict get $path endpoint] \
        depth   $depth \
        buffers $buffers \
        cell    $cell_ps \
        wire    $wire_ps \
        vt      $flavours]
}

# =============================================================================
# Worst paths
# =============================================================================

# The worst paths of every group, of which the worst over all groups are
# kept. Warnings of the update come ahead of the report and are cut off.
# The report runs inside a proc, so its words are given as values.
with_output_to_variable text [list report_checks -path_delay $side -corner $timer_corner \
    -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack -format json]
set begin [string first "\{\"checks\"" $text]
if {$begin < 0} {
    error "no path report in the timer's output: [string range $text 0 400]"
}
set paths [dict get [json::json2dict [string range $text $begin end]] checks]
if {[llength $paths] < $path_count} {
    error "only [llength $paths] $side paths found"
}
set ranked [lmap path $paths { list [dict get $path slack] $path }]
set worst [lrange [lsort -real -index 0 $ranked] 0 [expr {$path_count - 1}]]

set check [expr {$side eq "max" ? "setup" : "hold"}]
set lines [list \
    [format "%-8s %-5s %-3s %8s %5s %4s %8s %8s %4s %4s %4s %5s  %s" \
        mode check cnr slack_ps depth bufs cell_ps wire_ps R L SL other "startpoint -> endpoint"]]
foreach entry $worst {
    set figures [path_figures [lindex $entry 1]]
    dict with figures {
        lappend lines [format "%-8s %-5s %-3s %8.2f %5d %4d %8.2f %8.2f %4d %4d %4d %5d  %s" \
            $mode $check $corner $slack $depth $buffers $cell $wire \
            [dict get $vt R] [dict get $vt L] [dict get $vt SL] [dict get $vt other] $start]
        lappend lines [format "%-84s-> %s" "" $end]
    }
}
# Setup also per capture clock, and into the clock gates' enables, whose
# paths end at a gate and not at a register
proc path_line {entry} {
    upvar mode mode check check corner corner
    set figures [path_figures [lindex $entry 1]]
    dict with figures {
        return [list \
            [format "%-8s %-5s %-3s %8.2f %5d %4d %8.2f %8.2f %4d %4d %4d %5d  %s" \
                $mode $check $corner $slack $depth $buffers $cell $wire \
                [dict get $vt R] [dict get $vt L] [dict get $vt SL] [dict get $vt other] $start] \
            [format "%-84s-> %s" "" $end]]
    }
}

# Cells of one path in order, launching register first, with master and Vt
proc path_cells {path} {
    set cells [dict create]
    foreach point [dict get $path source_path] {
        set instance [dict get $point instance]
        if {$instance ne "" && ![dict exists $cells $instance]} {
            dict set cells $instance [dict get $point cell]
        }
    }
    set lines {}
    dict for {instance master} $cells {
        set vt [dict get {R RVT L LVT SL SLVT other -} [vt_flavour $master]]
        lappend lines [format "    %-5s %-28s %s" $vt $master [string map {\\ {}} $instance]]
    }
    return $lines
}

proc json_paths {text} {
    set begin [string first "\{\"checks\"" $text]
    if {$begin < 0} {
        error "no path report in the timer's output: [string range $text 0 400]"
    }
    return [dict get [json::json2dict [string range $text $begin end]] checks]
}

if {$side eq "max"} {
    foreach clock {core_clk fm_clk px_clk apb_clk scan_clk} {
        if {[llength [get_clocks -quiet $clock]] == 0} {
            continue
        }
        with_output_to_variable text [list report_checks -path_delay max -corner $timer_corner \
            -to [get_clocks $clock] -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -format json]
        set clock_paths [lsort -real -index 0 [lmap path [json_paths $text] { list [dict get $path slack] $path }]]
        if {$clock eq "core_clk" && [llength $clock_paths] == 0} {
            error "no setup path to core_clk"
        }
        if {[llength $clock_paths]} {
            lappend lines "worst setup to $clock"
            lappend lines {*}[path_line [lindex $clock_paths 0]]
        }
        if {$clock eq "core_clk"} {
            lappend lines "cells on the worst setup path to core_clk"
            lappend lines {*}[path_cells [lindex $clock_paths 0 1]]
        }
    }
    set enables {}
    foreach cell [get_cells -quiet *] {
        if {[string match ICG* [get_property $cell ref_name]]} {
            lappend enables [get_pins -of_objects $cell -filter "lib_pin_name == ENA"]
        }
    }
    if {[llength $enables] == 0} {
        error "no clock gate enable found"
    }
    with_output_to_variable text [list report_checks -path_delay max -corner $timer_corner \
        -to $enables -group_path_count 3 -endpoint_path_count 1 -sort_by_slack -format json]
    set gate_paths [lsort -real -index 0 [lmap path [json_paths $text] { list [dict get $path slack] $path }]]
    lappend lines "worst setup into clock gate enables ([llength $enables] gates)"
    foreach entry [lrange $gate_paths 0 2] {
        lappend lines {*}[path_line $entry]
    }
}

write_lines $out_file $lines
puts [join $lines \n]
