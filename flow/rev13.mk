# revision 1.3: revision 1.2's function with a new ID, synthesized and laid out anew on the updated kit
# The released RTL and bench stay as they are. Their patched copies are written under the build folder.
REV13_SRC = $(BUILD)/rev13
REV13_RTL_PATCHES = $(MAP_RTL_PATCH) rev13/rtl.patch rev13/rtl_fixes.patch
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
	@# the register response check, bound into the design, stays out of the sign-off bench's files
	@echo $(REV13_SRC)/tb/response_check.sv >> $(REV13_BENCH_FILELIST)
	@touch $@

# the bench copy of revision 1.3, which expects its ID, on its RTL: the released runs, every map run and
# the released training run with the far map change of the sign-off list
REV13_BENCH_LOGS = $(REV13_SRC)/bench
REV13_FIX_RUNS = lane_info_bits:13 lane_slot_early:14 slip_last_frame:15 reset_after_done:16
REV13_MUTANT_RUNS = lane_number_bits:17 lane_slot_pair:18 lane_info_votes:19
REV13_BENCH_RUNS = $(BENCH_RUNS) $(addsuffix :1,$(MAP_BENCH_TESTS)) $(REV13_FIX_RUNS) $(REV13_MUTANT_RUNS)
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

# the runs of revision 1.3's corrections on its RTL without rev13/rtl_fixes.patch, where each must end
# in BENCH FAIL with an error of its own, not with the watchdog alone or with no verdict
REV13_FIXES_PATCH = rev13/rtl_fixes.patch
REV13_UNFIXED = $(BUILD)/rev13_unfixed
REV13_UNFIXED_PATCHES = $(filter-out $(REV13_FIXES_PATCH),$(REV13_RTL_PATCHES))

.PHONY: rev13-fix-runs

rev13-fix-runs: $(REV13_SRC)/tb.stamp
	@rm -rf $(REV13_UNFIXED) && mkdir -p $(REV13_UNFIXED)/logs
	@cp -r rtl $(REV13_UNFIXED)/rtl
	@cd $(REV13_UNFIXED) && for patch in $(REV13_UNFIXED_PATCHES); do patch -p0 --no-backup-if-mismatch -s < $(CURDIR)/$$patch || exit 1; done
	@sed 's#^rtl/#$(REV13_UNFIXED)/rtl/#' rtl/d2d_adapter.f > $(REV13_UNFIXED)/d2d_adapter.f
	@echo "RTL without the corrections: rtl/ with $(REV13_UNFIXED_PATCHES)"
	@for run in $(REV13_FIX_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; log=$(REV13_UNFIXED)/logs/$$test.log; \
	  if $(call bench_run,$$test,$$test,$$seed,-f $(REV13_UNFIXED)/d2d_adapter.f sim/fakeram_256x64.sv -f $(REV13_BENCH_FILELIST),$(REV13_UNFIXED)/logs); then \
	    echo "not caught: $$test passed without the corrections"; failed="$$failed $$test"; \
	  elif [ "$$(tail -1 $$log)" != "BENCH FAIL" ] || ! grep -m 1 ' ERROR ' $$log | grep -qv ' ERROR watchdog: '; then \
	    echo "$$test ended without a failed check of its own"; failed="$$failed $$test"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "REV13 FIX RUNS FAIL:$$failed"; exit 1; fi; \
	echo "REV13 FIX RUNS PASS"

# a survivor of revision 1.3's mutant draws in a copy of its RTL, made by a sed edit of lane_training that
# must change exactly one line; the run, $(2), must end in BENCH FAIL with an error other than the watchdog
REV13_MUTANT_FILE = rtl/lane_module/lane_training.sv
rev13_mutant_dir = $(BUILD)/rev13_mutant_$(1)
rev13_mutant_seed = $(patsubst $(1):%,%,$(filter $(1):%,$(REV13_MUTANT_RUNS)))
rev13_mutant = rm -rf $(rev13_mutant_dir) && mkdir -p $(rev13_mutant_dir) && cp -r $(REV13_SRC)/rtl $(rev13_mutant_dir)/rtl \
	  && sed -f $(3) $(REV13_SRC)/$(REV13_MUTANT_FILE) > $(rev13_mutant_dir)/$(REV13_MUTANT_FILE) || exit 1; \
	changed=$$(diff $(REV13_SRC)/$(REV13_MUTANT_FILE) $(rev13_mutant_dir)/$(REV13_MUTANT_FILE) | grep -c '^>'); \
	if [ "$$changed" != 1 ]; then echo "mutant $(1) changed $$changed lines of $(REV13_MUTANT_FILE), not one"; exit 1; fi; \
	sed 's\#^rtl/\#$(rev13_mutant_dir)/rtl/\#' rtl/d2d_adapter.f > $(rev13_mutant_dir)/d2d_adapter.f; \
	log=$(rev13_mutant_dir)/$(2).log; \
	if $(call bench_run,$(2),$(2),$(call rev13_mutant_seed,$(2)),-f $(rev13_mutant_dir)/d2d_adapter.f sim/fakeram_256x64.sv -f $(REV13_BENCH_FILELIST),$(rev13_mutant_dir)); then \
	  echo "not caught: mutant $(1) passed $(2)"; exit 1; \
	elif [ "$$(tail -1 $$log)" != "BENCH FAIL" ] || ! grep -m 1 ' ERROR ' $$log | grep -qv ' ERROR watchdog: '; then \
	  echo "mutant $(1) failed $(2) without a failed check of its own"; exit 1; \
	fi; \
	echo "caught: mutant $(1) by $(2)"

.PHONY: rev13-mutant-1 rev13-mutant-20 rev13-mutant-25

# survivor 1 of the partition draw, bit 5 of lane 3 read as 0 in the lane check
rev13-mutant-1: $(REV13_SRC)/rtl.stamp $(REV13_SRC)/tb.stamp
	@$(call rev13_mutant,1,lane_number_bits,tests/cases/lane_number_stuck.sed)

# survivor 20 of the top draw, the second slot comparison of slot_agreed inverted
rev13-mutant-20: $(REV13_SRC)/rtl.stamp $(REV13_SRC)/tb.stamp
	@$(call rev13_mutant,20,lane_slot_pair,tests/cases/slot_agreed_inverted.sed)

# survivor 25 of the top draw, bit 1 of a sum in the information bit vote stuck at 0; the draw names no
# lane, so bit 1 of the whole count is read as 0
rev13-mutant-25: $(REV13_SRC)/rtl.stamp $(REV13_SRC)/tb.stamp
	@$(call rev13_mutant,25,lane_info_votes,tests/cases/info_vote_stuck.sed)

# the partition: the released flow's make rules on the updated kit, with revision 1.3's RTL and scripts
# Every lane_module-* target of flow/lane_module.mk has a lane_module_rev13-* twin that builds in its own folder.
# The platform's path is absolute, because the GDS merge reads relative LEF paths from the DEF's folder.
REV13_LANE_DIR = $(BUILD)/lane_module_rev13
REV13_LANE_VARS = LANE_DIR=$(REV13_LANE_DIR) LANE_FILELIST=$(REV13_LANE_FILELIST) LANE_PLATFORM=$(abspath $(KIT_PLATFORM)) \
	LANE_SDC_SUFFIX=_rev13 LANE_SDC_EXTRA=constraints/lane_module/phase_fifo.sdc LANE_SIGNOFF_CONFIG=signoff/lane_module_rev13.toml \
	LANE_SCRIPTS=flow/lane_module_rev13 LANE_HOOKS="tools/pnr_hooks.tcl tools/hold_hooks.tcl"

lane_module_rev13-%: $(REV13_SRC)/rtl.stamp $(KIT_WITHDRAWN)
	@$(MAKE) --no-print-directory lane_module-$* $(REV13_LANE_VARS)

# the top: the released flow's make rules on the updated kit, with revision 1.3's RTL, scripts and partition
REV13_TOP_DIR = $(BUILD)/d2d_adapter_rev13
REV13_TOP_THREADS ?= 8
REV13_TOP_VARS = D2D_BUILD=$(REV13_TOP_DIR) D2D_FLOW=flow/d2d_adapter_rev13 D2D_PLATFORM=$(abspath $(KIT_PLATFORM)) \
	D2D_FILELIST=$(REV13_TOP_FILELIST) D2D_THREADS=$(REV13_TOP_THREADS) D2D_FLAT_SDC_SUFFIX=_rev13 D2D_SIGNOFF_CONFIG=signoff/d2d_adapter_rev13.toml \
	D2D_PARTITION_LEF=$(REV13_LANE_DIR)/views/lane_module.lef D2D_PARTITION_LIB=$(REV13_LANE_DIR)/views/lane_module_slow.lib \
	D2D_PARTITION_FAST_LIB=$(REV13_LANE_DIR)/views/lane_module_fast.lib D2D_PARTITION_DEF=$(REV13_LANE_DIR)/7_placed.def \
	D2D_PARTITION_GDS=$(REV13_LANE_DIR)/final.gds D2D_PARTITION_NETLIST=$(REV13_LANE_DIR)/final.v \
	D2D_PARTITION_SPEF_slow=$(REV13_LANE_DIR)/signoff/parasitics/SS.spef \
	D2D_PARTITION_SPEF_fast=$(REV13_LANE_DIR)/signoff/parasitics/FF.spef

d2d_adapter_rev13-%: $(REV13_SRC)/rtl.stamp $(KIT_WITHDRAWN)
	@D2D_PLATFORM_DIR=$(KIT_PLATFORM) $(MAKE) --no-print-directory d2d_adapter-$* $(REV13_TOP_VARS)

# both levels' placements against the plan, and the check's refusal of broken ones
.PHONY: rev13-check-floorplan
rev13-check-floorplan: $(REV13_SRC)/rtl.stamp $(KIT_WITHDRAWN)
	@D2D_PLATFORM_DIR=$(KIT_PLATFORM) $(MAKE) --no-print-directory check-floorplan check-floorplan-fails $(REV13_TOP_VARS)

# sign-off of each level, a whole run
REV13_LANE_SIGNOFF_THREADS ?= $(THREADS)
REV13_TOP_SIGNOFF_THREADS ?= 8
.PHONY: rev13-signoff-lane_module rev13-signoff-d2d_adapter
# the design files name the RTL and bench copies, so both are made first
rev13-signoff-lane_module: $(REV13_SRC)/rtl.stamp $(REV13_SRC)/tb.stamp
	@$(MAKE) --no-print-directory lane_module_rev13-final lane_module_rev13-gds lane_module_rev13-views
	$(SIGNOFF) run signoff/lane_module_rev13.toml --out $(REV13_LANE_DIR)/signoff -j $(REV13_LANE_SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

rev13-signoff-d2d_adapter: $(REV13_SRC)/rtl.stamp $(REV13_SRC)/tb.stamp
	@$(MAKE) --no-print-directory d2d_adapter_rev13-gds
	$(SIGNOFF) run signoff/d2d_adapter_rev13.toml --out $(REV13_TOP_DIR)/signoff -j $(REV13_TOP_SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

# pictures of both levels, placed and routed
REV13_KIT_LEFS = $(abspath $(KIT_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach flavour,R L SL,$(KIT_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef))
REV13_IMAGES = $(foreach level,lane_module d2d_adapter,$(foreach stage,placed routed,doc/images/$(level)_rev13_$(stage).png))
.PHONY: rev13-image
rev13-image:
	@$(call eco_layouts,$(REV13_LANE_DIR)/7_placed.def $(REV13_LANE_DIR)/final.def $(REV13_TOP_DIR)/placed.def $(REV13_TOP_DIR)/final.def)
	@mkdir -p $(REV13_LANE_DIR)/images $(REV13_TOP_DIR)/images
	@for stage in 7_placed:placed:M5 final:routed:M3_M4; do \
	  set -- $$(echo $$stage | tr ':' ' '); \
	  QT_QPA_PLATFORM=offscreen LEF_FILES="$(REV13_KIT_LEFS) $(abspath $(KIT_PLATFORM)/lef/fakeram_256x64.lef)" \
	    STAGE_IN=$(REV13_LANE_DIR)/$$1 IMAGE=$(REV13_LANE_DIR)/images/$$2.png IMAGE_LAYERS="$$(echo $$3 | tr '_' ' ')" \
	    $(OPENROAD) flow/lane_module/image.tcl > $(REV13_LANE_DIR)/images/$$2.log 2>&1 || { tail -5 $(REV13_LANE_DIR)/images/$$2.log; exit 1; }; \
	  $(PYTHON) flow/lane_module/png_palette.py $(REV13_LANE_DIR)/images/$$2.png doc/images/lane_module_rev13_$$2.png \
	    generated by make rev13-image with flow/lane_module/image.tcl and flow/lane_module/png_palette.py || exit 1; \
	done
	@$(PYTHON) flow/d2d_adapter/picture.py $(REV13_TOP_DIR)/placed.def doc/images/d2d_adapter_rev13_placed.png \
		$(addprefix --lef ,$(wordlist 2,3,$(REV13_KIT_LEFS)) $(REV13_LANE_DIR)/views/lane_module.lef) \
		--comment "generated by flow/d2d_adapter/picture.py (make rev13-image)"
	@QT_QPA_PLATFORM=offscreen LEF_FILES="$(wordlist 1,3,$(REV13_KIT_LEFS)) $(abspath $(REV13_LANE_DIR)/views/lane_module.lef)" \
	DEF=$(REV13_TOP_DIR)/final.def IMAGE=$(REV13_TOP_DIR)/images/routed.png $(OPENROAD) flow/d2d_adapter/image.tcl \
		> $(REV13_TOP_DIR)/images/routed.log 2>&1 || { tail -5 $(REV13_TOP_DIR)/images/routed.log; exit 1; }
	@$(PYTHON) flow/lane_module/png_palette.py $(REV13_TOP_DIR)/images/routed.png doc/images/d2d_adapter_rev13_routed.png \
		generated by make rev13-image with flow/d2d_adapter/image.tcl and flow/lane_module/png_palette.py
	@for image in $(REV13_IMAGES); do test $$(stat -c %s $$image) -lt 300000 || { echo "$$image is 300 KB or more"; exit 1; }; done
	@ls -l $(REV13_IMAGES)
