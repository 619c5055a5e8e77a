# checks of revision 1.3's levels against revision 1.2's, which they replace
# The layouts are checked in the recipes and never named as prerequisites, so that make does not rebuild them.
REV13_LAYOUTS = $(REV13_LANE_DIR)/final.def $(REV13_LANE_DIR)/final.v $(REV13_TOP_DIR)/final.def $(REV13_TOP_DIR)/final.v
REV13_LANE_SIGNOFF = $(REV13_LANE_DIR)/signoff
REV13_TOP_SIGNOFF = $(REV13_TOP_DIR)/signoff
REV13_FLAT_THREADS ?= 4

.PHONY: rev13-checks rev13-withdrawn-cells rev13-sram rev13-partitions rev13-scan-sim rev13-reset-check rev13-reset-check-gates \
	rev13-flat-timing rev13-targets rev13-cell-counts rev13-integration

rev13-checks: rev13-withdrawn-cells rev13-sram rev13-partitions rev13-bench rev13-bench-gates
	@$(MAKE) --no-print-directory lane_module_rev13-equiv

# no withdrawn cell in either level
rev13-withdrawn-cells: $(KIT_WITHDRAWN)
	@$(call eco_layouts,$(REV13_LAYOUTS))
	@$(PYTHON) eco/withdrawn_cells.py $(KIT_WITHDRAWN) $(REV13_LAYOUTS)

# every SRAM and every partition where revision 1.2 has it
rev13-sram:
	@$(call eco_layouts,$(MAP_LANE_DIR)/final.def $(REV13_LANE_DIR)/final.def)
	@$(ECO_SRAM_CHECK) $(MAP_LANE_DIR)/final.def $(REV13_LANE_DIR)/final.def

rev13-partitions:
	@$(call eco_layouts,$(MAP_TOP_DIR)/final.def $(REV13_TOP_DIR)/final.def)
	@$(ECO_SRAM_CHECK) $(MAP_TOP_DIR)/final.def $(REV13_TOP_DIR)/final.def --master lane_module

# scan shift through every chain of both levels, and the refusal of a broken chain at each
rev13-scan-sim:
	@$(MAKE) --no-print-directory lane_module_rev13-scan-sim lane_module_rev13-scan-sim-fails
	@$(MAKE) --no-print-directory d2d_adapter_rev13-scan-sim d2d_adapter_rev13-scan-sim-fails \
		D2D_PARTITION_CHAINS=$(REV13_LANE_DIR)/6_stitch.chains

# the four-state reset check of revision 1.3's RTL, and of its routed netlists
rev13-reset-check: $(REV13_SRC)/rtl.stamp
	@$(MAKE) --no-print-directory reset-check RESET_CHECK_DIR=$(BUILD)/reset_check_rev13 \
		RESET_CHECK_TOP_FILELIST=$(REV13_TOP_FILELIST) RESET_CHECK_LANE_FILELIST=$(REV13_LANE_FILELIST)

rev13-reset-check-gates:
	@$(MAKE) --no-print-directory reset-check-gates RESET_CHECK_DIR=$(BUILD)/reset_check_rev13 \
		RESET_CHECK_LANE_NETLIST=$(REV13_LANE_DIR)/final.v RESET_CHECK_TOP_NETLIST=$(REV13_TOP_DIR)/final.v

# flat timing on the updated Liberty, the top by its own extraction and the partition by its sign-off run, then
# setup met and hold at least the flows' 10 ps in both modes at both corners
rev13-flat-timing:
	@$(call eco_layouts,$(REV13_TOP_DIR)/final.v $(REV13_LANE_DIR)/final.v \
		$(REV13_LANE_SIGNOFF)/parasitics/SS.spef $(REV13_LANE_SIGNOFF)/parasitics/FF.spef)
	@D2D_PLATFORM_DIR=$(KIT_PLATFORM) $(MAKE) --no-print-directory flat-timing $(REV13_TOP_VARS) THREADS=$(REV13_FLAT_THREADS)
	@$(PYTHON) scripts/check_flat_timing.py $(REV13_TOP_DIR)/flat/flat_timing.txt

rev13-targets:
	@$(MAKE) --no-print-directory targets TARGETS_PARTITION_DEF=$(REV13_LANE_DIR)/final.def \
		TARGETS_TOP_DEF=$(REV13_TOP_DIR)/final.def TARGETS_PARTITION_REPORT=$(REV13_LANE_SIGNOFF)/report.json \
		TARGETS_TOP_REPORT=$(REV13_TOP_SIGNOFF)/report.json TARGETS_PARTITION_CONFIG=signoff/lane_module_rev13.toml

# cells by kind of revisions 1.2 and 1.3, each level and the block
rev13-cell-counts:
	@$(call eco_layouts,$(MAP_LANE_DIR)/final.def $(MAP_TOP_DIR)/final.def $(REV13_LANE_DIR)/final.def $(REV13_TOP_DIR)/final.def)
	@$(MAKE) --no-print-directory cell-counts CELL_COUNTS_BUILD=$(BUILD)/cell_counts/rev12 \
		CELL_COUNTS_PARTITION_DEF=$(MAP_LANE_DIR)/final.def CELL_COUNTS_TOP_DEF=$(MAP_TOP_DIR)/final.def \
		CELL_COUNTS_CAPTION="Cells by kind, revision 1.2"
	@$(MAKE) --no-print-directory cell-counts CELL_COUNTS_BUILD=$(BUILD)/cell_counts/rev13 \
		CELL_COUNTS_PARTITION_DEF=$(REV13_LANE_DIR)/final.def CELL_COUNTS_TOP_DEF=$(REV13_TOP_DIR)/final.def \
		CELL_COUNTS_CAPTION="Cells by kind, revision 1.3"

# the tables of the chip integration notes, from the routed top's clocks at SS and FF and both levels' whole
# sign-off runs
REV13_INTEGRATION_FIGURES ?= doc/integration
REV13_INTEGRATION_RUN ?= make signoff of commit $(shell git rev-parse --short HEAD)
rev13-integration:
	@$(call eco_layouts,$(REV13_TOP_DIR)/final.odb $(REV13_TOP_DIR)/bumps.csv $(REV13_LANE_DIR)/reports/clocks_final.txt \
		$(REV13_LANE_SIGNOFF)/report.json $(REV13_TOP_SIGNOFF)/report.json)
	@$(MAKE) --no-print-directory d2d_adapter_rev13-insertion
	@$(PYTHON) scripts/integration_figures.py --slow $(REV13_TOP_DIR)/insertion/slow/final_clocks.txt \
		--fast $(REV13_TOP_DIR)/insertion/fast/final_clocks.txt --partition-clocks $(REV13_LANE_DIR)/reports/clocks_final.txt \
		--partition-report $(REV13_LANE_SIGNOFF)/report.json --top-report $(REV13_TOP_SIGNOFF)/report.json \
		--bumps $(REV13_TOP_DIR)/bumps.csv --run "$(REV13_INTEGRATION_RUN)" --out $(REV13_INTEGRATION_FIGURES)
