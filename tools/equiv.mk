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

ifeq ($(EQUIV_THROUGH),)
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

else
# The proof goes through another level's netlist of the same RTL: that
# netlist against the RTL in its own make, then this one against it. Both
# steps claim that each power-up of the candidate acts as one of the
# golden, so the two compose. The speed grade needs it, because the
# ladder of its own synthesis stages leaves every compare point open
# (INCONCLUSIVE at 300 s and at 1,200 s).
EQUIV_THROUGH_FLOW := $(if $(filter release,$(EQUIV_THROUGH)),build/flow,build/$(EQUIV_THROUGH))
EQUIV_THROUGH_DIR  := $(if $(filter release,$(EQUIV_THROUGH)),build/equiv,build/equiv-$(EQUIV_THROUGH))

$(EQUIV_DIR)/synthesis/pass: $(FLOW)/1_synth.v tools/equiv_prepare.tcl tools/equiv.mk $(RTL_FILES) \
        $(wildcard $(EQUIV_THROUGH_DIR)/synthesis/pass)
	$(MAKE) --no-print-directory OUTLINE=$(EQUIV_THROUGH) EQUIV_DIR=$(EQUIV_THROUGH_DIR) EQUIV_THROUGH= \
	    $(EQUIV_THROUGH_DIR)/synthesis/pass
	@rm -rf $(@D) && mkdir -p $(@D)/in
	tclsh tools/equiv_prepare.tcl netlist $(EQUIV_THROUGH_FLOW)/1_synth.v $(@D)/in/golden.v
	tclsh tools/equiv_prepare.tcl netlist $(FLOW)/1_synth.v $(@D)/in/net.v
	cp $(EQUIV_THROUGH_DIR)/synthesis/in/ref.v.boxes $(@D)/in/ref.v.boxes
	tclsh tools/equiv_prepare.tcl through $(EQUIV_WALL) $(EQUIV_THREADS) > $(@D)/job.yaml
	cd $$(realpath $(@D)) && eqcheck --config job.yaml > equiv.log 2>&1 || (tail -8 equiv.log; exit 1)
	@grep -h Verdict $(EQUIV_THROUGH_DIR)/synthesis/equiv.log $(@D)/equiv.log
	@touch $@
endif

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
