ifndef TOOLS_MK
TOOLS_MK := 1

THREADS ?= 4
PYTHON ?= python3

# synthesis, run as $(SYNTH) tools/synth.tcl with its settings in SYNTH_* variables
# an SDC line that can't run, or anything dropped or guessed, stops the run
SYNTH = gatesyn --no-guess

# place and route, by OpenROAD's commands, run as $(PNR) script.tcl; the
# router's own options come from the hooks
PNR = PNR_HOOKS=tools/pnr_hooks.tcl PNR_HOLD_HOOKS=tools/hold_hooks.tcl laypnr -exit -no_init -threads $(THREADS)

# equivalence of a netlist with the RTL
EQUIV = $(PYTHON) tools/equiv.py --threads $(THREADS)

# simulation
SIM = poppy sim

# gate-level simulation with the kit's cell models and no timing, of the
# files listed in $(1), with $(2) as the top
sim_gates = poppy sim -nospecify --top $(2) --threads $(THREADS) -f $(1)

# simulation of the files and options in $(1), with $(2) as the top
sim_rtl = poppy sim --top $(2) --threads $(THREADS) $(1)

.PHONY: tools-versions
tools-versions:
	@gatesyn --version 2>&1 | grep -v '^Note'
	@laypnr -version
	@poppy --version
	@eqcheck --version

# the bench in the four-state simulator, kit cell models read where they lie
BENCH_RUNS ?= workload:1 swaps:2 repair:3 training:4 phase:5 clock_faults:6 control_tracks:7 resets:8 registers:9 crossbar:10 frames:11 retrain_edge:12
SIM_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: bench-sim
bench-sim:
	@mkdir -p $(BUILD)/bench_sim
	@for run in $(BENCH_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; \
	  $(SIM) -f rtl/d2d_adapter.f sim/fakeram_256x64.sv -f tb/bench.f -v $(SIM_CELLS) --top d2d_adapter_tb \
	    +test=$$test +seed=$$seed +period_ns=0.943 > $(BUILD)/bench_sim/$$test.log 2>&1; \
	  status=$$?; last=$$(tail -1 $(BUILD)/bench_sim/$$test.log); \
	  echo "four-state $$test: $$last"; \
	  if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then exit 1; fi; \
	done

# every tool the checks call must be on the path
.PHONY: tools-check
tools-check:
	@for tool in signoff verilator gatesyn laypnr poppy eqcheck openroad; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

endif
