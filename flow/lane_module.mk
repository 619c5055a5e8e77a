include tools/tools.mk

BUILD ?= build
LANE_DIR := $(BUILD)/lane_module
LANE_FILELIST ?= rtl/lane_module.f
LANE_PARAMS ?= SEG_WIDTH=16
LANE_SCRIPTS := flow/lane_module
LANE_SDC := constraints/lane_module/func.sdc
LANE_SDC_SHIFT := constraints/lane_module/shift.sdc
LANE_SDC_FILES := $(LANE_SDC) $(LANE_SDC_SHIFT) constraints/lane_module/lane_module.sdc

# kit views, slow corner
LANE_PLATFORM := $(FLOW_HOME)/platforms/asap7
LANE_LIB_DIR := $(LANE_PLATFORM)/lib/NLDM
LANE_LIBS := $(foreach vt,LVT RVT SLVT,\
	$(LANE_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(LANE_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(LANE_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(LANE_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LANE_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
	$(LANE_LIB_DIR)/fakeram_256x64.lib
LANE_LEFS := $(LANE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(LANE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(LANE_PLATFORM)/lef/fakeram_256x64.lef

# flops without a scan twin
LANE_DONT_USE := DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*

LANE_SOURCES = $(shell sed -e 's:#.*::' -e 's://.*::' -e '/^[[:space:]]*[-+]/d' $(LANE_FILELIST) 2>/dev/null)

SIGNOFF ?= signoff

# a step's output goes to its log, whose end is shown if the step fails
lane_log = > $(LANE_DIR)/logs/$(1).log 2>&1 || { tail -20 $(LANE_DIR)/logs/$(1).log; exit 1; }

LANE_ENV = PLATFORM_DIR=$(LANE_PLATFORM) LIB_FILES="$(LANE_LIBS)" LEF_FILES="$(LANE_LEFS)" \
	SDC_FILE=$(LANE_SDC) DONT_USE_CELLS="$(LANE_DONT_USE)"

.PHONY: lane_module-synth lane_module-floorplan lane_module-place lane_module-equiv \
	lane_module-early lane_module-image lane_module-place-fails lane_module-clean FORCE

lane_module-synth: $(LANE_DIR)/synth.v
lane_module-floorplan: $(LANE_DIR)/5_scan.odb
lane_module-place: $(LANE_DIR)/7_placed.odb $(LANE_DIR)/reports/timing_func.txt $(LANE_DIR)/reports/timing_shift.txt
lane_module-equiv: $(LANE_DIR)/equiv.pass
lane_module-image: doc/images/lane_module_placed.png

# stage inputs by content
# each stage depends on a list of hashes, which is rewritten only when a hash
# changes, so that a stage is redone for new content and not for a new date
define lane_inputs
$(LANE_DIR)/$(1).inputs: $(2) FORCE
	@mkdir -p $(LANE_DIR)/logs $(LANE_DIR)/reports
	@{ echo '$(3)'; sha256sum $(2); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call lane_inputs,synth,$(LANE_FILELIST) $(LANE_SOURCES) tools/synth.tcl $(LANE_SDC_FILES),$(SYNTH) $(LANE_PARAMS) $(LANE_LIBS) $(LANE_DONT_USE)))
$(eval $(call lane_inputs,1_floorplan,$(LANE_DIR)/synth.v $(addprefix $(LANE_SCRIPTS)/,floorplan.tcl libraries.tcl constraints.tcl save.tcl) $(LANE_SDC_FILES),$(LANE_LIBS) $(LANE_LEFS)))

LANE_STAGE_SCRIPTS := session.tcl constraints.tcl save.tcl
$(eval $(call lane_inputs,2_pins,$(LANE_DIR)/1_floorplan.odb $(addprefix $(LANE_SCRIPTS)/,pins.tcl $(LANE_STAGE_SCRIPTS)) $(LANE_SDC_FILES),$(LANE_LIBS)))
$(eval $(call lane_inputs,3_taps,$(LANE_DIR)/2_pins.odb $(addprefix $(LANE_SCRIPTS)/,taps.tcl $(LANE_STAGE_SCRIPTS)) $(LANE_SDC_FILES),$(LANE_LIBS)))
$(eval $(call lane_inputs,4_power,$(LANE_DIR)/3_taps.odb $(addprefix $(LANE_SCRIPTS)/,power.tcl $(LANE_STAGE_SCRIPTS)) $(LANE_SDC_FILES),$(LANE_LIBS)))
$(eval $(call lane_inputs,5_scan,$(LANE_DIR)/4_power.odb $(addprefix $(LANE_SCRIPTS)/,scan.tcl $(LANE_STAGE_SCRIPTS)) $(LANE_SDC_FILES),$(LANE_LIBS)))
$(eval $(call lane_inputs,6_global,$(LANE_DIR)/5_scan.odb $(addprefix $(LANE_SCRIPTS)/,place.tcl $(LANE_STAGE_SCRIPTS)) $(LANE_SDC_FILES),$(LANE_LIBS) $(LANE_DONT_USE)))
$(eval $(call lane_inputs,7_placed,$(LANE_DIR)/6_global.odb $(addprefix $(LANE_SCRIPTS)/,repair.tcl $(LANE_STAGE_SCRIPTS)) $(LANE_SDC_FILES),$(LANE_LIBS) $(LANE_DONT_USE)))
$(eval $(call lane_inputs,timing,$(LANE_DIR)/7_placed.odb $(addprefix $(LANE_SCRIPTS)/,timing.tcl $(LANE_STAGE_SCRIPTS)) $(LANE_SDC_FILES),$(LANE_LIBS)))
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
$(LANE_DIR)/7_placed.odb: $(LANE_DIR)/7_placed.inputs

# each stage's database and script
LANE_STAGE_2_pins := 1_floorplan pins
LANE_STAGE_3_taps := 2_pins taps
LANE_STAGE_4_power := 3_taps power
LANE_STAGE_5_scan := 4_power scan
LANE_STAGE_6_global := 5_scan place
LANE_STAGE_7_placed := 6_global repair

$(addprefix $(LANE_DIR)/,2_pins.odb 3_taps.odb 4_power.odb 5_scan.odb 6_global.odb 7_placed.odb): $(LANE_DIR)/%.odb:
	@echo "lane_module: $*"
	@env $(LANE_ENV) STAGE_IN=$(LANE_DIR)/$(word 1,$(LANE_STAGE_$*)) STAGE_OUT=$(LANE_DIR)/$* \
	$(PNR) $(LANE_SCRIPTS)/$(word 2,$(LANE_STAGE_$*)).tcl $(call lane_log,$*)

$(LANE_DIR)/7_placed.v $(LANE_DIR)/7_placed.def: $(LANE_DIR)/7_placed.odb

# placed timing in both modes
$(LANE_DIR)/reports/timing_func.txt $(LANE_DIR)/reports/timing_shift.txt &: $(LANE_DIR)/timing.inputs
	@for mode in func shift; do \
	env $(LANE_ENV) SDC_FILE=constraints/lane_module/$$mode.sdc STAGE_IN=$(LANE_DIR)/7_placed STAGE_OUT=$(LANE_DIR)/reports/timing_$$mode \
	$(PNR) $(LANE_SCRIPTS)/timing.tcl $(call lane_log,timing_$$mode); \
	grep -h '^\(mode\|setup\|hold\|cells\)' $(LANE_DIR)/reports/timing_$$mode.txt; \
	done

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

# constraints and taps on the placed layout
lane_module-early: $(LANE_DIR)/7_placed.def
	$(SIGNOFF) run signoff/lane_module.toml --early $(LANE_DIR)/7_placed.def --out $(LANE_DIR)/early -j $(THREADS)

# picture of the placed partition
# the picture is reduced to a palette of 216 colours to stay small
doc/images/lane_module_placed.png: $(LANE_DIR)/7_placed.def $(LANE_SCRIPTS)/image.tcl $(LANE_SCRIPTS)/png_palette.py
	@mkdir -p doc/images
	@QT_QPA_PLATFORM=offscreen LEF_FILES="$(LANE_LEFS)" STAGE_IN=$(LANE_DIR)/7_placed IMAGE=$(LANE_DIR)/placed.png \
	openroad -exit -no_init -threads $(THREADS) $(LANE_SCRIPTS)/image.tcl $(call lane_log,image)
	@$(PYTHON) $(LANE_SCRIPTS)/png_palette.py $(LANE_DIR)/placed.png $@ \
		generated by make lane_module-image with $(LANE_SCRIPTS)/image.tcl and $(LANE_SCRIPTS)/png_palette.py
	@test $$(stat -c %s $@) -lt 300000 || { echo "$@ is 300 KB or more"; exit 1; }

lane_module-clean:
	rm -rf $(LANE_DIR)
