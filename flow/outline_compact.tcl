# -----------------------------------------------------------------------------
# outline_compact.tcl : floorplan settings of the compact outline
# -----------------------------------------------------------------------------

# =============================================================================
# Floorplan
# =============================================================================

# Same netlist at 65% starting utilization, which gives a core of about
# 229.2 x 153.1 um.
set core_utilization 0.65
set frozen_core      {229.392 152.820}

# The release's two facing columns don't fit east of the macro row here.
# RATE_LAYOUT picks a floorplan candidate for a trial build of its own.
set rate_layout [expr {[info exists ::env(RATE_LAYOUT)] ? $::env(RATE_LAYOUT) : "corner"}]

# Corner column: the gap to the row's last macro, and the least width of
# the frame writer's strip east of the column
set rate_corner_gap     0.54
set rate_stack_gap      0.54
set writer_strip_corner 12.0

# The compact band is too full for the line buffer's read registers
# beside the window: there they overflowed the renderer's top rows. They
# stay in the channels, whose outputs reach the window over the macro row.
set read_registers_in_units 0

# =============================================================================
# Placement
# =============================================================================

# The rate buffers' tied pins stand up to 100 um apart in the column, and
# the shared tie net's buffer tree broke the slew limit there (run R12).
set tie_separation 0.5

# The band is 53% full against the release's 41%. Under the channel
# mouths its top rows filled to the density target while its bottom rows
# stayed empty, so the target is lower here.
set place_density 0.55

# =============================================================================
# Power grid
# =============================================================================

set feed_far_from [expr {$rate_layout eq "corner" ? {214.8 104.0} : {204.6 35.0}}]

# =============================================================================
# Scan
# =============================================================================

# Chains stitched again by clock leaf once the trees stand. SCAN_RESTITCH=0
# builds the placement order alone, for comparison.
set scan_restitch [expr {[info exists ::env(SCAN_RESTITCH)] ? $::env(SCAN_RESTITCH) : 1}]

# The pin placer packs the 124 pixel pins (17.9 um of M4 tracks) toward
# the north end of a wider span, which left them 5.7 um off the FIFO
# region's middle with the gated netlist.
set pin_span 10.0
