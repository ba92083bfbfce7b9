# -----------------------------------------------------------------------------
# correlate.mk : flow against sign-off timing, worst paths, Vt census
# -----------------------------------------------------------------------------

CORRELATION       := build/correlation$(BUILD_SUFFIX)
CORRELATE_SIGNOFF := build/signoff/full$(BUILD_SUFFIX)
CORRELATE_CASES   := func_SS func_FF shift_SS shift_FF capture_SS capture_FF

# Sign-off keeps a copy of the DEF that it judged. Both sides are timed on
# that layout, which the flow may have rebuilt since.
CORRELATE_DEF     := $(CORRELATE_SIGNOFF)/layout/final.def
CORRELATE_OPENROAD := openroad -no_splash -threads 4 -exit

# The routed layout (the DEF that the flow writes beside each database)
# and the extraction of the worst paths. OpenROAD times them, because the
# layout tool's timer reads SS setup up to 16 ps below sign-off's on the
# same SPEF.
WORST_DEF      ?= $(CORRELATE_DEF)
WORST_SPEF_DIR ?= $(CORRELATE_SIGNOFF)/parasitics
WORST_CASES    := func_SS_max func_FF_min shift_FF_min capture_FF_min

.PHONY: correlate worst-paths grade-timing vt-by-unit

# Each session reads the layout and the sign-off results that it needs and
# stops if one is missing, so the targets name no flow stage and never run
# the flow. Sessions run one after another with four threads each.
correlate worst-paths grade-timing: FLOW_THREADS = 4

# =============================================================================
# Flow against sign-off slack
# =============================================================================

# Each case has two sessions: flow (the flow's extraction, then sign-off's
# SPEF, in the layout tool) and open (sign-off's SPEF in OpenROAD's timer).

# correlate_session CASE, SESSION, TOOL
define correlate_session
	CORRELATE_MODE=$(word 1,$(subst _, ,$(1))) CORRELATE_CORNER=$(word 2,$(subst _, ,$(1))) \
	CORRELATE_SESSION=$(2) CORRELATE_DEF=$(CORRELATE_DEF) CORRELATE_SIGNOFF=$(CORRELATE_SIGNOFF) \
	CORRELATE_DIR=$(CORRELATION) \
	    $(3) flow/correlate.tcl > $(CORRELATION)/logs/$(1).$(2).log 2>&1 \
	    || (tail -20 $(CORRELATION)/logs/$(1).$(2).log; exit 1)

endef

correlate:
	@mkdir -p $(CORRELATION)/logs
	rm -f $(CORRELATION)/correlation.txt $(foreach case,$(CORRELATE_CASES),$(CORRELATION)/$(case).*.tsv)
	python3 flow/correlate_join.py inputs $(CORRELATE_SIGNOFF)/report.json $(FLOW)/final.def=$(CORRELATE_DEF) \
	    constraints/func.sdc constraints/shift.sdc constraints/capture.sdc
	$(foreach case,$(CORRELATE_CASES),$(call correlate_session,$(case),flow,$(LAYOUT))$(call correlate_session,$(case),open,$(CORRELATE_OPENROAD)))
	python3 flow/correlate_join.py $(CORRELATION) $(CORRELATE_CASES) > $(CORRELATION)/correlation.txt.new
	@mv $(CORRELATION)/correlation.txt.new $(CORRELATION)/correlation.txt
	@head -16 $(CORRELATION)/correlation.txt

# =============================================================================
# Worst paths on the sign-off's extraction
# =============================================================================

# worst_session CASE (mode, corner, side)
define worst_session
	WORST_MODE=$(word 1,$(subst _, ,$(1))) WORST_CORNER=$(word 2,$(subst _, ,$(1))) \
	WORST_SIDE=$(word 3,$(subst _, ,$(1))) WORST_DEF=$(WORST_DEF) \
	WORST_SPEF=$(WORST_SPEF_DIR)/$(word 2,$(subst _, ,$(1))).spef WORST_OUT=$(CORRELATION)/worst_$(1).txt \
	    $(CORRELATE_OPENROAD) flow/worst_paths.tcl > $(CORRELATION)/logs/worst_$(1).log 2>&1 \
	    || (tail -20 $(CORRELATION)/logs/worst_$(1).log; exit 1)

endef

worst-paths:
	@mkdir -p $(CORRELATION)/logs
	rm -f $(CORRELATION)/worst_paths.txt $(CORRELATION)/worst_*.txt
	$(foreach case,$(WORST_CASES),$(call worst_session,$(case)))
	cat $(addprefix $(CORRELATION)/worst_,$(addsuffix .txt,$(WORST_CASES))) > $(CORRELATION)/worst_paths.txt
	@cat $(CORRELATION)/worst_paths.txt

# =============================================================================
# Failing endpoints by unit at a given core_clk
# =============================================================================

# A routed layout on its own extraction, at the core_clk period and setup
# uncertainty given (the level's unless set on the command line), such as
# a release layout at the speed grade's 1000 ps and 30 ps.
GRADE_DIR    := build/grade-timing
GRADE_DEF    ?= $(CORRELATE_DEF)
GRADE_SPEF   ?= $(CORRELATE_SIGNOFF)/parasitics/$(GRADE_CORNER).spef
GRADE_MODE   ?= func
GRADE_CORNER ?= SS
GRADE_NAME   ?= $(GRADE_MODE)_$(GRADE_CORNER)_$(CORE_CLK_PERIOD_PS)

grade-timing:
	@mkdir -p $(GRADE_DIR)/logs
	rm -f $(GRADE_DIR)/$(GRADE_NAME).txt
	sha256sum $(GRADE_DEF) $(GRADE_SPEF) > $(GRADE_DIR)/$(GRADE_NAME).inputs
	GRADE_MODE=$(GRADE_MODE) GRADE_CORNER=$(GRADE_CORNER) GRADE_DEF=$(GRADE_DEF) GRADE_SPEF=$(GRADE_SPEF) \
	GRADE_OUT=$(GRADE_DIR)/$(GRADE_NAME).txt \
	    $(CORRELATE_OPENROAD) flow/grade_timing.tcl > $(GRADE_DIR)/logs/$(GRADE_NAME).log 2>&1 \
	    || (tail -20 $(GRADE_DIR)/logs/$(GRADE_NAME).log; exit 1)
	@sed -n '1,/^no failing endpoint/p' $(GRADE_DIR)/$(GRADE_NAME).txt

# =============================================================================
# Standard cells by Vt and unit
# =============================================================================

# One table for each netlist (flat Verilog or DEF), the synthesized and
# the signed-off one of the level unless given
VT_DIR     := build/vt-by-unit$(BUILD_SUFFIX)
VT_NETLIST ?= $(FLOW)/1_synth.v $(CORRELATE_DEF)
VT_LEFS    := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/, \
    asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
    fakeram_256x128.lef fakeregfile_128x64.lef)

# vt_table NETLIST
define vt_table
	python3 flow/vt_by_unit.py $(1) $(VT_LEFS) >> $(VT_DIR)/vt_by_unit.txt.new
	echo >> $(VT_DIR)/vt_by_unit.txt.new

endef

vt-by-unit:
	@mkdir -p $(VT_DIR)
	rm -f $(VT_DIR)/vt_by_unit.txt $(VT_DIR)/vt_by_unit.txt.new
	$(foreach netlist,$(VT_NETLIST),$(call vt_table,$(netlist)))
	@mv $(VT_DIR)/vt_by_unit.txt.new $(VT_DIR)/vt_by_unit.txt
	@cat $(VT_DIR)/vt_by_unit.txt
