# -----------------------------------------------------------------------------
# power.mk : idle power of the routed netlist
# -----------------------------------------------------------------------------

include tools/power.mk

# =============================================================================
# Inputs and outputs
# =============================================================================

# The power corner is the locked limits' own.
POWER_LIMITS := signoff/$(LEVEL).limits.toml
POWER_CORNER := $(shell awk -F'"' '/^\[/ { section = $$0 } section == "[power]" && /^corner *=/ { print $$2 }' $(POWER_LIMITS))

POWER_NETLIST ?= $(FLOW)/final.v
POWER_DEF     ?= $(FLOW)/final.def
POWER_SPEF    ?= $(SIGNOFF_OUT)/parasitics/$(POWER_CORNER).spef
POWER_DIR     ?= build/idle-power$(BUILD_SUFFIX)
POWER_REPORT  ?= $(CHECKS)/idle_power.txt
POWER_WINDOW  ?= 2000
POWER_THREADS := 4

# The sign-off keeps the layout that it extracted beside its parasitics.
POWER_EXTRACTED_DEF = $(dir $(POWER_SPEF))../layout/final.def

POWER_SCOPE   := fbc_idle_tb/u_dut
POWER_STOPPED := px_clk
POWER_VCD     := $(POWER_DIR)/idle_$(POWER_WINDOW).vcd
POWER_DESIGN  := $(BENCH_CELLS) $(SCAN_VT_CELLS) $(POWER_DIR)/netlist.v $(BENCH_MACROS) power/fbc_idle_tb.sv

.PHONY: idle-power-copy

# =============================================================================
# Idle window of the netlist
# =============================================================================

# The flow can rewrite its netlist during a run, so the run works on a
# copy, which is replaced only when its content changes.
$(POWER_DIR)/netlist.v: idle-power-copy
	@test -f $(POWER_NETLIST) || { echo "no netlist $(POWER_NETLIST)"; exit 1; }
	@mkdir -p $(@D)
	@cmp -s $(POWER_NETLIST) $@ || cp $(POWER_NETLIST) $@

idle-power-copy:

$(POWER_VCD): $(SCAN_VT_CELLS) $(POWER_DIR)/netlist.v $(BENCH_MACROS) power/fbc_idle_tb.sv tools/power.mk $(CORE_CLOCK_FILE)
	@test -n "$(BENCH_CELLS)" || { echo "no ASAP7 cell models under FLOW_HOME"; exit 1; }
	@rm -f $@
	@failed=0; run=idle-window; log=$(POWER_DIR)/sim.log; start=$$(date +%s%N); \
	$(call sim_idle,fbc_idle_tb,$(POWER_DESIGN),+vcd=$@ +window_cycles=$(POWER_WINDOW) +core_period_ps=$(CORE_CLK_PERIOD_PS),$(POWER_DIR)/cache) > $$log 2>&1; \
	status=$$?; \
	$(call bench_judge,$$log,$(SIM_OWN_LINES),IDLE PASS); \
	grep -E '^IDLE WINDOW|rror' $$log | head -n 10; \
	test $$failed -eq 0 && test -s $@

# =============================================================================
# Power at the locked corner
# =============================================================================

# The SPEF is the sign-off's own extraction, and it belongs to this layout
# only if the sign-off read this very DEF. The DEF is no prerequisite, so
# that the run judges the layout that is there and does not start the flow.
$(POWER_REPORT): $(POWER_SPEF) $(POWER_VCD) $(POWER_DIR)/netlist.v power/idle_power.tcl \
                 $(POWER_LIMITS) $(CONSTRAINTS)
	@rm -f $@
	@test -n "$(POWER_CORNER)" || { echo "no power corner in $(POWER_LIMITS)"; exit 1; }
	@test -f $(POWER_DEF) || { echo "no layout $(POWER_DEF)"; exit 1; }
	@test -f $(POWER_EXTRACTED_DEF) || { echo "no layout $(POWER_EXTRACTED_DEF) beside the parasitics"; exit 1; }
	@cmp -s $(POWER_DEF) $(POWER_EXTRACTED_DEF) \
	    || { echo "the sign-off did not extract $(POWER_DEF): run it on that layout first"; exit 1; }
	@mkdir -p $(@D)
	POWER_NETLIST=$(POWER_DIR)/netlist.v POWER_SOURCE=$(POWER_NETLIST) POWER_SPEF=$(POWER_SPEF) POWER_VCD=$(POWER_VCD) \
	POWER_SCOPE=$(POWER_SCOPE) POWER_LIMITS=$(POWER_LIMITS) POWER_WINDOW=$(POWER_WINDOW) \
	POWER_STOPPED_CLOCKS="$(POWER_STOPPED)" POWER_REPORT=$@ \
	    openroad -no_splash -threads $(POWER_THREADS) -exit power/idle_power.tcl > $(POWER_DIR)/power.log 2>&1 \
	    || { grep -E '^(Error|\[ERROR)' $(POWER_DIR)/power.log || tail -20 $(POWER_DIR)/power.log; exit 1; }
	@cat $@
