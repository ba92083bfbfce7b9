# -----------------------------------------------------------------------------
# tools.mk : commands of the synthesis, layout and equivalence tools
# -----------------------------------------------------------------------------
# Included by the top-level Makefile, which sets FLOW, FLOW_THREADS and
# RTL_FILES and calls these by their variable names.

# =============================================================================
# Synthesis
# =============================================================================

# tools/synth.tcl OUT_DIR RTL_FILES..
SYNTHESIZE = gatesyn tools/synth.tcl

# =============================================================================
# Layout
# =============================================================================

# One stage script, run to its end; a Tcl error ends the run with status 1.
LAYOUT = laypnr -no_splash -threads $(FLOW_THREADS) -exit

# repair_design buffers nets under case analysis (scan_en, test_mode) only
# with this option of laypnr's own.
export REPAIR_OPTIONS = -case_ports

# The tree builder spends skew on timing unless a limit bounds it. The
# limit holds the tree's own skew and a reserve for routing, against the
# 80 ps of the specification.
export CTS_OPTIONS = -max_skew 60

# =============================================================================
# Equivalence of the placed netlist with the RTL
# =============================================================================

# Kept apart from this file, which the flow's stage digests read, so that a
# change to the check does not run the flow again.
include tools/equiv.mk
