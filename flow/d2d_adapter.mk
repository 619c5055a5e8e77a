D2D_BUILD = $(BUILD)/d2d_adapter
D2D_FLOW = flow/d2d_adapter
D2D_THREADS = 4
D2D_PLATFORM = $(FLOW_HOME)/platforms/asap7
D2D_LIB_DIR = $(D2D_PLATFORM)/lib/NLDM
D2D_LEF_DIR = $(D2D_PLATFORM)/lef

# partition views
# the hardened lane_module as seen from the top, from the partition's own flow
D2D_PARTITION_LEF ?= $(BUILD)/lane_module/views/lane_module.lef
D2D_PARTITION_LIB ?= $(BUILD)/lane_module/views/lane_module_slow.lib
D2D_PARTITION_DEF ?= $(BUILD)/lane_module/7_placed.def

# synthesis
# slow corner, RVT first so that it gives the flip-flops
D2D_SYNTH_LIBS = $(D2D_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	$(foreach flavour,RVT LVT,$(D2D_LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
	$(D2D_LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
	$(D2D_LIB_DIR)/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
	$(D2D_LIB_DIR)/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz) \
	$(D2D_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	$(D2D_PARTITION_LIB)
D2D_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
D2D_SOURCES = $(shell grep -v '^-f' rtl/d2d_adapter.f) $(wildcard rtl/d2d_adapter/*.sv)

# layout
D2D_LAYOUT_ENV = D2D_RESULTS=$(D2D_BUILD) D2D_NETLIST=$(D2D_BUILD)/synth.v \
	D2D_PARTITION_LEF=$(D2D_PARTITION_LEF) D2D_PARTITION_LIB=$(D2D_PARTITION_LIB)
D2D_FLOORPLAN_SCRIPTS = $(addprefix $(D2D_FLOW)/,settings.tcl libraries.tcl trace.tcl floorplan_stage.tcl floorplan.tcl \
	pins.tcl regions.tcl mesh.tcl taps.tcl pdn.tcl bumps.tcl)
D2D_SDC = $(wildcard constraints/d2d_adapter/*.sdc)

# floorplan check
D2D_CELL_LEFS = $(foreach flavour,R L SL,--lef $(D2D_LEF_DIR)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
D2D_CHECK = $(PYTHON) scripts/check_floorplan.py
D2D_CHECK_TOP = --lef $(D2D_PARTITION_LEF) $(D2D_CELL_LEFS) --flow $(D2D_FLOW)
D2D_CHECK_PARTITION = --lef $(D2D_LEF_DIR)/fakeram_256x64.lef $(D2D_CELL_LEFS) --flow flow/lane_module

$(D2D_BUILD)/%: THREADS = $(D2D_THREADS)

.PHONY: d2d_adapter-synth d2d_adapter-floorplan d2d_adapter-place d2d_adapter-ir d2d_adapter-image \
	d2d_adapter-early check-floorplan check-floorplan-fails

d2d_adapter-synth: $(D2D_BUILD)/synth.v
d2d_adapter-floorplan: $(D2D_BUILD)/floorplan.odb
d2d_adapter-place: $(D2D_BUILD)/func_timing.txt $(D2D_BUILD)/shift_timing.txt
d2d_adapter-ir: $(D2D_BUILD)/ir_summary.txt
d2d_adapter-image: doc/images/d2d_adapter_placed.png

# the partitions come in through their timing view, so their sources stay out of the top's file list
$(D2D_BUILD)/synth.v: $(D2D_SOURCES) constraints/d2d_adapter/func.sdc constraints/d2d_adapter/interface.sdc $(D2D_PARTITION_LIB) tools/synth.tcl
	mkdir -p $(D2D_BUILD)
	grep -v '^-f' rtl/d2d_adapter.f > $(D2D_BUILD)/synth.f
	SYNTH_TOP=d2d_adapter SYNTH_FILELIST=$(D2D_BUILD)/synth.f SYNTH_SDC=constraints/d2d_adapter/func.sdc \
	SYNTH_NETLIST=$@ SYNTH_REPORTS=$(D2D_BUILD)/synth_reports SYNTH_THREADS=$(D2D_THREADS) \
	SYNTH_LIBS="$(D2D_SYNTH_LIBS)" SYNTH_DONT_USE="$(D2D_DONT_USE)" \
	$(SYNTH) tools/synth.tcl > $(D2D_BUILD)/synth.log 2>&1 || (tail -20 $(D2D_BUILD)/synth.log; exit 1)

$(D2D_BUILD)/floorplan.odb: $(D2D_BUILD)/synth.v $(D2D_PARTITION_LEF) $(D2D_FLOORPLAN_SCRIPTS) $(D2D_SDC)
	$(D2D_LAYOUT_ENV) D2D_SDC=constraints/d2d_adapter/func.sdc \
	$(PNR) $(D2D_FLOW)/floorplan_stage.tcl > $(D2D_BUILD)/floorplan.log 2>&1 || (tail -20 $(D2D_BUILD)/floorplan.log; exit 1)

$(D2D_BUILD)/placed.odb: $(D2D_BUILD)/floorplan.odb $(D2D_FLOW)/place.tcl
	$(D2D_LAYOUT_ENV) D2D_SDC=constraints/d2d_adapter/func.sdc \
	$(PNR) $(D2D_FLOW)/place.tcl > $(D2D_BUILD)/place.log 2>&1 || (tail -20 $(D2D_BUILD)/place.log; exit 1)

$(D2D_BUILD)/placed.def: $(D2D_BUILD)/placed.odb

$(D2D_BUILD)/%_timing.txt: $(D2D_BUILD)/placed.odb $(D2D_FLOW)/timing.tcl $(D2D_SDC)
	$(D2D_LAYOUT_ENV) D2D_SDC=constraints/d2d_adapter/$*.sdc \
	$(PNR) $(D2D_FLOW)/timing.tcl > $(D2D_BUILD)/timing_$*.log 2>&1 || (tail -20 $(D2D_BUILD)/timing_$*.log; exit 1)
	cat $@

$(D2D_BUILD)/ir_summary.txt: $(D2D_BUILD)/placed.odb $(D2D_FLOW)/ir.tcl
	$(D2D_LAYOUT_ENV) D2D_SDC=constraints/d2d_adapter/func.sdc \
	$(PNR) $(D2D_FLOW)/ir.tcl > $(D2D_BUILD)/ir.log 2>&1 || (tail -20 $(D2D_BUILD)/ir.log; exit 1)
	cat $@

doc/images/d2d_adapter_placed.png: $(D2D_BUILD)/placed.def $(D2D_FLOW)/image.tcl
	$(D2D_LAYOUT_ENV) D2D_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	openroad -no_init -threads $(D2D_THREADS) -exit $(D2D_FLOW)/image.tcl > $(D2D_BUILD)/image.log 2>&1 || (tail -20 $(D2D_BUILD)/image.log; exit 1)
	test $$(stat -c %s $@) -lt 300000

d2d_adapter-early: $(D2D_BUILD)/placed.def
	$(SIGNOFF) run signoff/d2d_adapter.toml --early $(D2D_BUILD)/placed.def

# both levels against the plan
check-floorplan: $(D2D_BUILD)/placed.def $(D2D_PARTITION_DEF)
	status=0; \
	$(D2D_CHECK) partition $(D2D_PARTITION_DEF) $(D2D_CHECK_PARTITION) || status=1; \
	$(D2D_CHECK) top $(D2D_BUILD)/placed.def $(D2D_CHECK_TOP) || status=1; \
	exit $$status

# The check must fail on a moved partition (off the grid, one channel too wide) and on a transmit SRAM that is
# moved out of its column and turned with its pins to the west.
check-floorplan-fails: $(D2D_BUILD)/placed.def $(D2D_PARTITION_DEF)
	$(PYTHON) tests/cases/mutate_def.py $(D2D_BUILD)/placed.def $(D2D_BUILD)/bad_top.def u_lane3 --dx 2.0
	! $(D2D_CHECK) top $(D2D_BUILD)/bad_top.def $(D2D_CHECK_TOP) > $(D2D_BUILD)/bad_top.txt
	grep '^FAIL partition_grid' $(D2D_BUILD)/bad_top.txt
	grep '^FAIL channels' $(D2D_BUILD)/bad_top.txt
	$(PYTHON) tests/cases/mutate_def.py $(D2D_PARTITION_DEF) $(D2D_BUILD)/bad_partition.def \
		'\S*tx\S*\\\[0\\\]\S*u_ram' --dy -10 --orient N
	! $(D2D_CHECK) partition $(D2D_BUILD)/bad_partition.def $(D2D_CHECK_PARTITION) > $(D2D_BUILD)/bad_partition.txt
	grep '^FAIL sram_column transmit' $(D2D_BUILD)/bad_partition.txt
	grep '^FAIL sram_orientation transmit' $(D2D_BUILD)/bad_partition.txt
