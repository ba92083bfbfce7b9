# -----------------------------------------------------------------------------
# pdn.tcl : power grid from the M1 rails to the M9 mesh
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

read_db $flow_build/3_floorplan.odb
read_liberties slow

set block [ord::get_db_block]

# =============================================================================
# Supplies
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Core grid
# =============================================================================

# M8 and M9 carry power alone, so their pitch is set by the drop. The M7
# straps block signal tracks and keep a pitch of their own; they join the
# M6 straps to the M8 mesh wherever they cross.
set top_spacing [expr {$top_pitch / 2 - $top_width}]
set top_offset  2.0
set m7_spacing  [expr {$m7_pitch / 2 - $m7_width}]
set m7_offset   [expr {$top_offset + ($top_width - $m7_width) / 2}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing $top_spacing -pitch $top_pitch -offset $top_offset
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing $top_spacing -pitch $top_pitch -offset $top_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# =============================================================================
# Macro grids
# =============================================================================

# Both memories bring VDD and VSS as M4 bars across their width. The
# core's M5 straps alone cross a rate buffer once for each net, and that
# one strap carried all of its current, so each memory gets M5 straps of
# its own at a fifth of the core pitch, joined to the core's M6 straps.
define_pdn_grid -name memories -voltage_domains CORE -macro -default -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid memories -layer M5 -width $m5_width -spacing $m5_spacing -pitch $macro_m5_pitch -offset $macro_m5_offset
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# =============================================================================
# Checks and database
# =============================================================================

check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $flow_build/reports/grid_$net.rpt
}

write_db $flow_build/4_pdn.odb
write_def $flow_build/4_pdn.def
