# -----------------------------------------------------------------------------
# bench.mk : testbench runs in Verilator and the simulator
# -----------------------------------------------------------------------------

include tools/sim.mk

BENCH_DIR     := build/tb
BENCH_TOP     := capricorn_fbc_tb
BENCH_THREADS := 2
BENCH_PERIOD  := 1.176

# A runaway log ends its run (512-byte blocks, 100 MB)
BENCH_LOG_BLOCKS := 200000

BENCH_RUNS := workload frames minimum malformed text stress \
              reset_datapath reset_px reset_apb px_stop grant test_mode

# Sources: kit cell models, the package ahead of the rest of the RTL, macro models
BENCH_CELLS   := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v))
BENCH_RTL     := rtl/fbc_pkg.sv $(filter-out rtl/fbc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MACROS  := tb/macros/fakeram_256x128.sv tb/macros/fakeregfile_128x64.sv
BENCH_DESIGN  := $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_MACROS)
BENCH_FILES   := tb/fbc_tb_pkg.sv tb/fbc_tb_grant.sv tb/fbc_tb_port_checker.sv tb/capricorn_fbc_tb.sv
XCHECK_FILES  := tb/fbc_xcheck_tb.sv

# Verdict of one run from its log and exit status: the pass line must be the
# last line that is not the simulator's own, with no failure anywhere.
# $(call bench_judge,LOG,OWN-LINES,PASS-LINE)
bench_judge = last=$$(grep -Ev '$(2)' $(1) | grep -v '^[[:space:]]*$$' | tail -n 1); \
              if [ $$status -eq 0 ] && [ "$$last" = "$(3)" ] \
                 && ! grep -Eq 'BENCH FAIL|XCHECK FAIL|%Error|%Fatal' $(1); \
              then verdict=pass; else verdict=FAIL; failed=1; fi; \
              printf '%-16s %-5s %7d ms  %s\n' $$run $$verdict \
                $$(( ($$(date +%s%N) - start) / 1000000 )) $(1)

.PHONY: bench sim xcheck

$(BENCH_DIR)/verilator/bench: $(BENCH_DESIGN) $(BENCH_FILES)
	@test -n "$(BENCH_CELLS)" || { echo "no ASAP7 cell models under FLOW_HOME"; exit 1; }
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -j $(BENCH_THREADS) \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
	  --x-assign unique --x-initial unique \
	  --Mdir $(BENCH_DIR)/verilator --top-module $(BENCH_TOP) -o bench \
	  $(BENCH_DESIGN) $(BENCH_FILES) > $(BENCH_DIR)/verilator.log 2>&1 \
	  || { grep -m 20 '%Error' $(BENCH_DIR)/verilator.log; exit 1; }

# Every run in Verilator, from the project root
bench: $(BENCH_DIR)/verilator/bench
	@failed=0; ulimit -f $(BENCH_LOG_BLOCKS); \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/bench.$$run.log; \
	  start=$$(date +%s%N); \
	  $(BENCH_DIR)/verilator/bench +verilator+seed+1 +test=$$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  status=$$?; \
	  $(call bench_judge,$$log,^- ,BENCH PASS); \
	done; \
	exit $$failed

# Every run in the four-state simulator
sim:
	@test -n "$(BENCH_CELLS)" || { echo "no ASAP7 cell models under FLOW_HOME"; exit 1; }
	@mkdir -p $(BENCH_DIR)
	@failed=0; ulimit -f $(BENCH_LOG_BLOCKS); \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/sim.$$run.log; \
	  start=$$(date +%s%N); \
	  $(call sim_run,$(BENCH_TOP),$(BENCH_DESIGN) $(BENCH_FILES),+test=$$run +period_ns=$(BENCH_PERIOD)) > $$log 2>&1; \
	  status=$$?; \
	  $(call bench_judge,$$log,$(SIM_OWN_LINES),BENCH PASS); \
	done; \
	exit $$failed

# No unknown control output after reset, in four states
xcheck:
	@test -n "$(BENCH_CELLS)" || { echo "no ASAP7 cell models under FLOW_HOME"; exit 1; }
	@mkdir -p $(BENCH_DIR)
	@failed=0; ulimit -f $(BENCH_LOG_BLOCKS); run=xcheck; log=$(BENCH_DIR)/xcheck.log; \
	start=$$(date +%s%N); \
	$(call sim_run,fbc_xcheck_tb,$(BENCH_DESIGN) $(XCHECK_FILES),) > $$log 2>&1; \
	status=$$?; \
	$(call bench_judge,$$log,$(SIM_OWN_LINES),XCHECK PASS); \
	exit $$failed
