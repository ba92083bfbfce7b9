# -----------------------------------------------------------------------------
# model.mk : reference model and test-case targets
# -----------------------------------------------------------------------------

MODEL_DIR   := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_ROOT  := $(abspath $(MODEL_DIR)/..)
MODEL_BUILD := $(MODEL_ROOT)/build/model
PYTHON      ?= python3

# ENGINE_COUNT left unset lets the generator read rtl/fbc_pkg.sv, else 3.
MODEL_ENGINES = $(if $(ENGINE_COUNT),--engine-count $(ENGINE_COUNT))

.PHONY: cases model-check

cases:
	$(PYTHON) $(MODEL_DIR)/make_cases.py $(MODEL_ENGINES) --output $(MODEL_ROOT)/tests/cases

model-check:
	mkdir -p $(MODEL_BUILD)
	$(PYTHON) $(MODEL_DIR)/model_check.py --build $(MODEL_BUILD)
