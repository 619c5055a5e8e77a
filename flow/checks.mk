# no output unknown after reset, in the four-state simulator
# The routed netlists are never named as prerequisites, because make would then
# rebuild them in the layout folders. The recipes look for them instead.
RESET_CHECK_DIR = $(BUILD)/reset_check
RESET_CHECK_LANE_NETLIST ?= $(BUILD)/lane_module/final.v
RESET_CHECK_TOP_NETLIST ?= $(BUILD)/d2d_adapter/final.v
RESET_CHECK_BENCH = sim/fakeram_256x64.sv -v $(SIM_CELLS) tb/reset_check_tb.sv
RESET_CHECK_PREPARE = $(PYTHON) scripts/reset_check.py --models $(FLOW_HOME)/platforms/asap7/verilog/stdcell \
	--ram-model sim/fakeram_256x64.sv --bench tb/reset_check_tb.sv

# a run passes on exit status 0 with a pass as its last result line; this
# follows the simulation directly, so $$? is its exit status
reset_check_verdict = status=$$?; line=$$(grep '^RESET CHECK ' $(1) | tail -1); \
	echo "$(2): $${line:-no result, exit status $$status}"; \
	[ $$status -eq 0 ] && [ "$$line" = "RESET CHECK PASS" ]

.PHONY: reset-check reset-check-gates reset-check-fails

RESET_CHECK_TOP_FILELIST ?= rtl/d2d_adapter.f
RESET_CHECK_LANE_FILELIST ?= rtl/lane_module.f
reset-check:
	@mkdir -p $(RESET_CHECK_DIR)
	@$(call sim_rtl,-f $(RESET_CHECK_TOP_FILELIST) $(RESET_CHECK_BENCH),reset_check_tb) > $(RESET_CHECK_DIR)/rtl_d2d_adapter.log 2>&1; \
	$(call reset_check_verdict,$(RESET_CHECK_DIR)/rtl_d2d_adapter.log,d2d_adapter RTL)
	@$(call sim_rtl,-D PARTITION -f $(RESET_CHECK_LANE_FILELIST) $(RESET_CHECK_BENCH),reset_check_tb) > $(RESET_CHECK_DIR)/rtl_lane_module.log 2>&1; \
	$(call reset_check_verdict,$(RESET_CHECK_DIR)/rtl_lane_module.log,lane_module RTL)

# routed netlists with the kit's cell models, every flop starting unknown
reset-check-gates:
	@for netlist in $(RESET_CHECK_LANE_NETLIST) $(RESET_CHECK_TOP_NETLIST); do \
	  test -s $$netlist || { echo "no routed netlist $$netlist"; exit 1; }; \
	done
	@rm -rf $(RESET_CHECK_DIR)/gates_lane_module $(RESET_CHECK_DIR)/gates_d2d_adapter
	@$(RESET_CHECK_PREPARE) --work $(RESET_CHECK_DIR)/gates_lane_module --partition \
		lane_module:$(RESET_CHECK_LANE_NETLIST)
	@$(call sim_gates,$(RESET_CHECK_DIR)/gates_lane_module/files.f,reset_check_tb) \
		> $(RESET_CHECK_DIR)/gates_lane_module/sim.log 2>&1; \
	$(call reset_check_verdict,$(RESET_CHECK_DIR)/gates_lane_module/sim.log,lane_module routed)
	@$(RESET_CHECK_PREPARE) --work $(RESET_CHECK_DIR)/gates_d2d_adapter \
		d2d_adapter:$(RESET_CHECK_TOP_NETLIST) lane_module:$(RESET_CHECK_LANE_NETLIST)
	@$(call sim_gates,$(RESET_CHECK_DIR)/gates_d2d_adapter/files.f,reset_check_tb) \
		> $(RESET_CHECK_DIR)/gates_d2d_adapter/sim.log 2>&1; \
	$(call reset_check_verdict,$(RESET_CHECK_DIR)/gates_d2d_adapter/sim.log,d2d_adapter routed)

# the same check refuses RTL in which reg_ack has lost its reset
reset-check-fails:
	@rm -rf $(RESET_CHECK_DIR)/no_reset && mkdir -p $(RESET_CHECK_DIR)/no_reset
	@sed -f tests/cases/reset_check_no_reset.sed rtl/d2d_adapter/reg_port.sv > $(RESET_CHECK_DIR)/no_reset/reg_port.sv
	@if cmp -s rtl/d2d_adapter/reg_port.sv $(RESET_CHECK_DIR)/no_reset/reg_port.sv; then \
	  echo "the patch changed nothing in rtl/d2d_adapter/reg_port.sv"; exit 1; fi
	@sed 's|^rtl/d2d_adapter/reg_port.sv$$|$(RESET_CHECK_DIR)/no_reset/reg_port.sv|' rtl/d2d_adapter.f \
		> $(RESET_CHECK_DIR)/no_reset/rtl.f
	@grep -qx '$(RESET_CHECK_DIR)/no_reset/reg_port.sv' $(RESET_CHECK_DIR)/no_reset/rtl.f || \
	  { echo "rtl/d2d_adapter.f does not list rtl/d2d_adapter/reg_port.sv"; exit 1; }
	@if $(call sim_rtl,-f $(RESET_CHECK_DIR)/no_reset/rtl.f $(RESET_CHECK_BENCH),reset_check_tb) > $(RESET_CHECK_DIR)/no_reset/sim.log 2>&1; then \
	  tail -1 $(RESET_CHECK_DIR)/no_reset/sim.log; echo "not refused: reg_ack without reset"; exit 1; \
	elif grep -q '^RESET CHECK FAIL: reg_ack unknown ' $(RESET_CHECK_DIR)/no_reset/sim.log; then \
	  grep '^RESET CHECK FAIL' $(RESET_CHECK_DIR)/no_reset/sim.log; echo "refused: reg_ack without reset"; \
	else tail -3 $(RESET_CHECK_DIR)/no_reset/sim.log; echo "failed for another reason"; exit 1; fi

# targets of the routed layouts that sign-off does not measure
TARGETS_BUILD ?= $(BUILD)/targets
TARGETS_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
TARGETS_PARTITION_DEF ?= $(BUILD)/lane_module/final.def
TARGETS_TOP_DEF ?= $(BUILD)/d2d_adapter/final.def
TARGETS_PARTITION_REPORT ?= $(BUILD)/lane_module/signoff/report.json
TARGETS_TOP_REPORT ?= $(BUILD)/d2d_adapter/signoff/report.json
TARGETS_PARTITION_CONFIG ?= signoff/lane_module.toml
TARGETS_CHECK = $(PYTHON) scripts/check_targets.py --tech-lef $(TARGETS_LEF_DIR)/asap7_tech_1x_201209.lef \
	$(foreach flavour,R L SL,--lef $(TARGETS_LEF_DIR)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	--lef $(TARGETS_LEF_DIR)/fakeram_256x64.lef --lef $(BUILD)/lane_module/views/lane_module.lef
targets_inputs = --partition-def $(or $(1),$(TARGETS_PARTITION_DEF)) --top-def $(or $(2),$(TARGETS_TOP_DEF)) \
	--partition-report $(or $(3),$(TARGETS_PARTITION_REPORT)) --top-report $(TARGETS_TOP_REPORT) \
	--partition-config $(or $(4),$(TARGETS_PARTITION_CONFIG))

.PHONY: targets targets-fails

targets:
	$(TARGETS_CHECK) $(call targets_inputs)

# The check must fail on a partition moved 2 um east (one channel of 12.368 um), on half the partition's
# RVT and LVT cells swapped to SLVT, on one partition signal wire moved from M5 to M6, on a partition
# report without the static drop and on a configuration that adds the SRAM's 3 mW to its view's power.
targets-fails:
	mkdir -p $(TARGETS_BUILD)
	$(PYTHON) tests/cases/mutate_def.py $(TARGETS_TOP_DEF) $(TARGETS_BUILD)/wide_channel.def u_lane3 --dx 2.0
	! $(TARGETS_CHECK) $(call targets_inputs,,$(TARGETS_BUILD)/wide_channel.def) > $(TARGETS_BUILD)/wide_channel.txt
	grep '^FAIL channels: .*to 12.368 um (widest u_lane2 to u_lane3)' $(TARGETS_BUILD)/wide_channel.txt
	rm $(TARGETS_BUILD)/wide_channel.def
	$(PYTHON) tests/cases/mutate_routed_def.py $(TARGETS_PARTITION_DEF) $(TARGETS_BUILD)/slvt.def --slvt 0.5
	! $(TARGETS_CHECK) $(call targets_inputs,$(TARGETS_BUILD)/slvt.def) > $(TARGETS_BUILD)/slvt.txt
	grep '^FAIL slvt_share partition' $(TARGETS_BUILD)/slvt.txt
	grep '^FAIL slvt_share block' $(TARGETS_BUILD)/slvt.txt
	$(PYTHON) tests/cases/mutate_routed_def.py $(TARGETS_PARTITION_DEF) $(TARGETS_BUILD)/wire_m6.def --wire M5 M6
	! $(TARGETS_CHECK) $(call targets_inputs,$(TARGETS_BUILD)/wire_m6.def) > $(TARGETS_BUILD)/wire_m6.txt
	grep '^FAIL signal_layers partition: 1 of [0-9]* nets above M5, such as .* on M6' $(TARGETS_BUILD)/wire_m6.txt
	! $(TARGETS_CHECK) $(call targets_inputs,,,tests/cases/lane_module_report_no_ir.json) > $(TARGETS_BUILD)/no_ir.txt
	grep '^FAIL ir_drop partition VDD: missing' $(TARGETS_BUILD)/no_ir.txt
	grep '^FAIL ir_drop partition VSS: missing' $(TARGETS_BUILD)/no_ir.txt
	grep '^TARGETS FAIL' $(TARGETS_BUILD)/no_ir.txt
	sed 's/^macro_mw.fakeram_256x64 = .*/macro_mw.fakeram_256x64 = 3.0/' $(TARGETS_PARTITION_CONFIG) > $(TARGETS_BUILD)/sram_twice.toml
	! $(TARGETS_CHECK) $(call targets_inputs,,,,$(TARGETS_BUILD)/sram_twice.toml) > $(TARGETS_BUILD)/sram_twice.txt
	grep '^FAIL sram_power: 4 SRAMs at 5.9' $(TARGETS_BUILD)/sram_twice.txt
