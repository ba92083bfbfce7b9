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

# =============================================================================
# Equivalence of the placed netlist with the RTL
# =============================================================================

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real folder with its inputs one folder below.
EQUIV_DIR   = $(FLOW)/equiv
EQUIV_LIBS  = $(shell tclsh tools/equiv_prepare.tcl libs)
EQUIV_WALL  = 600

$(EQUIV_DIR)/pass: $(FLOW)/5_place.v $(FLOW)/1_synth.v tools/equiv_prepare.tcl $(RTL_FILES)
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top capricorn_fbc $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) \
	    > $(EQUIV_DIR)/ref.log 2>&1 || (tail -20 $(EQUIV_DIR)/ref.log; exit 1)
	tclsh tools/equiv_prepare.tcl netlist $(FLOW)/5_place.v $(EQUIV_DIR)/in/net.v
	cp -r $(FLOW)/stages $(EQUIV_DIR)/in/stages
	tclsh tools/equiv_prepare.tcl job $(EQUIV_WALL) $(FLOW_THREADS) > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && eqcheck --config job.yaml > equiv.log 2>&1 || (tail -30 equiv.log; exit 1)
	@touch $@
