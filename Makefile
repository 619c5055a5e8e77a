BUILD ?= build
THREADS ?= 8
SIGNOFF ?= signoff
PYTHON ?= python3

export BUILD THREADS

include tools/tools.mk
include flow/lane_module.mk
include flow/d2d_adapter.mk

.PHONY: test model-test function function-lane function-top early check

# checks run on every landing
test: model-test function early check

model-test:
	$(PYTHON) -m pytest -q model/tests

function: function-top function-lane

function-top:
	$(SIGNOFF) run signoff/d2d_adapter.toml --only lock,design,bench,mutants -j $(THREADS) --out $(BUILD)/signoff/d2d_adapter.function

function-lane:
	$(SIGNOFF) run signoff/lane_module.toml --only lock,design,bench,mutants -j $(THREADS) --out $(BUILD)/signoff/lane_module.function

early: lane_module-early d2d_adapter-early

check: lane_module-equiv check-floorplan check-floorplan-fails
