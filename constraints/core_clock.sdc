# -----------------------------------------------------------------------------
# core_clock.sdc : core_clk period and setup uncertainty of the level
# -----------------------------------------------------------------------------
# Sourced by the three mode files. Both speed grades share those files, and
# each level gives its core_clk figures, in ps, as two settings:
#   CORE_CLK_PERIOD_PS               1176 (850 MHz) or 1000 (1.0 GHz)
#   CORE_CLK_SETUP_UNCERTAINTY_PS    35.3 or 30
# The sign-off sets them in each mode entry of the level's configuration,
# and the Makefile exports the same entries to every tool that it runs.
# A tool that reads the constraints without them stops here.

foreach setting {CORE_CLK_PERIOD_PS CORE_CLK_SETUP_UNCERTAINTY_PS} {
    if {![info exists ::env($setting)] || ![string is double -strict $::env($setting)]} {
        error "core_clock.sdc: $setting is not set to a number"
    }
}
set core_period      $::env(CORE_CLK_PERIOD_PS)
set core_uncertainty $::env(CORE_CLK_SETUP_UNCERTAINTY_PS)
