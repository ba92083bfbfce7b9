# -----------------------------------------------------------------------------
# environment.sdc : port drivers, loads and derates
# -----------------------------------------------------------------------------
# Times in ps and capacitance in fF, the units of the kit's Liberty.

# =============================================================================
# Pixel port (receiver abuts the west edge)
# =============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {px_valid px_data[*] px_sof px_eol}]
set_load 2.0 [get_ports px_ready]

# =============================================================================
# Frame-memory port (store across a channel from the east edge)
# =============================================================================

set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports fm_grant]
set_load 10.0 [get_ports {fm_valid fm_addr[*] fm_data[*]}]

# =============================================================================
# APB (SoC fabric)
# =============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_load 5.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]

# =============================================================================
# Test
# =============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {test_mode scan_en occ_two_pulses scan_in[*]}]
set_load 5.0 [get_ports {scan_out[*]}]

# =============================================================================
# Clocks and resets
# =============================================================================

set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {core_clk fm_clk px_clk apb_clk scan_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {px_rst_n core_rst_n fm_rst_n apb_rst_n}]

# =============================================================================
# On-chip variation
# =============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The kit has typical timing only for both memories, so they get twice the
# cell derate and every slack through them is an estimate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
