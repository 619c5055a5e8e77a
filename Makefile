BUILD ?= build
THREADS ?= 8
SIGNOFF ?= signoff
# further options of the whole sign-off runs, such as --record to renew runs/signoff.csv
SIGNOFF_FLAGS ?=
PYTHON ?= python3

export BUILD THREADS

include tools/tools.mk
include flow/lane_module.mk
include flow/d2d_adapter.mk
include flow/checks.mk
include flow/eco.mk
include flow/map_eco.mk
include flow/map_bench.mk
include flow/map_checks.mk
include flow/rev13.mk
include flow/rev13_checks.mk
include flow/handoff.mk
include flow/docs.mk
include flow/signoff.mk

.PHONY: test model-test function function-lane function-top function-rev13-lane function-rev13-top layout-checks \
	rev13-layout-checks

# checks run on every landing
test: model-test bench-sim map-bench rev13-bench rev13-fix-runs rev13-mutant-1 rev13-mutant-20 rev13-mutant-25 reset-check reset-check-fails rev13-reset-check function \
	layout-checks rev13-layout-checks

model-test:
	$(PYTHON) -m pytest -q model/tests

function: function-top function-lane function-rev13-top function-rev13-lane

function-top:
	$(SIGNOFF) run signoff/d2d_adapter.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/d2d_adapter.function

function-lane:
	$(SIGNOFF) run signoff/lane_module.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/lane_module.function

# revision 1.3, which is handed over, on its patched RTL and bench copy
function-rev13-top: rev13-sources $(KIT_WITHDRAWN)
	$(SIGNOFF) run signoff/d2d_adapter_rev13.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/d2d_adapter_rev13.function

function-rev13-lane: rev13-sources $(KIT_WITHDRAWN)
	$(SIGNOFF) run signoff/lane_module_rev13.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/lane_module_rev13.function

# the partition through placement with its checks, then its views for the
# top, which is placed on them; the top's make include never names the
# partition's files as prerequisites, so the order is kept here
layout-checks:
	$(MAKE) lane_module-place lane_module-place-fails lane_module-equiv lane_module-early
	$(MAKE) lane_module-views lane_module-scan-sim lane_module-scan-sim-fails
	$(MAKE) d2d_adapter-place d2d_adapter-early check-floorplan check-floorplan-fails

# the same for revision 1.3 on the updated kit, each early check with the level's own configuration
# The updated kit is made here first, so that no two recipes of a parallel make build it at once.
rev13-layout-checks: $(KIT_WITHDRAWN)
	$(MAKE) lane_module_rev13-place lane_module_rev13-place-fails lane_module_rev13-equiv lane_module_rev13-early
	$(MAKE) lane_module_rev13-views lane_module_rev13-scan-sim lane_module_rev13-scan-sim-fails
	$(MAKE) d2d_adapter_rev13-place d2d_adapter_rev13-early rev13-check-floorplan
