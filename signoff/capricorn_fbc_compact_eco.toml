# -----------------------------------------------------------------------------
# capricorn_fbc_compact_eco.toml : sign-off of the compact timing ECO
# -----------------------------------------------------------------------------

include = ["signoff/capricorn_fbc_compact_eco.limits.toml", "signoff/capricorn_fbc_common.toml", "signoff/capricorn_fbc_grade_850.toml"]

# The ECO changes timing alone, so the design and its synthesized netlist
# are those of the compact outline.
design = "design.json"

[files]
synth = "build/compact/1_synth.v"
def   = "build/eco/capricorn_fbc_compact_eco/final.def"
gds   = "build/eco/capricorn_fbc_compact_eco/final.gds"

# =============================================================================
# Frozen layout
# =============================================================================

# A metal revision keeps every mask below the first metal that it changes,
# so the cells, fill and taps, the pins and the outline stay those of the
# compact outline's final layout.
[frozen]
start  = "build/compact/final.def"
keep   = ["base_layers", "pins", "outline"]
reason = "metal-only timing revision: spares are wired, no cell is added, moved or resized"

# Five hold endpoints and one setup split, each a spare level with its
# input, output and tie nets
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 30

# =============================================================================
# Power
# =============================================================================

# The chip feeds the M9 straps through contacts of 16 um at 40 um, VDD and
# VSS in a checkerboard, at any offset against the block. The sources are the
# points 2 um apart along each strap whose centre line lies under a contact of
# its net, at the offset that feeds the fewest straps. They are written by
# signoff/feed_pattern.py (make feed-sources).
# Feed offsets: VDD (0.00, 24.00), VSS (33.70, 24.00) um from the die origin
[power]
sources.VDD = [
    ["M9", 6.620, 17.000], ["M9", 6.620, 19.000], ["M9", 6.620, 21.000], ["M9", 6.620, 23.000],
    ["M9", 6.620, 25.000], ["M9", 6.620, 27.000], ["M9", 6.620, 29.000], ["M9", 6.620, 31.000],
    ["M9", 6.620, 97.000], ["M9", 6.620, 99.000], ["M9", 6.620, 101.000], ["M9", 6.620, 103.000],
    ["M9", 6.620, 105.000], ["M9", 6.620, 107.000], ["M9", 6.620, 109.000], ["M9", 6.620, 111.000],
    ["M9", 42.620, 57.000], ["M9", 42.620, 59.000], ["M9", 42.620, 61.000], ["M9", 42.620, 63.000],
    ["M9", 42.620, 65.000], ["M9", 42.620, 67.000], ["M9", 42.620, 69.000], ["M9", 42.620, 71.000],
    ["M9", 36.620, 57.000], ["M9", 36.620, 59.000], ["M9", 36.620, 61.000], ["M9", 36.620, 63.000],
    ["M9", 36.620, 65.000], ["M9", 36.620, 67.000], ["M9", 36.620, 69.000], ["M9", 36.620, 71.000],
    ["M9", 42.620, 137.000], ["M9", 42.620, 139.000], ["M9", 42.620, 141.000], ["M9", 42.620, 143.000],
    ["M9", 42.620, 145.000], ["M9", 42.620, 147.000], ["M9", 42.620, 149.000], ["M9", 42.620, 151.000],
    ["M9", 36.620, 137.000], ["M9", 36.620, 139.000], ["M9", 36.620, 141.000], ["M9", 36.620, 143.000],
    ["M9", 36.620, 145.000], ["M9", 36.620, 147.000], ["M9", 36.620, 149.000], ["M9", 36.620, 151.000],
    ["M9", 84.620, 17.000], ["M9", 84.620, 19.000], ["M9", 84.620, 21.000], ["M9", 84.620, 23.000],
    ["M9", 84.620, 25.000], ["M9", 84.620, 27.000], ["M9", 84.620, 29.000], ["M9", 84.620, 31.000],
    ["M9", 78.620, 17.000], ["M9", 78.620, 19.000], ["M9", 78.620, 21.000], ["M9", 78.620, 23.000],
    ["M9", 78.620, 25.000], ["M9", 78.620, 27.000], ["M9", 78.620, 29.000], ["M9", 78.620, 31.000],
    ["M9", 72.620, 17.000], ["M9", 72.620, 19.000], ["M9", 72.620, 21.000], ["M9", 72.620, 23.000],
    ["M9", 72.620, 25.000], ["M9", 72.620, 27.000], ["M9", 72.620, 29.000], ["M9", 72.620, 31.000],
    ["M9", 84.620, 97.000], ["M9", 84.620, 99.000], ["M9", 84.620, 101.000], ["M9", 84.620, 103.000],
    ["M9", 84.620, 105.000], ["M9", 84.620, 107.000], ["M9", 84.620, 109.000], ["M9", 84.620, 111.000],
    ["M9", 78.620, 97.000], ["M9", 78.620, 99.000], ["M9", 78.620, 101.000], ["M9", 78.620, 103.000],
    ["M9", 78.620, 105.000], ["M9", 78.620, 107.000], ["M9", 78.620, 109.000], ["M9", 78.620, 111.000],
    ["M9", 72.620, 97.000], ["M9", 72.620, 99.000], ["M9", 72.620, 101.000], ["M9", 72.620, 103.000],
    ["M9", 72.620, 105.000], ["M9", 72.620, 107.000], ["M9", 72.620, 109.000], ["M9", 72.620, 111.000],
    ["M9", 126.620, 57.000], ["M9", 126.620, 59.000], ["M9", 126.620, 61.000], ["M9", 126.620, 63.000],
    ["M9", 126.620, 65.000], ["M9", 126.620, 67.000], ["M9", 126.620, 69.000], ["M9", 126.620, 71.000],
    ["M9", 120.620, 57.000], ["M9", 120.620, 59.000], ["M9", 120.620, 61.000], ["M9", 120.620, 63.000],
    ["M9", 120.620, 65.000], ["M9", 120.620, 67.000], ["M9", 120.620, 69.000], ["M9", 120.620, 71.000],
    ["M9", 114.620, 57.000], ["M9", 114.620, 59.000], ["M9", 114.620, 61.000], ["M9", 114.620, 63.000],
    ["M9", 114.620, 65.000], ["M9", 114.620, 67.000], ["M9", 114.620, 69.000], ["M9", 114.620, 71.000],
    ["M9", 126.620, 137.000], ["M9", 126.620, 139.000], ["M9", 126.620, 141.000], ["M9", 126.620, 143.000],
    ["M9", 126.620, 145.000], ["M9", 126.620, 147.000], ["M9", 126.620, 149.000], ["M9", 126.620, 151.000],
    ["M9", 120.620, 137.000], ["M9", 120.620, 139.000], ["M9", 120.620, 141.000], ["M9", 120.620, 143.000],
    ["M9", 120.620, 145.000], ["M9", 120.620, 147.000], ["M9", 120.620, 149.000], ["M9", 120.620, 151.000],
    ["M9", 114.620, 137.000], ["M9", 114.620, 139.000], ["M9", 114.620, 141.000], ["M9", 114.620, 143.000],
    ["M9", 114.620, 145.000], ["M9", 114.620, 147.000], ["M9", 114.620, 149.000], ["M9", 114.620, 151.000],
    ["M9", 162.620, 17.000], ["M9", 162.620, 19.000], ["M9", 162.620, 21.000], ["M9", 162.620, 23.000],
    ["M9", 162.620, 25.000], ["M9", 162.620, 27.000], ["M9", 162.620, 29.000], ["M9", 162.620, 31.000],
    ["M9", 156.620, 17.000], ["M9", 156.620, 19.000], ["M9", 156.620, 21.000], ["M9", 156.620, 23.000],
    ["M9", 156.620, 25.000], ["M9", 156.620, 27.000], ["M9", 156.620, 29.000], ["M9", 156.620, 31.000],
    ["M9", 162.620, 97.000], ["M9", 162.620, 99.000], ["M9", 162.620, 101.000], ["M9", 162.620, 103.000],
    ["M9", 162.620, 105.000], ["M9", 162.620, 107.000], ["M9", 162.620, 109.000], ["M9", 162.620, 111.000],
    ["M9", 156.620, 97.000], ["M9", 156.620, 99.000], ["M9", 156.620, 101.000], ["M9", 156.620, 103.000],
    ["M9", 156.620, 105.000], ["M9", 156.620, 107.000], ["M9", 156.620, 109.000], ["M9", 156.620, 111.000],
    ["M9", 204.620, 57.000], ["M9", 204.620, 59.000], ["M9", 204.620, 61.000], ["M9", 204.620, 63.000],
    ["M9", 204.620, 65.000], ["M9", 204.620, 67.000], ["M9", 204.620, 69.000], ["M9", 204.620, 71.000],
    ["M9", 198.620, 57.000], ["M9", 198.620, 59.000], ["M9", 198.620, 61.000], ["M9", 198.620, 63.000],
    ["M9", 198.620, 65.000], ["M9", 198.620, 67.000], ["M9", 198.620, 69.000], ["M9", 198.620, 71.000],
    ["M9", 192.620, 57.000], ["M9", 192.620, 59.000], ["M9", 192.620, 61.000], ["M9", 192.620, 63.000],
    ["M9", 192.620, 65.000], ["M9", 192.620, 67.000], ["M9", 192.620, 69.000], ["M9", 192.620, 71.000],
    ["M9", 204.620, 137.000], ["M9", 204.620, 139.000], ["M9", 204.620, 141.000], ["M9", 204.620, 143.000],
    ["M9", 204.620, 145.000], ["M9", 204.620, 147.000], ["M9", 204.620, 149.000], ["M9", 204.620, 151.000],
    ["M9", 198.620, 137.000], ["M9", 198.620, 139.000], ["M9", 198.620, 141.000], ["M9", 198.620, 143.000],
    ["M9", 198.620, 145.000], ["M9", 198.620, 147.000], ["M9", 198.620, 149.000], ["M9", 198.620, 151.000],
    ["M9", 192.620, 137.000], ["M9", 192.620, 139.000], ["M9", 192.620, 141.000], ["M9", 192.620, 143.000],
    ["M9", 192.620, 145.000], ["M9", 192.620, 147.000], ["M9", 192.620, 149.000], ["M9", 192.620, 151.000],
]
sources.VSS = [
    ["M9", 39.620, 57.000], ["M9", 39.620, 59.000], ["M9", 39.620, 61.000], ["M9", 39.620, 63.000],
    ["M9", 39.620, 65.000], ["M9", 39.620, 67.000], ["M9", 39.620, 69.000], ["M9", 39.620, 71.000],
    ["M9", 33.620, 57.000], ["M9", 33.620, 59.000], ["M9", 33.620, 61.000], ["M9", 33.620, 63.000],
    ["M9", 33.620, 65.000], ["M9", 33.620, 67.000], ["M9", 33.620, 69.000], ["M9", 33.620, 71.000],
    ["M9", 27.620, 57.000], ["M9", 27.620, 59.000], ["M9", 27.620, 61.000], ["M9", 27.620, 63.000],
    ["M9", 27.620, 65.000], ["M9", 27.620, 67.000], ["M9", 27.620, 69.000], ["M9", 27.620, 71.000],
    ["M9", 39.620, 137.000], ["M9", 39.620, 139.000], ["M9", 39.620, 141.000], ["M9", 39.620, 143.000],
    ["M9", 39.620, 145.000], ["M9", 39.620, 147.000], ["M9", 39.620, 149.000], ["M9", 39.620, 151.000],
    ["M9", 33.620, 137.000], ["M9", 33.620, 139.000], ["M9", 33.620, 141.000], ["M9", 33.620, 143.000],
    ["M9", 33.620, 145.000], ["M9", 33.620, 147.000], ["M9", 33.620, 149.000], ["M9", 33.620, 151.000],
    ["M9", 27.620, 137.000], ["M9", 27.620, 139.000], ["M9", 27.620, 141.000], ["M9", 27.620, 143.000],
    ["M9", 27.620, 145.000], ["M9", 27.620, 147.000], ["M9", 27.620, 149.000], ["M9", 27.620, 151.000],
    ["M9", 81.620, 17.000], ["M9", 81.620, 19.000], ["M9", 81.620, 21.000], ["M9", 81.620, 23.000],
    ["M9", 81.620, 25.000], ["M9", 81.620, 27.000], ["M9", 81.620, 29.000], ["M9", 81.620, 31.000],
    ["M9", 75.620, 17.000], ["M9", 75.620, 19.000], ["M9", 75.620, 21.000], ["M9", 75.620, 23.000],
    ["M9", 75.620, 25.000], ["M9", 75.620, 27.000], ["M9", 75.620, 29.000], ["M9", 75.620, 31.000],
    ["M9", 69.620, 17.000], ["M9", 69.620, 19.000], ["M9", 69.620, 21.000], ["M9", 69.620, 23.000],
    ["M9", 69.620, 25.000], ["M9", 69.620, 27.000], ["M9", 69.620, 29.000], ["M9", 69.620, 31.000],
    ["M9", 81.620, 97.000], ["M9", 81.620, 99.000], ["M9", 81.620, 101.000], ["M9", 81.620, 103.000],
    ["M9", 81.620, 105.000], ["M9", 81.620, 107.000], ["M9", 81.620, 109.000], ["M9", 81.620, 111.000],
    ["M9", 75.620, 97.000], ["M9", 75.620, 99.000], ["M9", 75.620, 101.000], ["M9", 75.620, 103.000],
    ["M9", 75.620, 105.000], ["M9", 75.620, 107.000], ["M9", 75.620, 109.000], ["M9", 75.620, 111.000],
    ["M9", 69.620, 97.000], ["M9", 69.620, 99.000], ["M9", 69.620, 101.000], ["M9", 69.620, 103.000],
    ["M9", 69.620, 105.000], ["M9", 69.620, 107.000], ["M9", 69.620, 109.000], ["M9", 69.620, 111.000],
    ["M9", 117.620, 57.000], ["M9", 117.620, 59.000], ["M9", 117.620, 61.000], ["M9", 117.620, 63.000],
    ["M9", 117.620, 65.000], ["M9", 117.620, 67.000], ["M9", 117.620, 69.000], ["M9", 117.620, 71.000],
    ["M9", 111.620, 57.000], ["M9", 111.620, 59.000], ["M9", 111.620, 61.000], ["M9", 111.620, 63.000],
    ["M9", 111.620, 65.000], ["M9", 111.620, 67.000], ["M9", 111.620, 69.000], ["M9", 111.620, 71.000],
    ["M9", 117.620, 137.000], ["M9", 117.620, 139.000], ["M9", 117.620, 141.000], ["M9", 117.620, 143.000],
    ["M9", 117.620, 145.000], ["M9", 117.620, 147.000], ["M9", 117.620, 149.000], ["M9", 117.620, 151.000],
    ["M9", 111.620, 137.000], ["M9", 111.620, 139.000], ["M9", 111.620, 141.000], ["M9", 111.620, 143.000],
    ["M9", 111.620, 145.000], ["M9", 111.620, 147.000], ["M9", 111.620, 149.000], ["M9", 111.620, 151.000],
    ["M9", 159.620, 17.000], ["M9", 159.620, 19.000], ["M9", 159.620, 21.000], ["M9", 159.620, 23.000],
    ["M9", 159.620, 25.000], ["M9", 159.620, 27.000], ["M9", 159.620, 29.000], ["M9", 159.620, 31.000],
    ["M9", 153.620, 17.000], ["M9", 153.620, 19.000], ["M9", 153.620, 21.000], ["M9", 153.620, 23.000],
    ["M9", 153.620, 25.000], ["M9", 153.620, 27.000], ["M9", 153.620, 29.000], ["M9", 153.620, 31.000],
    ["M9", 147.620, 17.000], ["M9", 147.620, 19.000], ["M9", 147.620, 21.000], ["M9", 147.620, 23.000],
    ["M9", 147.620, 25.000], ["M9", 147.620, 27.000], ["M9", 147.620, 29.000], ["M9", 147.620, 31.000],
    ["M9", 159.620, 97.000], ["M9", 159.620, 99.000], ["M9", 159.620, 101.000], ["M9", 159.620, 103.000],
    ["M9", 159.620, 105.000], ["M9", 159.620, 107.000], ["M9", 159.620, 109.000], ["M9", 159.620, 111.000],
    ["M9", 153.620, 97.000], ["M9", 153.620, 99.000], ["M9", 153.620, 101.000], ["M9", 153.620, 103.000],
    ["M9", 153.620, 105.000], ["M9", 153.620, 107.000], ["M9", 153.620, 109.000], ["M9", 153.620, 111.000],
    ["M9", 147.620, 97.000], ["M9", 147.620, 99.000], ["M9", 147.620, 101.000], ["M9", 147.620, 103.000],
    ["M9", 147.620, 105.000], ["M9", 147.620, 107.000], ["M9", 147.620, 109.000], ["M9", 147.620, 111.000],
    ["M9", 201.620, 57.000], ["M9", 201.620, 59.000], ["M9", 201.620, 61.000], ["M9", 201.620, 63.000],
    ["M9", 201.620, 65.000], ["M9", 201.620, 67.000], ["M9", 201.620, 69.000], ["M9", 201.620, 71.000],
    ["M9", 195.620, 57.000], ["M9", 195.620, 59.000], ["M9", 195.620, 61.000], ["M9", 195.620, 63.000],
    ["M9", 195.620, 65.000], ["M9", 195.620, 67.000], ["M9", 195.620, 69.000], ["M9", 195.620, 71.000],
    ["M9", 189.620, 57.000], ["M9", 189.620, 59.000], ["M9", 189.620, 61.000], ["M9", 189.620, 63.000],
    ["M9", 189.620, 65.000], ["M9", 189.620, 67.000], ["M9", 189.620, 69.000], ["M9", 189.620, 71.000],
    ["M9", 201.620, 137.000], ["M9", 201.620, 139.000], ["M9", 201.620, 141.000], ["M9", 201.620, 143.000],
    ["M9", 201.620, 145.000], ["M9", 201.620, 147.000], ["M9", 201.620, 149.000], ["M9", 201.620, 151.000],
    ["M9", 195.620, 137.000], ["M9", 195.620, 139.000], ["M9", 195.620, 141.000], ["M9", 195.620, 143.000],
    ["M9", 195.620, 145.000], ["M9", 195.620, 147.000], ["M9", 195.620, 149.000], ["M9", 195.620, 151.000],
    ["M9", 189.620, 137.000], ["M9", 189.620, 139.000], ["M9", 189.620, 141.000], ["M9", 189.620, 143.000],
    ["M9", 189.620, 145.000], ["M9", 189.620, 147.000], ["M9", 189.620, 149.000], ["M9", 189.620, 151.000],
]
