# -----------------------------------------------------------------------------
# capricorn_fbc_eco.toml : sign-off of the ID revision metal-only ECO
# -----------------------------------------------------------------------------

include = ["signoff/capricorn_fbc_eco.limits.toml", "signoff/capricorn_fbc_common.toml", "signoff/capricorn_fbc_grade_850.toml"]

# The patched copy of the RTL and testbench that make writes
design = "build/eco/capricorn_fbc_eco/design.json"

[files]
synth = "build/eco/capricorn_fbc_eco/1_synth.v"
def = "build/eco/capricorn_fbc_eco/final.def"
gds = "build/eco/capricorn_fbc_eco/final.gds"

# =============================================================================
# Frozen layout
# =============================================================================

# A metal revision keeps every mask below the first metal that it changes,
# so the cells, fill and taps, the pins and the outline stay those of the
# release outline's final layout.
[frozen]
start = "build/flow/final.def"
keep = ["base_layers", "pins", "outline"]

# The change is carried by a handful of spares and the nets around them.
[[goal]]
figure = "nets_rerouted"
max = 40

# =============================================================================
# Power
# =============================================================================

# The chip feeds the M9 straps through contacts of 16 um at 40 um, VDD and
# VSS in a checkerboard, at any offset against the block. The sources are the
# points 2 um apart along each strap whose centre line lies under a contact of
# its net, at the offset that feeds the fewest straps. They are written by
# signoff/feed_pattern.py (make feed-sources).
# Feed offsets: VDD (54.70, 12.00), VSS (14.70, 12.00) um from the die origin
[power]
sources.VDD = [
    ["M9", 18.620, 45.000], ["M9", 18.620, 47.000], ["M9", 18.620, 49.000], ["M9", 18.620, 51.000],
    ["M9", 18.620, 53.000], ["M9", 18.620, 55.000], ["M9", 18.620, 57.000], ["M9", 18.620, 59.000],
    ["M9", 12.620, 45.000], ["M9", 12.620, 47.000], ["M9", 12.620, 49.000], ["M9", 12.620, 51.000],
    ["M9", 12.620, 53.000], ["M9", 12.620, 55.000], ["M9", 12.620, 57.000], ["M9", 12.620, 59.000],
    ["M9", 18.620, 125.000], ["M9", 18.620, 127.000], ["M9", 18.620, 129.000], ["M9", 18.620, 131.000],
    ["M9", 18.620, 133.000], ["M9", 18.620, 135.000], ["M9", 18.620, 137.000], ["M9", 18.620, 139.000],
    ["M9", 12.620, 125.000], ["M9", 12.620, 127.000], ["M9", 12.620, 129.000], ["M9", 12.620, 131.000],
    ["M9", 12.620, 133.000], ["M9", 12.620, 135.000], ["M9", 12.620, 137.000], ["M9", 12.620, 139.000],
    ["M9", 60.620, 5.000], ["M9", 60.620, 7.000], ["M9", 60.620, 9.000], ["M9", 60.620, 11.000],
    ["M9", 60.620, 13.000], ["M9", 60.620, 15.000], ["M9", 60.620, 17.000], ["M9", 60.620, 19.000],
    ["M9", 54.620, 5.000], ["M9", 54.620, 7.000], ["M9", 54.620, 9.000], ["M9", 54.620, 11.000],
    ["M9", 54.620, 13.000], ["M9", 54.620, 15.000], ["M9", 54.620, 17.000], ["M9", 54.620, 19.000],
    ["M9", 48.620, 5.000], ["M9", 48.620, 7.000], ["M9", 48.620, 9.000], ["M9", 48.620, 11.000],
    ["M9", 48.620, 13.000], ["M9", 48.620, 15.000], ["M9", 48.620, 17.000], ["M9", 48.620, 19.000],
    ["M9", 60.620, 85.000], ["M9", 60.620, 87.000], ["M9", 60.620, 89.000], ["M9", 60.620, 91.000],
    ["M9", 60.620, 93.000], ["M9", 60.620, 95.000], ["M9", 60.620, 97.000], ["M9", 60.620, 99.000],
    ["M9", 54.620, 85.000], ["M9", 54.620, 87.000], ["M9", 54.620, 89.000], ["M9", 54.620, 91.000],
    ["M9", 54.620, 93.000], ["M9", 54.620, 95.000], ["M9", 54.620, 97.000], ["M9", 54.620, 99.000],
    ["M9", 48.620, 85.000], ["M9", 48.620, 87.000], ["M9", 48.620, 89.000], ["M9", 48.620, 91.000],
    ["M9", 48.620, 93.000], ["M9", 48.620, 95.000], ["M9", 48.620, 97.000], ["M9", 48.620, 99.000],
    ["M9", 102.620, 45.000], ["M9", 102.620, 47.000], ["M9", 102.620, 49.000], ["M9", 102.620, 51.000],
    ["M9", 102.620, 53.000], ["M9", 102.620, 55.000], ["M9", 102.620, 57.000], ["M9", 102.620, 59.000],
    ["M9", 96.620, 45.000], ["M9", 96.620, 47.000], ["M9", 96.620, 49.000], ["M9", 96.620, 51.000],
    ["M9", 96.620, 53.000], ["M9", 96.620, 55.000], ["M9", 96.620, 57.000], ["M9", 96.620, 59.000],
    ["M9", 90.620, 45.000], ["M9", 90.620, 47.000], ["M9", 90.620, 49.000], ["M9", 90.620, 51.000],
    ["M9", 90.620, 53.000], ["M9", 90.620, 55.000], ["M9", 90.620, 57.000], ["M9", 90.620, 59.000],
    ["M9", 102.620, 125.000], ["M9", 102.620, 127.000], ["M9", 102.620, 129.000], ["M9", 102.620, 131.000],
    ["M9", 102.620, 133.000], ["M9", 102.620, 135.000], ["M9", 102.620, 137.000], ["M9", 102.620, 139.000],
    ["M9", 96.620, 125.000], ["M9", 96.620, 127.000], ["M9", 96.620, 129.000], ["M9", 96.620, 131.000],
    ["M9", 96.620, 133.000], ["M9", 96.620, 135.000], ["M9", 96.620, 137.000], ["M9", 96.620, 139.000],
    ["M9", 90.620, 125.000], ["M9", 90.620, 127.000], ["M9", 90.620, 129.000], ["M9", 90.620, 131.000],
    ["M9", 90.620, 133.000], ["M9", 90.620, 135.000], ["M9", 90.620, 137.000], ["M9", 90.620, 139.000],
    ["M9", 138.620, 5.000], ["M9", 138.620, 7.000], ["M9", 138.620, 9.000], ["M9", 138.620, 11.000],
    ["M9", 138.620, 13.000], ["M9", 138.620, 15.000], ["M9", 138.620, 17.000], ["M9", 138.620, 19.000],
    ["M9", 132.620, 5.000], ["M9", 132.620, 7.000], ["M9", 132.620, 9.000], ["M9", 132.620, 11.000],
    ["M9", 132.620, 13.000], ["M9", 132.620, 15.000], ["M9", 132.620, 17.000], ["M9", 132.620, 19.000],
    ["M9", 138.620, 85.000], ["M9", 138.620, 87.000], ["M9", 138.620, 89.000], ["M9", 138.620, 91.000],
    ["M9", 138.620, 93.000], ["M9", 138.620, 95.000], ["M9", 138.620, 97.000], ["M9", 138.620, 99.000],
    ["M9", 132.620, 85.000], ["M9", 132.620, 87.000], ["M9", 132.620, 89.000], ["M9", 132.620, 91.000],
    ["M9", 132.620, 93.000], ["M9", 132.620, 95.000], ["M9", 132.620, 97.000], ["M9", 132.620, 99.000],
    ["M9", 180.620, 45.000], ["M9", 180.620, 47.000], ["M9", 180.620, 49.000], ["M9", 180.620, 51.000],
    ["M9", 180.620, 53.000], ["M9", 180.620, 55.000], ["M9", 180.620, 57.000], ["M9", 180.620, 59.000],
    ["M9", 174.620, 45.000], ["M9", 174.620, 47.000], ["M9", 174.620, 49.000], ["M9", 174.620, 51.000],
    ["M9", 174.620, 53.000], ["M9", 174.620, 55.000], ["M9", 174.620, 57.000], ["M9", 174.620, 59.000],
    ["M9", 168.620, 45.000], ["M9", 168.620, 47.000], ["M9", 168.620, 49.000], ["M9", 168.620, 51.000],
    ["M9", 168.620, 53.000], ["M9", 168.620, 55.000], ["M9", 168.620, 57.000], ["M9", 168.620, 59.000],
    ["M9", 180.620, 125.000], ["M9", 180.620, 127.000], ["M9", 180.620, 129.000], ["M9", 180.620, 131.000],
    ["M9", 180.620, 133.000], ["M9", 180.620, 135.000], ["M9", 180.620, 137.000], ["M9", 180.620, 139.000],
    ["M9", 174.620, 125.000], ["M9", 174.620, 127.000], ["M9", 174.620, 129.000], ["M9", 174.620, 131.000],
    ["M9", 174.620, 133.000], ["M9", 174.620, 135.000], ["M9", 174.620, 137.000], ["M9", 174.620, 139.000],
    ["M9", 168.620, 125.000], ["M9", 168.620, 127.000], ["M9", 168.620, 129.000], ["M9", 168.620, 131.000],
    ["M9", 168.620, 133.000], ["M9", 168.620, 135.000], ["M9", 168.620, 137.000], ["M9", 168.620, 139.000],
    ["M9", 222.620, 5.000], ["M9", 222.620, 7.000], ["M9", 222.620, 9.000], ["M9", 222.620, 11.000],
    ["M9", 222.620, 13.000], ["M9", 222.620, 15.000], ["M9", 222.620, 17.000], ["M9", 222.620, 19.000],
    ["M9", 216.620, 5.000], ["M9", 216.620, 7.000], ["M9", 216.620, 9.000], ["M9", 216.620, 11.000],
    ["M9", 216.620, 13.000], ["M9", 216.620, 15.000], ["M9", 216.620, 17.000], ["M9", 216.620, 19.000],
    ["M9", 210.620, 5.000], ["M9", 210.620, 7.000], ["M9", 210.620, 9.000], ["M9", 210.620, 11.000],
    ["M9", 210.620, 13.000], ["M9", 210.620, 15.000], ["M9", 210.620, 17.000], ["M9", 210.620, 19.000],
    ["M9", 222.620, 85.000], ["M9", 222.620, 87.000], ["M9", 222.620, 89.000], ["M9", 222.620, 91.000],
    ["M9", 222.620, 93.000], ["M9", 222.620, 95.000], ["M9", 222.620, 97.000], ["M9", 222.620, 99.000],
    ["M9", 216.620, 85.000], ["M9", 216.620, 87.000], ["M9", 216.620, 89.000], ["M9", 216.620, 91.000],
    ["M9", 216.620, 93.000], ["M9", 216.620, 95.000], ["M9", 216.620, 97.000], ["M9", 216.620, 99.000],
    ["M9", 210.620, 85.000], ["M9", 210.620, 87.000], ["M9", 210.620, 89.000], ["M9", 210.620, 91.000],
    ["M9", 210.620, 93.000], ["M9", 210.620, 95.000], ["M9", 210.620, 97.000], ["M9", 210.620, 99.000],
]
sources.VSS = [
    ["M9", 21.620, 45.000], ["M9", 21.620, 47.000], ["M9", 21.620, 49.000], ["M9", 21.620, 51.000],
    ["M9", 21.620, 53.000], ["M9", 21.620, 55.000], ["M9", 21.620, 57.000], ["M9", 21.620, 59.000],
    ["M9", 15.620, 45.000], ["M9", 15.620, 47.000], ["M9", 15.620, 49.000], ["M9", 15.620, 51.000],
    ["M9", 15.620, 53.000], ["M9", 15.620, 55.000], ["M9", 15.620, 57.000], ["M9", 15.620, 59.000],
    ["M9", 9.620, 45.000], ["M9", 9.620, 47.000], ["M9", 9.620, 49.000], ["M9", 9.620, 51.000],
    ["M9", 9.620, 53.000], ["M9", 9.620, 55.000], ["M9", 9.620, 57.000], ["M9", 9.620, 59.000],
    ["M9", 21.620, 125.000], ["M9", 21.620, 127.000], ["M9", 21.620, 129.000], ["M9", 21.620, 131.000],
    ["M9", 21.620, 133.000], ["M9", 21.620, 135.000], ["M9", 21.620, 137.000], ["M9", 21.620, 139.000],
    ["M9", 15.620, 125.000], ["M9", 15.620, 127.000], ["M9", 15.620, 129.000], ["M9", 15.620, 131.000],
    ["M9", 15.620, 133.000], ["M9", 15.620, 135.000], ["M9", 15.620, 137.000], ["M9", 15.620, 139.000],
    ["M9", 9.620, 125.000], ["M9", 9.620, 127.000], ["M9", 9.620, 129.000], ["M9", 9.620, 131.000],
    ["M9", 9.620, 133.000], ["M9", 9.620, 135.000], ["M9", 9.620, 137.000], ["M9", 9.620, 139.000],
    ["M9", 57.620, 5.000], ["M9", 57.620, 7.000], ["M9", 57.620, 9.000], ["M9", 57.620, 11.000],
    ["M9", 57.620, 13.000], ["M9", 57.620, 15.000], ["M9", 57.620, 17.000], ["M9", 57.620, 19.000],
    ["M9", 51.620, 5.000], ["M9", 51.620, 7.000], ["M9", 51.620, 9.000], ["M9", 51.620, 11.000],
    ["M9", 51.620, 13.000], ["M9", 51.620, 15.000], ["M9", 51.620, 17.000], ["M9", 51.620, 19.000],
    ["M9", 57.620, 85.000], ["M9", 57.620, 87.000], ["M9", 57.620, 89.000], ["M9", 57.620, 91.000],
    ["M9", 57.620, 93.000], ["M9", 57.620, 95.000], ["M9", 57.620, 97.000], ["M9", 57.620, 99.000],
    ["M9", 51.620, 85.000], ["M9", 51.620, 87.000], ["M9", 51.620, 89.000], ["M9", 51.620, 91.000],
    ["M9", 51.620, 93.000], ["M9", 51.620, 95.000], ["M9", 51.620, 97.000], ["M9", 51.620, 99.000],
    ["M9", 99.620, 45.000], ["M9", 99.620, 47.000], ["M9", 99.620, 49.000], ["M9", 99.620, 51.000],
    ["M9", 99.620, 53.000], ["M9", 99.620, 55.000], ["M9", 99.620, 57.000], ["M9", 99.620, 59.000],
    ["M9", 93.620, 45.000], ["M9", 93.620, 47.000], ["M9", 93.620, 49.000], ["M9", 93.620, 51.000],
    ["M9", 93.620, 53.000], ["M9", 93.620, 55.000], ["M9", 93.620, 57.000], ["M9", 93.620, 59.000],
    ["M9", 87.620, 45.000], ["M9", 87.620, 47.000], ["M9", 87.620, 49.000], ["M9", 87.620, 51.000],
    ["M9", 87.620, 53.000], ["M9", 87.620, 55.000], ["M9", 87.620, 57.000], ["M9", 87.620, 59.000],
    ["M9", 99.620, 125.000], ["M9", 99.620, 127.000], ["M9", 99.620, 129.000], ["M9", 99.620, 131.000],
    ["M9", 99.620, 133.000], ["M9", 99.620, 135.000], ["M9", 99.620, 137.000], ["M9", 99.620, 139.000],
    ["M9", 93.620, 125.000], ["M9", 93.620, 127.000], ["M9", 93.620, 129.000], ["M9", 93.620, 131.000],
    ["M9", 93.620, 133.000], ["M9", 93.620, 135.000], ["M9", 93.620, 137.000], ["M9", 93.620, 139.000],
    ["M9", 87.620, 125.000], ["M9", 87.620, 127.000], ["M9", 87.620, 129.000], ["M9", 87.620, 131.000],
    ["M9", 87.620, 133.000], ["M9", 87.620, 135.000], ["M9", 87.620, 137.000], ["M9", 87.620, 139.000],
    ["M9", 141.620, 5.000], ["M9", 141.620, 7.000], ["M9", 141.620, 9.000], ["M9", 141.620, 11.000],
    ["M9", 141.620, 13.000], ["M9", 141.620, 15.000], ["M9", 141.620, 17.000], ["M9", 141.620, 19.000],
    ["M9", 135.620, 5.000], ["M9", 135.620, 7.000], ["M9", 135.620, 9.000], ["M9", 135.620, 11.000],
    ["M9", 135.620, 13.000], ["M9", 135.620, 15.000], ["M9", 135.620, 17.000], ["M9", 135.620, 19.000],
    ["M9", 129.620, 5.000], ["M9", 129.620, 7.000], ["M9", 129.620, 9.000], ["M9", 129.620, 11.000],
    ["M9", 129.620, 13.000], ["M9", 129.620, 15.000], ["M9", 129.620, 17.000], ["M9", 129.620, 19.000],
    ["M9", 141.620, 85.000], ["M9", 141.620, 87.000], ["M9", 141.620, 89.000], ["M9", 141.620, 91.000],
    ["M9", 141.620, 93.000], ["M9", 141.620, 95.000], ["M9", 141.620, 97.000], ["M9", 141.620, 99.000],
    ["M9", 135.620, 85.000], ["M9", 135.620, 87.000], ["M9", 135.620, 89.000], ["M9", 135.620, 91.000],
    ["M9", 135.620, 93.000], ["M9", 135.620, 95.000], ["M9", 135.620, 97.000], ["M9", 135.620, 99.000],
    ["M9", 129.620, 85.000], ["M9", 129.620, 87.000], ["M9", 129.620, 89.000], ["M9", 129.620, 91.000],
    ["M9", 129.620, 93.000], ["M9", 129.620, 95.000], ["M9", 129.620, 97.000], ["M9", 129.620, 99.000],
    ["M9", 177.620, 45.000], ["M9", 177.620, 47.000], ["M9", 177.620, 49.000], ["M9", 177.620, 51.000],
    ["M9", 177.620, 53.000], ["M9", 177.620, 55.000], ["M9", 177.620, 57.000], ["M9", 177.620, 59.000],
    ["M9", 171.620, 45.000], ["M9", 171.620, 47.000], ["M9", 171.620, 49.000], ["M9", 171.620, 51.000],
    ["M9", 171.620, 53.000], ["M9", 171.620, 55.000], ["M9", 171.620, 57.000], ["M9", 171.620, 59.000],
    ["M9", 177.620, 125.000], ["M9", 177.620, 127.000], ["M9", 177.620, 129.000], ["M9", 177.620, 131.000],
    ["M9", 177.620, 133.000], ["M9", 177.620, 135.000], ["M9", 177.620, 137.000], ["M9", 177.620, 139.000],
    ["M9", 171.620, 125.000], ["M9", 171.620, 127.000], ["M9", 171.620, 129.000], ["M9", 171.620, 131.000],
    ["M9", 171.620, 133.000], ["M9", 171.620, 135.000], ["M9", 171.620, 137.000], ["M9", 171.620, 139.000],
    ["M9", 219.620, 5.000], ["M9", 219.620, 7.000], ["M9", 219.620, 9.000], ["M9", 219.620, 11.000],
    ["M9", 219.620, 13.000], ["M9", 219.620, 15.000], ["M9", 219.620, 17.000], ["M9", 219.620, 19.000],
    ["M9", 213.620, 5.000], ["M9", 213.620, 7.000], ["M9", 213.620, 9.000], ["M9", 213.620, 11.000],
    ["M9", 213.620, 13.000], ["M9", 213.620, 15.000], ["M9", 213.620, 17.000], ["M9", 213.620, 19.000],
    ["M9", 207.620, 5.000], ["M9", 207.620, 7.000], ["M9", 207.620, 9.000], ["M9", 207.620, 11.000],
    ["M9", 207.620, 13.000], ["M9", 207.620, 15.000], ["M9", 207.620, 17.000], ["M9", 207.620, 19.000],
    ["M9", 219.620, 85.000], ["M9", 219.620, 87.000], ["M9", 219.620, 89.000], ["M9", 219.620, 91.000],
    ["M9", 219.620, 93.000], ["M9", 219.620, 95.000], ["M9", 219.620, 97.000], ["M9", 219.620, 99.000],
    ["M9", 213.620, 85.000], ["M9", 213.620, 87.000], ["M9", 213.620, 89.000], ["M9", 213.620, 91.000],
    ["M9", 213.620, 93.000], ["M9", 213.620, 95.000], ["M9", 213.620, 97.000], ["M9", 213.620, 99.000],
    ["M9", 207.620, 85.000], ["M9", 207.620, 87.000], ["M9", 207.620, 89.000], ["M9", 207.620, 91.000],
    ["M9", 207.620, 93.000], ["M9", 207.620, 95.000], ["M9", 207.620, 97.000], ["M9", 207.620, 99.000],
]

