# -----------------------------------------------------------------------------
# grade_timing.tcl : failing setup endpoints of a layout by unit
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

foreach name {GRADE_MODE GRADE_CORNER GRADE_DEF GRADE_SPEF GRADE_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set mode       $::env(GRADE_MODE)
set corner     $::env(GRADE_CORNER)
set layout_def $::env(GRADE_DEF)
set spef       $::env(GRADE_SPEF)
set out_file   $::env(GRADE_OUT)
foreach file [list $layout_def $spef constraints/$mode.sdc] {
    if {![file readable $file]} {
        error "missing input $file"
    }
}
if {[file extension $layout_def] ne ".def"} {
    error "$layout_def: OpenROAD reads the layout as DEF, which the flow writes beside each database"
}
set timer_corner [dict get {SS slow FF fast} $corner]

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
read_mode_sdc $mode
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
# Units
# =============================================================================

# First match wins. Clock gate enables are grouped apart from the unit
# that they gate, because they are closed by the gating rule, not by the
# unit's logic.
set unit_patterns {
    {^clockgate\$.*/ENA$}                            "register gate enables"
    {u_pulse_gate\..*/ENA$}                          "OCC pulse gates"
    {/ENA$}                                          "memory gate enables"
    {\.u_coder\.u_history\.}                         "history"
    {\.u_coder\.u_rate_control\.}                    "rate control"
    {\.u_coder\.}                                    "coder and predictors"
    {\.u_bit_packer\.}                               "bit packer"
    {\.u_ring_writer\.}                              "ring writer"
    {\.u_ring_reader\.}                              "ring reader"
    {\.u_recon_writer\.}                             "recon writer"
    {\.u_recon_reader\.}                             "recon reader"
    {\.u_line_store\.}                               "line store"
    {^g_engine\[\d+\]\.u_rate_buffer\.}              "rate buffer"
    {^g_engine\[\d+\]\.u_slice_engine\.}             "slice engine control"
    {^u_renderer\.u_line_buffer\.}                   "line buffer"
    {^u_renderer\.}                                  "renderer"
    {^u_frame_writer\.}                              "frame writer"
    {^u_pixel_fifo\.}                                "pixel FIFO"
    {^u_registers\.}                                 "registers"
    {^u_settings\.}                                  "settings"
    {^u_(core|fm)_occ\.|_clock_mux\.|_reset_sync\.}  "clocks and resets"
    {^[^./]+$}                                       "ports"
}

proc endpoint_unit {pin} {
    set name [string map {\\ {}} $pin]
    foreach {pattern unit} $::unit_patterns {
        if {[regexp $pattern $name]} {
            return $unit
        }
    }
    return other
}

# =============================================================================
# Failing setup endpoints
# =============================================================================

package require json

# The timer's warnings come ahead of the JSON and are cut off. The report
# runs inside a proc, so its words are given as values.
proc json_paths {command} {
    with_output_to_variable text $command
    set begin [string first "\{\"checks\"" $text]
    if {$begin < 0} {
        error "no path report in the timer's output: [string range $text 0 400]"
    }
    return [dict get [json::json2dict [string range $text $begin end]] checks]
}

# Worst path of each endpoint with negative slack, over all path groups.
# An endpoint in two groups keeps its worse slack.
set failing [dict create]
set paths [json_paths [list report_checks -path_delay max -corner $timer_corner \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -format json]]
foreach path $paths {
    set slack_ps [expr {[dict get $path slack] * 1e12}]
    if {$slack_ps >= 0} {
        continue
    }
    set end [string map {\\ {}} [dict get $path endpoint]]
    if {[dict exists $failing $end] && [dict get $failing $end slack] <= $slack_ps} {
        continue
    }
    set clock [expr {[dict exists $path target_clock] ? [dict get $path target_clock] : "none"}]
    dict set failing $end [dict create \
        slack $slack_ps \
        clock $clock \
        start [string map {\\ {}} [dict get $path startpoint]] \
        unit  [endpoint_unit $end]]
}

# The timer's own count must agree, or the report above was cut short.
set violations [sta::endpoint_violation_count max]
if {$violations != [dict size $failing]} {
    error "[dict size $failing] failing endpoints reported, the timer counts $violations"
}

# =============================================================================
# Report
# =============================================================================

set lines [list \
    "$mode $corner, core_clk period $::env(CORE_CLK_PERIOD_PS) ps, setup uncertainty $::env(CORE_CLK_SETUP_UNCERTAINTY_PS) ps" \
    "layout      $layout_def" \
    "parasitics  $spef" \
    "" \
    [format "%-10s %10s %12s %8s" clock worst_ps tns_ps failing]]

# Per capture clock
foreach clock {core_clk fm_clk px_clk apb_clk scan_clk} {
    if {[llength [get_clocks -quiet $clock]] == 0} {
        continue
    }
    set clock_paths [json_paths [list report_checks -path_delay max -corner $timer_corner \
        -to [get_clocks $clock] -group_path_count 1 -endpoint_path_count 1 -format json]]
    if {[llength $clock_paths] == 0} {
        continue
    }
    set worst_ps [tcl::mathfunc::min {*}[lmap path $clock_paths { expr {[dict get $path slack] * 1e12} }]]
    set tns_ps 0.0
    set count 0
    dict for {end figures} $failing {
        if {[dict get $figures clock] eq $clock} {
            set tns_ps [expr {$tns_ps + [dict get $figures slack]}]
            incr count
        }
    }
    lappend lines [format "%-10s %10.2f %12.2f %8d" $clock $worst_ps $tns_ps $count]
}
lappend lines "" "failing endpoints [dict size $failing], total negative slack\
    [format %.2f [expr {[sta::total_negative_slack_cmd max] * 1e12}]] ps"

# Per unit, by capture clock
set units [dict create]
dict for {end figures} $failing {
    set key [list [dict get $figures clock] [dict get $figures unit]]
    if {![dict exists $units $key]} {
        dict set units $key [list 0 0.0]
    }
    lassign [dict get $units $key] count worst_ps
    dict set units $key [list [incr count] [expr {min($worst_ps, [dict get $figures slack])}]]
}
lappend lines "" [format "%-10s %-24s %7s %10s" clock unit count worst_ps]
foreach {key figures} [lsort -stride 2 -real -index {1 1} $units] {
    lappend lines [format "%-10s %-24s %7d %10.2f" {*}$key {*}$figures]
}
set used [lmap key [dict keys $units] { lindex $key 1 }]
set quiet {}
foreach unit [concat [dict values $unit_patterns] other] {
    if {$unit ni $used && $unit ni $quiet} {
        lappend quiet $unit
    }
}
lappend lines "no failing endpoint: [join $quiet {, }]"
set summary_end [llength $lines]

# Every failing endpoint, worst first
lappend lines "" [format "%10s  %-24s %s" slack_ps unit "endpoint <- startpoint"]
foreach {end figures} [lsort -stride 2 -real -index {1 1} $failing] {
    lappend lines [format "%10.2f  %-24s %s <- %s" [dict get $figures slack] [dict get $figures unit] $end [dict get $figures start]]
}

write_lines $out_file $lines
puts [join [lrange $lines 0 $summary_end-1] \n]
