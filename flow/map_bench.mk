# bench runs of the transmit map switch, on the released RTL, the patched RTL and a partition netlist
# The locked bench is patched in a copy under the build folder, as the RTL is in flow/map_eco.mk.
MAP_BENCH_PATCH = eco/map_switch_bench.patch
MAP_BENCH_TB = $(MAP_SRC)/tb
MAP_BENCH_FILELIST = $(MAP_SRC)/bench.f
MAP_BENCH_LOGS = $(MAP_SRC)/bench
MAP_BENCH_SOURCES = $(sort $(wildcard tb/*))
MAP_BENCH_TESTS = map_first map_earlier map_later map_cancel map_retrain map_repair
MAP_BENCH_NETLIST ?= $(BUILD)/lane_module_map_eco/final.v
# the release 1.1 RTL, on which map_first must show the lane miss
MAP_RELEASE_FILELIST ?= rtl/d2d_adapter.f
MAP_BENCH_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MAP_TOP_SOURCES = $(shell grep -v '^rtl/lane_module/' rtl/d2d_adapter.f | sed 's:^rtl/:$(MAP_SRC)/rtl/:')

.PHONY: map-bench-sources map-bench map-bench-gates

map-bench-sources: $(MAP_SRC)/tb.stamp

# the copy is redone when the patch or a bench file changes content
$(MAP_SRC)/tb.inputs: $(MAP_BENCH_PATCH) $(MAP_BENCH_SOURCES) FORCE
	@mkdir -p $(MAP_SRC)
	@tmp=$$(mktemp $@.XXXXXX); sha256sum $(MAP_BENCH_PATCH) $(MAP_BENCH_SOURCES) > $$tmp || { rm -f $$tmp; exit 1; }; \
	if cmp -s $$tmp $@; then rm $$tmp; else mv $$tmp $@; fi

$(MAP_SRC)/tb.stamp: $(MAP_SRC)/tb.inputs
	@rm -rf $(MAP_BENCH_TB)
	@cp -r tb $(MAP_BENCH_TB)
	@cd $(MAP_SRC) && patch -p0 --no-backup-if-mismatch -s < $(CURDIR)/$(MAP_BENCH_PATCH)
	@sed 's#^tb/#$(MAP_BENCH_TB)/#' tb/bench.f > $(MAP_BENCH_FILELIST)
	@touch $@

# one run: log name, test, seed, simulation files; it passes on exit status 0 with BENCH PASS as
# its last line, and its line shows the first error
map_bench_run = start=$$(date +%s%N); \
	$(call sim_rtl,$(4) -f $(MAP_BENCH_FILELIST) -v $(SIM_CELLS),d2d_adapter_tb) \
	+test=$(2) +seed=$(3) +period_ns=0.943 > $(MAP_BENCH_LOGS)/$(1).log 2>&1; \
	status=$$?; last=$$(tail -1 $(MAP_BENCH_LOGS)/$(1).log); \
	tenths=$$((($$(date +%s%N) - start) / 100000000)); \
	first=$$(grep -m 1 ' ERROR ' $(MAP_BENCH_LOGS)/$(1).log | sed 's/^cycle [0-9]*: ERROR //'); \
	echo "$(1): $$last, $$((tenths / 10)).$$((tenths % 10)) s$${first:+, first error: $$first}"; \
	[ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]

# the lane miss that revision 1.1 must show in the first frame of traffic, from slot 1 on, because
# the reload in the slot-0 cycle comes after the map of the slot-0 word was read
MAP_FIRST_MISS = ^cycle [0-9]*: ERROR module 0: word of slot [1-9][0-9]* frame [0-9]* received on lanes 0ffff, expected lanes 1ffbf of map 3e6$$

map-bench: $(MAP_SRC)/rtl.stamp $(MAP_SRC)/tb.stamp
	@rm -rf $(MAP_BENCH_LOGS) && mkdir -p $(MAP_BENCH_LOGS)
	@if $(call map_bench_run,release_map_first,map_first,1,-f $(MAP_RELEASE_FILELIST) sim/fakeram_256x64.sv); then \
	  echo "release 1.1 map_first passed, a lane miss was expected"; exit 1; \
	elif ! grep -q '$(MAP_FIRST_MISS)' $(MAP_BENCH_LOGS)/release_map_first.log; then \
	  echo "release 1.1 map_first failed without the lane miss"; exit 1; \
	elif grep -e ' word of slot 0 frame ' -e ' ERROR ' $(MAP_BENCH_LOGS)/release_map_first.log \
	    | grep -v -e ' word of slot [1-9][0-9]* frame .* received on lanes ' -e ' phy_tx_data wrong '; then \
	  echo "release 1.1 map_first failed for another reason as well"; exit 1; \
	fi
	@for test in $(filter-out map_first,$(MAP_BENCH_TESTS)); do \
	  $(call map_bench_run,release_$$test,$$test,1,-f $(MAP_RELEASE_FILELIST) sim/fakeram_256x64.sv) || true; \
	done
	@for test in $(MAP_BENCH_TESTS); do \
	  $(call map_bench_run,patched_$$test,$$test,1,-f $(MAP_TOP_FILELIST) sim/fakeram_256x64.sv) || exit 1; \
	done
	@for run in $(BENCH_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; \
	  $(call map_bench_run,patched_$$test,$$test,$$seed,-f $(MAP_TOP_FILELIST) sim/fakeram_256x64.sv) || exit 1; \
	done
	@echo "MAP BENCH PASS"

# every lane_module instance from the netlist, the top from the patched RTL, the kit's cell models
# and the SRAM model, with the scan inputs held at 0
map-bench-gates: $(MAP_SRC)/rtl.stamp $(MAP_SRC)/tb.stamp
	@test -s $(MAP_BENCH_NETLIST) || { echo "no partition netlist $(MAP_BENCH_NETLIST)"; exit 1; }
	@rm -rf $(MAP_BENCH_LOGS)/gates && mkdir -p $(MAP_BENCH_LOGS)/gates
	@$(PYTHON) scripts/reset_check.py --models $(MAP_BENCH_CELLS) --ram-model sim/fakeram_256x64.sv \
		--bench $(MAP_BENCH_TB)/d2d_tb_pkg.sv --work $(MAP_BENCH_LOGS)/gates lane_module:$(MAP_BENCH_NETLIST)
	@grep -v '/d2d_tb_pkg.sv$$' $(MAP_BENCH_LOGS)/gates/files.f > $(MAP_BENCH_LOGS)/gates/gates.f
	@for source in $(MAP_TOP_SOURCES); do readlink -f $$source; done >> $(MAP_BENCH_LOGS)/gates/gates.f
	@for test in $(MAP_BENCH_TESTS); do \
	  $(call sim_gates,$(MAP_BENCH_LOGS)/gates/gates.f -D SCAN_HELD -f $(MAP_BENCH_FILELIST),d2d_adapter_tb) \
	    +test=$$test +seed=1 +period_ns=0.943 > $(MAP_BENCH_LOGS)/gates/$$test.log 2>&1; \
	  status=$$?; last=$$(tail -1 $(MAP_BENCH_LOGS)/gates/$$test.log); echo "gates $$test: $$last"; \
	  if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then failed="$$failed $$test"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "MAP BENCH GATES FAIL:$$failed"; exit 1; fi; \
	echo "MAP BENCH GATES PASS"
