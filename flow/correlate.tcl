# -----------------------------------------------------------------------------
# correlate.tcl : flow against sign-off slack, one mode and corner
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

foreach name {CORRELATE_MODE CORRELATE_CORNER CORRELATE_SESSION CORRELATE_DEF CORRELATE_SIGNOFF CORRELATE_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set mode         $::env(CORRELATE_MODE)
set corner       $::env(CORRELATE_CORNER)
set session      $::env(CORRELATE_SESSION)
set layout_def   $::env(CORRELATE_DEF)
set signoff_dir  $::env(CORRELATE_SIGNOFF)
set out_dir      $::env(CORRELATE_DIR)
set timer_corner [dict get {SS slow FF fast} $corner]

set flow_spef     $out_dir/${mode}_$corner.flow.spef
set signoff_spef  $signoff_dir/parasitics/$corner.spef
set signoff_table $signoff_dir/timing/$mode/$corner/sta.tsv
set endpoint_list $out_dir/${mode}_$corner.flow.tsv
set inputs [list $layout_def $signoff_spef $signoff_table constraints/$mode.sdc]
if {$session ni {flow open}} {
    error "CORRELATE_SESSION must be flow or open, not $session"
}
if {$session ne "flow"} {
    lappend inputs $endpoint_list
}
foreach file $inputs {
    if {![file readable $file]} {
        error "missing input $file"
    }
}
file mkdir $out_dir
set endpoint_count 20

# =============================================================================
# Sign-off slack of every endpoint
# =============================================================================

# Worst slack of each endpoint and side, in ps, over all the checks that
# the sign-off lists for it
set signoff_slack [dict create]
set table [open $signoff_table r]
set line_number 0
while {[gets $table line] >= 0} {
    incr line_number
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack"} {
        continue
    }
    lassign $fields - side role port slack endpoint
    if {[llength $fields] != 7 || $side ni {max min} || ![string is double -strict $slack]} {
        close $table
        error "$signoff_table:$line_number: unreadable slack line"
    }
    set key [list $side $endpoint]
    set slack_ps [expr {$slack * 1000.0}]
    if {![dict exists $signoff_slack $key] || $slack_ps < [dict get $signoff_slack $key]} {
        dict set signoff_slack $key $slack_ps
    }
}
close $table
if {[dict size $signoff_slack] == 0} {
    error "$signoff_table lists no slack"
}

# =============================================================================
# Helpers
# =============================================================================

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc format_ps {value} {
    return [format %.2f $value]
}

proc read_spef_all_corners {spef} {
    foreach timer_corner $::timer_corners {
        read_spef -corner $timer_corner $spef
    }
}

# Worst endpoints of one side at the session's corner, as name, pin and
# slack in ps
proc worst_endpoints {side count} {
    set found {}
    foreach end [sta::find_timing_paths -path_delay $side -corner $::timer_corner \
                     -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        lappend found [list [plain [get_full_name [$end pin]]] [$end pin] [expr {[$end slack] * 1e12}]]
    }
    set worst {}
    set seen [dict create]
    foreach entry [lsort -real -index 2 $found] {
        set name [lindex $entry 0]
        if {![dict exists $seen $name] && [llength $worst] < $count} {
            dict set seen $name 1
            lappend worst $entry
        }
    }
    return $worst
}

# Slack of one endpoint in ps; stops if the timer has no path to it.
proc endpoint_slack {side name pin} {
    set slack {}
    foreach end [sta::find_timing_paths -to $pin -path_delay $side -corner $::timer_corner \
                     -group_path_count 1 -endpoint_path_count 1] {
        set value [expr {[$end slack] * 1e12}]
        if {$slack eq "" || $value < $slack} {
            set slack $value
        }
    }
    if {$slack eq ""} {
        error "no $side path to $name"
    }
    return $slack
}

proc signoff_endpoint_slack {side name} {
    if {![dict exists $::signoff_slack [list $side $name]]} {
        error "sign-off lists no $side slack at $name"
    }
    return [dict get $::signoff_slack [list $side $name]]
}

# Slack of every listed endpoint in ps, in list order
proc listed_slacks {wanted pins} {
    set slacks {}
    foreach {side name} $wanted {
        lappend slacks [format_ps [endpoint_slack $side $name [dict get $pins $side $name]]]
    }
    return $slacks
}

# =============================================================================
# Design
# =============================================================================

# Every session reads the DEF that sign-off judged, because OpenROAD
# can't read the layout tool's database. Both sides time one corner a
# session, with the wires read before the constraints and again after
# them, as the flow's ECO and sign-off do.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $layout_def
define_corners $timer_corner
read_liberties [expr {$corner eq "FF" ? "fast" : "slow"}]
set timer_corners [list $timer_corner]
source $platform_dir/setRC.tcl
set_thread_count 4

if {$session eq "flow"} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $flow_spef
    set first_spef $flow_spef
} else {
    set first_spef $signoff_spef
}
read_spef_all_corners $first_spef
set ::clock_tree_built 1
read_mode_sdc $mode
set_propagated_clock [all_clocks]
read_spef_all_corners $first_spef

# =============================================================================
# Flow session: the flow's extraction, then sign-off's
# =============================================================================

if {$session eq "flow"} {
    file delete $flow_spef
    set endpoints [dict create]
    foreach side {max min} {
        dict set endpoints $side [worst_endpoints $side $endpoint_count]
        if {[llength [dict get $endpoints $side]] < $endpoint_count} {
            error "only [llength [dict get $endpoints $side]] $side endpoints found"
        }
    }

    read_spef_all_corners $signoff_spef
    set rows [list [join {mode corner side endpoint flow_ps extraction_ps signoff_ps} \t]]
    foreach side {max min} {
        foreach entry [dict get $endpoints $side] {
            lassign $entry name pin flow_slack
            lappend rows [join [list $mode $corner $side $name [format_ps $flow_slack] \
                [format_ps [endpoint_slack $side $name $pin]] \
                [format_ps [signoff_endpoint_slack $side $name]]] \t]
        }
    }
    write_lines $endpoint_list $rows
    puts "$endpoint_list: [expr {[llength $rows] - 1}] endpoints"
}

# =============================================================================
# OpenROAD session: the flow session's endpoints again
# =============================================================================

if {$session eq "open"} {
    set listed [open $endpoint_list r]
    gets $listed header
    set wanted {}
    while {[gets $listed line] >= 0} {
        lassign [split $line \t] - - side name
        lappend wanted $side $name
    }
    close $listed
    if {[llength $wanted] != 4 * $endpoint_count} {
        error "$endpoint_list does not hold [expr {2 * $endpoint_count}] endpoints"
    }

    # Pins by plain name, from every endpoint of the session
    set pins [dict create]
    foreach side {max min} {
        foreach entry [worst_endpoints $side 1000000] {
            dict set pins $side [lindex $entry 0] [lindex $entry 1]
        }
    }
    foreach {side name} $wanted {
        if {![dict exists $pins $side $name]} {
            error "no $side endpoint $name in this session"
        }
    }

    set_operating_conditions -analysis_type on_chip_variation
    set ::sta_recovery_removal_checks_enabled 1
    set ::sta_gated_clock_checks_enabled 1
    set slacks [listed_slacks $wanted $pins]

    set rows [list [join {mode corner side endpoint open_ps} \t]]
    set index 0
    foreach {side name} $wanted {
        lappend rows [join [list $mode $corner $side $name [lindex $slacks $index]] \t]
        incr index
    }
    set session_list $out_dir/${mode}_$corner.$session.tsv
    write_lines $session_list $rows
    puts "$session_list: [expr {[llength $rows] - 1}] endpoints"
}
