# late kit update: the updated platform and the count of withdrawn instances
KIT_DIR = $(BUILD)/kit_update
KIT_PLATFORM = $(KIT_DIR)/platform
KIT_INSTALLED = $(FLOW_HOME)/platforms/asap7
KIT_JOBS ?= 2
KIT_WITHDRAWN = $(KIT_PLATFORM)/withdrawn.txt
KIT_FROZEN_DEFS ?= $(BUILD)/lane_module/final.def $(BUILD)/d2d_adapter/final.def
KIT_CLEAN_CASES = tests/cases/eco_clean.def tests/cases/eco_clean.v
KIT_CHECK = KIT_INSTALLED=$(KIT_INSTALLED) KIT_CASE=tests/cases/eco_clean.def $(PNR) eco/read_platform.tcl

.PHONY: kit-update kit-update-fails withdrawn-cells withdrawn-cells-frozen withdrawn-cells-clean

kit-update: $(KIT_WITHDRAWN)

$(KIT_DIR)/%: THREADS = $(KIT_JOBS)
kit-update-fails: THREADS = $(KIT_JOBS)

# the platform is written aside and replaces the last one only once the
# router has read every view back and extracted the test wires with its rules
$(KIT_WITHDRAWN): eco/kit_update.py eco/read_platform.tcl tests/cases/eco_clean.def
	@rm -rf $(KIT_PLATFORM).new $(KIT_DIR)/check && mkdir -p $(KIT_DIR)/check
	@$(PYTHON) eco/kit_update.py $(KIT_PLATFORM).new --platform $(KIT_INSTALLED) --jobs $(KIT_JOBS) \
		> $(KIT_DIR)/kit_update.txt 2>&1 || { cat $(KIT_DIR)/kit_update.txt; exit 1; }
	@cat $(KIT_DIR)/kit_update.txt
	@KIT_PLATFORM=$(KIT_PLATFORM).new KIT_RESULTS=$(KIT_DIR)/check $(KIT_CHECK) > $(KIT_DIR)/check/log.txt 2>&1 \
		|| { grep -h 'kit check\|Error' $(KIT_DIR)/check/log.txt | tail -12; exit 1; }
	@grep -h '^kit check' $(KIT_DIR)/check/log.txt
	@rm -rf $(KIT_PLATFORM) && mv $(KIT_PLATFORM).new $(KIT_PLATFORM)

# the update must refuse a platform with a short rules table, no M4 RC or a
# missing cell, and the read-back must refuse rules that were not scaled
KIT_FAULT_rules-short = rcx_patterns.rules:[0-9]*: DIST row has
KIT_FAULT_setrc-no-m4 = no set_layer_rc capacitance for M4
KIT_FAULT_lib-no-bufx2 = flavour R: corners withdraw different cells
kit-update-fails: $(KIT_WITHDRAWN)
	@for fault in rules-short setrc-no-m4 lib-no-bufx2; do \
		case $$fault in rules-short) pattern='$(KIT_FAULT_rules-short)';; setrc-no-m4) pattern='$(KIT_FAULT_setrc-no-m4)';; \
			*) pattern='$(KIT_FAULT_lib-no-bufx2)';; esac; \
		work=$(KIT_DIR)/fails/$$fault; rm -rf $$work; mkdir -p $$work; \
		$(PYTHON) tests/cases/kit_update_bad.py $(KIT_INSTALLED) $$work/installed $$fault || exit 1; \
		if $(PYTHON) eco/kit_update.py $$work/platform --platform $$work/installed --jobs $(KIT_JOBS) > $$work/log.txt 2>&1; then \
			echo "not refused: $$fault"; exit 1; \
		elif grep -q "$$pattern" $$work/log.txt; then cat $$work/log.txt; echo "refused: $$fault"; \
		else tail -3 $$work/log.txt; echo "failed for another reason: $$fault"; exit 1; fi; \
	done
	@mkdir -p $(KIT_DIR)/fails/unscaled
	@if KIT_PLATFORM=$(KIT_PLATFORM) KIT_INSTALLED=$(KIT_PLATFORM) KIT_CASE=tests/cases/eco_clean.def \
		KIT_RESULTS=$(KIT_DIR)/fails/unscaled $(PNR) eco/read_platform.tcl > $(KIT_DIR)/fails/unscaled/log.txt 2>&1; then \
		echo "not refused: unscaled rules"; exit 1; \
	elif grep -q 'does not follow the update' $(KIT_DIR)/fails/unscaled/log.txt; then \
		grep -h 'FAIL' $(KIT_DIR)/fails/unscaled/log.txt; echo "refused: unscaled rules"; \
	else tail -3 $(KIT_DIR)/fails/unscaled/log.txt; echo "failed for another reason: unscaled rules"; exit 1; fi

# instances of withdrawn cells in the routed layouts of both levels
# The layouts are checked in the recipe rather than named as prerequisites,
# so that make does not rebuild them.
kit_frozen_defs = for file in $(KIT_FROZEN_DEFS); do test -f $$file || { echo "missing: $$file"; exit 1; }; done

withdrawn-cells: $(KIT_WITHDRAWN)
	@$(kit_frozen_defs)
	@$(PYTHON) eco/withdrawn_cells.py $(KIT_WITHDRAWN) $(KIT_FROZEN_DEFS)

# the frozen layouts hold withdrawn cells, so the check must fail on them
# with a count, and not on an error of its own (exit 2)
withdrawn-cells-frozen: $(KIT_WITHDRAWN)
	@$(kit_frozen_defs)
	@mkdir -p $(KIT_DIR)
	@$(PYTHON) eco/withdrawn_cells.py $(KIT_WITHDRAWN) $(KIT_FROZEN_DEFS) > $(KIT_DIR)/frozen.txt 2>&1; status=$$?; \
	cat $(KIT_DIR)/frozen.txt; \
	if [ $$status -eq 0 ]; then echo "not refused: frozen layouts"; exit 1; \
	elif [ $$status -eq 1 ] && grep -q '^[^ ].*: [1-9][0-9]* instances of withdrawn cells' $(KIT_DIR)/frozen.txt; then \
		echo "refused: frozen layouts"; \
	else echo "failed for another reason"; exit 1; fi

withdrawn-cells-clean: $(KIT_WITHDRAWN)
	@$(PYTHON) eco/withdrawn_cells.py $(KIT_WITHDRAWN) $(KIT_CLEAN_CASES)

# kit update ECO of the routed partition, then of the routed top on the partition's ECO views
# Each level starts from its frozen routed database, which is hashed into a list of inputs rather than named as
# a prerequisite, so that make never rebuilds the frozen flow from here.
ECO_THREADS ?= 4
# each level's whole sign-off run of the ECO layout
ECO_SIGNOFF_THREADS ?= 8
ECO_LANE_SIGNOFF_THREADS ?= $(ECO_SIGNOFF_THREADS)
ECO_TOP_SIGNOFF_THREADS ?= $(ECO_SIGNOFF_THREADS)
ECO_LANE_FROZEN ?= $(BUILD)/lane_module
ECO_TOP_FROZEN ?= $(BUILD)/d2d_adapter
ECO_LANE_DIR = $(BUILD)/lane_module_eco
ECO_TOP_DIR = $(BUILD)/d2d_adapter_eco
ECO_INSTALLED_LIB_DIR = $(KIT_INSTALLED)/lib/NLDM
# hold buffers that repair put in are taken out, and hold is repaired again with the kept cells
ECO_HOLD_BUFFERS = HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*
ECO_LIB_DIR = $(KIT_PLATFORM)/lib/NLDM

$(ECO_LANE_DIR)/%: THREADS = $(ECO_THREADS)
$(ECO_TOP_DIR)/%: THREADS = $(ECO_THREADS)

# Liberty of a platform's library folder $(1) at corner $(2), the SRAM's typical view last
eco_libs = $(foreach vt,LVT RVT SLVT,$(1)/asap7sc7p5t_SEQ_$(vt)_$(2)_nldm_220123.lib \
	$(1)/asap7sc7p5t_INVBUF_$(vt)_$(2)_nldm_220122.lib.gz $(1)/asap7sc7p5t_SIMPLE_$(vt)_$(2)_nldm_211120.lib.gz \
	$(1)/asap7sc7p5t_AO_$(vt)_$(2)_nldm_211120.lib.gz $(1)/asap7sc7p5t_OA_$(vt)_$(2)_nldm_211120.lib.gz) \
	$(1)/fakeram_256x64.lib

# inputs by content, the frozen database among them
define eco_inputs
$(1): $(2) FORCE
	@mkdir -p $$(dir $(1))
	@for file in $(3); do test -f $$$$file || { echo "missing: $$$$file"; exit 1; }; done
	@tmp=$$$$(mktemp $$@.XXXXXX); { echo '$(4)'; sha256sum $(2) $(3); } > $$$$tmp || { rm -f $$$$tmp; exit 1; }; \
	if cmp -s $$$$tmp $$@; then rm $$$$tmp; else mv $$$$tmp $$@; fi
endef

eco_log = > $(1).log 2>&1 || { tail -20 $(1).log; exit 1; }

.PHONY: eco eco-lane_module eco-d2d_adapter

# the top reads the partition's ECO views, so the partition comes first
eco:
	$(MAKE) eco-lane_module
	$(MAKE) eco-d2d_adapter

# partition
ECO_LANE_START = $(ECO_LANE_FROZEN)/final.odb
ECO_LANE_WORK = $(ECO_LANE_DIR)/work
ECO_LANE_ENV = PLATFORM_DIR=$(KIT_PLATFORM) DONT_USE_CELLS="$(LANE_DONT_USE)" CLOCK_TREE_BUILT=1
ECO_LANE_SS = $(call eco_libs,$(ECO_LIB_DIR),SS)
ECO_LANE_FF = $(call eco_libs,$(ECO_LIB_DIR),FF)
ECO_LANE_REPAIR = eco/lane_module_repair.tcl eco/reroute.tcl flow/lane_module/session.tcl flow/lane_module/constraints.tcl \
	flow/lane_module/save.tcl tools/hold_hooks.tcl $(LANE_SDC_FILES)

eco-lane_module: $(ECO_LANE_DIR)/final.gds $(ECO_LANE_DIR)/views/lane_module.lef $(ECO_LANE_DIR)/reports/timing.txt \
	$(ECO_LANE_DIR)/synth.v

# the map follows each level's own list of cells not to use
$(ECO_LANE_DIR)/cell_map.txt: $(KIT_WITHDRAWN) eco/cell_map.py eco/kit_update.py
	@mkdir -p $(ECO_LANE_DIR)
	@$(PYTHON) eco/cell_map.py $(KIT_WITHDRAWN) --platform $(KIT_INSTALLED) $(foreach pattern,$(LANE_DONT_USE),--dont-use '$(pattern)') \
		--output $@ > $(ECO_LANE_DIR)/cell_map.log 2>&1 || { cat $(ECO_LANE_DIR)/cell_map.log; exit 1; }
	@tail -1 $(ECO_LANE_DIR)/cell_map.log

$(eval $(call eco_inputs,$(ECO_LANE_WORK)/swap.inputs,eco/swap.tcl $(ECO_LANE_DIR)/cell_map.txt,$(ECO_LANE_START),$(ECO_HOLD_BUFFERS)))

$(ECO_LANE_WORK)/1_swapped.odb: $(ECO_LANE_WORK)/swap.inputs
	@echo "lane_module ECO: replacement of withdrawn cells"
	@ECO_IN=$(ECO_LANE_START) ECO_MAP=$(ECO_LANE_DIR)/cell_map.txt ECO_OUT=$(ECO_LANE_WORK)/1_swapped ECO_REMOVE="$(ECO_HOLD_BUFFERS)" \
	ECO_LAYERS="-signal M2-M5 -clock M4-M5" ECO_ROUTE_ARGS= $(PNR) eco/swap.tcl $(call eco_log,$(ECO_LANE_WORK)/1_swapped)
	@cat $(ECO_LANE_WORK)/1_swapped.changes.txt

# repair in functional mode (design rules, setup at SS, hold at FF), then hold in shift mode, each with hold
# repaired again on the extracted routes
ECO_LANE_REPAIR_2_func = 1_swapped func design setup hold
ECO_LANE_REPAIR_3_shift = 2_func shift hold
$(ECO_LANE_WORK)/2_func.odb: $(ECO_LANE_WORK)/1_swapped.odb $(ECO_LANE_REPAIR)
$(ECO_LANE_WORK)/3_shift.odb: $(ECO_LANE_WORK)/2_func.odb $(ECO_LANE_REPAIR)
$(ECO_LANE_WORK)/2_func.odb $(ECO_LANE_WORK)/3_shift.odb: $(ECO_LANE_WORK)/%.odb:
	@echo "lane_module ECO: repair $*"
	@env $(ECO_LANE_ENV) LIB_FILES="$(ECO_LANE_SS)" FAST_LIB_FILES="$(ECO_LANE_FF)" \
	SDC_FILE=constraints/lane_module/$(word 2,$(ECO_LANE_REPAIR_$*)).sdc ECO_REPAIRS="$(wordlist 3,9,$(ECO_LANE_REPAIR_$*))" \
	STAGE_IN=$(ECO_LANE_WORK)/$(word 1,$(ECO_LANE_REPAIR_$*)) STAGE_OUT=$(ECO_LANE_WORK)/$* \
	$(PNR) eco/lane_module_repair.tcl $(call eco_log,$(ECO_LANE_WORK)/$*)
	@cat $(ECO_LANE_WORK)/$*.changes.txt $(ECO_LANE_WORK)/$*_extracted.changes.txt

# fill and the final files, by the frozen flow's own script
$(ECO_LANE_DIR)/final.odb: $(ECO_LANE_WORK)/3_shift.odb flow/lane_module/final.tcl
	@echo "lane_module ECO: fill"
	@env $(ECO_LANE_ENV) LIB_FILES="$(ECO_LANE_SS)" SDC_FILE=$(LANE_SDC) STAGE_IN=$(ECO_LANE_WORK)/3_shift \
	STAGE_OUT=$(ECO_LANE_DIR)/final $(PNR) flow/lane_module/final.tcl $(call eco_log,$(ECO_LANE_WORK)/final)
	@grep -h '^fill:' $(ECO_LANE_WORK)/final.log

$(ECO_LANE_DIR)/final.def $(ECO_LANE_DIR)/final.v: $(ECO_LANE_DIR)/final.odb

# views for the top, each corner's Liberty in a session of its own, from the SDC without set_driving_cell
$(ECO_LANE_DIR)/views/lane_module.lef: $(ECO_LANE_DIR)/final.odb flow/lane_module/views.tcl $(LANE_SDC_VIEWS) $(LANE_SDC_FILES)
	@echo "lane_module ECO: views"
	@rm -rf $(ECO_LANE_DIR)/views && mkdir -p $(ECO_LANE_DIR)/views
	@for corner in slow typical fast; do \
	case $$corner in slow) libs="$(ECO_LANE_SS)";; typical) libs="$(call eco_libs,$(ECO_LIB_DIR),TT)";; \
		fast) libs="$(ECO_LANE_FF)";; esac; \
	env $(ECO_LANE_ENV) LIB_FILES="$$libs" SDC_FILE=$(LANE_SDC_VIEWS) VIEW_CORNER=$$corner VIEWS_DIR=$(ECO_LANE_DIR)/views \
		STAGE_IN=$(ECO_LANE_DIR)/final STAGE_OUT=$(ECO_LANE_DIR)/views/unused \
		$(PNR) flow/lane_module/views.tcl > $(ECO_LANE_WORK)/views_$$corner.log 2>&1 \
		|| { tail -20 $(ECO_LANE_WORK)/views_$$corner.log; exit 1; }; \
	done
	@ls -l $(ECO_LANE_DIR)/views

# GDS from the kit's cell layouts, with the updated cell LEFs
# The LEFs go by absolute path, because the reader takes a relative one from the DEF's folder and otherwise
# drops the signal vias with a warning alone.
ECO_LANE_LEFS = $(abspath $(KIT_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,R L SL,$(KIT_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) $(KIT_PLATFORM)/lef/fakeram_256x64.lef)
$(ECO_LANE_DIR)/final.gds: $(ECO_LANE_DIR)/final.def flow/lane_module/gds.py
	@echo "lane_module ECO: GDS"
	@$(PYTHON_EXE) flow/lane_module/gds.py $(KIT_PLATFORM)/KLayout/asap7.lyt $(ECO_LANE_DIR)/final.def \
		$(ECO_LANE_DIR)/final.tmp.gds 'fakeram_.*' "$(ECO_LANE_LEFS)" \
		"$(foreach flavour,R L SL,$(KIT_PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)" \
		$(call eco_log,$(ECO_LANE_WORK)/gds)
	@mv $(ECO_LANE_DIR)/final.tmp.gds $@
	@tail -1 $(ECO_LANE_WORK)/gds.log

# timing before and after, extracted, in both modes at SS and FF: the frozen layout on the installed kit, the
# frozen layout with the updated rules (its cells still on the installed Liberty), the layout with every
# withdrawn cell replaced, and the final one
ECO_LANE_TIMINGS = frozen:$(KIT_INSTALLED):$(ECO_INSTALLED_LIB_DIR):$(basename $(ECO_LANE_START)) \
	frozen_rc:$(KIT_PLATFORM):$(ECO_INSTALLED_LIB_DIR):$(basename $(ECO_LANE_START)) \
	replaced:$(KIT_PLATFORM):$(ECO_LIB_DIR):$(ECO_LANE_WORK)/1_swapped final:$(KIT_PLATFORM):$(ECO_LIB_DIR):$(ECO_LANE_DIR)/final
$(ECO_LANE_DIR)/reports/timing.txt: $(ECO_LANE_WORK)/swap.inputs $(ECO_LANE_DIR)/final.odb eco/lane_module_timing.tcl eco/report.tcl
	@mkdir -p $(ECO_LANE_DIR)/reports
	@rm -f $@.new
	@for entry in $(ECO_LANE_TIMINGS); do \
	set -- $$(echo "$$entry" | tr : ' '); label=$$1; platform=$$2; libs=$$3; stage=$$4; \
	for mode in func shift; do for corner in SS FF; do \
		env PLATFORM_DIR=$$platform DONT_USE_CELLS="$(LANE_DONT_USE)" CLOCK_TREE_BUILT=1 \
		LIB_FILES="$$(echo '$(call eco_libs,LIBS,CORNER)' | sed "s|LIBS|$$libs|g; s|CORNER|$$corner|g")" \
		SDC_FILE=constraints/lane_module/$$mode.sdc STAGE_IN=$$stage STAGE_OUT=$(ECO_LANE_DIR)/reports/$${label}_$${mode}_$$corner \
		ECO_LABEL="$$label $$mode $$corner" $(PNR) eco/lane_module_timing.tcl \
		> $(ECO_LANE_WORK)/timing_$${label}_$${mode}_$$corner.log 2>&1 \
		|| { tail -5 $(ECO_LANE_WORK)/timing_$${label}_$${mode}_$$corner.log; exit 1; }; \
		head -1 $(ECO_LANE_DIR)/reports/$${label}_$${mode}_$$corner.txt >> $@.new; \
	done; done; done
	@mv $@.new $@
	@cat $@

# top, on the partition's ECO views
ECO_TOP_START = $(ECO_TOP_FROZEN)/final.odb
ECO_TOP_WORK = $(ECO_TOP_DIR)/work
ECO_TOP_VIEWS = $(ECO_LANE_DIR)/views
ECO_TOP_ENV = ECO_PLATFORM=$(KIT_PLATFORM) D2D_PARTITION_LIB=$(ECO_TOP_VIEWS)/lane_module_slow.lib \
	D2D_PARTITION_FAST_LIB=$(ECO_TOP_VIEWS)/lane_module_fast.lib
ECO_TOP_REPAIR = eco/d2d_adapter_repair.tcl eco/d2d_adapter_session.tcl eco/reroute.tcl tools/hold_hooks.tcl $(D2D_COMMON)

eco-d2d_adapter: $(ECO_TOP_DIR)/final.gds $(ECO_TOP_DIR)/reports/timing.txt $(ECO_TOP_DIR)/synth.v

$(ECO_TOP_DIR)/cell_map.txt: $(KIT_WITHDRAWN) eco/cell_map.py eco/kit_update.py
	@mkdir -p $(ECO_TOP_DIR)
	@$(PYTHON) eco/cell_map.py $(KIT_WITHDRAWN) --platform $(KIT_INSTALLED) $(foreach pattern,$(D2D_DONT_USE),--dont-use '$(pattern)') \
		--output $@ > $(ECO_TOP_DIR)/cell_map.log 2>&1 || { cat $(ECO_TOP_DIR)/cell_map.log; exit 1; }
	@tail -1 $(ECO_TOP_DIR)/cell_map.log

# the partition's views are hashed with the frozen top, so that a new partition ECO redoes the top's
$(eval $(call eco_inputs,$(ECO_TOP_WORK)/swap.inputs,eco/swap.tcl $(ECO_TOP_DIR)/cell_map.txt,$(ECO_TOP_START) \
	$(ECO_TOP_VIEWS)/lane_module.lef $(ECO_TOP_VIEWS)/lane_module_slow.lib $(ECO_TOP_VIEWS)/lane_module_fast.lib,$(ECO_HOLD_BUFFERS)))

$(ECO_TOP_WORK)/1_swapped.odb: $(ECO_TOP_WORK)/swap.inputs
	@echo "d2d_adapter ECO: replacement of withdrawn cells"
	@ECO_IN=$(ECO_TOP_START) ECO_MAP=$(ECO_TOP_DIR)/cell_map.txt ECO_OUT=$(ECO_TOP_WORK)/1_swapped ECO_REMOVE="$(ECO_HOLD_BUFFERS)" \
	ECO_LAYERS="-signal M2-M7 -clock M4-M7" ECO_ROUTE_ARGS="-bottom_routing_layer M2 -top_routing_layer M7" \
	$(PNR) eco/swap.tcl $(call eco_log,$(ECO_TOP_WORK)/1_swapped)
	@cat $(ECO_TOP_WORK)/1_swapped.changes.txt

# repair one corner a session as the frozen flow does: setup, hold and slew at the slow corner, then hold at
# the fast corner in functional and in shift mode
ECO_TOP_REPAIR_2_slow = 1_swapped func slow setup hold
ECO_TOP_REPAIR_3_fast = 2_slow func fast hold
ECO_TOP_REPAIR_4_shift = 3_fast shift fast hold
ECO_TOP_REPAIR_5_func_routed = 4_shift func fast hold extracted
ECO_TOP_REPAIR_6_shift_routed = 5_func_routed shift fast hold extracted
$(ECO_TOP_WORK)/2_slow.odb: $(ECO_TOP_WORK)/1_swapped.odb $(ECO_TOP_REPAIR)
$(ECO_TOP_WORK)/3_fast.odb: $(ECO_TOP_WORK)/2_slow.odb $(ECO_TOP_REPAIR)
$(ECO_TOP_WORK)/4_shift.odb: $(ECO_TOP_WORK)/3_fast.odb $(ECO_TOP_REPAIR)
$(ECO_TOP_WORK)/5_func_routed.odb: $(ECO_TOP_WORK)/4_shift.odb $(ECO_TOP_REPAIR)
$(ECO_TOP_WORK)/6_shift_routed.odb: $(ECO_TOP_WORK)/5_func_routed.odb $(ECO_TOP_REPAIR)
$(ECO_TOP_WORK)/2_slow.odb $(ECO_TOP_WORK)/3_fast.odb $(ECO_TOP_WORK)/4_shift.odb $(ECO_TOP_WORK)/5_func_routed.odb \
		$(ECO_TOP_WORK)/6_shift_routed.odb: $(ECO_TOP_WORK)/%.odb:
	@echo "d2d_adapter ECO: repair $*"
	@env $(ECO_TOP_ENV) D2D_RESULTS=$(ECO_TOP_WORK)/scratch_$* ECO_IN=$(ECO_TOP_WORK)/$(word 1,$(ECO_TOP_REPAIR_$*)).odb \
	D2D_SDC=constraints/d2d_adapter/$(word 2,$(ECO_TOP_REPAIR_$*)).sdc D2D_CORNERS=$(word 3,$(ECO_TOP_REPAIR_$*)) \
	D2D_REPAIRS="$(wordlist 4,9,$(ECO_TOP_REPAIR_$*))" ECO_OUT=$(ECO_TOP_WORK)/$* \
	$(PNR) eco/d2d_adapter_repair.tcl $(call eco_log,$(ECO_TOP_WORK)/$*)
	@cat $(ECO_TOP_WORK)/$*.changes.txt

# fill and the final files, by the frozen flow's own script, which reads routed.odb from its results folder
$(ECO_TOP_DIR)/final.odb: $(ECO_TOP_WORK)/6_shift_routed.odb flow/d2d_adapter/final.tcl
	@echo "d2d_adapter ECO: fill"
	@cp $< $(ECO_TOP_DIR)/routed.odb
	@D2D_RESULTS=$(ECO_TOP_DIR) $(PNR) flow/d2d_adapter/final.tcl $(call eco_log,$(ECO_TOP_WORK)/final)
	@rm $(ECO_TOP_DIR)/routed.odb

$(ECO_TOP_DIR)/final.def $(ECO_TOP_DIR)/final.v: $(ECO_TOP_DIR)/final.odb

# GDS with the partition's ECO layout in each instance
ECO_TOP_GDS_LEFS = $(abspath $(KIT_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,R L,$(KIT_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) $(ECO_TOP_VIEWS)/lane_module.lef)
$(ECO_TOP_DIR)/final.gds: $(ECO_TOP_DIR)/final.def $(ECO_LANE_DIR)/final.gds flow/d2d_adapter/gds.py
	@echo "d2d_adapter ECO: GDS"
	@$(PYTHON_EXE) flow/d2d_adapter/gds.py $(KIT_PLATFORM)/KLayout/asap7.lyt $(ECO_TOP_DIR)/final.def $(ECO_TOP_DIR)/final.tmp.gds \
		$(addprefix --lef ,$(ECO_TOP_GDS_LEFS)) $(foreach flavour,R L,--cells $(KIT_PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) \
		--partition $(ECO_LANE_DIR)/final.gds --allow-empty '^fakeram_256x64$$' $(call eco_log,$(ECO_TOP_WORK)/gds)
	@mv $(ECO_TOP_DIR)/final.tmp.gds $@
	@sha256sum $(ECO_TOP_DIR)/final.def flow/d2d_adapter/gds.py $(ECO_LANE_DIR)/final.gds > $(ECO_TOP_DIR)/gds.inputs
	@tail -1 $(ECO_TOP_WORK)/gds.log

# timing before and after, extracted, in both modes at the slow and fast corner, up to $(ECO_THREADS) runs side
# by side on a thread each: the frozen top on the installed kit and the frozen views, the frozen top with the
# updated rules, the top with every withdrawn cell replaced, and the final one, these on the ECO views
ECO_TOP_FROZEN_VIEWS ?= $(BUILD)/lane_module/views
ECO_TOP_TIMINGS = frozen:$(KIT_INSTALLED):$(KIT_INSTALLED):$(ECO_TOP_FROZEN_VIEWS):$(ECO_TOP_START) \
	frozen_rc:$(KIT_PLATFORM):$(KIT_INSTALLED):$(ECO_TOP_FROZEN_VIEWS):$(ECO_TOP_START) \
	replaced:$(KIT_PLATFORM):$(KIT_PLATFORM):$(ECO_TOP_VIEWS):$(ECO_TOP_WORK)/1_swapped.odb \
	final:$(KIT_PLATFORM):$(KIT_PLATFORM):$(ECO_TOP_VIEWS):$(ECO_TOP_DIR)/final.odb
$(ECO_TOP_DIR)/reports/timing.txt: $(ECO_TOP_WORK)/swap.inputs $(ECO_TOP_DIR)/final.odb eco/d2d_adapter_timing.tcl eco/report.tcl
	@mkdir -p $(ECO_TOP_DIR)/reports
	@rm -f $@.new
	@for entry in $(ECO_TOP_TIMINGS); do \
	set -- $$(echo "$$entry" | tr : ' '); label=$$1; platform=$$2; libs=$$3; views=$$4; start=$$5; \
	jobs=0; for run in func:slow func:fast shift:slow shift:fast; do \
		mode=$${run%%:*}; corner=$${run##*:}; name=$${label}_$${mode}_$$corner; \
		ECO_PLATFORM=$$platform ECO_LIB_PLATFORM=$$libs D2D_PARTITION_LIB=$$views/lane_module_slow.lib D2D_PARTITION_FAST_LIB=$$views/lane_module_fast.lib \
		D2D_RESULTS=$(ECO_TOP_WORK)/scratch_$$name ECO_IN=$$start D2D_SDC=constraints/d2d_adapter/$$mode.sdc D2D_CORNERS=$$corner \
		ECO_OUT=$(ECO_TOP_DIR)/reports/$$name ECO_LABEL="$$label $$mode $$corner" \
		$(subst -threads $(THREADS),-threads 1,$(PNR)) eco/d2d_adapter_timing.tcl > $(ECO_TOP_WORK)/timing_$$name.log 2>&1 & \
		jobs=$$((jobs + 1)); if [ $$jobs -ge $(ECO_THREADS) ]; then wait; jobs=0; fi; \
	done; wait; \
	for run in func:slow func:fast shift:slow shift:fast; do \
		name=$${label}_$${run%%:*}_$${run##*:}; \
		head -1 $(ECO_TOP_DIR)/reports/$$name.txt >> $@.new 2>/dev/null \
			|| { tail -5 $(ECO_TOP_WORK)/timing_$$name.log; exit 1; }; \
		rm -rf $(ECO_TOP_WORK)/scratch_$$name; \
	done; done
	@mv $@.new $@
	@cat $@

# the synthesized netlist with the same map, which the sign-off equivalence check takes as its reference
# The check of the layout against the RTL itself does not depend on it.
$(foreach level,LANE TOP,$(eval $(call eco_inputs,$(ECO_$(level)_WORK)/synth.inputs,eco/remap_netlist.py \
	$(ECO_$(level)_DIR)/cell_map.txt,$(ECO_$(level)_FROZEN)/synth.v)))
$(ECO_LANE_DIR)/synth.v $(ECO_TOP_DIR)/synth.v: $(BUILD)/%_eco/synth.v: $(BUILD)/%_eco/work/synth.inputs $(KIT_WITHDRAWN)
	@$(PYTHON) eco/remap_netlist.py $(KIT_WITHDRAWN) $(BUILD)/$*_eco/cell_map.txt $(BUILD)/$*/synth.v $@

# abstracts of the withdrawn cells alone, for the ECO sign-off runs, which read the frozen start with the
# updated cell LEFs
ECO_WITHDRAWN_LEF = $(BUILD)/eco/withdrawn.lef
$(ECO_WITHDRAWN_LEF): $(KIT_WITHDRAWN) eco/withdrawn_lef.py eco/withdrawn_cells.py
	@mkdir -p $(dir $@)
	@$(PYTHON) eco/withdrawn_lef.py $(KIT_WITHDRAWN) \
		$(foreach flavour,R L SL,$(KIT_INSTALLED)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) --output $@

# the ECO's own targets
.PHONY: eco-withdrawn-cells eco-sram eco-sram-fails eco-partitions eco-map-fails eco-scan-sim eco-reset-check-gates eco-flat-timing eco-targets \
	eco-signoff-lane_module eco-signoff-d2d_adapter eco-checks

ECO_LAYOUTS = $(ECO_LANE_DIR)/final.def $(ECO_LANE_DIR)/final.v $(ECO_TOP_DIR)/final.def $(ECO_TOP_DIR)/final.v
eco_layouts = for file in $(1); do test -f $$file || { echo "missing: $$file"; exit 1; }; done

eco-checks: eco-withdrawn-cells eco-sram eco-sram-fails eco-partitions eco-map-fails

# the map must refuse a list of cells not to use that leaves no replacement, and the netlist step a map
# without OAI22xp33
eco-map-fails: $(KIT_WITHDRAWN) $(ECO_LANE_DIR)/cell_map.txt
	@mkdir -p $(ECO_LANE_WORK)/fails
	@if $(PYTHON) eco/cell_map.py $(KIT_WITHDRAWN) --platform $(KIT_INSTALLED) --dont-use '*_ASAP7_75t_*' \
		--output $(ECO_LANE_WORK)/fails/cell_map.txt > $(ECO_LANE_WORK)/fails/cell_map.log 2>&1; then \
		echo "not refused: no cell left to use"; exit 1; \
	elif grep -q 'no kept cell or pair of cells has the function of' $(ECO_LANE_WORK)/fails/cell_map.log; then \
		cat $(ECO_LANE_WORK)/fails/cell_map.log; echo "refused: no cell left to use"; \
	else cat $(ECO_LANE_WORK)/fails/cell_map.log; echo "failed for another reason"; exit 1; fi
	@grep -v '^OAI22xp33_ASAP7_75t_R' $(ECO_LANE_DIR)/cell_map.txt > $(ECO_LANE_WORK)/fails/short_map.txt
	@if $(PYTHON) eco/remap_netlist.py $(KIT_WITHDRAWN) $(ECO_LANE_WORK)/fails/short_map.txt $(ECO_LANE_FROZEN)/synth.v \
		$(ECO_LANE_WORK)/fails/synth.v > $(ECO_LANE_WORK)/fails/remap.log 2>&1; then \
		echo "not refused: map without OAI22xp33"; exit 1; \
	elif grep -q 'instances of withdrawn cells left, such as OAI22xp33_ASAP7_75t_R' $(ECO_LANE_WORK)/fails/remap.log; then \
		cat $(ECO_LANE_WORK)/fails/remap.log; echo "refused: map without OAI22xp33"; \
	else cat $(ECO_LANE_WORK)/fails/remap.log; echo "failed for another reason"; exit 1; fi

# no withdrawn cell in any instance of either level, in the DEFs and the netlists
eco-withdrawn-cells: $(KIT_WITHDRAWN)
	@$(call eco_layouts,$(ECO_LAYOUTS))
	@$(PYTHON) eco/withdrawn_cells.py $(KIT_WITHDRAWN) $(ECO_LAYOUTS)

# every SRAM of the partition, and every partition of the top, where the frozen layout has it
ECO_SRAM_CHECK = $(PYTHON) eco/sram_check.py
eco-sram:
	@$(call eco_layouts,$(ECO_LANE_FROZEN)/final.def $(ECO_LANE_DIR)/final.def)
	@$(ECO_SRAM_CHECK) $(ECO_LANE_FROZEN)/final.def $(ECO_LANE_DIR)/final.def

eco-partitions:
	@$(call eco_layouts,$(ECO_TOP_FROZEN)/final.def $(ECO_TOP_DIR)/final.def)
	@$(ECO_SRAM_CHECK) $(ECO_TOP_FROZEN)/final.def $(ECO_TOP_DIR)/final.def --master lane_module

# the check must refuse a transmit SRAM moved up by one row pair
eco-sram-fails:
	@$(call eco_layouts,$(ECO_LANE_FROZEN)/final.def)
	@mkdir -p $(ECO_LANE_DIR)
	@if $(ECO_SRAM_CHECK) $(ECO_LANE_FROZEN)/final.def tests/cases/eco_sram_moved.def > $(ECO_LANE_DIR)/sram_moved.txt 2>&1; then \
		cat $(ECO_LANE_DIR)/sram_moved.txt; echo "not refused: moved SRAM"; exit 1; \
	elif grep -q '^FAIL u_tx_ram1.u_ram: .* (1080 81120) FN became .* (1080 83280) FN' $(ECO_LANE_DIR)/sram_moved.txt; then \
		grep '^FAIL' $(ECO_LANE_DIR)/sram_moved.txt; echo "refused: moved SRAM"; \
	else cat $(ECO_LANE_DIR)/sram_moved.txt; echo "failed for another reason"; exit 1; fi

# the frozen flow's checks on the ECO layouts, each writing under the ECO folders
# Scan chains are not restitched by the ECO, so the frozen chain reports still describe them.
eco-scan-sim: D2D_PARTITION_NETLIST = $(ECO_LANE_DIR)/final.v
eco-scan-sim:
	@$(call eco_layouts,$(ECO_LAYOUTS) $(LANE_DIR)/6_stitch.chains $(D2D_BUILD)/chains.txt)
	@rm -rf $(ECO_LANE_DIR)/scan_sim $(ECO_TOP_DIR)/scan_sim && mkdir -p $(ECO_LANE_DIR)/scan_sim $(ECO_TOP_DIR)/scan_sim
	@$(call lane_scan_sim,$(ECO_LANE_DIR)/final.v,$(ECO_LANE_DIR)/scan_sim) > $(ECO_LANE_DIR)/scan_sim.txt 2>&1; \
	status=$$?; cat $(ECO_LANE_DIR)/scan_sim.txt; [ $$status -eq 0 ]
	@$(call d2d_scan_sim,$(ECO_TOP_DIR)/final.v,$(ECO_TOP_DIR)/scan_sim) > $(ECO_TOP_DIR)/scan_sim.txt 2>&1; \
	status=$$?; cat $(ECO_TOP_DIR)/scan_sim.txt; [ $$status -eq 0 ]

eco-reset-check-gates:
	@$(MAKE) --no-print-directory reset-check-gates RESET_CHECK_DIR=$(BUILD)/reset_check_eco \
		RESET_CHECK_LANE_NETLIST=$(ECO_LANE_DIR)/final.v RESET_CHECK_TOP_NETLIST=$(ECO_TOP_DIR)/final.v

# flat timing on the updated Liberty, the top extracted with the updated rules and the partition by its ECO
# sign-off run
ECO_LANE_SIGNOFF = $(ECO_LANE_DIR)/signoff
# OpenROAD extracts the top, as in the frozen flow, because the router's extraction refuses the grid's stack vias
$(ECO_TOP_DIR)/final.spef: $(ECO_TOP_DIR)/final.def eco/d2d_adapter_spef.tcl
	@$(ECO_TOP_ENV) ECO_IN=$(ECO_TOP_DIR)/final.def ECO_OUT=$@ ECO_PARTITION_LEF=$(ECO_TOP_VIEWS)/lane_module.lef \
	$(OPENROAD) eco/d2d_adapter_spef.tcl $(call eco_log,$(ECO_TOP_WORK)/spef)

eco-flat-timing: D2D_BUILD = $(ECO_TOP_DIR)
eco-flat-timing: D2D_LIB_DIR = $(ECO_LIB_DIR)
eco-flat-timing: D2D_PARTITION_NETLIST = $(ECO_LANE_DIR)/final.v
eco-flat-timing: THREADS = $(ECO_THREADS)
eco-flat-timing: $(ECO_TOP_DIR)/final.spef
	@$(call eco_layouts,$(ECO_LANE_DIR)/final.v $(ECO_LANE_SIGNOFF)/parasitics/SS.spef $(ECO_LANE_SIGNOFF)/parasitics/FF.spef)
	@mkdir -p $(D2D_FLAT)
	@rm -f $(D2D_FLAT)/flat_timing.txt
	@$(foreach mode,func shift,$(foreach corner,slow fast,\
		$(call d2d_flat_run,$(mode),$(corner),$(ECO_TOP_DIR)/final.spef,$(ECO_LANE_SIGNOFF)/parasitics/$(if $(filter slow,$(corner)),SS,FF).spef,$(mode)_$(corner)) \
		|| { tail -5 $(D2D_FLAT)/$(mode)_$(corner).log; exit 1; }; cat $(D2D_FLAT)/$(mode)_$(corner).txt >> $(D2D_FLAT)/flat_timing.txt;))
	@cat $(D2D_FLAT)/flat_timing.txt

eco-targets:
	@$(MAKE) --no-print-directory targets TARGETS_PARTITION_DEF=$(ECO_LANE_DIR)/final.def TARGETS_TOP_DEF=$(ECO_TOP_DIR)/final.def \
		TARGETS_PARTITION_REPORT=$(ECO_LANE_SIGNOFF)/report.json TARGETS_TOP_REPORT=$(ECO_TOP_DIR)/signoff/report.json \
		TARGETS_PARTITION_CONFIG=signoff/lane_module_eco.toml

# sign-off of the ECO layouts, each level's whole run; ECO_TOP_GROUPS limits the top's to some groups
eco-signoff-lane_module: $(ECO_WITHDRAWN_LEF)
	@$(call eco_layouts,$(ECO_LANE_DIR)/final.def $(ECO_LANE_DIR)/final.gds)
	$(SIGNOFF) run signoff/lane_module_eco.toml --out $(ECO_LANE_SIGNOFF) -j $(ECO_LANE_SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

ECO_TOP_GROUPS ?=
eco-signoff-d2d_adapter: $(ECO_WITHDRAWN_LEF)
	@$(call eco_layouts,$(ECO_TOP_DIR)/final.def $(ECO_TOP_DIR)/final.gds)
	$(SIGNOFF) run signoff/d2d_adapter_eco.toml $(if $(ECO_TOP_GROUPS),--only $(ECO_TOP_GROUPS)) --out $(ECO_TOP_DIR)/signoff \
		-j $(ECO_TOP_SIGNOFF_THREADS) $(if $(ECO_TOP_GROUPS),,$(SIGNOFF_FLAGS))
