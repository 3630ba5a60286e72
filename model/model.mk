# Reference model targets

MODEL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
MODEL_PYTHON ?= python3

.PHONY: cases model-check model-check-bad residual

cases:
	@cd $(MODEL_ROOT) && $(MODEL_PYTHON) -m model.gen_cases $(MODEL_CASES)

model-check:
	@cd $(MODEL_ROOT) && $(MODEL_PYTHON) -m model.selfcheck

model-check-bad:
	@cd $(MODEL_ROOT) && $(MODEL_PYTHON) -m model.selfcheck --bad

residual:
	@cd $(MODEL_ROOT) && $(MODEL_PYTHON) -m model.residual
