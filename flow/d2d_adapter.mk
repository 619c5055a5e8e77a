D2D_BUILD = $(BUILD)/d2d_adapter
D2D_FLOW = flow/d2d_adapter
D2D_THREADS = 6
OPENROAD = openroad -no_splash -exit -threads $(THREADS)
D2D_PLATFORM = $(FLOW_HOME)/platforms/asap7
D2D_LIB_DIR = $(D2D_PLATFORM)/lib/NLDM
D2D_LEF_DIR = $(D2D_PLATFORM)/lef

# partition views
# The hardened lane_module as seen from the top, from the partition's own flow. Its files are never named as
# prerequisites, because make would then rebuild them in the partition's folder. A list of their hashes stands in.
D2D_PARTITION_LEF ?= $(BUILD)/lane_module/views/lane_module.lef
D2D_PARTITION_LIB ?= $(BUILD)/lane_module/views/lane_module_slow.lib
D2D_PARTITION_FAST_LIB ?= $(BUILD)/lane_module/views/lane_module_fast.lib
D2D_PARTITION_DEF ?= $(BUILD)/lane_module/7_placed.def
D2D_PARTITION_GDS ?= $(BUILD)/lane_module/final.gds
D2D_PARTITION_NETLIST ?= $(BUILD)/lane_module/final.v
D2D_PARTITION_SPEF_slow ?= $(BUILD)/lane_module/signoff/parasitics/SS.spef
D2D_PARTITION_SPEF_fast ?= $(BUILD)/lane_module/signoff/parasitics/FF.spef
D2D_PARTITION_VIEWS = $(D2D_BUILD)/partition.inputs

# synthesis
# slow corner, RVT first so that it gives the flip-flops
D2D_SYNTH_LIBS = $(D2D_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	$(foreach flavour,RVT LVT,$(D2D_LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
	$(D2D_LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
	$(D2D_LIB_DIR)/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
	$(D2D_LIB_DIR)/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz) \
	$(D2D_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	$(D2D_PARTITION_LIB)
D2D_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*
D2D_FILELIST = rtl/d2d_adapter.f
D2D_SOURCES = $(shell grep -v '^-f' $(D2D_FILELIST)) $(wildcard rtl/d2d_adapter/*.sv)

# layout
D2D_LAYOUT_ENV = D2D_RESULTS=$(D2D_BUILD) D2D_NETLIST=$(D2D_BUILD)/synth.v \
	D2D_PARTITION_LEF=$(D2D_PARTITION_LEF) D2D_PARTITION_LIB=$(D2D_PARTITION_LIB) \
	D2D_PARTITION_FAST_LIB=$(D2D_PARTITION_FAST_LIB)
D2D_FLOORPLAN_SCRIPTS = $(addprefix $(D2D_FLOW)/,settings.tcl libraries.tcl trace.tcl geometry.tcl floorplan_stage.tcl floorplan.tcl \
	scan.tcl pins.tcl regions.tcl mesh.tcl taps.tcl pdn.tcl bumps.tcl)
D2D_SDC = $(wildcard constraints/d2d_adapter/*.sdc)
D2D_PICTURE_LEFS = $(foreach flavour,R L,$(D2D_LEF_DIR)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) $(D2D_PARTITION_LEF)

# floorplan check
D2D_CELL_LEFS = $(foreach flavour,R L SL,--lef $(D2D_LEF_DIR)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
D2D_CHECK = $(PYTHON) scripts/check_floorplan.py
D2D_CHECK_TOP = --lef $(D2D_PARTITION_LEF) $(D2D_CELL_LEFS) --flow $(D2D_FLOW)
D2D_CHECK_PARTITION = --lef $(D2D_LEF_DIR)/fakeram_256x64.lef $(D2D_CELL_LEFS) --flow flow/lane_module

$(D2D_BUILD)/%: THREADS = $(D2D_THREADS)

# stage inputs by content
# Each stage depends on a list of its inputs' hashes, rewritten only when a hash changes, so that a stage is
# redone for new content and not for a new date. Every session reads the common scripts and the constraints.
D2D_COMMON = $(addprefix $(D2D_FLOW)/,settings.tcl libraries.tcl wires.tcl constraints.tcl trace.tcl geometry.tcl \
	latency.tcl) $(D2D_SDC)
define d2d_inputs
$(D2D_BUILD)/$(1).inputs: $(2) FORCE
	@mkdir -p $(D2D_BUILD)
	@tmp=$$$$(mktemp $$@.XXXXXX); { echo '$(3)'; sha256sum $(2); } > $$$$tmp || { rm -f $$$$tmp; exit 1; }; \
	if cmp -s $$$$tmp $$@; then rm $$$$tmp; else mv $$$$tmp $$@; fi
endef
$(eval $(call d2d_inputs,synth,$(D2D_SOURCES) $(D2D_FILELIST) constraints/d2d_adapter/func.sdc \
	constraints/d2d_adapter/interface.sdc $(D2D_PARTITION_VIEWS) tools/synth.tcl,$(SYNTH) $(D2D_SYNTH_LIBS) $(D2D_DONT_USE)))
$(eval $(call d2d_inputs,floorplan,$(D2D_BUILD)/synth.v $(D2D_PARTITION_VIEWS) $(D2D_FLOORPLAN_SCRIPTS) $(D2D_COMMON)))
$(eval $(call d2d_inputs,placed,$(D2D_BUILD)/floorplan.odb $(addprefix $(D2D_FLOW)/,place.tcl stitch.tcl) $(D2D_COMMON)))
$(eval $(call d2d_inputs,cts,$(D2D_BUILD)/placed.odb $(D2D_FLOW)/cts.tcl tools/pnr_hooks.tcl $(D2D_COMMON)))
$(eval $(call d2d_inputs,resized_slow,$(D2D_BUILD)/cts.odb $(D2D_FLOW)/resize.tcl $(D2D_COMMON)))
$(eval $(call d2d_inputs,resized_fast,$(D2D_BUILD)/resized_slow.odb $(D2D_FLOW)/resize.tcl $(D2D_COMMON)))
$(eval $(call d2d_inputs,resized_shift,$(D2D_BUILD)/resized_fast.odb $(D2D_FLOW)/resize.tcl $(D2D_COMMON)))
$(eval $(call d2d_inputs,groute_slow,$(D2D_BUILD)/resized.odb $(D2D_FLOW)/groute.tcl $(D2D_COMMON)))
$(eval $(call d2d_inputs,groute,$(D2D_BUILD)/groute_slow.odb $(D2D_FLOW)/groute.tcl $(D2D_COMMON)))
$(eval $(call d2d_inputs,routed,$(D2D_BUILD)/groute.odb $(D2D_FLOW)/route.tcl $(D2D_FLOW)/hold.tcl eco/reroute.tcl \
	tools/hold_hooks.tcl $(D2D_COMMON)))
$(eval $(call d2d_inputs,final,$(D2D_BUILD)/routed.odb $(D2D_FLOW)/final.tcl $(D2D_COMMON)))
$(eval $(call d2d_inputs,spef,$(D2D_BUILD)/final.def $(D2D_FLOW)/spef.tcl $(D2D_COMMON)))
$(eval $(call d2d_inputs,ir,$(D2D_BUILD)/placed.odb $(D2D_BUILD)/bumps_VDD.vsrc $(D2D_BUILD)/bumps_VSS.vsrc $(D2D_FLOW)/ir.tcl \
	$(D2D_COMMON)))
$(eval $(call d2d_inputs,image,$(D2D_BUILD)/placed.def $(D2D_FLOW)/picture.py))
$(foreach stage,placed cts resized routed final,$(eval $(call d2d_inputs,$(stage)_clocks,$(D2D_BUILD)/$(stage).odb \
	$(D2D_FLOW)/clocks.tcl $(D2D_COMMON))))
$(foreach stage,placed resized groute,$(eval $(call d2d_inputs,$(stage)_timing,$(D2D_BUILD)/$(stage).odb \
	$(D2D_FLOW)/timing.tcl $(D2D_COMMON))))

# timing reports of a stage after the tree, one for each mode and corner
d2d_timing = $(foreach mode,func shift,$(foreach corner,slow fast,$(D2D_BUILD)/$(1)_$(mode)_$(corner)_timing.txt))

.PHONY: d2d-partition-views d2d_adapter-synth d2d_adapter-floorplan d2d_adapter-place d2d_adapter-cts d2d_adapter-resize d2d_adapter-groute d2d_adapter-route d2d_adapter-gds d2d_adapter-power-sources d2d_adapter-ir d2d_adapter-image \
	d2d_adapter-ir-routed d2d_adapter-drop-maps \
	d2d_adapter-early check-floorplan check-floorplan-fails

d2d_adapter-synth: $(D2D_BUILD)/synth.v
d2d_adapter-floorplan: $(D2D_BUILD)/floorplan.odb
d2d_adapter-place: $(D2D_BUILD)/func_timing.txt $(D2D_BUILD)/shift_timing.txt
d2d_adapter-cts: $(D2D_BUILD)/cts_clocks.txt
d2d_adapter-resize: $(call d2d_timing,resized) $(D2D_BUILD)/resized_clocks.txt
d2d_adapter-groute: $(call d2d_timing,groute)
d2d_adapter-route: $(D2D_BUILD)/final.def $(D2D_BUILD)/routed_clocks.txt
d2d_adapter-gds: $(D2D_BUILD)/final.gds
d2d_adapter-power-sources: $(D2D_FLOW)/power_sources.toml
d2d_adapter-ir: $(D2D_BUILD)/ir_summary.txt
d2d_adapter-ir-routed: $(D2D_BUILD)/ir_final_summary.txt
d2d_adapter-drop-maps: doc/images/d2d_adapter_drop_VDD.png doc/images/d2d_adapter_drop_VSS.png
d2d_adapter-image: doc/images/d2d_adapter_placed.png doc/images/d2d_adapter_routed.png

# the partitions come in through their timing view, so their sources stay out of the top's file list
$(D2D_PARTITION_VIEWS): d2d-partition-views
	@mkdir -p $(D2D_BUILD)
	@tmp=$$(mktemp $@.XXXXXX); sha256sum $(D2D_PARTITION_LEF) $(D2D_PARTITION_LIB) $(D2D_PARTITION_FAST_LIB) > $$tmp \
		|| { rm -f $$tmp; exit 1; }; if cmp -s $$tmp $@; then rm $$tmp; else mv $$tmp $@; fi

$(D2D_BUILD)/synth.v: $(D2D_BUILD)/synth.inputs
	mkdir -p $(D2D_BUILD)
	grep -v -e '^-f' -e 'rtl/lane_module/' $(D2D_FILELIST) > $(D2D_BUILD)/synth.f
	SYNTH_TOP=d2d_adapter SYNTH_FILELIST=$(D2D_BUILD)/synth.f SYNTH_SDC=constraints/d2d_adapter/func.sdc SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_NETLIST=$@ SYNTH_REPORTS=$(D2D_BUILD)/synth_reports SYNTH_THREADS=$(D2D_THREADS) \
	SYNTH_LIBS="$(D2D_SYNTH_LIBS)" SYNTH_DONT_USE="$(D2D_DONT_USE)" \
	$(SYNTH) tools/synth.tcl > $(D2D_BUILD)/synth.log 2>&1 || (tail -20 $(D2D_BUILD)/synth.log; exit 1)

$(D2D_BUILD)/floorplan.odb: $(D2D_BUILD)/floorplan.inputs
	$(D2D_LAYOUT_ENV) D2D_SDC=constraints/d2d_adapter/func.sdc \
	$(PNR) $(D2D_FLOW)/floorplan_stage.tcl > $(D2D_BUILD)/floorplan.log 2>&1 || (tail -20 $(D2D_BUILD)/floorplan.log; exit 1)

$(D2D_BUILD)/placed.odb: $(D2D_BUILD)/placed.inputs
	$(D2D_LAYOUT_ENV) D2D_SDC=constraints/d2d_adapter/func.sdc \
	$(PNR) $(D2D_FLOW)/place.tcl > $(D2D_BUILD)/place.log 2>&1 || (tail -20 $(D2D_BUILD)/place.log; exit 1)

$(D2D_BUILD)/placed.def: $(D2D_BUILD)/placed.odb

# clock trees, and a report of how they meet the clock plan
$(D2D_BUILD)/cts.odb: $(D2D_BUILD)/cts.inputs
	$(D2D_LAYOUT_ENV) D2D_SDC=constraints/d2d_adapter/func.sdc \
	$(PNR) $(D2D_FLOW)/cts.tcl > $(D2D_BUILD)/cts.log 2>&1 || (tail -20 $(D2D_BUILD)/cts.log; exit 1)

$(D2D_BUILD)/%_clocks.txt: $(D2D_BUILD)/%_clocks.inputs
	$(D2D_LAYOUT_ENV) D2D_SDC=constraints/d2d_adapter/func.sdc D2D_STAGE=$* \
	$(PNR) $(D2D_FLOW)/clocks.tcl > $(D2D_BUILD)/clocks_$*.log 2>&1 || (tail -20 $(D2D_BUILD)/clocks_$*.log; exit 1)
	cat $@

# insertion delays of the routed top at SS and at FF, each on the extracted layout with the partition's view of
# the same corner, in a folder of their own
# The layout is checked in the recipe rather than named, so that make does not rebuild it. The clock report
# takes the partition's insertion from D2D_PARTITION_LIB, which is the fast view in the FF session.
D2D_INSERTION = $(D2D_BUILD)/insertion
.PHONY: d2d_adapter-insertion
d2d_adapter-insertion:
	@test -f $(D2D_BUILD)/final.odb || { echo "missing: $(D2D_BUILD)/final.odb"; exit 1; }
	@for corner in slow fast; do \
		view=$$(test $$corner = slow && echo $(D2D_PARTITION_LIB) || echo $(D2D_PARTITION_FAST_LIB)); \
		rm -rf $(D2D_INSERTION)/$$corner && mkdir -p $(D2D_INSERTION)/$$corner && \
		ln -s $(abspath $(D2D_BUILD))/final.odb $(D2D_INSERTION)/$$corner/final.odb && \
		$(D2D_LAYOUT_ENV) D2D_RESULTS=$(D2D_INSERTION)/$$corner D2D_CORNERS=$$corner D2D_SDC=constraints/d2d_adapter/func.sdc \
		D2D_PARTITION_LIB=$$view D2D_STAGE=final $(PNR) $(D2D_FLOW)/clocks.tcl > $(D2D_INSERTION)/$$corner/clocks.log 2>&1 \
		|| { tail -20 $(D2D_INSERTION)/$$corner/clocks.log; exit 1; }; \
		echo "$$corner:"; cat $(D2D_INSERTION)/$$corner/final_clocks.txt; \
	done

$(D2D_BUILD)/func_timing.txt $(D2D_BUILD)/shift_timing.txt: $(D2D_BUILD)/%_timing.txt: $(D2D_BUILD)/placed_timing.inputs
	$(D2D_LAYOUT_ENV) D2D_SDC=constraints/d2d_adapter/$*.sdc D2D_STAGE=placed \
	$(PNR) $(D2D_FLOW)/timing.tcl > $(D2D_BUILD)/timing_$*.log 2>&1 || (tail -20 $(D2D_BUILD)/timing_$*.log; exit 1)
	cat $@

# repair after the tree: setup and hold at the slow corner, then hold at the fast corner in each mode
D2D_REPAIR_slow := cts func slow "setup hold"
D2D_REPAIR_fast := resized_slow func fast hold
D2D_REPAIR_shift := resized_fast shift fast hold
$(D2D_BUILD)/resized_slow.odb $(D2D_BUILD)/resized_fast.odb $(D2D_BUILD)/resized_shift.odb: $(D2D_BUILD)/resized_%.odb: \
		$(D2D_BUILD)/resized_%.inputs
	$(D2D_LAYOUT_ENV) D2D_STAGE_IN=$(word 1,$(D2D_REPAIR_$*)) D2D_SDC=constraints/d2d_adapter/$(word 2,$(D2D_REPAIR_$*)).sdc \
	D2D_CORNERS=$(word 3,$(D2D_REPAIR_$*)) D2D_REPAIRS=$(wordlist 4,5,$(D2D_REPAIR_$*)) D2D_STAGE_OUT=resized_$* \
	$(PNR) $(D2D_FLOW)/resize.tcl > $(D2D_BUILD)/resize_$*.log 2>&1 || (tail -20 $(D2D_BUILD)/resize_$*.log; exit 1)

$(D2D_BUILD)/resized.odb: $(D2D_BUILD)/resized_shift.odb
	cp $< $@
	cp $(<:.odb=.def) $(@:.odb=.def)

# global route and its repairs, setup and hold at the slow corner, then hold at the fast corner
$(D2D_BUILD)/groute_slow.odb: $(D2D_BUILD)/groute_slow.inputs
	$(D2D_LAYOUT_ENV) D2D_STAGE_IN=resized D2D_STAGE_OUT=groute_slow D2D_SDC=constraints/d2d_adapter/func.sdc \
	D2D_CORNERS=slow D2D_REPAIRS="setup hold" \
	$(PNR) $(D2D_FLOW)/groute.tcl > $(D2D_BUILD)/groute_slow.log 2>&1 || (tail -20 $(D2D_BUILD)/groute_slow.log; exit 1)
	grep 'GRT-9038\|GRT-9011' $(D2D_BUILD)/groute_slow.log | tail -2

$(D2D_BUILD)/groute.odb: $(D2D_BUILD)/groute.inputs
	$(D2D_LAYOUT_ENV) D2D_STAGE_IN=groute_slow D2D_STAGE_OUT=groute D2D_SDC=constraints/d2d_adapter/func.sdc \
	D2D_CORNERS=fast D2D_REPAIRS=hold \
	$(PNR) $(D2D_FLOW)/groute.tcl > $(D2D_BUILD)/groute_fast.log 2>&1 || (tail -20 $(D2D_BUILD)/groute_fast.log; exit 1)

# detailed route, hold on the routed wires at the fast corner in each mode, then fill and the final files
$(D2D_BUILD)/routed.odb: $(D2D_BUILD)/routed.inputs
	$(D2D_LAYOUT_ENV) D2D_SDC=constraints/d2d_adapter/func.sdc \
	$(PNR) $(D2D_FLOW)/route.tcl > $(D2D_BUILD)/route.log 2>&1 || (tail -20 $(D2D_BUILD)/route.log; exit 1)
	grep -c 'violation type' $(D2D_BUILD)/route_drc.rpt || true
	$(D2D_LAYOUT_ENV) D2D_STAGE_IN=detailed D2D_STAGE_OUT=routed_func D2D_SDC=constraints/d2d_adapter/func.sdc \
	D2D_CORNERS=fast $(PNR) $(D2D_FLOW)/hold.tcl > $(D2D_BUILD)/hold_func.log 2>&1 || (tail -20 $(D2D_BUILD)/hold_func.log; exit 1)
	$(D2D_LAYOUT_ENV) D2D_STAGE_IN=routed_func D2D_STAGE_OUT=routed D2D_SDC=constraints/d2d_adapter/shift.sdc \
	D2D_CORNERS=fast $(PNR) $(D2D_FLOW)/hold.tcl > $(D2D_BUILD)/hold_shift.log 2>&1 || (tail -20 $(D2D_BUILD)/hold_shift.log; exit 1)
	cat $(D2D_BUILD)/routed_func.changes.txt $(D2D_BUILD)/routed.changes.txt
	grep -c 'violation type' $(D2D_BUILD)/routed_func.drc.rpt $(D2D_BUILD)/routed.drc.rpt || true

$(D2D_BUILD)/final.def: $(D2D_BUILD)/final.inputs
	$(D2D_LAYOUT_ENV) $(PNR) $(D2D_FLOW)/final.tcl > $(D2D_BUILD)/final.log 2>&1 || (tail -20 $(D2D_BUILD)/final.log; exit 1)

# parasitics of the routed top, and its layout with the partition's layout in each instance
# OpenROAD extracts the top, because the router's extraction refuses the grid's stack vias (tools/README.rst)
$(D2D_BUILD)/final.spef: $(D2D_BUILD)/spef.inputs
	$(D2D_LAYOUT_ENV) $(OPENROAD) $(D2D_FLOW)/spef.tcl > $(D2D_BUILD)/spef.log 2>&1 || (tail -20 $(D2D_BUILD)/spef.log; exit 1)

# the kit's SRAM inside the partition has an abstract and no layout, so it stays an empty cell
D2D_GDS_LEFS = $(D2D_LEF_DIR)/asap7_tech_1x_201209.lef $(foreach flavour,R L,$(D2D_LEF_DIR)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(D2D_PARTITION_LEF)
$(eval $(call d2d_inputs,gds,$(D2D_BUILD)/final.def $(D2D_FLOW)/gds.py $(D2D_PARTITION_VIEWS) $(D2D_PARTITION_GDS),$(D2D_GDS_LEFS)))
$(D2D_BUILD)/final.gds: $(D2D_BUILD)/gds.inputs
	$(PYTHON_EXE) $(D2D_FLOW)/gds.py $(D2D_PLATFORM)/KLayout/asap7.lyt $(D2D_BUILD)/final.def $(D2D_BUILD)/final.tmp.gds \
		$(addprefix --lef ,$(D2D_GDS_LEFS)) $(foreach flavour,R L,--cells $(D2D_PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) \
		--partition $(D2D_PARTITION_GDS) --allow-empty '^fakeram_256x64$$' > $(D2D_BUILD)/gds.log 2>&1 \
		|| (tail -20 $(D2D_BUILD)/gds.log; exit 1)
	mv $(D2D_BUILD)/final.tmp.gds $@
	tail -1 $(D2D_BUILD)/gds.log

# timing of a stage after the tree, one session for each mode and corner
$(D2D_BUILD)/%_timing.txt:
	$(D2D_LAYOUT_ENV) D2D_STAGE=$(word 1,$(subst _, ,$*)) D2D_SDC=constraints/d2d_adapter/$(word 2,$(subst _, ,$*)).sdc \
	D2D_CORNERS=$(word 3,$(subst _, ,$*)) $(D2D_TIMING_ENV) \
	$(PNR) $(D2D_FLOW)/timing.tcl > $(D2D_BUILD)/timing_$*.log 2>&1 || (tail -20 $(D2D_BUILD)/timing_$*.log; exit 1)
	cat $@
$(call d2d_timing,resized): $(D2D_BUILD)/resized_timing.inputs
$(call d2d_timing,groute): $(D2D_BUILD)/groute_timing.inputs
$(call d2d_timing,groute): D2D_TIMING_ENV = D2D_PARASITICS=global_routing

# the flow's own static drop at placement, and on the routed top with the share of each part of the grid
$(D2D_BUILD)/ir_summary.txt: $(D2D_BUILD)/ir.inputs
	$(D2D_LAYOUT_ENV) D2D_SDC=constraints/d2d_adapter/func.sdc \
	$(PNR) $(D2D_FLOW)/ir.tcl > $(D2D_BUILD)/ir.log 2>&1 || (tail -20 $(D2D_BUILD)/ir.log; exit 1)
	cat $@

$(eval $(call d2d_inputs,ir_final,$(D2D_BUILD)/final.odb $(D2D_BUILD)/bumps_VDD.vsrc $(D2D_BUILD)/bumps_VSS.vsrc \
	$(D2D_FLOW)/ir.tcl $(D2D_COMMON)))
$(D2D_BUILD)/ir_final_summary.txt: $(D2D_BUILD)/ir_final.inputs
	$(D2D_LAYOUT_ENV) D2D_SDC=constraints/d2d_adapter/func.sdc D2D_IR_STAGE=final D2D_IR_SEGMENTS=1 \
	$(PNR) $(D2D_FLOW)/ir.tcl > $(D2D_BUILD)/ir_final.log 2>&1 || (tail -20 $(D2D_BUILD)/ir_final.log; exit 1)
	cat $@

# drop maps of the last sign-off drop run (make d2d_adapter-signoff-ir)
D2D_DROP_RUN ?= $(D2D_BUILD)/signoff_ir
doc/images/d2d_adapter_drop_VDD.png doc/images/d2d_adapter_drop_VSS.png: doc/images/d2d_adapter_drop_%.png: \
		$(D2D_DROP_RUN)/ir/%.voltage.csv $(D2D_FLOW)/drop_map.py
	$(PYTHON) $(D2D_FLOW)/drop_map.py $< $@ --net $* \
		--comment "generated by flow/d2d_adapter/drop_map.py (make d2d_adapter-drop-maps) from $<"
	test $$(stat -c %s $@) -lt 300000

# sign-off's feed points, nine along each M9 strap under each bump pad, as the floorplan wrote them
$(D2D_FLOW)/power_sources.toml: $(D2D_BUILD)/floorplan.odb
	cp $(D2D_BUILD)/power_sources.toml $@

doc/images/d2d_adapter_placed.png: $(D2D_BUILD)/image.inputs
	$(PYTHON) $(D2D_FLOW)/picture.py $(D2D_BUILD)/placed.def $@ $(addprefix --lef ,$(D2D_PICTURE_LEFS)) \
		--comment "generated by flow/d2d_adapter/picture.py (make d2d_adapter-image)"
	test $$(stat -c %s $@) -lt 300000

# the top's whole sign-off run, after the partition's (its report is read for the check of levels)
.PHONY: d2d_adapter-signoff
D2D_SIGNOFF_THREADS ?= $(THREADS)
d2d_adapter-signoff: $(D2D_BUILD)/final.def $(D2D_BUILD)/final.gds
	$(SIGNOFF) run signoff/d2d_adapter.toml --out $(D2D_BUILD)/signoff -j $(D2D_SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

# picture of the routed top, M6 and M7
$(eval $(call d2d_inputs,routed_image,$(D2D_BUILD)/final.def $(D2D_FLOW)/image.tcl flow/lane_module/png_palette.py \
	$(D2D_PARTITION_VIEWS)))
doc/images/d2d_adapter_routed.png: $(D2D_BUILD)/routed_image.inputs
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(D2D_LEF_DIR)/asap7_tech_1x_201209.lef $(D2D_PICTURE_LEFS)" \
	DEF=$(D2D_BUILD)/final.def IMAGE=$(D2D_BUILD)/routed.png openroad -exit -no_init -threads $(D2D_THREADS) \
		$(D2D_FLOW)/image.tcl > $(D2D_BUILD)/image_routed.log 2>&1 || (tail -20 $(D2D_BUILD)/image_routed.log; exit 1)
	$(PYTHON) flow/lane_module/png_palette.py $(D2D_BUILD)/routed.png $@ \
		generated by make d2d_adapter-image with flow/d2d_adapter/image.tcl and flow/lane_module/png_palette.py
	test $$(stat -c %s $@) -lt 300000

# power and static drop alone, between layouts
.PHONY: d2d_adapter-signoff-ir
d2d_adapter-signoff-ir: $(D2D_BUILD)/final.def $(D2D_BUILD)/final.gds
	$(SIGNOFF) run signoff/d2d_adapter.toml --only power,ir --out $(D2D_BUILD)/signoff_ir -j $(THREADS)

# constraints and taps on the placed layout, with the level's own configuration
D2D_SIGNOFF_CONFIG ?= signoff/d2d_adapter.toml
d2d_adapter-early: $(D2D_BUILD)/placed.def
	$(SIGNOFF) run $(D2D_SIGNOFF_CONFIG) --early $(D2D_BUILD)/placed.def --out $(D2D_BUILD)/early -j $(D2D_THREADS)

# both levels against the plan
check-floorplan: $(D2D_BUILD)/placed.def
	status=0; \
	$(D2D_CHECK) partition $(D2D_PARTITION_DEF) $(D2D_CHECK_PARTITION) || status=1; \
	$(D2D_CHECK) top $(D2D_BUILD)/placed.def $(D2D_CHECK_TOP) || status=1; \
	exit $$status

# The check must fail on a moved partition (off the grid, one channel too wide), on a transmit SRAM that is
# moved out of its column and turned with its pins to the west, and on a top chain cut from its scan_out port.
check-floorplan-fails: $(D2D_BUILD)/placed.def
	sed 's/( PIN scan_out\[3\] ) //' $(D2D_BUILD)/placed.def > $(D2D_BUILD)/bad_chain.def
	! $(D2D_CHECK) top $(D2D_BUILD)/bad_chain.def $(D2D_CHECK_TOP) > $(D2D_BUILD)/bad_chain.txt
	grep '^FAIL scan_chain 3: does not reach scan_out\[3\]' $(D2D_BUILD)/bad_chain.txt
	$(PYTHON) tests/cases/mutate_def.py $(D2D_BUILD)/placed.def $(D2D_BUILD)/bad_top.def u_lane3 --dx 2.0
	! $(D2D_CHECK) top $(D2D_BUILD)/bad_top.def $(D2D_CHECK_TOP) > $(D2D_BUILD)/bad_top.txt
	grep '^FAIL partition_grid' $(D2D_BUILD)/bad_top.txt
	grep '^FAIL channels' $(D2D_BUILD)/bad_top.txt
	$(PYTHON) tests/cases/mutate_def.py $(D2D_PARTITION_DEF) $(D2D_BUILD)/bad_partition.def \
		'\S*tx\S*0\S*u_ram' --dy -10 --orient N
	! $(D2D_CHECK) partition $(D2D_BUILD)/bad_partition.def $(D2D_CHECK_PARTITION) > $(D2D_BUILD)/bad_partition.txt
	grep '^FAIL sram_column transmit' $(D2D_BUILD)/bad_partition.txt
	grep '^FAIL sram_orientation transmit' $(D2D_BUILD)/bad_partition.txt

# scan shift through every chain of the routed top, with the partition's
# netlist in each copy
# The partition's files are checked in the recipe rather than named as
# prerequisites, so that make does not rebuild them in the partition's folder.
D2D_SCAN_NETLIST ?= $(D2D_BUILD)/final.v
D2D_PARTITION_CHAINS ?= $(BUILD)/lane_module/6_stitch.chains
D2D_CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
D2D_SCAN_CHAINS = --chains $(D2D_BUILD)/chains.txt --partition lane_module --partition-chains $(D2D_PARTITION_CHAINS) \
	--rtl rtl/d2d_adapter/d2d_adapter.sv

d2d_scan_sim = $(PYTHON) scripts/scan_shift_sim.py prepare $(D2D_SCAN_CHAINS) --work $(2) --top d2d_adapter --netlist $(1) \
		--partition-netlist $(D2D_PARTITION_NETLIST) --models $(D2D_CELL_MODELS) --ram-model sim/fakeram_256x64.sv && \
	$(call sim_gates,$(2)/files.f,scan_shift_tb) > $(2)/sim.log 2>&1 && \
	$(PYTHON) scripts/scan_shift_sim.py check $(D2D_SCAN_CHAINS) --work $(2)

d2d_scan_partition_files = for file in $(D2D_PARTITION_NETLIST) $(D2D_PARTITION_CHAINS); do \
	test -f $$file || { echo "missing: $$file"; exit 1; }; done

.PHONY: d2d_adapter-scan-sim d2d_adapter-scan-sim-fails

d2d_adapter-scan-sim: $(D2D_SCAN_NETLIST) $(D2D_BUILD)/chains.txt
	@$(d2d_scan_partition_files)
	@rm -rf $(D2D_BUILD)/scan_sim && mkdir -p $(D2D_BUILD)/scan_sim
	@$(call d2d_scan_sim,$(D2D_SCAN_NETLIST),$(D2D_BUILD)/scan_sim) > $(D2D_BUILD)/scan_sim.txt 2>&1; \
	status=$$?; cat $(D2D_BUILD)/scan_sim.txt; exit $$status

# the same simulation refuses a top chain and a chain of one partition copy
# that each bypass one flop, and names the chain and no other
D2D_SCAN_BROKEN_top = ^chain 3 (core_clk): broken
D2D_SCAN_BROKEN_copy = ^chain 43 (fwd_clk5, u_lane5 chain 4): broken
define d2d_scan_refused
	if $(call d2d_scan_sim,$(D2D_BUILD)/scan_sim_broken/$(1)/broken.v,$(D2D_BUILD)/scan_sim_broken/$(1)) \
		> $(D2D_BUILD)/scan_sim_broken/$(1)/result.txt 2>&1; then \
		cat $(D2D_BUILD)/scan_sim_broken/$(1)/result.txt; echo "not refused: broken $(1) chain"; exit 1; \
	elif grep -q '$(D2D_SCAN_BROKEN_$(1))' $(D2D_BUILD)/scan_sim_broken/$(1)/result.txt && \
		grep -q '^scan_shift_sim: 1 of 57 chains broken' $(D2D_BUILD)/scan_sim_broken/$(1)/result.txt; then \
		grep broken $(D2D_BUILD)/scan_sim_broken/$(1)/result.txt; echo "refused: broken $(1) chain"; \
	else cat $(D2D_BUILD)/scan_sim_broken/$(1)/result.txt; echo "failed for another reason"; exit 1; fi
endef

d2d_adapter-scan-sim-fails: $(D2D_SCAN_NETLIST) $(D2D_BUILD)/chains.txt
	@$(d2d_scan_partition_files)
	@rm -rf $(D2D_BUILD)/scan_sim_broken && mkdir -p $(D2D_BUILD)/scan_sim_broken/top $(D2D_BUILD)/scan_sim_broken/copy
	@$(PYTHON) tests/cases/d2d_adapter_scan_break.py top $(D2D_SCAN_NETLIST) $(D2D_BUILD)/chains.txt 3 100 \
		$(D2D_BUILD)/scan_sim_broken/top/broken.v
	@$(call d2d_scan_refused,top)
	@$(PYTHON) tests/cases/d2d_adapter_scan_break.py copy $(D2D_SCAN_NETLIST) $(D2D_PARTITION_NETLIST) \
		$(D2D_PARTITION_CHAINS) u_lane5 4 100 $(D2D_BUILD)/scan_sim_broken/copy/broken.v
	@$(call d2d_scan_refused,copy)

# flat timing across the hierarchy
# The top's routed netlist with the partition's netlist in every instance, each level annotated from its own
# extraction, in both modes at the slow and fast corners.
D2D_FLAT = $(D2D_BUILD)/flat
d2d_flat_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ_$(vt)_$(1)_nldm_220123.lib INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz AO_$(vt)_$(1)_nldm_211120.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz,\
	$(D2D_LIB_DIR)/asap7sc7p5t_$(group))) $(D2D_LIB_DIR)/fakeram_256x64.lib
D2D_FLAT_LIBS_slow = $(call d2d_flat_libs,SS)
D2D_FLAT_LIBS_fast = $(call d2d_flat_libs,FF)
# a revision whose flat timing has constraints of its own gives their suffix
D2D_FLAT_SDC_SUFFIX ?=
d2d_flat_run = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=constraints/d2d_adapter/$(1)$(D2D_FLAT_SDC_SUFFIX).sdc FLAT_LIBS="$(D2D_FLAT_LIBS_$(2))" FLAT_TOP_NETLIST=$(D2D_BUILD)/final.v \
	FLAT_TOP_SPEF=$(3) FLAT_PARTITION_NETLIST=$(D2D_PARTITION_NETLIST) FLAT_PARTITION_SPEF=$(4) \
	FLAT_REPORT=$(D2D_FLAT)/$(5).txt $(PNR) scripts/flat_timing.tcl \
	> $(D2D_FLAT)/$(5).log 2>&1

.PHONY: flat-timing flat-timing-fails
flat-timing: $(D2D_FLAT)/flat_timing.txt
flat-timing-fails: THREADS = $(D2D_THREADS)

$(eval $(call d2d_inputs,flat,$(D2D_BUILD)/final.spef $(D2D_BUILD)/final.v scripts/flat_timing.tcl $(D2D_SDC) \
	$(D2D_PARTITION_NETLIST) $(D2D_PARTITION_SPEF_slow) $(D2D_PARTITION_SPEF_fast)))
$(D2D_FLAT)/flat_timing.txt: $(D2D_BUILD)/flat.inputs
	@mkdir -p $(D2D_FLAT)
	@rm -f $@.new
	@$(foreach mode,func shift,$(foreach corner,slow fast,\
		$(call d2d_flat_run,$(mode),$(corner),$(D2D_BUILD)/final.spef,$(D2D_PARTITION_SPEF_$(corner)),$(mode)_$(corner)) \
		|| { tail -5 $(D2D_FLAT)/$(mode)_$(corner).log; exit 1; }; cat $(D2D_FLAT)/$(mode)_$(corner).txt >> $@.new;))
	@mv $@.new $@
	@cat $@

# it must refuse the partition's parasitics in the place of the top's
flat-timing-fails: $(D2D_BUILD)/final.spef
	@mkdir -p $(D2D_FLAT)
	@if $(call d2d_flat_run,func,slow,$(D2D_PARTITION_SPEF_slow),$(D2D_PARTITION_SPEF_slow),bad_top_spef); then \
		echo "not refused: the partition's parasitics for the top"; exit 1; \
	elif grep -q 'have no parasitics\|no such instance\|not found' $(D2D_FLAT)/bad_top_spef.log; then \
		grep -m1 'flat timing\|Error' $(D2D_FLAT)/bad_top_spef.log; echo "refused: the partition's parasitics for the top"; \
	else tail -5 $(D2D_FLAT)/bad_top_spef.log; echo "failed for another reason"; exit 1; fi
