# -----------------------------------------------------------------------------
# capricorn_fbc_grade_850.toml : modes of the 850 MHz levels
# -----------------------------------------------------------------------------
# Included by the release and compact outlines and their ECO rehearsals,
# which run core_clk at 850 MHz. The speed grade at 1.0 GHz names the same
# constraint files with its own settings in its configuration.

# =============================================================================
# Modes
# =============================================================================

# The mode constraints take core_clk's period and setup uncertainty, in ps,
# from these two settings (constraints/core_clock.sdc). The Makefile reads
# them from here for the flow.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_CLK_PERIOD_PS = "1176", CORE_CLK_SETUP_UNCERTAINTY_PS = "35.3" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_CLK_PERIOD_PS = "1176", CORE_CLK_SETUP_UNCERTAINTY_PS = "35.3" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { CORE_CLK_PERIOD_PS = "1176", CORE_CLK_SETUP_UNCERTAINTY_PS = "35.3" }

# =============================================================================
# core_clk in shift
# =============================================================================

# The PLL keeps running through shift and clocks the OCC's control flops,
# so core_clk has its functional limits there too.
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.0353]
