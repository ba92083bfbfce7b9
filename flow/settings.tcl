# -----------------------------------------------------------------------------
# settings.tcl : implementation settings by flow stage
# -----------------------------------------------------------------------------

# =============================================================================
# Design and kit
# =============================================================================

set design_top      capricorn_fbc
set platform_dir    $::env(FLOW_HOME)/platforms/asap7
set flow_build      [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]

set tech_lef        $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs       [list \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_names     {fakeram_256x128 fakeregfile_128x64}
set macro_lefs      [lmap name $macro_names { string cat $platform_dir/lef/$name.lef }]
set macro_libs      [lmap name $macro_names { string cat $platform_dir/lib/NLDM/$name.lib }]

# Standard cells at one corner, RVT first because the first library sets
# the units.
proc corner_libs {corner} {
    set dir $::platform_dir/lib/NLDM
    set libs {}
    foreach vt {RVT LVT SLVT} {
        lappend libs \
            $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
            $dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            $dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
            $dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            $dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    }
    return $libs
}
set slow_libs       [corner_libs SS]
set fast_libs       [corner_libs FF]

set site_name       asap7sc7p5t
set tap_master      TAPCELL_ASAP7_75t_R
set row_height      0.270
set site_width      0.054

# Sub-minimum sizes crowd the pins, DFFHQx4 has no scan twin, and clock
# gates, latches and scan flops are placed only by name. Clock inverters
# stay on the trees, because resizing took them for inverters on data and
# scan paths.
set dont_use_cells  {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG* DHL* DLL* CKINVDC*}

# =============================================================================
# Synthesis
# =============================================================================

set synth_threads   8
set synth_effort    high
set slvt_share_max  0.28

# Register clock gates. The gate is freed by name for synthesis alone, so
# that the layout's repairs never pick a clock gate. A gate drives at most
# one leaf cluster of the tree (32 sinks), so it needs no tree behind it;
# sets under 8 bits keep their multiplexers, because a gate costs about
# the area of a flop and one more sink of the tree.
set clock_gate_cell      ICGx2_ASAP7_75t_R
set clock_gate_min_bits  8
set clock_gate_max_bits  32

# A gate's clock pin leads its registers by the gate and the buffer behind
# it, so synthesis times the enables against that lead at SS, in ps (0:
# against the ideal clock). Registers named here keep their multiplexers:
# those whose gate's enable still failed once the trees were built.
set clock_gate_lead      0
set clock_gate_except    {}

# =============================================================================
# Scan
# =============================================================================

set scan_chain_count 16
set scan_enable_port scan_en

# 1 stitches the chains again after the clock trees, leaf by leaf, so that
# fewer shift hops see leaf-to-leaf skew and need hold buffers.
set scan_restitch 1

# Plain flops and their scan twins; the Vt suffix is kept.
set scan_swap_map {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
    DFFLQNx1 SDFLx1
    DFFLQNx2 SDFLx2
    DFFLQNx3 SDFLx3
}

# Asynchronously cleared flops keep their cell and get this mux in front.
set scan_clear_flop DFFASRHQNx1
set scan_mux_master AO22x1_ASAP7_75t_R
set scan_inv_master INVx2_ASAP7_75t_R

# Clock gates that the RTL places (memory ports, OCC pulse gates) keep
# their test enables; the gates of synthesis get theirs from scan_en.
set rtl_clock_gates {*.u_icg}

# Flops kept off the chains, as instance name patterns with the reason.
set scan_exclusions {
    {u_core_occ.*}     "OCC control flops switch the clock that shifts the chain"
    {u_fm_occ.*}       "OCC control flops switch the clock that shifts the chain"
    {u_*_reset_sync.*} "reset synchronizers release the resets that test_mode bypasses"
}

# =============================================================================
# Floorplan
# =============================================================================

set core_utilization 0.56
set core_aspect      1.5

# Core of the RTL freeze, sized at 56% of its scan netlist with taps; empty
# sizes the core from the netlist at hand.
set frozen_core      {247.320 164.700}

# Die margin around the core, in rows and sites, so that die and core both
# keep the 1.5 aspect.
set core_margin_y   [expr {4 * $row_height}]
set core_margin_x   [expr {$core_aspect * $core_margin_y}]

# Macro row along the north edge
set channel_shared  12.0
set channel_single  8.0
set channel_density 40
set macro_halo      0.54

# Band under each channel mouth, in um: depth below the macro row, and
# reach past each side of the channel under its two macros
set mouth_depth     8.0
set mouth_margin    8.0

# Registers that read a macro join their unit's region. Left in the
# channels, the line buffer's 720 read registers sent their outputs out
# through the channel mouths into the band's top.
set read_registers_in_units 1

set macro_track_step 0.270
set tap_distance    25

# Rate-buffer columns south of the last engine macros, and the least width
# of the frame writer's strip between them and the east edge
set rate_layout     columns
set rate_column_gap 16.0
set writer_strip    12.0

# Share of the logic area left free around each unit's region, so that
# buffers and repair have room.
set region_slack    1.25

# Half the span of the west and east pin groups about the band's middle,
# in um
set pin_span        15.0

# Pin placement, as fractions of the die width or height
set pin_layer_h     M4
set pin_layer_v     M5
set pin_sides {
    west   {px_valid px_data* px_sof px_eol px_ready}
    east   {fm_valid fm_addr* fm_data* fm_grant}
}
set pin_south_slots {
    px_clk          {0.04 0.08}
    px_rst_n        {0.08 0.12}
    apb             {0.30 0.46}
    core            {0.46 0.50}
    test            {0.50 0.66}
    fm_clk          {0.88 0.92}
    fm_rst_n        {0.92 0.96}
}

# =============================================================================
# Power grid
# =============================================================================

set rail_width      0.018
set m5_width        0.120
set m5_spacing      0.072
set m5_pitch        5.400
set macro_m5_pitch  1.080
set macro_m5_offset 0.300
set m6_width        0.288
set m6_spacing      0.096
set m6_pitch        5.400
set top_width       1.600
set top_pitch       6.000
set m7_width        0.288
set m7_pitch        10.000
set cut_pitch_m6_m7 {0.34 0.08}
set cut_pitch_m8_m9 0.114

# The chip feeds the M9 straps through contacts of 16 um at 40 um, VDD and
# VSS in a checkerboard, at any offset. Feed points lie 2 um apart along
# each strap under a contact of its net.
set feed_pitch      40.0
set feed_contact    16.0
set feed_step       2.0

# The strap count ranks the worst offsets by their distance from this
# point, the rate buffers' middle, where the drop peaks.
set feed_far_from   {207.7 51.5}

# =============================================================================
# Placement
# =============================================================================

set place_threads   8
set place_density   0.62

# Distance of a tie cell from its load, when each load gets its own; 0
# keeps synthesis's shared tie cells.
set tie_separation  0
set signal_layers   M2-M7
set clock_layers    M4-M7
set layer_adjust    {M2 0.50 M3 0.30 M4 0.25 M5 0.25 M6 0.25 M7 0.40}

# Spare islands on a grid over the free core, for metal-only changes. The
# mix follows the synthesized netlist: inverters, NAND2 and NOR2 (with an
# inverter, also AND2 and OR2) and OAI22 are its most used simple kinds,
# at the sizes and Vt that most of its cells have (x1, RVT). The free core
# is about 27,300 um2 in the release outline, so a 15 um grid would need
# some 137 islands (2.2% of the cell area); 18 um needs about 98 (1.6%)
# and leaves every free site within about 13 um of an island. Islands are
# added where a free site is still further than the reach.
set spare_pitch        18.0
set spare_reach        14.0
set spare_islands_max  200
set spare_tile_share   0.5
set spare_lattice      1.5
set spare_domain_flops 16
# Lattice points further than this from any logic cell, in um, are left out
# of the free core that the islands serve (0: the whole free core)
set spare_logic_reach  0
set spare_mix {
    flop  SDFHx1_ASAP7_75t_R   1
    xor2  XOR2x2_ASAP7_75t_R   1
    aoi22 AOI22x1_ASAP7_75t_R  1
    oai22 OAI22x1_ASAP7_75t_R  1
    nand2 NAND2x1_ASAP7_75t_R  2
    nor2  NOR2x1_ASAP7_75t_R   2
    buf   BUFx2_ASAP7_75t_R    1
    inv   INVx1_ASAP7_75t_R    2
    tielo TIELOx1_ASAP7_75t_R  1
    tiehi TIEHIx1_ASAP7_75t_R  1
}

# =============================================================================
# Clock trees
# =============================================================================

# Clock buffers in SLVT, because the 350 ps insertion limit includes the
# OCC and the tree spans the whole die at SS. Trees estimated on M5.
set clock_estimate_layer M5
set clock_root_buffer    BUFx12f_ASAP7_75t_SL
set clock_buffers        {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set memory_clock_pins    {clk wclk rclk}
set memory_clock_buffer  BUFx12f_ASAP7_75t_SL
# Lead of a memory clock pin on its leaf's flops at SS, in ps
set memory_clock_lead    15
# Clock gates on the path to the registers take the SLVT flavour before
# the trees are built: the register gates of synthesis, and the OCC pulse
# gates, which lie on the capture-mode path alone. Instance pattern, cell
# in the netlist, cell in the layout. The memory port gates keep theirs,
# since their taps are sized for them.
set fast_clock_gates {
    {clockgate*}             ICGx2_ASAP7_75t_R ICGx2_ASAP7_75t_SL
    {u_*_occ.u_pulse_gate.*} ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_SL
}
# Each OCC's cells, by instance pattern, lie beside the clock port that
# feeds them (place.tcl), their centre this far into the core, in um.
set occ_port_cells {
    core_clk {u_core_occ.*}
    fm_clk   {u_fm_occ.*}
}
set occ_port_rise 5.0
# Branch buffers ahead of the memory gates, fastest first. The slower Vt
# fill the gap between two tree levels, and they stand ahead of a memory
# gate alone, off the registers' insertion delay.
set memory_branch_buffers {BUFx12f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R}

# Margins of the repairs after the tree, in ps
set setup_margin    10
set hold_margin     5

# =============================================================================
# Routing
# =============================================================================

set route_iterations 64
set route_calls      3

# The ECO repairs only below these slacks on extracted wires, in ps, and
# aims hold further than its floor, so that a few ps between its reading and
# sign-off's leave the floor at sign-off.
set eco_setup_floor 0
set eco_hold_floor  10
set eco_hold_margin 12

# =============================================================================
# Fill and GDS
# =============================================================================

# Fill in each threshold flavour, so that every gap gets the implant of
# its neighbours
set filler_cells    {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend filler_cells ${cell}_ASAP7_75t_$vt
    }
}
set cell_gds        [list $platform_dir/gds/asap7sc7p5t_28_R_220121a.gds \
                          $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
                          $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
set layer_tech      $platform_dir/KLayout/asap7.lyt

# =============================================================================
# Outline
# =============================================================================

# The compact outline takes the settings above and changes those of its
# floorplan in a file of its own, read last.
set outline [expr {[info exists ::env(OUTLINE)] ? $::env(OUTLINE) : "release"}]
if {$outline ne "release"} {
    source flow/outline_$outline.tcl
}
