# revision 1.3: revision 1.2's function with a new ID, synthesized and laid out anew on the updated kit
# The released RTL and bench stay as they are. Their patched copies are written under the build folder.
REV13_SRC = $(BUILD)/rev13
REV13_RTL_PATCHES = $(MAP_RTL_PATCH) rev13/rtl.patch
REV13_BENCH_PATCHES = $(MAP_BENCH_PATCH) eco/map_runs_bench.patch rev13/bench.patch
REV13_LANE_FILELIST = $(REV13_SRC)/lane_module.f
REV13_TOP_FILELIST = $(REV13_SRC)/d2d_adapter.f
REV13_BENCH_FILELIST = $(REV13_SRC)/bench.f

.PHONY: rev13-sources

rev13-sources: $(REV13_SRC)/rtl.stamp $(REV13_SRC)/tb.stamp

# the released RTL and bench, patched in copies; the file lists name the copies
$(REV13_SRC)/rtl.stamp: $(REV13_RTL_PATCHES) rtl/lane_module.f rtl/d2d_adapter.f $(MAP_RTL_SOURCES)
	@rm -rf $(REV13_SRC)/rtl && mkdir -p $(REV13_SRC)
	@cp -r rtl $(REV13_SRC)/rtl
	@cd $(REV13_SRC) && for patch in $(REV13_RTL_PATCHES); do patch -p0 --no-backup-if-mismatch -s < $(CURDIR)/$$patch || exit 1; done
	@sed 's#^rtl/#$(REV13_SRC)/rtl/#' rtl/lane_module.f > $(REV13_LANE_FILELIST)
	@sed 's#^rtl/#$(REV13_SRC)/rtl/#' rtl/d2d_adapter.f > $(REV13_TOP_FILELIST)
	@touch $@

$(REV13_SRC)/tb.stamp: $(REV13_BENCH_PATCHES) $(MAP_BENCH_SOURCES)
	@rm -rf $(REV13_SRC)/tb && mkdir -p $(REV13_SRC)
	@cp -r tb $(REV13_SRC)/tb
	@cd $(REV13_SRC) && for patch in $(REV13_BENCH_PATCHES); do patch -p0 --no-backup-if-mismatch -s < $(CURDIR)/$$patch || exit 1; done
	@sed 's#^tb/#$(REV13_SRC)/tb/#' tb/bench.f > $(REV13_BENCH_FILELIST)
	@touch $@

# the bench copy of revision 1.3, which expects its ID, on its RTL: the released runs, every map run and
# the released training run with the far map change of the sign-off list
REV13_BENCH_LOGS = $(REV13_SRC)/bench
REV13_BENCH_RUNS = $(BENCH_RUNS) $(addsuffix :1,$(MAP_BENCH_TESTS))
REV13_FAR_SWITCH = $(MAP_FAR_SWITCH_TEST)_far_switch
REV13_BENCH_NETLIST ?= $(BUILD)/lane_module_rev13/final.v
REV13_TOP_SOURCES = $(shell grep -v '^rtl/lane_module/' rtl/d2d_adapter.f | sed 's:^rtl/:$(REV13_SRC)/rtl/:')

.PHONY: rev13-bench rev13-bench-gates

rev13-bench: $(REV13_SRC)/rtl.stamp $(REV13_SRC)/tb.stamp
	@rm -rf $(REV13_BENCH_LOGS) && mkdir -p $(REV13_BENCH_LOGS)
	@for run in $(REV13_BENCH_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; \
	  $(call bench_run,$$test,$$test,$$seed,-f $(REV13_TOP_FILELIST) sim/fakeram_256x64.sv -f $(REV13_BENCH_FILELIST),$(REV13_BENCH_LOGS)) \
	    || failed="$$failed $$test"; \
	done; \
	$(call bench_run,$(REV13_FAR_SWITCH),$(MAP_FAR_SWITCH_TEST),$(MAP_FAR_SWITCH_SEED),-f $(REV13_TOP_FILELIST) sim/fakeram_256x64.sv $(MAP_FAR_SWITCH_PLUSARG) -f $(REV13_BENCH_FILELIST),$(REV13_BENCH_LOGS)) \
	  || failed="$$failed $(REV13_FAR_SWITCH)"; \
	if [ -n "$$failed" ]; then echo "REV13 BENCH FAIL:$$failed"; exit 1; fi; \
	echo "REV13 BENCH PASS"

# every lane_module instance from the partition netlist, the top from revision 1.3's RTL, with the scan
# inputs held at 0
rev13-bench-gates: $(REV13_SRC)/rtl.stamp $(REV13_SRC)/tb.stamp
	@test -s $(REV13_BENCH_NETLIST) || { echo "no partition netlist $(REV13_BENCH_NETLIST)"; exit 1; }
	@rm -rf $(REV13_BENCH_LOGS)/gates && mkdir -p $(REV13_BENCH_LOGS)/gates
	@$(call bench_gates_files,$(REV13_BENCH_NETLIST),$(REV13_TOP_SOURCES),$(REV13_SRC)/tb/d2d_tb_pkg.sv,$(REV13_BENCH_LOGS)/gates)
	@for run in $(REV13_BENCH_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; \
	  $(call bench_sim_run,gates_$$test,$$test,$$seed,$(call sim_gates,$(REV13_BENCH_LOGS)/gates/gates.f -D SCAN_HELD -f $(REV13_BENCH_FILELIST),d2d_adapter_tb),$(REV13_BENCH_LOGS)/gates) \
	    || failed="$$failed $$test"; \
	done; \
	$(call bench_sim_run,gates_$(REV13_FAR_SWITCH),$(MAP_FAR_SWITCH_TEST),$(MAP_FAR_SWITCH_SEED),$(call sim_gates,$(REV13_BENCH_LOGS)/gates/gates.f -D SCAN_HELD $(MAP_FAR_SWITCH_PLUSARG) -f $(REV13_BENCH_FILELIST),d2d_adapter_tb),$(REV13_BENCH_LOGS)/gates) \
	  || failed="$$failed $(REV13_FAR_SWITCH)"; \
	if [ -n "$$failed" ]; then echo "REV13 BENCH GATES FAIL:$$failed"; exit 1; fi; \
	echo "REV13 BENCH GATES PASS"

# the partition: the released flow's make rules on the updated kit, with revision 1.3's RTL and scripts
# Every lane_module-* target of flow/lane_module.mk has a lane_module_rev13-* twin that builds in its own folder.
REV13_LANE_DIR = $(BUILD)/lane_module_rev13
REV13_LANE_VARS = LANE_DIR=$(REV13_LANE_DIR) LANE_FILELIST=$(REV13_LANE_FILELIST) LANE_PLATFORM=$(KIT_PLATFORM) \
	LANE_SCRIPTS=flow/lane_module_rev13 LANE_HOOKS="tools/pnr_hooks.tcl tools/hold_hooks.tcl"

lane_module_rev13-%: $(REV13_SRC)/rtl.stamp $(KIT_WITHDRAWN)
	@$(MAKE) --no-print-directory lane_module-$* $(REV13_LANE_VARS)

# the top: the released flow's make rules on the updated kit, with revision 1.3's RTL, scripts and partition
REV13_TOP_DIR = $(BUILD)/d2d_adapter_rev13
REV13_TOP_THREADS ?= 8
REV13_TOP_VARS = D2D_BUILD=$(REV13_TOP_DIR) D2D_FLOW=flow/d2d_adapter_rev13 D2D_PLATFORM=$(KIT_PLATFORM) \
	D2D_FILELIST=$(REV13_TOP_FILELIST) D2D_THREADS=$(REV13_TOP_THREADS) \
	D2D_PARTITION_LEF=$(REV13_LANE_DIR)/views/lane_module.lef D2D_PARTITION_LIB=$(REV13_LANE_DIR)/views/lane_module_slow.lib \
	D2D_PARTITION_FAST_LIB=$(REV13_LANE_DIR)/views/lane_module_fast.lib D2D_PARTITION_DEF=$(REV13_LANE_DIR)/7_placed.def \
	D2D_PARTITION_GDS=$(REV13_LANE_DIR)/final.gds D2D_PARTITION_NETLIST=$(REV13_LANE_DIR)/final.v \
	D2D_PARTITION_SPEF_slow=$(REV13_LANE_DIR)/signoff/parasitics/SS.spef \
	D2D_PARTITION_SPEF_fast=$(REV13_LANE_DIR)/signoff/parasitics/FF.spef

d2d_adapter_rev13-%: $(REV13_SRC)/rtl.stamp $(KIT_WITHDRAWN)
	@D2D_PLATFORM_DIR=$(KIT_PLATFORM) $(MAKE) --no-print-directory d2d_adapter-$* $(REV13_TOP_VARS)
