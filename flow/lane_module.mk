include tools/tools.mk

BUILD ?= build
LANE_DIR := $(BUILD)/lane_module
LANE_FILELIST ?= rtl/lane_module.f
LANE_PARAMS ?= SEG_WIDTH=16
LANE_SCRIPTS := flow/lane_module
# a revision with constraints of its own gives their suffix and the files that they add
LANE_SDC_SUFFIX ?=
LANE_SDC_EXTRA ?=
LANE_SDC := constraints/lane_module/func$(LANE_SDC_SUFFIX).sdc
LANE_SDC_SHIFT := constraints/lane_module/shift$(LANE_SDC_SUFFIX).sdc
LANE_SDC_FILES := $(LANE_SDC) $(LANE_SDC_SHIFT) constraints/lane_module/lane_module.sdc $(LANE_SDC_EXTRA)
LANE_SDC_VIEWS := constraints/lane_module/views$(LANE_SDC_SUFFIX).sdc

# the top's views come from the routed partition
LANE_VIEW_STAGE ?= final
LANE_VIEW_TREE ?= 1

# kit views at the SS, TT and FF corners
# the SRAM has a typical view only, which every corner takes
LANE_PLATFORM := $(FLOW_HOME)/platforms/asap7
LANE_LIB_DIR := $(LANE_PLATFORM)/lib/NLDM
lane_libs = $(foreach vt,LVT RVT SLVT,\
	$(LANE_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(LANE_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LANE_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LANE_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LANE_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz) \
	$(LANE_LIB_DIR)/fakeram_256x64.lib
LANE_LIBS := $(call lane_libs,SS)
LANE_LIBS_slow := $(LANE_LIBS)
LANE_LIBS_typical := $(call lane_libs,TT)
LANE_LIBS_fast := $(call lane_libs,FF)
LANE_LEFS := $(LANE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(LANE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(LANE_PLATFORM)/lef/fakeram_256x64.lef

# flops without a scan twin
LANE_DONT_USE := DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*

LANE_SOURCES = $(shell sed -e 's:#.*::' -e 's://.*::' -e '/^[[:space:]]*[-+]/d' $(LANE_FILELIST) 2>/dev/null)

SIGNOFF ?= signoff
PYTHON_EXE ?= python3

# a step's output goes to its log, whose end is shown if the step fails
lane_log = > $(LANE_DIR)/logs/$(1).log 2>&1 || { tail -20 $(LANE_DIR)/logs/$(1).log; exit 1; }

LANE_ENV = PLATFORM_DIR=$(LANE_PLATFORM) LIB_FILES="$(LANE_LIBS)" LEF_FILES="$(LANE_LEFS)" \
	SDC_FILE=$(LANE_SDC) DONT_USE_CELLS="$(LANE_DONT_USE)"

.PHONY: lane_module-synth lane_module-floorplan lane_module-place lane_module-equiv \
	lane_module-early lane_module-image lane_module-place-fails lane_module-views \
	lane_module-scan-sim lane_module-scan-sim-fails lane_module-cts lane_module-clocks-fails \
	lane_module-route lane_module-final lane_module-gds lane_module-signoff-timing lane_module-signoff lane_module-clean FORCE

lane_module-synth: $(LANE_DIR)/synth.v
lane_module-floorplan: $(LANE_DIR)/5_scan.odb
lane_module-place: $(LANE_DIR)/7_placed.odb $(LANE_DIR)/reports/timing_func.txt $(LANE_DIR)/reports/timing_shift.txt
lane_module-equiv: $(LANE_DIR)/equiv.pass
lane_module-image: doc/images/lane_module_placed.png doc/images/lane_module_routed.png
lane_module-views: $(LANE_DIR)/views/lane_module.lef $(LANE_DIR)/views/lane_module.gds
lane_module-cts: $(LANE_DIR)/9_resized.odb $(LANE_DIR)/reports/clocks.txt
lane_module-route: $(LANE_DIR)/11_route.odb
lane_module-final: $(LANE_DIR)/final.odb $(LANE_DIR)/reports/clocks_final.txt
lane_module-gds: $(LANE_DIR)/final.gds

# stage inputs by content
# each stage depends on a list of hashes, which is rewritten only when a hash
# changes, so that a stage is redone for new content and not for a new date
define lane_inputs
$(LANE_DIR)/$(1).inputs: $(2) FORCE
	@mkdir -p $(LANE_DIR)/logs $(LANE_DIR)/reports
	@tmp=$$$$(mktemp $$@.XXXXXX); { echo '$(3)'; sha256sum $(2); } > $$$$tmp || { rm -f $$$$tmp; exit 1; }; \
	if cmp -s $$$$tmp $$@; then rm $$$$tmp; else mv $$$$tmp $$@; fi
endef

$(eval $(call lane_inputs,synth,$(LANE_FILELIST) $(LANE_SOURCES) tools/synth.tcl $(LANE_SDC_FILES),$(SYNTH) $(LANE_PARAMS) $(LANE_LIBS) $(LANE_DONT_USE)))
$(eval $(call lane_inputs,1_floorplan,$(LANE_DIR)/synth.v $(addprefix $(LANE_SCRIPTS)/,floorplan.tcl libraries.tcl constraints.tcl save.tcl) $(LANE_SDC_FILES),$(LANE_LIBS) $(LANE_LEFS)))

LANE_STAGE_SCRIPTS := session.tcl constraints.tcl save.tcl
# the router's own options, which every session reads
LANE_HOOKS := tools/pnr_hooks.tcl
$(eval $(call lane_inputs,2_pins,$(LANE_DIR)/1_floorplan.odb $(addprefix $(LANE_SCRIPTS)/,pins.tcl $(LANE_STAGE_SCRIPTS)) $(LANE_HOOKS) $(LANE_SDC_FILES),$(LANE_LIBS)))
$(eval $(call lane_inputs,3_taps,$(LANE_DIR)/2_pins.odb $(addprefix $(LANE_SCRIPTS)/,taps.tcl $(LANE_STAGE_SCRIPTS)) $(LANE_HOOKS) $(LANE_SDC_FILES),$(LANE_LIBS)))
$(eval $(call lane_inputs,4_power,$(LANE_DIR)/3_taps.odb $(addprefix $(LANE_SCRIPTS)/,power.tcl $(LANE_STAGE_SCRIPTS)) $(LANE_HOOKS) $(LANE_SDC_FILES),$(LANE_LIBS)))
$(eval $(call lane_inputs,5_scan,$(LANE_DIR)/4_power.odb $(addprefix $(LANE_SCRIPTS)/,scan.tcl $(LANE_STAGE_SCRIPTS)) $(LANE_HOOKS) $(LANE_SDC_FILES),$(LANE_LIBS)))
$(eval $(call lane_inputs,6_global,$(LANE_DIR)/5_scan.odb $(addprefix $(LANE_SCRIPTS)/,place.tcl $(LANE_STAGE_SCRIPTS)) $(LANE_HOOKS) $(LANE_SDC_FILES),$(LANE_LIBS) $(LANE_DONT_USE)))
$(eval $(call lane_inputs,6_stitch,$(LANE_DIR)/6_global.odb $(addprefix $(LANE_SCRIPTS)/,stitch.tcl $(LANE_STAGE_SCRIPTS)) $(LANE_HOOKS) $(LANE_SDC_FILES),$(LANE_LIBS)))
$(eval $(call lane_inputs,7_placed,$(LANE_DIR)/6_stitch.odb $(addprefix $(LANE_SCRIPTS)/,repair.tcl $(LANE_STAGE_SCRIPTS)) $(LANE_HOOKS) $(LANE_SDC_FILES),$(LANE_LIBS) $(LANE_DONT_USE)))
$(eval $(call lane_inputs,8_cts,$(LANE_DIR)/7_placed.odb $(addprefix $(LANE_SCRIPTS)/,cts.tcl $(LANE_STAGE_SCRIPTS)) $(LANE_HOOKS) $(LANE_SDC_FILES),$(LANE_LIBS) $(LANE_DONT_USE)))
$(eval $(call lane_inputs,9_resized,$(LANE_DIR)/8_cts.odb $(addprefix $(LANE_SCRIPTS)/,resize.tcl $(LANE_STAGE_SCRIPTS)) $(LANE_HOOKS) $(LANE_SDC_FILES),$(LANE_LIBS) $(LANE_LIBS_fast) $(LANE_DONT_USE)))
$(eval $(call lane_inputs,10_groute,$(LANE_DIR)/9_resized.odb $(addprefix $(LANE_SCRIPTS)/,groute.tcl $(LANE_STAGE_SCRIPTS)) $(LANE_HOOKS) $(LANE_SDC_FILES),$(LANE_LIBS) $(LANE_LIBS_fast) $(LANE_DONT_USE)))
$(eval $(call lane_inputs,11_route,$(LANE_DIR)/10_groute.odb $(addprefix $(LANE_SCRIPTS)/,route.tcl $(LANE_STAGE_SCRIPTS)) $(LANE_HOOKS) $(LANE_SDC_FILES),$(LANE_LIBS)))
$(eval $(call lane_inputs,final,$(LANE_DIR)/11_route.odb $(addprefix $(LANE_SCRIPTS)/,final.tcl $(LANE_STAGE_SCRIPTS)) $(LANE_HOOKS) $(LANE_SDC_FILES),$(LANE_LIBS)))
$(eval $(call lane_inputs,timing,$(LANE_DIR)/7_placed.odb $(addprefix $(LANE_SCRIPTS)/,timing.tcl $(LANE_STAGE_SCRIPTS)) $(LANE_HOOKS) $(LANE_SDC_FILES),$(LANE_LIBS)))
$(eval $(call lane_inputs,views,$(LANE_DIR)/$(LANE_VIEW_STAGE).odb $(addprefix $(LANE_SCRIPTS)/,views.tcl $(LANE_STAGE_SCRIPTS)) $(LANE_HOOKS) $(LANE_SDC_VIEWS) $(LANE_SDC_FILES),$(LANE_VIEW_TREE) $(LANE_LIBS_slow) $(LANE_LIBS_typical) $(LANE_LIBS_fast)))
$(eval $(call lane_inputs,equiv,$(LANE_DIR)/7_placed.v $(LANE_FILELIST) $(LANE_SOURCES) tools/equiv.py,$(LANE_PARAMS) $(LANE_LIBS)))

# synthesis
$(LANE_DIR)/synth.v: $(LANE_DIR)/synth.inputs
	@echo "lane_module: synthesis"
	@SYNTH_TOP=lane_module SYNTH_FILELIST=$(LANE_FILELIST) SYNTH_PARAMS="$(LANE_PARAMS)" \
	SYNTH_LIBS="$(LANE_LIBS)" SYNTH_LEFS="$(LANE_LEFS)" SYNTH_DONT_USE="$(LANE_DONT_USE)" \
	SYNTH_SDC=$(LANE_SDC) SYNTH_SDC_DIR=/opt/signoff SYNTH_NETLIST=$@ SYNTH_STAGES=$(LANE_DIR)/synth_stages \
	SYNTH_REPORTS=$(LANE_DIR)/reports/synth SYNTH_THREADS=$(THREADS) \
	$(SYNTH) tools/synth.tcl $(call lane_log,synth)
	@$(PYTHON) $(LANE_SCRIPTS)/cell_summary.py $(LANE_DIR)/reports/synth/cells.txt | tee $(LANE_DIR)/reports/synth/summary.txt

# floorplan to placement, one saved database a stage
$(LANE_DIR)/1_floorplan.odb: $(LANE_DIR)/1_floorplan.inputs
	@echo "lane_module: floorplan"
	@env $(LANE_ENV) NETLIST=$(LANE_DIR)/synth.v STAGE_OUT=$(LANE_DIR)/1_floorplan \
	$(PNR) $(LANE_SCRIPTS)/floorplan.tcl $(call lane_log,1_floorplan)

$(LANE_DIR)/2_pins.odb: $(LANE_DIR)/2_pins.inputs
$(LANE_DIR)/3_taps.odb: $(LANE_DIR)/3_taps.inputs
$(LANE_DIR)/4_power.odb: $(LANE_DIR)/4_power.inputs
$(LANE_DIR)/5_scan.odb: $(LANE_DIR)/5_scan.inputs
$(LANE_DIR)/6_global.odb: $(LANE_DIR)/6_global.inputs
$(LANE_DIR)/6_stitch.odb: $(LANE_DIR)/6_stitch.inputs
$(LANE_DIR)/7_placed.odb: $(LANE_DIR)/7_placed.inputs

# each stage's database and script
LANE_STAGE_2_pins := 1_floorplan pins
LANE_STAGE_3_taps := 2_pins taps
LANE_STAGE_4_power := 3_taps power
LANE_STAGE_5_scan := 4_power scan
LANE_STAGE_6_global := 5_scan place
LANE_STAGE_6_stitch := 6_global stitch
LANE_STAGE_7_placed := 6_stitch repair

$(addprefix $(LANE_DIR)/,2_pins.odb 3_taps.odb 4_power.odb 5_scan.odb 6_global.odb 6_stitch.odb 7_placed.odb): $(LANE_DIR)/%.odb:
	@echo "lane_module: $*"
	@env $(LANE_ENV) STAGE_IN=$(LANE_DIR)/$(word 1,$(LANE_STAGE_$*)) STAGE_OUT=$(LANE_DIR)/$* \
	$(PNR) $(LANE_SCRIPTS)/$(word 2,$(LANE_STAGE_$*)).tcl $(call lane_log,$*)

$(LANE_DIR)/6_stitch.chains: $(LANE_DIR)/6_stitch.odb
$(LANE_DIR)/7_placed.v $(LANE_DIR)/7_placed.def: $(LANE_DIR)/7_placed.odb

# clock trees, then repair at the slow and fast corners with the port budgets
# following the tree
$(LANE_DIR)/8_cts.odb: $(LANE_DIR)/8_cts.inputs
	@echo "lane_module: 8_cts"
	@env $(LANE_ENV) STAGE_IN=$(LANE_DIR)/7_placed STAGE_OUT=$(LANE_DIR)/8_cts \
	$(PNR) $(LANE_SCRIPTS)/cts.tcl $(call lane_log,8_cts)

$(LANE_DIR)/9_resized.odb: $(LANE_DIR)/9_resized.inputs
	@echo "lane_module: 9_resized"
	@env $(LANE_ENV) FAST_LIB_FILES="$(LANE_LIBS_fast)" CLOCK_TREE_BUILT=1 \
	STAGE_IN=$(LANE_DIR)/8_cts STAGE_OUT=$(LANE_DIR)/9_resized \
	$(PNR) $(LANE_SCRIPTS)/resize.tcl $(call lane_log,9_resized)

# insertion delay and skew against the clock plan, after repair on placement
# wires and on the routed partition
$(eval $(call lane_inputs,clocks,$(LANE_DIR)/9_resized.odb $(addprefix $(LANE_SCRIPTS)/,clocks.tcl $(LANE_STAGE_SCRIPTS)) $(LANE_HOOKS) $(LANE_SDC_FILES),$(LANE_LIBS)))
$(eval $(call lane_inputs,clocks_final,$(LANE_DIR)/final.odb $(addprefix $(LANE_SCRIPTS)/,clocks.tcl $(LANE_STAGE_SCRIPTS)) $(LANE_HOOKS) $(LANE_SDC_FILES),$(LANE_LIBS)))
$(LANE_DIR)/reports/clocks.txt: $(LANE_DIR)/clocks.inputs
	@env $(LANE_ENV) CLOCK_TREE_BUILT=1 STAGE_IN=$(LANE_DIR)/9_resized STAGE_OUT=$@ \
	$(PNR) $(LANE_SCRIPTS)/clocks.tcl $(call lane_log,clocks)
	@cat $@

$(LANE_DIR)/reports/clocks_final.txt: $(LANE_DIR)/clocks_final.inputs
	@env $(LANE_ENV) CLOCK_TREE_BUILT=1 EXTRACTED=1 STAGE_IN=$(LANE_DIR)/final STAGE_OUT=$@ \
	$(PNR) $(LANE_SCRIPTS)/clocks.tcl $(call lane_log,clocks_final)
	@cat $@

# the clock report refuses a layout without a tree
lane_module-clocks-fails: $(LANE_DIR)/7_placed.odb
	@mkdir -p $(LANE_DIR)/cases
	@if env $(LANE_ENV) CLOCK_TREE_BUILT=1 STAGE_IN=$(LANE_DIR)/7_placed STAGE_OUT=$(LANE_DIR)/cases/clocks_placed.txt \
		$(PNR) $(LANE_SCRIPTS)/clocks.tcl > $(LANE_DIR)/cases/clocks_placed.log 2>&1; then \
		echo "not refused: clock report on a layout without a tree"; exit 1; \
	elif grep -q 'so no tree is built' $(LANE_DIR)/cases/clocks_placed.log; then \
		grep -h 'no tree is built' $(LANE_DIR)/cases/clocks_placed.log; echo "refused: clock report on a layout without a tree"; \
	else tail -3 $(LANE_DIR)/cases/clocks_placed.log; echo "failed for another reason"; exit 1; fi

# global route, judged by its overflow before detailed routing
$(LANE_DIR)/10_groute.odb: $(LANE_DIR)/10_groute.inputs
	@echo "lane_module: 10_groute"
	@env $(LANE_ENV) FAST_LIB_FILES="$(LANE_LIBS_fast)" CLOCK_TREE_BUILT=1 \
	STAGE_IN=$(LANE_DIR)/9_resized STAGE_OUT=$(LANE_DIR)/10_groute \
	$(PNR) $(LANE_SCRIPTS)/groute.tcl $(call lane_log,10_groute)

# detailed route, then fill
$(LANE_DIR)/11_route.odb: $(LANE_DIR)/11_route.inputs
	@echo "lane_module: 11_route"
	@env $(LANE_ENV) CLOCK_TREE_BUILT=1 STAGE_IN=$(LANE_DIR)/10_groute STAGE_OUT=$(LANE_DIR)/11_route \
	$(PNR) $(LANE_SCRIPTS)/route.tcl $(call lane_log,11_route)

$(LANE_DIR)/final.odb: $(LANE_DIR)/final.inputs
	@echo "lane_module: final"
	@env $(LANE_ENV) CLOCK_TREE_BUILT=1 STAGE_IN=$(LANE_DIR)/11_route STAGE_OUT=$(LANE_DIR)/final \
	$(PNR) $(LANE_SCRIPTS)/final.tcl $(call lane_log,final)
	@grep -h '^fill:' $(LANE_DIR)/logs/final.log

$(LANE_DIR)/final.def $(LANE_DIR)/final.v: $(LANE_DIR)/final.odb

# GDS from the kit's cell layouts; the SRAM has none of its own and stays empty
LANE_CELL_GDS := $(foreach vt,R L SL,$(LANE_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(LANE_DIR)/final.gds: $(LANE_DIR)/final.def $(LANE_SCRIPTS)/gds.py
	@echo "lane_module: GDS"
	@$(PYTHON_EXE) $(LANE_SCRIPTS)/gds.py $(LANE_PLATFORM)/KLayout/asap7.lyt $(LANE_DIR)/final.def $(LANE_DIR)/final.tmp.gds 'fakeram_.*' \
		"$(LANE_LEFS)" "$(LANE_CELL_GDS)" $(call lane_log,gds)
	@mv $(LANE_DIR)/final.tmp.gds $@
	@tail -1 $(LANE_DIR)/logs/gds.log

# placed timing in both modes
$(LANE_DIR)/reports/timing_func.txt $(LANE_DIR)/reports/timing_shift.txt &: $(LANE_DIR)/timing.inputs
	@for mode in func shift; do \
	env $(LANE_ENV) SDC_FILE=constraints/lane_module/$${mode}$(LANE_SDC_SUFFIX).sdc STAGE_IN=$(LANE_DIR)/7_placed STAGE_OUT=$(LANE_DIR)/reports/timing_$$mode \
	$(PNR) $(LANE_SCRIPTS)/timing.tcl $(call lane_log,timing_$$mode); \
	grep -h '^\(mode\|setup\|hold\|cells\)' $(LANE_DIR)/reports/timing_$$mode.txt; \
	done

# views for the top
# each corner's Liberty is written in a session with that corner alone, because
# with several loaded every view gets the slow clock-to-output
$(LANE_DIR)/views/lane_module.lef: $(LANE_DIR)/views.inputs
	@echo "lane_module: views from $(LANE_VIEW_STAGE)"
	@rm -rf $(LANE_DIR)/views && mkdir -p $(LANE_DIR)/views
	@for corner in slow typical fast; do \
	case $$corner in slow) libs="$(LANE_LIBS_slow)";; typical) libs="$(LANE_LIBS_typical)";; fast) libs="$(LANE_LIBS_fast)";; esac; \
	env $(LANE_ENV) LIB_FILES="$$libs" SDC_FILE=$(LANE_SDC_VIEWS) CLOCK_TREE_BUILT=$(LANE_VIEW_TREE) \
		VIEW_CORNER=$$corner VIEWS_DIR=$(LANE_DIR)/views STAGE_IN=$(LANE_DIR)/$(LANE_VIEW_STAGE) STAGE_OUT=$(LANE_DIR)/views/unused \
		$(PNR) $(LANE_SCRIPTS)/views.tcl $(call lane_log,views_$$corner); \
	done
	@ls -l $(LANE_DIR)/views

$(LANE_DIR)/views/lane_module.gds: $(LANE_DIR)/final.gds $(LANE_DIR)/views/lane_module.lef
	@cp $< $@

# equivalence of the placed netlist, with scan_en held at 0
$(LANE_DIR)/equiv.pass: $(LANE_DIR)/equiv.inputs
	@echo "lane_module: equivalence of the placed netlist"
	@rm -f $@
	@$(EQUIV) --top lane_module --filelist $(LANE_FILELIST) $(addprefix --param ,$(LANE_PARAMS)) \
	$(addprefix --lib ,$(LANE_LIBS)) --netlist $(LANE_DIR)/7_placed.v --stages $(LANE_DIR)/synth_stages \
	--work $(LANE_DIR)/equiv --clock core_clk --clock fwd_clk --hold scan_en=0 --reset core_rst_n=0 \
	--remove-output scan_out $(call lane_log,equiv)
	@tail -2 $(LANE_DIR)/logs/equiv.log | tee $@

# the placement stage refuses each broken input of tests/cases
define lane_refused
	env $(LANE_ENV) $(2) STAGE_OUT=$(LANE_DIR)/cases/$(1) $(PNR) $(LANE_SCRIPTS)/place.tcl \
		> $(LANE_DIR)/cases/$(1).log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '$(3)' $(LANE_DIR)/cases/$(1).log; then echo "refused: $(1)"; \
	else echo "not refused: $(1), see $(LANE_DIR)/cases/$(1).log"; exit 1; fi
endef

lane_module-place-fails: $(LANE_DIR)/5_scan.odb
	@rm -rf $(LANE_DIR)/cases && mkdir -p $(LANE_DIR)/cases
	@$(call lane_refused,no_port_delays,SDC_FILE=tests/cases/lane_module_no_port_delays.sdc STAGE_IN=$(LANE_DIR)/5_scan,leave endpoints untimed)
	@$(call lane_refused,unmatched,SDC_FILE=tests/cases/lane_module_unmatched.sdc STAGE_IN=$(LANE_DIR)/5_scan,sts_ready matches nothing)
	@STAGE_IN=$(LANE_DIR)/5_scan STAGE_OUT=$(LANE_DIR)/cases/macro_overlap_in \
		$(PNR) tests/cases/lane_module_macro_overlap.tcl > $(LANE_DIR)/cases/macro_overlap_in.log 2>&1
	@$(call lane_refused,macro_overlap,STAGE_IN=$(LANE_DIR)/cases/macro_overlap_in,overlap)
	@STAGE_IN=$(LANE_DIR)/5_scan STAGE_OUT=$(LANE_DIR)/cases/floating_supply_in \
		$(PNR) tests/cases/lane_module_floating_supply.tcl > $(LANE_DIR)/cases/floating_supply_in.log 2>&1
	@$(call lane_refused,floating_supply,STAGE_IN=$(LANE_DIR)/cases/floating_supply_in,is not on a POWER net)

# constraints and taps on the placed layout, with the level's own configuration
LANE_SIGNOFF_CONFIG ?= signoff/lane_module.toml
lane_module-early: $(LANE_DIR)/7_placed.def
	$(SIGNOFF) run $(LANE_SIGNOFF_CONFIG) --early $(LANE_DIR)/7_placed.def --out $(LANE_DIR)/early -j $(THREADS)

# picture of the placed partition
# the picture is reduced to a palette of 216 colours to stay small
doc/images/lane_module_placed.png: $(LANE_DIR)/7_placed.def $(LANE_SCRIPTS)/image.tcl $(LANE_SCRIPTS)/png_palette.py
	@mkdir -p doc/images
	@QT_QPA_PLATFORM=offscreen LEF_FILES="$(LANE_LEFS)" STAGE_IN=$(LANE_DIR)/7_placed IMAGE=$(LANE_DIR)/placed.png IMAGE_LAYERS=M5 \
	openroad -exit -no_init -threads $(THREADS) $(LANE_SCRIPTS)/image.tcl $(call lane_log,image)
	@$(PYTHON) $(LANE_SCRIPTS)/png_palette.py $(LANE_DIR)/placed.png $@ \
		generated by make lane_module-image with $(LANE_SCRIPTS)/image.tcl and $(LANE_SCRIPTS)/png_palette.py
	@test $$(stat -c %s $@) -lt 300000 || { echo "$@ is 300 KB or more"; exit 1; }

# scan shift through every chain of the netlist
LANE_SCAN_NETLIST ?= $(LANE_DIR)/final.v
LANE_CELL_MODELS := $(LANE_PLATFORM)/verilog/stdcell
lane_scan_sim = $(PYTHON) scripts/scan_shift_sim.py prepare --chains $(LANE_DIR)/6_stitch.chains --work $(2) \
		--netlist $(1) --models $(LANE_CELL_MODELS) --ram-model sim/fakeram_256x64.sv && \
	$(call sim_gates,$(2)/files.f,scan_shift_tb) > $(2)/sim.log 2>&1 && \
	$(PYTHON) scripts/scan_shift_sim.py check --chains $(LANE_DIR)/6_stitch.chains --work $(2)

lane_module-scan-sim: $(LANE_SCAN_NETLIST) $(LANE_DIR)/6_stitch.chains
	@rm -rf $(LANE_DIR)/scan_sim && mkdir -p $(LANE_DIR)/scan_sim
	@$(call lane_scan_sim,$(LANE_SCAN_NETLIST),$(LANE_DIR)/scan_sim) > $(LANE_DIR)/reports/scan_sim.txt 2>&1; \
	status=$$?; cat $(LANE_DIR)/reports/scan_sim.txt; exit $$status

# the same simulation refuses a chain that bypasses one flop
lane_module-scan-sim-fails: $(LANE_SCAN_NETLIST) $(LANE_DIR)/6_stitch.chains
	@rm -rf $(LANE_DIR)/scan_sim_broken && mkdir -p $(LANE_DIR)/scan_sim_broken
	@$(PYTHON) tests/cases/lane_module_scan_break.py $(LANE_SCAN_NETLIST) $(LANE_DIR)/6_stitch.chains 2 100 \
		$(LANE_DIR)/scan_sim_broken/broken.v
	@if $(call lane_scan_sim,$(LANE_DIR)/scan_sim_broken/broken.v,$(LANE_DIR)/scan_sim_broken) \
		> $(LANE_DIR)/scan_sim_broken/result.txt 2>&1; then \
		cat $(LANE_DIR)/scan_sim_broken/result.txt; echo "not refused: broken scan chain"; exit 1; \
	elif grep -q '^chain 2 (core_clk): broken' $(LANE_DIR)/scan_sim_broken/result.txt; then \
		grep broken $(LANE_DIR)/scan_sim_broken/result.txt; echo "refused: broken scan chain"; \
	else cat $(LANE_DIR)/scan_sim_broken/result.txt; echo "failed for another reason"; exit 1; fi

# sign-off of the routed layout, the timing groups alone between layouts
lane_module-signoff-timing: $(LANE_DIR)/final.def
	$(SIGNOFF) run $(LANE_SIGNOFF_CONFIG) --only slack,electrical,clocks,sdc,constrained \
		--out $(LANE_DIR)/signoff_timing -j $(THREADS)

LANE_SIGNOFF_THREADS ?= $(THREADS)
lane_module-signoff: $(LANE_DIR)/final.def $(LANE_DIR)/final.gds
	$(SIGNOFF) run signoff/lane_module.toml --out $(LANE_DIR)/signoff -j $(LANE_SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

# picture of the routed partition
doc/images/lane_module_routed.png: $(LANE_DIR)/final.def $(LANE_SCRIPTS)/image.tcl $(LANE_SCRIPTS)/png_palette.py
	@mkdir -p doc/images
	@QT_QPA_PLATFORM=offscreen LEF_FILES="$(LANE_LEFS)" STAGE_IN=$(LANE_DIR)/final IMAGE=$(LANE_DIR)/routed.png \
	IMAGE_LAYERS="M3 M4" openroad -exit -no_init -threads $(THREADS) $(LANE_SCRIPTS)/image.tcl $(call lane_log,image_routed)
	@$(PYTHON) $(LANE_SCRIPTS)/png_palette.py $(LANE_DIR)/routed.png $@ \
		generated by make lane_module-image with $(LANE_SCRIPTS)/image.tcl and $(LANE_SCRIPTS)/png_palette.py
	@test $$(stat -c %s $@) -lt 300000 || { echo "$@ is 300 KB or more"; exit 1; }

lane_module-clean:
	rm -rf $(LANE_DIR)
