# checks of the functional ECO's levels, each against the kit update ECO it starts from
# The layouts are checked in the recipes and never named as prerequisites, so that make does not rebuild them.
MAP_LANE_DIR ?= $(BUILD)/lane_module_map_eco
MAP_TOP_DIR ?= $(BUILD)/d2d_adapter_map_eco
MAP_LANE_CONFIG ?= signoff/lane_module_map_eco.toml
MAP_LANE_SIGNOFF = $(MAP_LANE_DIR)/signoff
MAP_TOP_SIGNOFF = $(MAP_TOP_DIR)/signoff
MAP_FLAT_THREADS ?= $(ECO_THREADS)
MAP_LAYOUTS = $(MAP_LANE_DIR)/final.def $(MAP_LANE_DIR)/final.v $(MAP_TOP_DIR)/final.def $(MAP_TOP_DIR)/final.v

.PHONY: map-checks map-withdrawn-cells map-sram map-partitions map-scan-sim map-scan-sim-fails map-reset-check-gates \
	map-flat-timing map-flat-timing-fails map-targets

map-checks: map-withdrawn-cells map-sram map-partitions map-flat-timing-fails map-top-unchanged map-top-unchanged-fails \
	map-equiv map-eco-fails map-bench map-bench-gates

# no withdrawn cell in either level, the patched logic included
map-withdrawn-cells: $(KIT_WITHDRAWN)
	@$(call eco_layouts,$(MAP_LAYOUTS))
	@$(PYTHON) eco/withdrawn_cells.py $(KIT_WITHDRAWN) $(MAP_LAYOUTS)

# every SRAM and every partition where the kit update ECO has it
map-sram:
	@$(call eco_layouts,$(ECO_LANE_DIR)/final.def $(MAP_LANE_DIR)/final.def)
	@$(ECO_SRAM_CHECK) $(ECO_LANE_DIR)/final.def $(MAP_LANE_DIR)/final.def

map-partitions:
	@$(call eco_layouts,$(ECO_TOP_DIR)/final.def $(MAP_TOP_DIR)/final.def)
	@$(ECO_SRAM_CHECK) $(ECO_TOP_DIR)/final.def $(MAP_TOP_DIR)/final.def --master lane_module

# scan shift through every chain
# The partition's chains are stitched again with the added flop, so both levels take its chain file. The top's
# own chains are the frozen top's, since neither ECO changes its netlist.
MAP_LANE_CHAINS = $(MAP_LANE_DIR)/chains
# netlist, work folder, chain file
map_lane_scan_sim = $(PYTHON) scripts/scan_shift_sim.py prepare --chains $(3) --work $(2) \
		--netlist $(1) --models $(LANE_CELL_MODELS) --ram-model sim/fakeram_256x64.sv && \
	$(call sim_gates,$(2)/files.f,scan_shift_tb) > $(2)/sim.log 2>&1 && \
	$(PYTHON) scripts/scan_shift_sim.py check --chains $(3) --work $(2)

map-scan-sim: D2D_PARTITION_NETLIST = $(MAP_LANE_DIR)/final.v
map-scan-sim: D2D_PARTITION_CHAINS = $(MAP_LANE_CHAINS)
map-scan-sim:
	@$(call eco_layouts,$(MAP_LANE_DIR)/final.v $(MAP_TOP_DIR)/final.v $(MAP_LANE_CHAINS) $(D2D_BUILD)/chains.txt)
	@rm -rf $(MAP_LANE_DIR)/scan_sim $(MAP_TOP_DIR)/scan_sim && mkdir -p $(MAP_LANE_DIR)/scan_sim $(MAP_TOP_DIR)/scan_sim
	@$(call map_lane_scan_sim,$(MAP_LANE_DIR)/final.v,$(MAP_LANE_DIR)/scan_sim,$(MAP_LANE_CHAINS)) > $(MAP_LANE_DIR)/scan_sim.txt 2>&1; \
	status=$$?; cat $(MAP_LANE_DIR)/scan_sim.txt; [ $$status -eq 0 ]
	@$(call d2d_scan_sim,$(MAP_TOP_DIR)/final.v,$(MAP_TOP_DIR)/scan_sim) > $(MAP_TOP_DIR)/scan_sim.txt 2>&1; \
	status=$$?; cat $(MAP_TOP_DIR)/scan_sim.txt; [ $$status -eq 0 ]

# the partition's simulation must refuse the chain file of the kit update ECO, which lacks the added flop
map-scan-sim-fails:
	@$(call eco_layouts,$(MAP_LANE_DIR)/final.v $(LANE_DIR)/6_stitch.chains)
	@rm -rf $(MAP_LANE_DIR)/scan_sim_old && mkdir -p $(MAP_LANE_DIR)/scan_sim_old
	@if $(call map_lane_scan_sim,$(MAP_LANE_DIR)/final.v,$(MAP_LANE_DIR)/scan_sim_old,$(LANE_DIR)/6_stitch.chains) \
		> $(MAP_LANE_DIR)/scan_sim_old/result.txt 2>&1; then \
		cat $(MAP_LANE_DIR)/scan_sim_old/result.txt; echo "not refused: the kit update ECO's chains"; exit 1; \
	elif grep -q '^scan_shift_sim: 1 of 6 chains broken' $(MAP_LANE_DIR)/scan_sim_old/result.txt; then \
		grep broken $(MAP_LANE_DIR)/scan_sim_old/result.txt; echo "refused: the kit update ECO's chains"; \
	else cat $(MAP_LANE_DIR)/scan_sim_old/result.txt; echo "failed for another reason"; exit 1; fi

map-reset-check-gates:
	@$(MAKE) --no-print-directory reset-check-gates RESET_CHECK_DIR=$(BUILD)/reset_check_map \
		RESET_CHECK_LANE_NETLIST=$(MAP_LANE_DIR)/final.v RESET_CHECK_TOP_NETLIST=$(MAP_TOP_DIR)/final.v

# flat timing on the updated Liberty, the top by its own extraction and the partition by its sign-off run, then
# setup met and hold at least the flows' 10 ps in both modes at both corners
map-flat-timing: D2D_BUILD = $(MAP_TOP_DIR)
map-flat-timing: D2D_LIB_DIR = $(ECO_LIB_DIR)
map-flat-timing: D2D_PARTITION_NETLIST = $(MAP_LANE_DIR)/final.v
map-flat-timing: THREADS = $(MAP_FLAT_THREADS)
map-flat-timing:
	@$(call eco_layouts,$(MAP_TOP_DIR)/final.v $(MAP_TOP_DIR)/final.spef $(MAP_LANE_DIR)/final.v \
		$(MAP_LANE_SIGNOFF)/parasitics/SS.spef $(MAP_LANE_SIGNOFF)/parasitics/FF.spef)
	@mkdir -p $(D2D_FLAT)
	@rm -f $(D2D_FLAT)/flat_timing.txt
	@$(foreach mode,func shift,$(foreach corner,slow fast,\
		$(call d2d_flat_run,$(mode),$(corner),$(MAP_TOP_DIR)/final.spef,$(MAP_LANE_SIGNOFF)/parasitics/$(if $(filter slow,$(corner)),SS,FF).spef,$(mode)_$(corner)) \
		|| { tail -5 $(D2D_FLAT)/$(mode)_$(corner).log; exit 1; }; cat $(D2D_FLAT)/$(mode)_$(corner).txt >> $(D2D_FLAT)/flat_timing.txt;))
	@$(PYTHON) scripts/check_flat_timing.py $(D2D_FLAT)/flat_timing.txt

# the margin check must refuse a hold of 9.6 ps at FF, and a summary without the shift mode's fast corner
MAP_FLAT_CASES = $(BUILD)/map_checks/flat
map-flat-timing-fails:
	@mkdir -p $(MAP_FLAT_CASES)
	@if $(PYTHON) scripts/check_flat_timing.py tests/cases/flat_timing_hold_short.txt > $(MAP_FLAT_CASES)/hold_short.txt 2>&1; then \
		cat $(MAP_FLAT_CASES)/hold_short.txt; echo "not refused: hold of 9.6 ps"; exit 1; \
	elif grep -q '^FAIL flat func fast: .*hold +9.6 ps' $(MAP_FLAT_CASES)/hold_short.txt; then \
		grep '^FAIL' $(MAP_FLAT_CASES)/hold_short.txt; echo "refused: hold of 9.6 ps"; \
	else cat $(MAP_FLAT_CASES)/hold_short.txt; echo "failed for another reason"; exit 1; fi
	@if $(PYTHON) scripts/check_flat_timing.py tests/cases/flat_timing_no_shift_fast.txt > $(MAP_FLAT_CASES)/no_shift_fast.txt 2>&1; then \
		cat $(MAP_FLAT_CASES)/no_shift_fast.txt; echo "not refused: no shift mode at FF"; exit 1; \
	elif grep -q '^ERROR flat timing: .* has no result for shift fast' $(MAP_FLAT_CASES)/no_shift_fast.txt; then \
		grep '^ERROR' $(MAP_FLAT_CASES)/no_shift_fast.txt; echo "refused: no shift mode at FF"; \
	else cat $(MAP_FLAT_CASES)/no_shift_fast.txt; echo "failed for another reason"; exit 1; fi

map-targets:
	@$(MAKE) --no-print-directory targets TARGETS_PARTITION_DEF=$(MAP_LANE_DIR)/final.def TARGETS_TOP_DEF=$(MAP_TOP_DIR)/final.def \
		TARGETS_PARTITION_REPORT=$(MAP_LANE_SIGNOFF)/report.json TARGETS_TOP_REPORT=$(MAP_TOP_SIGNOFF)/report.json \
		TARGETS_PARTITION_CONFIG=$(MAP_LANE_CONFIG)
