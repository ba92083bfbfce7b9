# -----------------------------------------------------------------------------
# equiv.mk : equivalence of the placed netlist with the RTL
# -----------------------------------------------------------------------------

# The proof runs in two steps that chain: the RTL against the synthesized
# netlist with the synthesis stages and clock-gate hints, then the synthesized against
# the placed netlist with every register paired. Compared directly with the
# RTL, the placed netlist stays undecided, because once the scan flops are
# swapped in the hints no longer close the synchronizers in u_registers that
# have no reset.
#
# The checker refuses paths through links and inputs in its own folder, so
# each step runs in the real folder with its inputs one folder below.

EQUIV_DIR     ?= build/equiv
EQUIV_PLACED  = $(FLOW)/5_place.v
EQUIV_LIBS    = $(shell tclsh tools/equiv_prepare.tcl libs)
EQUIV_WALL    = 300
EQUIV_THREADS = 6

# =============================================================================
# RTL against the synthesized netlist
# =============================================================================

$(EQUIV_DIR)/synthesis/pass: $(FLOW)/1_synth.v tools/equiv_prepare.tcl tools/equiv.mk $(RTL_FILES)
	@rm -rf $(@D) && mkdir -p $(@D)/in
	gatesyn ref --top capricorn_fbc $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	    --findings $(@D)/in/ref.findings -o $(@D)/in/ref.v $(RTL_FILES) \
	    > $(@D)/ref.log 2>&1 || (tail -20 $(@D)/ref.log; exit 1)
	tclsh tools/equiv_prepare.tcl netlist $(FLOW)/1_synth.v $(@D)/in/net.v
	cp -r $(FLOW)/hints $(@D)/in/hints
	tclsh tools/equiv_prepare.tcl synthesis $(EQUIV_WALL) $(EQUIV_THREADS) > $(@D)/job.yaml
	cd $$(realpath $(@D)) && eqcheck --config job.yaml > equiv.log 2>&1 || (tail -8 equiv.log; exit 1)
	@grep -h Verdict $(@D)/equiv.log
	@touch $@

# =============================================================================
# Synthesized against the placed netlist
# =============================================================================

$(EQUIV_DIR)/layout/pass: $(EQUIV_PLACED) $(FLOW)/1_synth.v tools/equiv_prepare.tcl tools/equiv.mk
	@rm -rf $(@D) && mkdir -p $(@D)/in
	tclsh tools/equiv_prepare.tcl netlist $(FLOW)/1_synth.v $(@D)/in/synth.v
	tclsh tools/equiv_prepare.tcl netlist $(EQUIV_PLACED) $(@D)/in/place.v
	tclsh tools/equiv_prepare.tcl layout $(EQUIV_WALL) $(EQUIV_THREADS) > $(@D)/job.yaml
	cd $$(realpath $(@D)) && eqcheck --config job.yaml > equiv.log 2>&1 || (tail -8 equiv.log; exit 1)
	@grep -h Verdict $(@D)/equiv.log
	@touch $@

$(EQUIV_DIR)/pass: $(EQUIV_DIR)/synthesis/pass $(EQUIV_DIR)/layout/pass
	@touch $@
