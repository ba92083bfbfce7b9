# -----------------------------------------------------------------------------
# handoff.tcl : abstract, timing models, parasitics and constraints
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

# One corner or one mode a session: with both corners loaded the fast
# model would take the slow clock-to-output times, and the modes' case
# analysis would pile up.
set view $::env(HANDOFF_VIEW)
set out  $::env(HANDOFF_DIR)
file mkdir $out

read_db $flow_build/final.odb
set_thread_count $place_threads
set ::clock_tree_built 1

switch $view {
    slow -
    fast {
        read_liberties $view
        source $platform_dir/setRC.tcl
        extract_for_timing $out/${design_top}_$view.spef

        # The model leaves out the port drivers, which the level above sets
        # for itself. Written with them, every arc would carry the driver's
        # delay and the level above would read hold too optimistically.
        rename set_driving_cell port_driving_cell
        proc set_driving_cell {args} {}
        read_mode_sdc func
        set_propagated_clock [all_clocks]
        write_timing_model -library_name ${design_top}_$view $out/${design_top}_$view.lib
        if {$view eq "slow"} {
            write_abstract_lef $out/$design_top.lef
        }
    }
    func -
    shift -
    capture {
        read_liberties slow
        source $platform_dir/setRC.tcl
        extract_for_timing $flow_build/handoff_$view.spef
        read_mode_sdc $view
        set_propagated_clock [all_clocks]
        write_sdc $out/${design_top}_$view.sdc
    }
    default {
        error "unknown hand-off view $view"
    }
}
