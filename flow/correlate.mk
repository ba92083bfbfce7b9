# -----------------------------------------------------------------------------
# correlate.mk : flow against sign-off timing, worst paths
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

.PHONY: correlate worst-paths

# Each session reads the layout and the sign-off results that it needs and
# stops if one is missing, so the targets name no flow stage and never run
# the flow. Sessions run one after another with four threads each.
correlate worst-paths: FLOW_THREADS = 4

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
