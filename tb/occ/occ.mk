# -----------------------------------------------------------------------------
# occ.mk : OCC capture pulse simulation
# -----------------------------------------------------------------------------

OCC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

ifndef SIM_OCC
include $(OCC_ROOT)/tools/occ_sim.mk
endif

OCC_BUILD    ?= $(OCC_ROOT)/build/occ
OCC_FILELIST ?= $(OCC_ROOT)/tb/occ/occ.f
OCC_TOP      ?= tb_occ
OCC_CELL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

OCC_CELL_MODELS = $(addprefix $(OCC_CELL_DIR)/, \
                    asap7sc7p5t_SEQ_RVT_TT_220101.v \
                    asap7sc7p5t_AO_RVT_TT_201020.v \
                    asap7sc7p5t_INVBUF_RVT_TT_201020.v)

# A missing model, a non-zero exit or a log that does not end in the pass line
# all fail the target.
.PHONY: occ-sim
occ-sim:
	@mkdir -p $(OCC_BUILD)
	@for model in $(OCC_CELL_MODELS); do \
	  test -f $$model || { echo "missing cell model $$model"; echo "OCC FAIL"; exit 1; }; \
	done
	@cd $(OCC_BUILD) && { $(call SIM_OCC,$(OCC_FILELIST),$(OCC_TOP),$(OCC_CELL_MODELS)) \
	  > occ_sim.log 2>&1; echo $$? > occ_sim.status; }
	@cat $(OCC_BUILD)/occ_sim.log
	@test "$$(cat $(OCC_BUILD)/occ_sim.status)" = 0
	@test "$$(tail -n 1 $(OCC_BUILD)/occ_sim.log)" = "OCC PASS"
