# -----------------------------------------------------------------------------
# formal.mk : formal check of the register file
# -----------------------------------------------------------------------------

FORMAL_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FORMAL_BUILD ?= $(FORMAL_ROOT)/build/formal
FORMAL_RTL   ?= $(FORMAL_ROOT)/rtl/fbc_registers.sv
FORMAL_TASKS := kernels addresses others cover
FORMAL_JOBS  := 4

.PHONY: formal

# A task passes only when it leaves a PASS file. A failed, undecided or
# timed-out task leaves another status file, and a task that never ran
# leaves none.
formal:
	@rm -rf $(FORMAL_BUILD)
	@mkdir -p $(FORMAL_BUILD)
	@cd $(FORMAL_BUILD) && \
	  FORMAL_ROOT=$(FORMAL_ROOT) FORMAL_RTL=$(abspath $(FORMAL_RTL)) \
	  sby -j $(FORMAL_JOBS) -f --prefix registers \
	    $(FORMAL_ROOT)/tb/formal/fbc_registers.sby $(FORMAL_TASKS) > sby.log 2>&1; \
	  grep -E 'Reached cover|Unreached cover|failed assertion|DONE|Elapsed clock' sby.log | \
	    sed 's/^SBY *[0-9:]* //'
	@for task in $(FORMAL_TASKS); do \
	  test -f $(FORMAL_BUILD)/registers_$$task/PASS || { echo "FORMAL FAIL ($$task)"; exit 1; }; \
	done
	@echo "FORMAL PASS"
