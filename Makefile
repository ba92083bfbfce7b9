# -----------------------------------------------------------------------------
# Makefile : Capricorn-FBC build, implementation and checks
# -----------------------------------------------------------------------------

.DELETE_ON_ERROR:
.SECONDARY:

# The release outline builds in build/flow. OUTLINE=compact builds the
# compact derivative of the same netlist from its own settings, and
# OUTLINE=fast the speed grade with core_clk at 1.0 GHz in the release
# outline, each with its own configuration and build folders.
OUTLINE      ?= release
ifeq ($(OUTLINE),release)
LEVEL        := capricorn_fbc
BUILD_SUFFIX :=
FLOW         := build/flow
else
LEVEL        := capricorn_fbc_$(OUTLINE)
BUILD_SUFFIX := -$(OUTLINE)
FLOW         := build/$(OUTLINE)
endif
CONFIG       := signoff/$(LEVEL).toml
EARLY        := build/signoff-early$(BUILD_SUFFIX)
FLOW_THREADS := 8
export OUTLINE
export FLOW_BUILD := $(FLOW)

# core_clk's period and setup uncertainty in ps, which the mode constraints
# read (constraints/core_clock.sdc): the level's own mode settings in its
# sign-off configuration, exported to every tool that make runs. The file
# beside the stages changes only with them, so that stages depend on their
# content.
CORE_CLOCK := $(shell python3 flow/core_clock.py $(CONFIG))
ifneq ($(words $(CORE_CLOCK)),2)
$(error $(CONFIG) gives no core_clk settings)
endif
export CORE_CLK_PERIOD_PS            := $(word 1,$(CORE_CLOCK))
export CORE_CLK_SETUP_UNCERTAINTY_PS := $(word 2,$(CORE_CLOCK))
CORE_CLOCK_FILE := $(FLOW)/core_clock.txt
$(shell mkdir -p $(FLOW) && echo "$(CORE_CLOCK)" | cmp -s - $(CORE_CLOCK_FILE) || echo "$(CORE_CLOCK)" > $(CORE_CLOCK_FILE))

# RTL in design.json's order
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(RTL_FILES),)
RTL_FILES := rtl/fbc_pkg.sv $(filter-out rtl/fbc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

FLOW_COMMON  := flow/settings.tcl flow/common.tcl flow/spares.tcl tools/tools.mk $(wildcard flow/outline_$(OUTLINE).tcl)
EQUIV_DIR    := build/equiv$(BUILD_SUFFIX)

# The speed grade's synthesized netlist is proven equal to the RTL through
# the release outline's netlist (tools/README.rst, section 7).
EQUIV_THROUGH := $(if $(filter fast,$(OUTLINE)),release)
SCAN_NETLIST := $(FLOW)/final.v
SCAN_REPORT  := $(FLOW)/reports/scan_chains.txt
CONSTRAINTS  := constraints/func.sdc constraints/environment.sdc constraints/core_clock.sdc $(CORE_CLOCK_FILE)

include tools/tools.mk
include flow/correlate.mk
include tb/occ/occ.mk
include tb/bench.mk
include verify/verify.mk
include tb/scan/scan.mk
include tb/formal/formal.mk
include model/model.mk
-include tools/sim.mk

.PHONY: ci-flow-grade eco-metal eco-checks signoff-eco check-spares-bad check-shift-stop judge hold-cells synth swap floorplan pdn place cts route eco final gds handoff signoff own-checks check-clocks check-final check-feed feed-sources feed-count ir-map ir-estimate equiv-final pictures ci ci-flow ci-flows ci-function function equiv early check-floorplan clean-flow FORCE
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
	$(call digest,$< flow/place.tcl flow/scan_chains.tcl $(FLOW_COMMON) $(CONSTRAINTS))

$(FLOW)/digest/cts: $(FLOW)/5_place.odb FORCE
	$(call digest,$< flow/cts.tcl flow/scan_restitch.tcl $(FLOW_COMMON) $(CONSTRAINTS))

$(FLOW)/digest/test_hold: $(FLOW)/6_cts.odb FORCE
	$(call digest,$< flow/test_hold.tcl $(FLOW_COMMON) constraints/shift.sdc constraints/capture.sdc constraints/environment.sdc constraints/core_clock.sdc $(CORE_CLOCK_FILE))

$(FLOW)/digest/route: $(FLOW)/6_test_hold.odb FORCE
	$(call digest,$< flow/route.tcl $(FLOW_COMMON) $(CONSTRAINTS))

$(FLOW)/digest/eco: $(FLOW)/7_route.odb FORCE
	$(call digest,$< flow/eco.tcl $(FLOW_COMMON) $(CONSTRAINTS) constraints/shift.sdc constraints/capture.sdc)

$(FLOW)/digest/final: $(FLOW)/8_eco.odb FORCE
	$(call digest,$< flow/final.tcl $(FLOW_COMMON))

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
	@rm -rf $(FLOW)/stages $(FLOW)/hints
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

$(FLOW)/6_cts.odb $(FLOW)/6_cts.def &: $(FLOW)/digest/cts
	$(call run_stage,cts,$(LAYOUT) flow/cts.tcl)

# Hold in shift, then in capture, on the database of the clock trees
$(FLOW)/6_test_hold.odb: $(FLOW)/digest/test_hold
	$(call run_stage,test_hold_shift,TEST_HOLD_MODE=shift TEST_HOLD_FROM=6_cts TEST_HOLD_TO=6_shift_hold $(LAYOUT) flow/test_hold.tcl)
	$(call run_stage,test_hold_capture,TEST_HOLD_MODE=capture TEST_HOLD_FROM=6_shift_hold TEST_HOLD_TO=6_test_hold $(LAYOUT) flow/test_hold.tcl)

$(FLOW)/7_route.odb $(FLOW)/7_route.def &: $(FLOW)/digest/route
	$(call run_stage,route,$(LAYOUT) flow/route.tcl)

# Timing ECO: setup in func, then hold in func, shift and capture
$(FLOW)/8_eco.odb $(FLOW)/8_eco.def &: $(FLOW)/digest/eco
	$(call run_stage,eco_func_setup,ECO_MODE=func ECO_REPAIR=setup ECO_FROM=7_route ECO_TO=8_eco_setup $(LAYOUT) flow/eco.tcl)
	$(call run_stage,eco_func_hold,ECO_MODE=func ECO_REPAIR=hold ECO_FROM=8_eco_setup ECO_TO=8_eco_func $(LAYOUT) flow/eco.tcl)
	$(call run_stage,eco_shift_hold,ECO_MODE=shift ECO_REPAIR=hold ECO_FROM=8_eco_func ECO_TO=8_eco_shift $(LAYOUT) flow/eco.tcl)
	$(call run_stage,eco_capture_hold,ECO_MODE=capture ECO_REPAIR=hold ECO_FROM=8_eco_shift ECO_TO=8_eco $(LAYOUT) flow/eco.tcl)

$(FLOW)/final.def $(FLOW)/final.v $(FLOW)/final.odb &: $(FLOW)/digest/final
	$(call run_stage,final,$(LAYOUT) flow/final.tcl)

# Layout of the routed design with the kit's cell layouts; both memory
# types stay black boxes.
setting = $(shell echo 'source flow/settings.tcl; puts [set $(1)]' | tclsh)

%/final.gds: %/final.def flow/gds_merge.py
	@mkdir -p $*/logs
	GDS_LEFS="$(call setting,tech_lef) $(call setting,cell_lefs) $(call setting,macro_lefs)" \
	GDS_CELLS="$(call setting,cell_gds)" GDS_BLACK_BOXES="$(call setting,macro_names)" \
	    python3 flow/gds_merge.py $< $@ $(call setting,layer_tech) > $*/logs/gds.log 2>&1 \
	    || (tail -20 $*/logs/gds.log; exit 1)
	@cat $*/logs/gds.log

synth:     $(FLOW)/1_synth.v
swap:      $(FLOW)/2_scan_swap.odb
floorplan: $(FLOW)/3_floorplan.odb
pdn:       $(FLOW)/4_pdn.odb
place:     $(FLOW)/5_place.odb
cts:       $(FLOW)/6_cts.odb
route:     $(FLOW)/7_route.odb
eco:       $(FLOW)/8_eco.odb
final:     $(FLOW)/final.def
gds:       $(FLOW)/final.gds

# =============================================================================
# Metal-only ECO
# =============================================================================

# An ECO of an outline changes its routed database with spare cells alone.
# Its RTL and testbench changes are patches in eco/NAME, applied to a copy
# in the ECO's build folder, which synthesis takes with the release's
# settings. The release's sources and scripts stay as they are. The two
# rehearsals in eco/ change the layouts of commit d67ed35 and run there;
# the present layouts do not need them, so no sign-off or CI target calls
# them.
ECO           := $(LEVEL)_eco
ECO_BUILD     := build/eco/$(ECO)
ECO_SOURCE    := $(ECO_BUILD)/source
ECO_CONFIG    := signoff/$(ECO).toml
ECO_SIGNOFF   := build/signoff/eco$(BUILD_SUFFIX)
ECO_PATCHES   := $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_RTL_FILES := $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_SOURCES   := $(RTL_FILES) $(shell find tb -type f 2>/dev/null)

# Design description of the copy: the same design, with the copy's RTL and
# testbench files
define eco_design
import json, sys
design = json.load(open("design.json"))
design["files"] = [sys.argv[1] + "/" + name for name in design["files"]]
design["bench"]["files"] = [sys.argv[1] + "/" + name for name in design["bench"]["files"]]
print(json.dumps(design, indent=2))
endef
export eco_design

$(ECO_BUILD)/design.json: design.json $(ECO_SOURCES) $(ECO_PATCHES)
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SOURCE) -p1 --quiet < $$patch || exit 1; done
	python3 -c "$$eco_design" $(ECO_SOURCE) > $@

# Registers of the outline's synthesis, which the ECO's synthesis keeps, so
# that the two netlists pair register by register. Left alone, it dropped
# five register bits that hold 0 after a first write and are never read.
$(ECO_BUILD)/registers.txt: $(FLOW)/1_synth.v
	@mkdir -p $(@D)
	sed -n 's/^ *\(DFF\|SDF\)[A-Za-z0-9_]* *\\\?\([^ ]*\) *(.*/\2/p' $< | sed 's/\$$_[A-Z0-9_]*_$$//' | sort -u > $@
	@wc -l < $@

$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/design.json $(ECO_BUILD)/registers.txt tools/synth.tcl tools/tools.mk flow/settings.tcl $(CONSTRAINTS)
	@rm -rf $(ECO_BUILD)/stages $(ECO_BUILD)/hints
	@mkdir -p $(ECO_BUILD)/logs
	SYNTH_KEEP_ALSO=$(ECO_BUILD)/registers.txt $(SYNTHESIZE) $(ECO_BUILD) $(ECO_RTL_FILES) > $(ECO_BUILD)/logs/synth.log 2>&1 \
	    || (tail -40 $(ECO_BUILD)/logs/synth.log; exit 1)
	@cat $(ECO_BUILD)/synth_summary.txt

# The stage edits the outline's final database and writes the ECO's own.
$(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_BUILD)/final.odb &: $(FLOW)/final.odb $(ECO_BUILD)/1_synth.v \
        eco/$(ECO)/patch.tcl flow/eco_metal.tcl flow/eco_spares.tcl $(FLOW_COMMON)
	@mkdir -p $(ECO_BUILD)/logs
	ECO_NAME=$(ECO) ECO_BUILD=$(ECO_BUILD) $(LAYOUT) flow/eco_metal.tcl > $(ECO_BUILD)/logs/eco_metal.log 2>&1 \
	    || (tail -40 $(ECO_BUILD)/logs/eco_metal.log; exit 1)
	@cat $(ECO_BUILD)/reports/eco_patch.txt

eco-metal: $(ECO_BUILD)/final.gds $(ECO_BUILD)/1_synth.v

# The clock, chain and scan-shift checks on the ECO's layout and netlist.
# An ECO adds no flop, so the outline's chain report still holds.
ECO_CHECKS := build/checks/$(ECO)

eco-checks: eco-metal
	@failed=""; \
	$(MAKE) --no-print-directory check-clocks CHECK_LAYOUT=$(ECO_BUILD)/final.def CHECKS=$(ECO_CHECKS) || failed="$$failed check-clocks"; \
	$(MAKE) --no-print-directory check-final CHECK_LAYOUT=$(ECO_BUILD)/final.def || failed="$$failed check-final"; \
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(ECO_BUILD)/final.v || failed="$$failed scan-sim"; \
	if [ -n "$$failed" ]; then echo "$(ECO) checks failed:$$failed"; exit 1; fi

# The ECO's sign-off, in a folder of its own, and its own checks
signoff-eco: eco-metal
	signoff run $(ECO_CONFIG) --out $(ECO_SIGNOFF) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS); status=$$?; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status

# =============================================================================
# Pictures and maps
# =============================================================================

$(FLOW)/reports/place.png: $(FLOW)/5_place.def flow/picture.tcl
$(FLOW)/reports/final.png: $(FLOW)/final.def flow/picture.tcl
$(FLOW)/reports/%.png:
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_DIR=$(FLOW)/reports PICTURE_NAME=$* \
	    openroad -no_splash -threads $(FLOW_THREADS) -exit flow/picture.tcl > $(FLOW)/logs/picture_$*.log 2>&1 \
	    || (tail -20 $(FLOW)/logs/picture_$*.log; exit 1)

pictures: $(FLOW)/reports/place.png $(FLOW)/reports/final.png

# Cells coloured by unit over the placement, from the floorplan's labels
$(FLOW)/reports/place_units.png: $(FLOW)/5_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_DIR=$(FLOW)/reports PICTURE_NAME=place PICTURE_WIDTH=640 \
	    PICTURE_UNITS=$(FLOW)/reports/unit_labels.txt openroad -no_splash -threads $(FLOW_THREADS) -exit flow/picture.tcl \
	    > $(FLOW)/logs/picture_units.log 2>&1 || (tail -20 $(FLOW)/logs/picture_units.log; exit 1)

# Overflow, the band's routing use and density, and the placed slack after
# a global route, with the routing-use map
$(FLOW)/reports/judge.txt: $(FLOW)/5_place.odb flow/judge_placement.tcl flow/heatmap.py
	$(call run_stage,judge,$(LAYOUT) flow/judge_placement.tcl)
	python3 flow/heatmap.py $(FLOW)/reports/judge_congestion.csv $(FLOW)/reports/judge_congestion.png \
	    --macros $(FLOW)/reports/judge_macros.csv --scale 1.5
	@cat $@

# Hold-repair cells of the final database by the pins they delay
$(FLOW)/reports/hold_cells.txt: $(FLOW)/final.odb flow/hold_cells.tcl
	$(call run_stage,hold_cells,$(LAYOUT) flow/hold_cells.tcl)
	@cat $@

judge: $(FLOW)/reports/judge.txt $(FLOW)/reports/place_units.png
hold-cells: $(FLOW)/reports/hold_cells.txt

# =============================================================================
# Checks
# =============================================================================

equiv: $(EQUIV_DIR)/pass

$(EARLY)/report.json: $(FLOW)/5_place.def $(wildcard signoff/capricorn_fbc*.toml) $(wildcard constraints/*.sdc)
	signoff run $(CONFIG) --early $< --out $(EARLY) -j $(FLOW_THREADS)

early: $(EARLY)/report.json

# The floorplan is judged with its grid, before placement repairs; the
# placed design for densities and chains.
check-floorplan: $(FLOW)/4_pdn.def $(FLOW)/5_place.def
	CHECK_STAGE=floorplan CHECK_DEF=$(FLOW)/4_pdn.def openroad -no_splash -exit signoff/check_floorplan.tcl
	CHECK_STAGE=placed CHECK_DEF=$(FLOW)/5_place.def openroad -no_splash -exit signoff/check_floorplan.tcl

# Faults planted in the placed database, which the spare census must catch
check-spares-bad: $(FLOW)/5_place.odb flow/spares_bad.tcl
	$(call run_stage,spares_bad,SPARES_DB=$(FLOW)/5_place.odb SPARES_STAGE=place $(LAYOUT) flow/spares_bad.tcl)
	@grep -E '^(caught|MISSED|spare census:)' $(FLOW)/logs/spares_bad.log

# The flow through placement, its equivalence with the RTL, the early
# sign-off, the floorplan check and the spare census's own test
ci-flow: place equiv early check-floorplan check-spares-bad

# The speed grade in CI: its flow through placement, its equivalence with
# the RTL, its early sign-off, the floorplan check and the spare census's
# own test
ci-flow-grade: place equiv early check-floorplan check-spares-bad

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

# The function checks and the flows run side by side, with 6 and 8 threads:
# the release outline through placement, then the compact one and the
# speed grade.
ci-function: function model-check occ-sim xcheck xcheck-open-gates sim-open-gates formal \
             reset-paths reset-paths-bad

ci-flows:
	$(MAKE) --no-print-directory ci-flow OUTLINE=release
	$(MAKE) --no-print-directory ci-flow OUTLINE=compact
	$(MAKE) --no-print-directory ci-flow-grade OUTLINE=fast

ci:
	$(MAKE) -j 2 ci-function ci-flows


# =============================================================================
# Hand-off views
# =============================================================================

HANDOFF         := build/handoff$(BUILD_SUFFIX)
HANDOFF_MODES   := func shift capture
HANDOFF_CORNERS := ss ff
HANDOFF_CHECK   := $(HANDOFF)/check

# The SPEF views are the sign-off's own extraction of the routed layout,
# so that the models, the SPEF and the sign-off time the same wires. The
# layout tool's extraction of the same layout reads 8% more capacitance.
SIGNOFF_RUN := build/signoff/full$(BUILD_SUFFIX)

HANDOFF_MODELS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/capricorn_fbc_$(mode)_$(corner).lib))
HANDOFF_SDCS   := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/capricorn_fbc_$(mode).sdc)
HANDOFF_SPEFS  := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/capricorn_fbc_$(corner).spef)
HANDOFF_FILES  := $(HANDOFF)/capricorn_fbc.gds $(HANDOFF)/capricorn_fbc.lef $(HANDOFF)/capricorn_fbc.v \
                  $(HANDOFF_SPEFS) $(HANDOFF_MODELS) $(HANDOFF_SDCS)
# The views depend on the routed database, so make first brings that up
# to date, which runs the flow again after any change to its inputs.
HANDOFF_INPUTS := $(FLOW)/final.odb flow/handoff.tcl $(FLOW_COMMON) $(CONSTRAINTS) constraints/shift.sdc constraints/capture.sdc

# handoff_view VIEW, TOOL: one session that writes one view
define handoff_view
	@mkdir -p $(HANDOFF)/logs
	HANDOFF_VIEW=$(1) HANDOFF_DIR=$(HANDOFF) $(2) flow/handoff.tcl > $(HANDOFF)/logs/$(1).log 2>&1 \
	    || (tail -20 $(HANDOFF)/logs/$(1).log; exit 1)
endef

$(HANDOFF)/capricorn_fbc.gds: $(FLOW)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/capricorn_fbc.v: $(FLOW)/final.v
	@mkdir -p $(@D)
	cp $< $@

# The sign-off's extraction belongs to this layout only if the sign-off
# read this very DEF.
$(HANDOFF)/capricorn_fbc_%.spef: $(FLOW)/final.def
	@mkdir -p $(@D)
	@cmp -s $(SIGNOFF_RUN)/layout/final.def $< \
	    || (echo "the sign-off did not read $<: run the sign-off on it first"; exit 1)
	cp $(SIGNOFF_RUN)/parasitics/$(shell echo $* | tr a-z A-Z).spef $@

$(HANDOFF)/capricorn_fbc.lef: $(HANDOFF_INPUTS)
	$(call handoff_view,lef,$(LAYOUT))

$(HANDOFF)/capricorn_fbc_%.lib: $(HANDOFF_INPUTS) $(FLOW)/final.v $(HANDOFF_SPEFS)
	$(call handoff_view,model_$*,$(LAYOUT))

# The constraints come from OpenROAD (see the script), which reads the
# netlist in place of the layout tool's database.
$(HANDOFF)/capricorn_fbc_%.sdc: $(HANDOFF_INPUTS) $(FLOW)/final.v $(HANDOFF_SPEFS)
	$(call handoff_view,sdc_$*,openroad -no_splash -threads $(FLOW_THREADS) -exit)

handoff: $(HANDOFF_FILES)
	@ls -l $(HANDOFF_FILES)

# Each view against the routed layout: the abstract read by the router,
# each model against the flat netlist in its mode and corner, and each SDC
# read back at both corners.
HANDOFF_CASES := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_RESULTS := $(HANDOFF_CHECK)/lef.txt \
                   $(foreach kind,flat model sdc,$(addprefix $(HANDOFF_CHECK)/$(kind)_,$(addsuffix .txt,$(HANDOFF_CASES))))

$(HANDOFF_CHECK)/%.txt: $(HANDOFF_FILES) flow/check_handoff.tcl
	@mkdir -p $(@D)
	CHECK_VIEW=$* HANDOFF_DIR=$(HANDOFF) CHECK_DIR=$(HANDOFF_CHECK) $(LAYOUT) flow/check_handoff.tcl > $(HANDOFF_CHECK)/$*.log 2>&1 \
	    || (tail -20 $(HANDOFF_CHECK)/$*.log; exit 1)

# The SDCs are read back in OpenROAD, the sign-off's timer, whose worst
# slack they must give. The layout tool's timer reads setup up to 16 ps
# apart from it on the same files.
$(HANDOFF_CHECK)/sdc_%.txt: $(HANDOFF_FILES) flow/check_handoff.tcl
	@mkdir -p $(@D)
	CHECK_VIEW=sdc_$* HANDOFF_DIR=$(HANDOFF) CHECK_DIR=$(HANDOFF_CHECK) openroad -no_splash -threads $(FLOW_THREADS) -exit flow/check_handoff.tcl > $(HANDOFF_CHECK)/sdc_$*.log 2>&1 \
	    || (tail -20 $(HANDOFF_CHECK)/sdc_$*.log; exit 1)

.PHONY: check-handoff
check-handoff: $(HANDOFF_RESULTS)
	CHECK_VIEW=compare CHECK_DIR=$(HANDOFF_CHECK) SIGNOFF_REPORT=$(SIGNOFF_RUN)/report.json \
	    tclsh flow/check_handoff.tcl

# =============================================================================
# Sign-off of the routed design
# =============================================================================

SIGNOFF_OUT    := build/signoff/full$(BUILD_SUFFIX)
CHECKS         := build/checks$(BUILD_SUFFIX)
CLOCK_CHECKS   := func_slow func_fast capture_slow capture_fast
CHECK_LAYOUT   := $(FLOW)/final.def

# Skew and insertion delay of the PLL trees, one mode and corner a session
$(CHECKS)/clocks_%.txt: $(CHECK_LAYOUT) signoff/check_clocks.tcl $(wildcard constraints/*.sdc)
	@mkdir -p $(CHECKS)
	CHECK_DEF=$< CHECK_MODE=$(word 1,$(subst _, ,$*)) CHECK_CORNER=$(word 2,$(subst _, ,$*)) CHECK_REPORT=$@.new \
	    openroad -no_splash -threads 4 -exit signoff/check_clocks.tcl > $(CHECKS)/clocks_$*.log 2>&1 \
	    || (grep -E 'PASS|FAIL|Error' $(CHECKS)/clocks_$*.log; exit 1)
	@mv $@.new $@
	@grep -E 'PASS|FAIL' $@

check-clocks: $(addprefix $(CHECKS)/clocks_,$(addsuffix .txt,$(CLOCK_CHECKS)))

# The test-mode repairs' check for unclocked registers must stop when
# the register clock gates are shut.
check-shift-stop: $(FLOW)/6_cts.odb
	$(call run_stage,shift_stop_probe,$(LAYOUT) flow/shift_stop_probe.tcl)
	@grep -h -A3 'shift SDC with' $(FLOW)/logs/shift_stop_probe.log

# Outline, utilization, SLVT share, macros, pins and chains of the routed layout
check-final: $(CHECK_LAYOUT)
	CHECK_STAGE=stitched CHECK_DEF=$< openroad -no_splash -exit signoff/check_floorplan.tcl

# Shift hold exception on scan flop D pins: the kit's scan flop functions,
# and the routed scan_en tree with its case analysis. The netlist is not a
# prerequisite, so that a missing one fails the check instead of a build.
SHIFT_LIBRARIES = $(foreach vt,RVT LVT SLVT,$(foreach corner,SS FF,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
SHIFT_INPUTS    = --liberty $(SHIFT_LIBRARIES) --require $(filter SDF%,$(call setting,scan_swap_map)) \
                  --sdc constraints/shift.sdc --lef $(call setting,cell_lefs) $(call setting,macro_lefs)

.PHONY: check-shift-exception check-shift-exception-bad
check-shift-exception:
	@status=0; \
	python3 signoff/check_shift_exception.py cells $(SHIFT_INPUTS) || status=1; \
	python3 signoff/check_shift_exception.py netlist $(SHIFT_INPUTS) --netlist $(FLOW)/final.v || status=1; \
	exit $$status

# Planted faults in copies of the inputs, which both checks must catch
SHIFT_BAD_DIR ?= $(CHECKS)/shift_exception_bad

check-shift-exception-bad:
	python3 signoff/check_shift_exception.py bad $(SHIFT_INPUTS) --netlist $(FLOW)/final.v --out $(SHIFT_BAD_DIR)

# The project's own checks run on after a failure, so that every result
# is known; the target fails if any of them did.
own-checks:
	@failed=""; \
	for check in check-clocks check-final check-shift-exception check-feed scan-sim xcheck-netlist; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi

# The routed netlist against the synthesized one, as the placed one in CI
equiv-final: $(FLOW)/final.v
	$(MAKE) --no-print-directory equiv EQUIV_PLACED=$(FLOW)/final.v EQUIV_DIR=build/equiv-final$(BUILD_SUFFIX)

# Every result from the RTL, then the whole sign-off and the own checks
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
SIGNOFF_THREADS := 6

# Both equivalence proofs run first; a failed one does not stop the
# sign-off, and the target fails at the end.
signoff: $(FLOW)/final.gds
	@status=0; \
	$(MAKE) --no-print-directory equiv || { echo "own check failed: equiv"; status=1; }; \
	$(MAKE) --no-print-directory equiv-final || { echo "own check failed: equiv-final"; status=1; }; \
	signoff run $(CONFIG) --out $(SIGNOFF_OUT) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# =============================================================================
# Power feed of the IR-drop check
# =============================================================================

FEED_OPTIONS = --pitch $(call setting,feed_pitch) --contact $(call setting,feed_contact) --step $(call setting,feed_step)

# Fed straps at every offset of one period of the chip's contacts, with the
# worst offsets ranked by their distance from the rate buffers, where the
# drop peaks
$(CHECKS)/feed_count.txt: $(FLOW)/final.def signoff/feed_pattern.py $(FLOW_COMMON)
	@mkdir -p $(CHECKS)
	python3 signoff/feed_pattern.py count $< $(FEED_OPTIONS) --far-from $(call setting,feed_far_from) --report $@

# The sign-off's feed points are this layout's straps at an offset of the
# fewest fed straps
check-feed: $(FLOW)/final.def
	python3 signoff/feed_pattern.py check $< $(FEED_OPTIONS) --config $(CONFIG)

# Drop at the cell pins in the sign-off's IR check, against 3% of 0.63 V
$(CHECKS)/ir_map.png: $(SIGNOFF_OUT)/ir/VDD.voltage.csv $(SIGNOFF_OUT)/ir/VSS.voltage.csv signoff/ir_map.py
	@mkdir -p $(CHECKS)
	python3 signoff/ir_map.py --def $(FLOW)/final.def --supply 0.63 --limit-mv 18.9 \
	    --config $(CONFIG) --out $@ $(foreach net,VDD VSS,$(net)=$(SIGNOFF_OUT)/ir/$(net).voltage.csv)

ir-map: $(CHECKS)/ir_map.png
feed-count: $(CHECKS)/feed_count.txt

# make feed-sources FEED_VDD="X Y" FEED_VSS="X Y"
feed-sources: $(FLOW)/final.def
	python3 signoff/feed_pattern.py write $< $(FEED_OPTIONS) --vdd $(FEED_VDD) --vss $(FEED_VSS) \
	    --config $(CONFIG)

# =============================================================================
# IR estimate of a placed floorplan candidate
# =============================================================================

# The static drop depends on the grid and the cells' power, not on the
# signal wires, so a floorplan candidate is judged by the sign-off's IR
# check before its timing ECO. That check extracts the routed nets, so it
# reads the candidate's first route, fed at an offset of the fewest fed
# straps (make ir-estimate FEED_VDD="X Y" FEED_VSS="X Y").
ESTIMATE := $(FLOW)/estimate

ir-estimate: $(FLOW)/7_route.def $(FLOW)/1_synth.v
	@mkdir -p $(ESTIMATE)
	cp $(FLOW)/7_route.def $(ESTIMATE)/final.def
	cp $(FLOW)/1_synth.v $(ESTIMATE)/1_synth.v
	sed 's|^flow = .*|flow = "$(ESTIMATE)"|' $(CONFIG) > $(ESTIMATE)/config.toml
	python3 signoff/feed_pattern.py write $(ESTIMATE)/final.def $(FEED_OPTIONS) --vdd $(FEED_VDD) --vss $(FEED_VSS) \
	    --config $(ESTIMATE)/config.toml
	signoff run $(ESTIMATE)/config.toml --only ir --out $(ESTIMATE)/signoff -j 4

# =============================================================================
# Idle power
# =============================================================================

include power/power.mk

# Power of the block waiting between bursts, on the routed netlist
.PHONY: idle-power
idle-power: $(POWER_REPORT)
