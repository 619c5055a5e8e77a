# bench runs of the transmit map switch, on the released RTL, the patched RTL and a partition netlist
# The locked bench is patched in a copy under the build folder, as the RTL is in flow/map_eco.mk.
MAP_BENCH_PATCH = eco/map_switch_bench.patch
MAP_BENCH_PATCHES = $(MAP_BENCH_PATCH) eco/map_runs_bench.patch
MAP_BENCH_TB = $(MAP_SRC)/tb
MAP_BENCH_FILELIST = $(MAP_SRC)/bench.f
MAP_BENCH_LOGS = $(MAP_SRC)/bench
MAP_BENCH_SOURCES = $(sort $(wildcard tb/*))
MAP_BENCH_TESTS = map_first map_earlier map_later map_cancel map_retrain map_repair \
	map_far_switch map_cancel_commit map_train_commit
MAP_BENCH_NETLIST ?= $(BUILD)/lane_module_map_eco/final.v
# the release 1.1 RTL, on which map_first must show the lane miss
MAP_RELEASE_FILELIST ?= rtl/d2d_adapter.f
MAP_BENCH_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MAP_TOP_SOURCES = $(shell grep -v '^rtl/lane_module/' rtl/d2d_adapter.f | sed 's:^rtl/:$(MAP_SRC)/rtl/:')

.PHONY: map-bench-sources map-bench map-bench-gates

map-bench-sources: $(MAP_SRC)/tb.stamp

# the copy is redone when the patch or a bench file changes content
$(MAP_SRC)/tb.inputs: $(MAP_BENCH_PATCHES) $(MAP_BENCH_SOURCES) FORCE
	@mkdir -p $(MAP_SRC)
	@tmp=$$(mktemp $@.XXXXXX); sha256sum $(MAP_BENCH_PATCHES) $(MAP_BENCH_SOURCES) > $$tmp || { rm -f $$tmp; exit 1; }; \
	if cmp -s $$tmp $@; then rm $$tmp; else mv $$tmp $@; fi

$(MAP_SRC)/tb.stamp: $(MAP_SRC)/tb.inputs
	@rm -rf $(MAP_BENCH_TB)
	@cp -r tb $(MAP_BENCH_TB)
	@cd $(MAP_SRC) && for patch in $(MAP_BENCH_PATCHES); do patch -p0 --no-backup-if-mismatch -s < $(CURDIR)/$$patch || exit 1; done
	@sed 's#^tb/#$(MAP_BENCH_TB)/#' tb/bench.f > $(MAP_BENCH_FILELIST)
	@touch $@

# one run: log name, test, seed, simulator command, log folder; it passes on exit status 0 with
# BENCH PASS as its last line, and its line shows the first error
bench_sim_run = start=$$(date +%s%N); \
	$(4) +test=$(2) +seed=$(3) +period_ns=0.943 > $(5)/$(1).log 2>&1; \
	status=$$?; last=$$(tail -1 $(5)/$(1).log); \
	tenths=$$((($$(date +%s%N) - start) / 100000000)); \
	first=$$(grep -m 1 ' ERROR ' $(5)/$(1).log | sed 's/^cycle [0-9]*: ERROR //'); \
	echo "$(1): $$last, $$((tenths / 10)).$$((tenths % 10)) s$${first:+, first error: $$first}"; \
	[ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]

# the same on RTL: simulation files with the bench in $(4)
bench_run = $(call bench_sim_run,$(1),$(2),$(3),$(call sim_rtl,$(4) -v $(SIM_CELLS),d2d_adapter_tb),$(5))

# file list of a gate-level bench in folder $(4): every lane_module instance from netlist $(1), the
# top's RTL sources $(2), the kit's cell models and the SRAM model
bench_gates_files = $(PYTHON) scripts/reset_check.py --models $(MAP_BENCH_CELLS) --ram-model sim/fakeram_256x64.sv \
		--bench $(3) --work $(4) lane_module:$(1) && \
	grep -v '/d2d_tb_pkg.sv$$' $(4)/files.f > $(4)/gates.f && \
	for source in $(2); do readlink -f $$source; done >> $(4)/gates.f

map_bench_run = $(call bench_run,$(1),$(2),$(3),$(4) -f $(MAP_BENCH_FILELIST),$(MAP_BENCH_LOGS))

# the lane miss that revision 1.1 must show in the first frame of traffic, from slot 1 on, because
# the reload in the slot-0 cycle comes after the map of the slot-0 word was read
MAP_FIRST_MISS = ^cycle [0-9]*: ERROR module 0: word of slot [1-9][0-9]* frame [0-9]* received on lanes 0ffff, expected lanes 1ffbf of map 3e6$$
MAP_RELEASE_MISSES = map_first map_cancel_commit

# a run that must fail on release 1.1 with the lane miss alone
map_release_miss = if $(call map_bench_run,release_$(1),$(1),1,-f $(MAP_RELEASE_FILELIST) sim/fakeram_256x64.sv); then \
	  echo "release 1.1 $(1) passed, a lane miss was expected"; exit 1; \
	elif ! grep -q '$(MAP_FIRST_MISS)' $(MAP_BENCH_LOGS)/release_$(1).log; then \
	  echo "release 1.1 $(1) failed without the lane miss"; exit 1; \
	elif grep -e ' word of slot 0 frame ' -e ' ERROR ' $(MAP_BENCH_LOGS)/release_$(1).log \
	    | grep -v -e ' word of slot [1-9][0-9]* frame .* received on lanes ' -e ' phy_tx_data wrong '; then \
	  echo "release 1.1 $(1) failed for another reason as well"; exit 1; \
	fi

# mutant 100 of the top's draw on revision 1.2, reloads of the transmit map in traffic, in a copy of
# the patched RTL; map_far_switch must fail on it with the far die's new map on the lanes
MAP_MUTANT = $(MAP_SRC)/mutant_100
MAP_MUTANT_SED = tests/cases/map_reload_in_traffic.sed
MAP_MUTANT_FILE = rtl/lane_module/lane_training.sv
MAP_MUTANT_MISS = ^cycle [0-9]*: ERROR module 0: word of slot [0-9]* frame [0-9]* received on lanes 1f7ff, expected lanes 0ffff of map 3ff$$

# the entry of the sign-off bench list that ends a released run with map_far_switch's far map
# change (designs/d2d_adapter_map_eco.json), as test, seed and plusarg
MAP_FAR_SWITCH_TEST = training
MAP_FAR_SWITCH_SEED = 4
MAP_FAR_SWITCH_PLUSARG = +far_switch=1

# a run that must fail on mutant 100 with the far die's new map on the lanes: name, test, seed, plusargs
map_mutant_run = if $(call bench_run,mutant_100_$(1),$(2),$(3),-f $(MAP_MUTANT)/d2d_adapter.f sim/fakeram_256x64.sv $(4) -f $(MAP_BENCH_FILELIST),$(MAP_MUTANT)); then \
	  echo "not caught: mutant 100 passed $(1)"; exit 1; \
	elif grep -m 1 ' ERROR ' $(MAP_MUTANT)/mutant_100_$(1).log | grep -q '$(MAP_MUTANT_MISS)'; then \
	  echo "caught: mutant 100 by $(1)"; \
	else echo "mutant 100 failed $(1) for another reason"; exit 1; fi

.PHONY: map-bench-mutant
map-bench-mutant: $(MAP_SRC)/rtl.stamp $(MAP_SRC)/tb.stamp
	@rm -rf $(MAP_MUTANT) && mkdir -p $(MAP_MUTANT)
	@cp -r $(MAP_SRC)/rtl $(MAP_MUTANT)/rtl
	@sed -f $(MAP_MUTANT_SED) $(MAP_SRC)/$(MAP_MUTANT_FILE) > $(MAP_MUTANT)/$(MAP_MUTANT_FILE)
	@if cmp -s $(MAP_SRC)/$(MAP_MUTANT_FILE) $(MAP_MUTANT)/$(MAP_MUTANT_FILE); then \
	  echo "the mutant changed nothing in $(MAP_MUTANT_FILE)"; exit 1; fi
	@sed 's#^rtl/#$(MAP_MUTANT)/rtl/#' rtl/d2d_adapter.f > $(MAP_MUTANT)/d2d_adapter.f
	@$(call map_mutant_run,map_far_switch,map_far_switch,1,)
	@$(call map_mutant_run,$(MAP_FAR_SWITCH_TEST)_far_switch,$(MAP_FAR_SWITCH_TEST),$(MAP_FAR_SWITCH_SEED),$(MAP_FAR_SWITCH_PLUSARG))

map-bench: $(MAP_SRC)/rtl.stamp $(MAP_SRC)/tb.stamp
	@rm -rf $(MAP_BENCH_LOGS) && mkdir -p $(MAP_BENCH_LOGS)
	@$(foreach test,$(MAP_RELEASE_MISSES),$(call map_release_miss,$(test));)
	@for test in $(filter-out $(MAP_RELEASE_MISSES),$(MAP_BENCH_TESTS)); do \
	  $(call map_bench_run,release_$$test,$$test,1,-f $(MAP_RELEASE_FILELIST) sim/fakeram_256x64.sv) || true; \
	done
	@for test in $(MAP_BENCH_TESTS); do \
	  $(call map_bench_run,patched_$$test,$$test,1,-f $(MAP_TOP_FILELIST) sim/fakeram_256x64.sv) || exit 1; \
	done
	@for run in $(BENCH_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; \
	  $(call map_bench_run,patched_$$test,$$test,$$seed,-f $(MAP_TOP_FILELIST) sim/fakeram_256x64.sv) || exit 1; \
	done
	@$(call map_bench_run,patched_$(MAP_FAR_SWITCH_TEST)_far_switch,$(MAP_FAR_SWITCH_TEST),$(MAP_FAR_SWITCH_SEED),-f $(MAP_TOP_FILELIST) sim/fakeram_256x64.sv $(MAP_FAR_SWITCH_PLUSARG))
	@$(MAKE) --no-print-directory map-bench-mutant
	@echo "MAP BENCH PASS"

# every lane_module instance from the netlist, the top from the patched RTL, with the scan inputs held at 0
map-bench-gates: $(MAP_SRC)/rtl.stamp $(MAP_SRC)/tb.stamp
	@test -s $(MAP_BENCH_NETLIST) || { echo "no partition netlist $(MAP_BENCH_NETLIST)"; exit 1; }
	@rm -rf $(MAP_BENCH_LOGS)/gates && mkdir -p $(MAP_BENCH_LOGS)/gates
	@$(call bench_gates_files,$(MAP_BENCH_NETLIST),$(MAP_TOP_SOURCES),$(MAP_BENCH_TB)/d2d_tb_pkg.sv,$(MAP_BENCH_LOGS)/gates)
	@for test in $(MAP_BENCH_TESTS); do \
	  $(call bench_sim_run,gates_$$test,$$test,1,$(call sim_gates,$(MAP_BENCH_LOGS)/gates/gates.f -D SCAN_HELD -f $(MAP_BENCH_FILELIST),d2d_adapter_tb),$(MAP_BENCH_LOGS)/gates) \
	    || failed="$$failed $$test"; \
	done; \
	$(call bench_sim_run,gates_$(MAP_FAR_SWITCH_TEST)_far_switch,$(MAP_FAR_SWITCH_TEST),$(MAP_FAR_SWITCH_SEED),$(call sim_gates,$(MAP_BENCH_LOGS)/gates/gates.f -D SCAN_HELD $(MAP_FAR_SWITCH_PLUSARG) -f $(MAP_BENCH_FILELIST),d2d_adapter_tb),$(MAP_BENCH_LOGS)/gates) \
	  || failed="$$failed $(MAP_FAR_SWITCH_TEST)_far_switch"; \
	if [ -n "$$failed" ]; then echo "MAP BENCH GATES FAIL:$$failed"; exit 1; fi; \
	echo "MAP BENCH GATES PASS"
