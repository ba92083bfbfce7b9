# -----------------------------------------------------------------------------
# Makefile : Capricorn-FBC build, implementation and checks
# -----------------------------------------------------------------------------

.DELETE_ON_ERROR:
.SECONDARY:

FLOW         := build/flow
EARLY        := build/signoff-early
FLOW_THREADS := 8
export FLOW_BUILD := $(FLOW)

# RTL in design.json's order
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(RTL_FILES),)
RTL_FILES := rtl/fbc_pkg.sv $(filter-out rtl/fbc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

FLOW_COMMON  := flow/settings.tcl flow/common.tcl tools/tools.mk
CONSTRAINTS  := constraints/func.sdc constraints/environment.sdc

include tools/tools.mk
include tb/occ/occ.mk
include tb/bench.mk
include model/model.mk
-include tools/sim.mk

.PHONY: synth swap floorplan pdn place pictures ci ci-flow ci-function function equiv early check-floorplan clean-flow FORCE
FORCE:

# =============================================================================
# Stage input digests
# =============================================================================

# A stage runs again when the content of its inputs changes, not their
# dates: each digest file is rewritten only when the hash of its inputs
# differs, and the stage depends on the digest.
define digest
	@mkdir -p $(@D)
	@sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW)/digest/synth: FORCE
	$(call digest,$(RTL_FILES) design.json tools/synth.tcl tools/tools.mk flow/settings.tcl $(CONSTRAINTS))

$(FLOW)/digest/swap: $(FLOW)/1_synth.v FORCE
	$(call digest,$< flow/scan_swap.tcl $(FLOW_COMMON))

$(FLOW)/digest/floorplan: $(FLOW)/2_scan_swap.odb FORCE
	$(call digest,$< flow/floorplan.tcl $(FLOW_COMMON) $(CONSTRAINTS))

$(FLOW)/digest/pdn: $(FLOW)/3_floorplan.odb FORCE
	$(call digest,$< flow/pdn.tcl $(FLOW_COMMON))

$(FLOW)/digest/place: $(FLOW)/4_pdn.odb FORCE
	$(call digest,$< flow/place.tcl $(FLOW_COMMON) $(CONSTRAINTS))

# =============================================================================
# Implementation stages
# =============================================================================

# run_stage LOG, COMMAND: runs a stage with its output in the log, and
# prints the log's end if it fails.
define run_stage
	@mkdir -p $(FLOW)/logs $(FLOW)/reports
	$(2) > $(FLOW)/logs/$(1).log 2>&1 || (tail -40 $(FLOW)/logs/$(1).log; exit 1)
endef

$(FLOW)/1_synth.v: $(FLOW)/digest/synth
	@rm -rf $(FLOW)/stages
	$(call run_stage,synth,$(SYNTHESIZE) $(FLOW) $(RTL_FILES))
	@cat $(FLOW)/synth_summary.txt

$(FLOW)/2_scan_swap.odb: $(FLOW)/digest/swap
	$(call run_stage,scan_swap,$(LAYOUT) flow/scan_swap.tcl)

$(FLOW)/3_floorplan.odb $(FLOW)/3_floorplan.def &: $(FLOW)/digest/floorplan
	$(call run_stage,floorplan,$(LAYOUT) flow/floorplan.tcl)

$(FLOW)/4_pdn.odb $(FLOW)/4_pdn.def &: $(FLOW)/digest/pdn
	$(call run_stage,pdn,$(LAYOUT) flow/pdn.tcl)

$(FLOW)/5_place.odb $(FLOW)/5_place.def $(FLOW)/5_place.v &: $(FLOW)/digest/place
	$(call run_stage,place,$(LAYOUT) flow/place.tcl)

synth:     $(FLOW)/1_synth.v
swap:      $(FLOW)/2_scan_swap.odb
floorplan: $(FLOW)/3_floorplan.odb
pdn:       $(FLOW)/4_pdn.odb
place:     $(FLOW)/5_place.odb

# =============================================================================
# Pictures and maps
# =============================================================================

$(FLOW)/reports/place.png: $(FLOW)/5_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_DIR=$(FLOW)/reports \
	    openroad -no_splash -threads $(FLOW_THREADS) -exit flow/picture.tcl > $(FLOW)/logs/picture.log 2>&1 \
	    || (tail -20 $(FLOW)/logs/picture.log; exit 1)

pictures: $(FLOW)/reports/place.png

# =============================================================================
# Checks
# =============================================================================

equiv: $(EQUIV_DIR)/pass

$(EARLY)/report.json: $(FLOW)/5_place.def signoff/capricorn_fbc.toml $(wildcard constraints/*.sdc)
	signoff run signoff/capricorn_fbc.toml --early $< --out $(EARLY) -j $(FLOW_THREADS)

early: $(EARLY)/report.json

# The floorplan is judged with its grid, before placement repairs; the
# placed design for densities and chains.
check-floorplan: $(FLOW)/4_pdn.def $(FLOW)/5_place.def
	CHECK_STAGE=floorplan CHECK_DEF=$(FLOW)/4_pdn.def openroad -no_splash -exit signoff/check_floorplan.tcl
	CHECK_STAGE=placed CHECK_DEF=$(FLOW)/5_place.def openroad -no_splash -exit signoff/check_floorplan.tcl

# The flow through placement, its equivalence with the RTL, the early
# sign-off and the floorplan check
ci-flow: place equiv early check-floorplan

clean-flow:
	rm -rf $(FLOW) $(EARLY)

# =============================================================================
# Sign-off checks of the function
# =============================================================================

FUNCTION     := build/signoff/function
CHECK_THREADS := 6

# The testbench, its coverage and mutants, against the locked limits
function:
	signoff run signoff/capricorn_fbc.toml --only lock,design,bench,coverage,mutants \
	    --out $(FUNCTION) -j $(CHECK_THREADS)

# =============================================================================
# Continuous integration
# =============================================================================

# The function checks and the flow run side by side, with 6 and 8 threads.
ci-function: function model-check occ-sim xcheck

ci:
	$(MAKE) -j 2 ci-function ci-flow

