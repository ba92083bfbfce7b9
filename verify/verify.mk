# -----------------------------------------------------------------------------
# verify.mk : four-state runs with the memory clock gates open
# -----------------------------------------------------------------------------

OPEN_GATE_DIR    := $(BENCH_DIR)/open-gates
OPEN_GATE_MODEL  := verify/fbc_memory_clock_gate_open.sv
OPEN_GATE_RTL     = $(filter-out %/fbc_memory_clock_gate.sv,$(BENCH_RTL)) $(OPEN_GATE_MODEL)
OPEN_GATE_DESIGN  = $(BENCH_CELLS) $(OPEN_GATE_RTL) $(BENCH_MACROS)

# Stop when the RTL has no memory gate to replace, because the runs would
# then only repeat the gated ones.
open_gate_ready = test -n "$(BENCH_CELLS)" || { echo "no ASAP7 cell models under FLOW_HOME"; exit 1; }; \
                  test -n "$(filter %/fbc_memory_clock_gate.sv,$(BENCH_RTL))" \
                    || { echo "no fbc_memory_clock_gate.sv in the RTL to replace"; exit 1; }

.PHONY: sim-open-gates xcheck-open-gates

# Every run in the four-state simulator
sim-open-gates:
	@$(open_gate_ready)
	@mkdir -p $(OPEN_GATE_DIR)
	@failed=0; ulimit -f $(BENCH_LOG_BLOCKS); \
	for run in $(BENCH_RUNS); do \
	  log=$(OPEN_GATE_DIR)/sim.$$run.log; \
	  start=$$(date +%s%N); \
	  $(call sim_run,$(BENCH_TOP),$(OPEN_GATE_DESIGN) $(BENCH_FILES),+test=$$run +period_ns=$(BENCH_PERIOD)) > $$log 2>&1; \
	  status=$$?; \
	  $(call bench_judge,$$log,$(SIM_OWN_LINES),BENCH PASS); \
	done; \
	exit $$failed

# No unknown control output after reset
xcheck-open-gates:
	@$(open_gate_ready)
	@mkdir -p $(OPEN_GATE_DIR)
	@failed=0; ulimit -f $(BENCH_LOG_BLOCKS); run=xcheck; log=$(OPEN_GATE_DIR)/xcheck.log; \
	start=$$(date +%s%N); \
	$(call sim_run,fbc_xcheck_tb,$(OPEN_GATE_DESIGN) $(XCHECK_FILES),) > $$log 2>&1; \
	status=$$?; \
	$(call bench_judge,$$log,$(SIM_OWN_LINES),XCHECK PASS); \
	exit $$failed
