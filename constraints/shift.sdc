# -----------------------------------------------------------------------------
# shift.sdc : scan shift mode constraints
# -----------------------------------------------------------------------------

# =============================================================================
# scan_clk
# =============================================================================

create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  10  [get_clocks scan_clk]

# Both OCCs pass scan_clk through their test branch once test_enable has
# risen, and the PLL branch stays closed while test_mode is high.
set_case_analysis 0 [get_pins {u_core_occ.u_mode_switch/A2}]
set_case_analysis 1 [get_pins {u_core_occ.u_mode_switch/B2}]
set_case_analysis 0 [get_pins {u_fm_occ.u_mode_switch/A2}]
set_case_analysis 1 [get_pins {u_fm_occ.u_mode_switch/B2}]

# =============================================================================
# PLL clocks
# =============================================================================

# The PLLs keep running during shift and clock only the OCCs' own control
# flops, whose pulse gate stays closed.
source [file join [file dirname [info script]] core_clock.sdc]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup $core_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold  10   [get_clocks core_clk]

create_clock -name fm_clk -period 1000 [get_ports fm_clk]
set_clock_uncertainty -setup 30 [get_clocks fm_clk]
set_clock_uncertainty -hold  10 [get_clocks fm_clk]

# =============================================================================
# Mode
# =============================================================================

# Shift holds test_mode and scan_en high, so every flop is clocked by
# scan_clk through the clock muxes and the OCC scan muxes.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The eDP and fabric clocks reach only clock-mux inputs that test_mode = 1
# deselects, so they are held low here and start no path.
set_case_analysis 0 [get_ports {px_clk apb_clk}]

# With scan_en held at 1 every scan flop (SDFH, SDFL) stores SI, so its D
# pin captures nothing in this mode and its hold check guards nothing. The
# clear flops take scan data through a mux on D and the lockup latches
# have no scan input, so both keep their checks, and so do the paths from
# the ports, which the tester times. Proved from the cells' functions and
# the scan_en tree by make check-shift-exception.
set scan_flop_data [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH* || ref_name =~ SDFL*"] -filter "lib_pin_name == D"]
set_false_path -hold -from [all_registers] -to $scan_flop_data

source [file join [file dirname [info script]] environment.sdc]
source /opt/signoff/sdc.tcl

# =============================================================================
# Scan ports
# =============================================================================

set tester_timing [at_mean_arrival scan_clk]
set_input_delay  {*}$tester_timing -max 4000 [get_ports {scan_in[*]}]
set_input_delay  {*}$tester_timing -min 0    [get_ports {scan_in[*]}]
set_output_delay {*}$tester_timing -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$tester_timing -min 0    [get_ports {scan_out[*]}]

# =============================================================================
# Functional ports
# =============================================================================

# The tester drives and strobes the functional pins on scan_clk.
set functional_inputs [get_ports {px_valid px_data[*] px_sof px_eol fm_grant apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set functional_outputs [get_ports {px_ready fm_valid fm_addr[*] fm_data[*] apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_input_delay  {*}$tester_timing -max 4000 $functional_inputs
set_input_delay  {*}$tester_timing -min 0    $functional_inputs
set_output_delay {*}$tester_timing -max 4000 $functional_outputs
set_output_delay {*}$tester_timing -min 0    $functional_outputs

# =============================================================================
# Static test pin and resets
# =============================================================================

# occ_two_pulses is static while the clocks run, and the resets are held
# off by test_mode, so each is bounded to the fastest clock period and has
# no hold check.
set async_inputs [get_ports {px_rst_n core_rst_n fm_rst_n apb_rst_n occ_two_pulses}]
set_input_delay 0 $async_inputs
# Bounded to the fastest clock period
set_max_delay -ignore_clock_latency 1000 -from $async_inputs
# No hold check across this bound
set_false_path -hold -from $async_inputs

# =============================================================================
# OCC control crossing
# =============================================================================

# Each OCC's func_enable, on its PLL clock, reaches the test side's
# synchronizer, which scan_clk clocks in shift.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks {core_clk fm_clk}] -to [get_clocks scan_clk]
# No hold check across this bound
set_false_path -hold -from [get_clocks {core_clk fm_clk}] -to [get_clocks scan_clk]
