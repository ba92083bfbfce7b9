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

# =============================================================================
# Reset paths
# =============================================================================

RESET_DIR   := build/verify/reset-paths
RESET_CELLS := verify/reset_paths_cells.sv

# RTL to single-bit gates and flops, then the path check
# $(call reset_netlist,RTL-FILES,JSON)
reset_netlist = yosys -q -l $(2:.json=.log) \
                  -p "read_slang --ignore-assertions $(1) $(RESET_CELLS) --top capricorn_fbc; \
                      hierarchy -top capricorn_fbc; proc; flatten; opt_clean; memory; opt_clean; \
                      techmap; opt_clean; write_json $(2)"

.PHONY: reset-paths reset-paths-bad

reset-paths: $(BENCH_RTL) $(RESET_CELLS) verify/reset_paths.py
	@mkdir -p $(RESET_DIR)
	@$(call reset_netlist,$(BENCH_RTL),$(RESET_DIR)/rtl.json)
	@python3 verify/reset_paths.py $(RESET_DIR)/rtl.json > $(RESET_DIR)/report.txt; status=$$?; \
	  grep -v '^  async' $(RESET_DIR)/report.txt; exit $$status

# Seen to fail: px_ready cleared at once by px_rst_n again
reset-paths-bad: $(BENCH_RTL) $(RESET_CELLS) verify/reset_paths.py
	@mkdir -p $(RESET_DIR)/bad
	@python3 -c "import sys; s = open('rtl/fbc_pixel_fifo.sv').read(); \
	  old = 'negedge px_fifo_rst_n) begin\n    if (!px_fifo_rst_n) begin\n      px_ready <= 1\'b0;\n    end else if (!px_rst_n) begin'; \
	  new = 'negedge px_rst_n) begin\n    if (!px_rst_n) begin'; \
	  sys.exit('reset-paths-bad: pattern not found') if s.count(old) != 1 else None; \
	  open('$(RESET_DIR)/bad/fbc_pixel_fifo.sv', 'w').write(s.replace(old, new))"
	@$(call reset_netlist,$(filter-out rtl/fbc_pixel_fifo.sv,$(BENCH_RTL)) $(RESET_DIR)/bad/fbc_pixel_fifo.sv,$(RESET_DIR)/bad/rtl.json)
	@if python3 verify/reset_paths.py $(RESET_DIR)/bad/rtl.json > $(RESET_DIR)/bad/report.txt; then \
	  echo "reset-paths-bad: the check passed a bad pixel FIFO"; exit 1; fi
	@grep -q 'FAULT  reaches u_pixel_fifo.write_pointer' $(RESET_DIR)/bad/report.txt \
	  || { echo "reset-paths-bad: failed without naming the write pointer"; exit 1; }
	@grep 'FAIL\|FAULT' $(RESET_DIR)/bad/report.txt
	@echo "reset-paths-bad: the check fails as it should"
