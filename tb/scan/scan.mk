# -----------------------------------------------------------------------------
# scan.mk : scan shift and reset simulations of the netlist
# -----------------------------------------------------------------------------

ifndef BENCH_TOP
include tb/bench.mk
endif

PYTHON       ?= python3
SCAN_NETLIST ?= build/flow/final.v
SCAN_REPORT  ?= build/flow/reports/scan_chains.txt
SCAN_DIR     := build/scan
SCAN_THREADS := 4

# The kit has models of its RVT cells only. The LVT and SLVT cells have the
# same functions, so their models are the RVT modules under the other names.
SCAN_VT_CELLS := $(SCAN_DIR)/cells/asap7sc7p5t_L.v $(SCAN_DIR)/cells/asap7sc7p5t_SL.v

SCAN_DESIGN := $(BENCH_CELLS) $(SCAN_VT_CELLS) $(SCAN_DIR)/netlist.v $(BENCH_MACROS)

.PHONY: scan-sim xcheck-netlist scan-copy

# These runs set no file size limit, because the simulator's compiled image
# of the netlist is larger than the testbench's log limit and would be cut
# short in its cache.
scan-sim xcheck-netlist: SIM_CACHE   = $(SCAN_DIR)/cache
scan-sim xcheck-netlist: SIM_THREADS = $(SCAN_THREADS)

$(SCAN_DIR)/cells/asap7sc7p5t_%.v: $(BENCH_CELLS)
	@test -n "$(BENCH_CELLS)" || { echo "no ASAP7 cell models under FLOW_HOME"; exit 1; }
	@mkdir -p $(@D)
	@awk '/^`timescale/ && !timescale { print; timescale = 1 } \
	      /^module / { keep = 1 } keep { print } /^endmodule/ { keep = 0 }' $(BENCH_CELLS) \
	  | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@.new
	@grep -q '^module SDFHx1_ASAP7_75t_$* ' $@.new && mv $@.new $@

# The flow can rewrite its outputs while a run goes on, so every run works
# on copies. A copy is replaced only when its content changes.
$(SCAN_DIR)/netlist.v: scan-copy
	@test -f $(SCAN_NETLIST) || { echo "no netlist $(SCAN_NETLIST)"; exit 1; }
	@mkdir -p $(@D)
	@cmp -s $(SCAN_NETLIST) $@ || cp $(SCAN_NETLIST) $@

$(SCAN_DIR)/scan_chains.txt: scan-copy
	@test -f $(SCAN_REPORT) || { echo "no scan chain report $(SCAN_REPORT)"; exit 1; }
	@mkdir -p $(@D)
	@cmp -s $(SCAN_REPORT) $@ || cp $(SCAN_REPORT) $@

scan-copy:

# Chains traced in the netlist against the report, then shifted
scan-sim: $(SCAN_VT_CELLS) $(SCAN_DIR)/netlist.v $(SCAN_DIR)/scan_chains.txt
	@failed=0; rm -f $(SCAN_DIR)/chains.args; \
	run=chains; log=$(SCAN_DIR)/chains.log; start=$$(date +%s%N); \
	$(PYTHON) tb/scan/trace_chains.py --netlist $(SCAN_DIR)/netlist.v \
	  --report $(SCAN_DIR)/scan_chains.txt --plusargs $(SCAN_DIR)/chains.args > $$log 2>&1; \
	status=$$?; \
	$(call bench_judge,$$log,^CHAIN FAULT,CHAINS PASS); \
	grep '^CHAIN FAULT' $$log | head -n 20; \
	test -s $(SCAN_DIR)/chains.args || exit 1; \
	run=scan; log=$(SCAN_DIR)/scan.log; start=$$(date +%s%N); \
	$(call sim_run,fbc_scan_tb,$(SCAN_DESIGN) tb/scan/fbc_scan_tb.sv,$$(cat $(SCAN_DIR)/chains.args)) > $$log 2>&1; \
	status=$$?; \
	$(call bench_judge,$$log,$(SIM_OWN_LINES),SCAN PASS); \
	grep -E '^(MISMATCH|chain [0-9]+:|SCAN FAIL)' $$log | head -n 30; \
	exit $$failed

# The four-state reset check of the RTL, on the netlist
xcheck-netlist: $(SCAN_VT_CELLS) $(SCAN_DIR)/netlist.v
	@failed=0; run=xcheck-netlist; log=$(SCAN_DIR)/xcheck.log; \
	start=$$(date +%s%N); \
	$(call sim_run,fbc_xcheck_tb,$(SCAN_DESIGN) rtl/fbc_pkg.sv $(XCHECK_FILES),) > $$log 2>&1; \
	status=$$?; \
	$(call bench_judge,$$log,$(SIM_OWN_LINES),XCHECK PASS); \
	grep -E '^(UNKNOWN|XCHECK FAIL)' $$log | head -n 20; \
	exit $$failed
