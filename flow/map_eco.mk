# functional ECO of the released partition: a transmit map switch wins over training's reload
# The released RTL and bench stay as they are. Their patched copies are written under the build folder.
MAP_SRC = $(BUILD)/map_eco
MAP_RTL_PATCH = eco/map_switch_rtl.patch
MAP_LANE_FILELIST = $(MAP_SRC)/lane_module.f
MAP_TOP_FILELIST = $(MAP_SRC)/d2d_adapter.f
MAP_RTL_SOURCES = $(shell sed -e 's:#.*::' -e 's://.*::' -e '/^[[:space:]]*[-+]/d' rtl/d2d_adapter.f 2>/dev/null)

.PHONY: map-sources

map-sources: $(MAP_SRC)/rtl.stamp

# the released RTL, patched in a copy; the file lists name the copies
$(MAP_SRC)/rtl.stamp: $(MAP_RTL_PATCH) rtl/lane_module.f rtl/d2d_adapter.f $(MAP_RTL_SOURCES)
	@rm -rf $(MAP_SRC)/rtl && mkdir -p $(MAP_SRC)
	@cp -r rtl $(MAP_SRC)/rtl
	@cd $(MAP_SRC) && patch -p0 --no-backup-if-mismatch -s < $(CURDIR)/$(MAP_RTL_PATCH)
	@sed 's#^rtl/#$(MAP_SRC)/rtl/#' rtl/lane_module.f > $(MAP_LANE_FILELIST)
	@sed 's#^rtl/#$(MAP_SRC)/rtl/#' rtl/d2d_adapter.f > $(MAP_TOP_FILELIST)
	@touch $@

# the partition's ECO: the patched RTL synthesized with the cells that the kit update keeps
MAP_THREADS ?= 4
MAP_LANE_DIR = $(BUILD)/lane_module_map_eco
MAP_TOP_DIR = $(BUILD)/d2d_adapter_map_eco
MAP_LANE_WORK = $(MAP_LANE_DIR)/work
MAP_LANE_START = $(ECO_LANE_DIR)/final.odb
MAP_LANE_LIBS = $(call eco_libs,$(ECO_LIB_DIR),SS)
MAP_LANE_LEFS = $(KIT_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,R L SL,$(KIT_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) $(KIT_PLATFORM)/lef/fakeram_256x64.lef

$(MAP_LANE_DIR)/%: THREADS = $(MAP_THREADS)

# the released RTL is synthesized the same way, so that the registers whose logic changed can be told apart
# from those that the library alone maps differently
MAP_SYNTH_synth = $(MAP_LANE_FILELIST)
MAP_SYNTH_reference = rtl/lane_module.f
$(eval $(call eco_inputs,$(MAP_LANE_WORK)/synth.inputs,$(MAP_SRC)/rtl.stamp tools/synth.tcl $(LANE_SDC_FILES),$(MAP_LANE_LIBS),$(LANE_PARAMS) $(LANE_DONT_USE)))
$(eval $(call eco_inputs,$(MAP_LANE_WORK)/reference.inputs,rtl/lane_module.f $(LANE_SOURCES) tools/synth.tcl $(LANE_SDC_FILES),$(MAP_LANE_LIBS),$(LANE_PARAMS) $(LANE_DONT_USE)))

$(MAP_LANE_DIR)/synth.v: $(MAP_LANE_WORK)/synth.inputs
$(MAP_LANE_WORK)/reference.v: $(MAP_LANE_WORK)/reference.inputs
$(MAP_LANE_DIR)/synth.v $(MAP_LANE_WORK)/reference.v:
	@echo "lane_module map ECO: synthesis of $(MAP_SYNTH_$(basename $(notdir $@)))"
	@SYNTH_TOP=lane_module SYNTH_FILELIST=$(MAP_SYNTH_$(basename $(notdir $@))) SYNTH_PARAMS="$(LANE_PARAMS)" \
	SYNTH_LIBS="$(MAP_LANE_LIBS)" SYNTH_LEFS="$(MAP_LANE_LEFS)" SYNTH_DONT_USE="$(LANE_DONT_USE)" \
	SYNTH_SDC=$(LANE_SDC) SYNTH_SDC_DIR=/opt/signoff SYNTH_NETLIST=$@ SYNTH_STAGES=$(MAP_LANE_WORK)/stages_$(basename $(notdir $@)) \
	SYNTH_REPORTS=$(MAP_LANE_DIR)/reports/$(basename $(notdir $@)) SYNTH_THREADS=$(THREADS) \
	$(SYNTH) tools/synth.tcl $(call eco_log,$(MAP_LANE_WORK)/$(basename $(notdir $@)))

# the edit: the changed registers and their logic cones, from the two syntheses
MAP_EDIT_LEFS = $(foreach flavour,R L SL,$(KIT_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(KIT_PLATFORM)/lef/fakeram_256x64.lef $(ECO_WITHDRAWN_LEF)
$(eval $(call eco_inputs,$(MAP_LANE_WORK)/edit.inputs,$(MAP_LANE_WORK)/reference.v $(MAP_LANE_DIR)/synth.v eco/map_patch.py,\
	$(ECO_LANE_DIR)/final.v $(ECO_WITHDRAWN_LEF),))
$(MAP_LANE_WORK)/edit.txt: $(MAP_LANE_WORK)/edit.inputs
	@$(PYTHON) eco/map_patch.py $(MAP_LANE_WORK)/reference.v $(MAP_LANE_DIR)/synth.v $(ECO_LANE_DIR)/final.v \
		$(addprefix --lef ,$(MAP_EDIT_LEFS)) --output $@ > $(MAP_LANE_WORK)/edit.log 2>&1 || { cat $(MAP_LANE_WORK)/edit.log; exit 1; }
	@cat $(MAP_LANE_WORK)/edit.log

# the edit on the kit update's routed partition: new cells placed beside their logic with every other cell
# locked, and the nets whose pins changed routed again
$(eval $(call eco_inputs,$(MAP_LANE_WORK)/1_edit.inputs,eco/map_edit.tcl eco/reroute.tcl $(MAP_LANE_WORK)/edit.txt,$(MAP_LANE_START),))
$(MAP_LANE_WORK)/1_edit.odb: $(MAP_LANE_WORK)/1_edit.inputs
	@echo "lane_module map ECO: edit"
	@env $(ECO_LANE_ENV) ECO_IN=$(MAP_LANE_START) ECO_EDIT=$(MAP_LANE_WORK)/edit.txt ECO_OUT=$(MAP_LANE_WORK)/1_edit \
	$(PNR) eco/map_edit.tcl $(call eco_log,$(MAP_LANE_WORK)/1_edit)
	@cat $(MAP_LANE_WORK)/1_edit.edit.txt $(MAP_LANE_WORK)/1_edit.changes.txt

# design rules and hold in functional mode, then hold in shift mode, each with hold repaired again on
# the extracted routes; cells that repair does not touch stay locked
MAP_LANE_REPAIR = eco/map_repair.tcl eco/reroute.tcl flow/lane_module/session.tcl flow/lane_module/constraints.tcl \
	flow/lane_module/save.tcl tools/hold_hooks.tcl $(LANE_SDC_FILES)
MAP_LANE_REPAIR_2_func = 1_edit func design hold
MAP_LANE_REPAIR_3_shift = 2_func shift hold
$(MAP_LANE_WORK)/2_func.odb: $(MAP_LANE_WORK)/1_edit.odb $(MAP_LANE_REPAIR)
$(MAP_LANE_WORK)/3_shift.odb: $(MAP_LANE_WORK)/2_func.odb $(MAP_LANE_REPAIR)
$(MAP_LANE_WORK)/2_func.odb $(MAP_LANE_WORK)/3_shift.odb: $(MAP_LANE_WORK)/%.odb:
	@echo "lane_module map ECO: repair $*"
	@env $(ECO_LANE_ENV) LIB_FILES="$(ECO_LANE_SS)" FAST_LIB_FILES="$(ECO_LANE_FF)" \
	SDC_FILE=constraints/lane_module/$(word 2,$(MAP_LANE_REPAIR_$*)).sdc ECO_REPAIRS="$(wordlist 3,9,$(MAP_LANE_REPAIR_$*))" \
	STAGE_IN=$(MAP_LANE_WORK)/$(word 1,$(MAP_LANE_REPAIR_$*)) STAGE_OUT=$(MAP_LANE_WORK)/$* \
	$(PNR) eco/map_repair.tcl $(call eco_log,$(MAP_LANE_WORK)/$*)
	@cat $(MAP_LANE_WORK)/$*.changes.txt $(MAP_LANE_WORK)/$*_extracted.changes.txt
	@grep -h '^worst slack' $(MAP_LANE_WORK)/$*.log | tail -2

# fill and the final files, by the frozen flow's own script
$(MAP_LANE_DIR)/final.odb: $(MAP_LANE_WORK)/3_shift.odb flow/lane_module/final.tcl
	@echo "lane_module map ECO: fill"
	@env $(ECO_LANE_ENV) LIB_FILES="$(ECO_LANE_SS)" SDC_FILE=$(LANE_SDC) STAGE_IN=$(MAP_LANE_WORK)/3_shift \
	STAGE_OUT=$(MAP_LANE_DIR)/final $(PNR) flow/lane_module/final.tcl $(call eco_log,$(MAP_LANE_WORK)/final)
	@grep -h '^fill:' $(MAP_LANE_WORK)/final.log

$(MAP_LANE_DIR)/final.def $(MAP_LANE_DIR)/final.v: $(MAP_LANE_DIR)/final.odb

# the scan chains with the added registers
$(MAP_LANE_DIR)/chains: $(MAP_LANE_WORK)/1_edit.odb eco/map_chains.py
	@test -f $(LANE_DIR)/6_stitch.chains || { echo "missing: $(LANE_DIR)/6_stitch.chains"; exit 1; }
	@$(PYTHON) eco/map_chains.py $(LANE_DIR)/6_stitch.chains $(MAP_LANE_WORK)/1_edit.edit.txt $@

# views for the top, each corner's Liberty in a session of its own, from the SDC without set_driving_cell
$(MAP_LANE_DIR)/views/lane_module.lef: $(MAP_LANE_DIR)/final.odb flow/lane_module/views.tcl $(LANE_SDC_VIEWS) $(LANE_SDC_FILES)
	@echo "lane_module map ECO: views"
	@rm -rf $(MAP_LANE_DIR)/views && mkdir -p $(MAP_LANE_DIR)/views
	@for corner in slow typical fast; do \
	case $$corner in slow) libs="$(ECO_LANE_SS)";; typical) libs="$(call eco_libs,$(ECO_LIB_DIR),TT)";; \
		fast) libs="$(ECO_LANE_FF)";; esac; \
	env $(ECO_LANE_ENV) LIB_FILES="$$libs" SDC_FILE=$(LANE_SDC_VIEWS) VIEW_CORNER=$$corner VIEWS_DIR=$(MAP_LANE_DIR)/views \
		STAGE_IN=$(MAP_LANE_DIR)/final STAGE_OUT=$(MAP_LANE_DIR)/views/unused \
		$(PNR) flow/lane_module/views.tcl > $(MAP_LANE_WORK)/views_$$corner.log 2>&1 \
		|| { tail -20 $(MAP_LANE_WORK)/views_$$corner.log; exit 1; }; \
	done
	@ls -l $(MAP_LANE_DIR)/views

$(MAP_LANE_DIR)/final.gds: $(MAP_LANE_DIR)/final.def flow/lane_module/gds.py
	@echo "lane_module map ECO: GDS"
	@$(PYTHON_EXE) flow/lane_module/gds.py $(KIT_PLATFORM)/KLayout/asap7.lyt $(MAP_LANE_DIR)/final.def \
		$(MAP_LANE_DIR)/final.tmp.gds 'fakeram_.*' "$(ECO_LANE_LEFS)" \
		"$(foreach flavour,R L SL,$(KIT_PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)" \
		$(call eco_log,$(MAP_LANE_WORK)/gds)
	@mv $(MAP_LANE_DIR)/final.tmp.gds $@
	@tail -1 $(MAP_LANE_WORK)/gds.log

# timing of the kit update's layout and of this one, extracted, in both modes at SS and FF
MAP_LANE_TIMINGS = eco:$(basename $(MAP_LANE_START)) final:$(MAP_LANE_DIR)/final
$(MAP_LANE_DIR)/reports/timing.txt: $(MAP_LANE_DIR)/final.odb eco/lane_module_timing.tcl eco/report.tcl
	@mkdir -p $(MAP_LANE_DIR)/reports
	@rm -f $@.new
	@for entry in $(MAP_LANE_TIMINGS); do \
	label=$${entry%%:*}; stage=$${entry#*:}; \
	for mode in func shift; do for corner in SS FF; do \
		env $(ECO_LANE_ENV) LIB_FILES="$$(echo '$(call eco_libs,LIBS,CORNER)' | sed "s|LIBS|$(ECO_LIB_DIR)|g; s|CORNER|$$corner|g")" \
		SDC_FILE=constraints/lane_module/$$mode.sdc STAGE_IN=$$stage STAGE_OUT=$(MAP_LANE_DIR)/reports/$${label}_$${mode}_$$corner \
		ECO_LABEL="$$label $$mode $$corner" $(PNR) eco/lane_module_timing.tcl \
		> $(MAP_LANE_WORK)/timing_$${label}_$${mode}_$$corner.log 2>&1 \
		|| { tail -5 $(MAP_LANE_WORK)/timing_$${label}_$${mode}_$$corner.log; exit 1; }; \
		head -1 $(MAP_LANE_DIR)/reports/$${label}_$${mode}_$$corner.txt >> $@.new; \
	done; done; done
	@mv $@.new $@
	@cat $@

.PHONY: map-eco-lane_module
map-eco-lane_module: $(MAP_LANE_DIR)/final.gds $(MAP_LANE_DIR)/views/lane_module.lef $(MAP_LANE_DIR)/reports/timing.txt \
	$(MAP_LANE_DIR)/chains $(MAP_LANE_DIR)/synth.v

# top, the kit update's routed top on the map ECO's partition views and layout
MAP_TOP_WORK = $(MAP_TOP_DIR)/work
MAP_TOP_VIEWS = $(MAP_LANE_DIR)/views
MAP_TOP_COPIES = final.odb final.def final.v synth.v

$(MAP_TOP_DIR)/%: THREADS = $(MAP_THREADS)

# the top's own netlist and layout, copied as they are
$(eval $(call eco_inputs,$(MAP_TOP_WORK)/copies.inputs,,$(addprefix $(ECO_TOP_DIR)/,$(MAP_TOP_COPIES)),))
$(addprefix $(MAP_TOP_DIR)/,$(MAP_TOP_COPIES)): $(MAP_TOP_WORK)/copies.inputs
	@cp $(ECO_TOP_DIR)/$(notdir $@) $@

MAP_TOP_GDS_LEFS = $(abspath $(KIT_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,R L,$(KIT_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) $(MAP_TOP_VIEWS)/lane_module.lef)
$(MAP_TOP_DIR)/final.gds: $(MAP_TOP_DIR)/final.def $(MAP_LANE_DIR)/final.gds $(MAP_TOP_VIEWS)/lane_module.lef flow/d2d_adapter/gds.py
	@echo "d2d_adapter map ECO: GDS"
	@mkdir -p $(MAP_TOP_WORK)
	@$(PYTHON_EXE) flow/d2d_adapter/gds.py $(KIT_PLATFORM)/KLayout/asap7.lyt $(MAP_TOP_DIR)/final.def $(MAP_TOP_DIR)/final.tmp.gds \
		$(addprefix --lef ,$(MAP_TOP_GDS_LEFS)) $(foreach flavour,R L,--cells $(KIT_PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) \
		--partition $(MAP_LANE_DIR)/final.gds --allow-empty '^fakeram_256x64$$' $(call eco_log,$(MAP_TOP_WORK)/gds)
	@mv $(MAP_TOP_DIR)/final.tmp.gds $@
	@tail -1 $(MAP_TOP_WORK)/gds.log

# the top's extraction, for flat timing
$(MAP_TOP_DIR)/final.spef: $(MAP_TOP_DIR)/final.def $(MAP_TOP_VIEWS)/lane_module.lef eco/d2d_adapter_spef.tcl
	@mkdir -p $(MAP_TOP_WORK)
	@$(ECO_TOP_ENV) ECO_IN=$(MAP_TOP_DIR)/final.def ECO_OUT=$@ ECO_PARTITION_LEF=$(MAP_TOP_VIEWS)/lane_module.lef \
	$(OPENROAD) eco/d2d_adapter_spef.tcl $(call eco_log,$(MAP_TOP_WORK)/spef)

# timing of the top on the kit update's partition views and on the map ECO's, extracted, in both modes at the
# slow and fast corner, up to $(MAP_THREADS) runs side by side on a thread each
MAP_TOP_TIMINGS = eco:$(ECO_TOP_VIEWS) final:$(MAP_TOP_VIEWS)
$(MAP_TOP_DIR)/reports/timing.txt: $(MAP_TOP_DIR)/final.odb $(MAP_TOP_VIEWS)/lane_module.lef eco/d2d_adapter_timing.tcl eco/report.tcl
	@mkdir -p $(MAP_TOP_DIR)/reports $(MAP_TOP_WORK)
	@rm -f $@.new
	@for entry in $(MAP_TOP_TIMINGS); do \
	label=$${entry%%:*}; views=$${entry#*:}; \
	jobs=0; for run in func:slow func:fast shift:slow shift:fast; do \
		mode=$${run%%:*}; corner=$${run##*:}; name=$${label}_$${mode}_$$corner; \
		ECO_PLATFORM=$(KIT_PLATFORM) ECO_LIB_PLATFORM=$(KIT_PLATFORM) D2D_PARTITION_LIB=$$views/lane_module_slow.lib \
		D2D_PARTITION_FAST_LIB=$$views/lane_module_fast.lib D2D_RESULTS=$(MAP_TOP_WORK)/scratch_$$name \
		ECO_IN=$(MAP_TOP_DIR)/final.odb D2D_SDC=constraints/d2d_adapter/$$mode.sdc D2D_CORNERS=$$corner \
		ECO_OUT=$(MAP_TOP_DIR)/reports/$$name ECO_LABEL="$$label $$mode $$corner" \
		$(subst -threads $(THREADS),-threads 1,$(PNR)) eco/d2d_adapter_timing.tcl > $(MAP_TOP_WORK)/timing_$$name.log 2>&1 & \
		jobs=$$((jobs + 1)); if [ $$jobs -ge $(MAP_THREADS) ]; then wait; jobs=0; fi; \
	done; wait; \
	for run in func:slow func:fast shift:slow shift:fast; do \
		name=$${label}_$${run%%:*}_$${run##*:}; \
		head -1 $(MAP_TOP_DIR)/reports/$$name.txt >> $@.new 2>/dev/null \
			|| { tail -5 $(MAP_TOP_WORK)/timing_$$name.log; exit 1; }; \
		rm -rf $(MAP_TOP_WORK)/scratch_$$name; \
	done; done
	@mv $@.new $@
	@cat $@

.PHONY: map-eco map-eco-d2d_adapter
map-eco-d2d_adapter: $(MAP_TOP_DIR)/final.gds $(MAP_TOP_DIR)/final.v $(MAP_TOP_DIR)/synth.v $(MAP_TOP_DIR)/final.spef \
	$(MAP_TOP_DIR)/reports/timing.txt

# the top reads the partition's views, so the partition comes first
map-eco:
	$(MAKE) map-eco-lane_module
	$(MAKE) map-eco-d2d_adapter

# equivalence of the ECO's final netlist with the patched RTL, with scan_en held at 0
# The hints come from the frozen synthesis, whose structure most of the layout still has. The checker takes
# no path through a link, so the libraries go by their real paths.
$(eval $(call eco_inputs,$(MAP_LANE_WORK)/equiv.inputs,$(MAP_LANE_DIR)/final.v $(MAP_SRC)/rtl.stamp tools/equiv.py,,$(LANE_PARAMS)))
$(MAP_LANE_DIR)/equiv.pass: $(MAP_LANE_WORK)/equiv.inputs
	@echo "lane_module map ECO: equivalence of the final netlist with the patched RTL"
	@rm -f $@
	@test -d $(LANE_DIR)/synth_stages || { echo "missing: $(LANE_DIR)/synth_stages"; exit 1; }
	@$(EQUIV) --top lane_module --filelist $(MAP_LANE_FILELIST) $(addprefix --param ,$(LANE_PARAMS)) \
	$(foreach lib,$(MAP_LANE_LIBS),--lib $(realpath $(lib))) --netlist $(MAP_LANE_DIR)/final.v --stages $(LANE_DIR)/synth_stages \
	--work $(MAP_LANE_WORK)/equiv --clock core_clk --clock fwd_clk --hold scan_en=0 --reset core_rst_n=0 \
	--remove-output scan_out $(call eco_log,$(MAP_LANE_WORK)/equiv)
	@tail -2 $(MAP_LANE_WORK)/equiv.log | tee $@

.PHONY: map-equiv
map-equiv: $(MAP_LANE_DIR)/equiv.pass

# refusals: the final netlist with one changed register's input held at 0 is not equal to the patched RTL, an
# edit between two syntheses of one RTL changes nothing, and a chain list without the added register's
# neighbour is refused
MAP_BROKEN_REGISTER = u_config.tx_map[3]$$_SDFFE_PP1P_
.PHONY: map-eco-fails
map-eco-fails: $(MAP_LANE_WORK)/edit.txt $(MAP_LANE_DIR)/chains $(MAP_LANE_DIR)/final.v
	@rm -rf $(MAP_LANE_WORK)/fails && mkdir -p $(MAP_LANE_WORK)/fails
	@$(PYTHON) tests/cases/map_eco_unpatched_register.py $(MAP_LANE_DIR)/final.v $(MAP_LANE_WORK)/fails/final.v \
		'$(MAP_BROKEN_REGISTER)'
	@if $(EQUIV) --top lane_module --filelist $(MAP_LANE_FILELIST) $(addprefix --param ,$(LANE_PARAMS)) \
		$(foreach lib,$(MAP_LANE_LIBS),--lib $(realpath $(lib))) --netlist $(MAP_LANE_WORK)/fails/final.v \
		--stages $(LANE_DIR)/synth_stages --work $(MAP_LANE_WORK)/fails/equiv --clock core_clk --clock fwd_clk \
		--hold scan_en=0 --reset core_rst_n=0 --remove-output scan_out --budget 600 > $(MAP_LANE_WORK)/fails/equiv.log 2>&1; then \
		echo "not refused: a changed register with its input held at 0"; exit 1; \
	elif grep -q 'eqcheck exit 1 ' $(MAP_LANE_WORK)/fails/equiv.log; then \
		grep -h -m 2 'tx_map' $(MAP_LANE_WORK)/fails/equiv/eqcheck.log; echo "refused: a changed register with its input held at 0"; \
	else tail -3 $(MAP_LANE_WORK)/fails/equiv.log; echo "failed for another reason"; exit 1; fi
	@if $(PYTHON) eco/map_patch.py $(MAP_LANE_WORK)/reference.v $(MAP_LANE_WORK)/reference.v $(ECO_LANE_DIR)/final.v \
		$(addprefix --lef ,$(MAP_EDIT_LEFS)) --output $(MAP_LANE_WORK)/fails/edit.txt > $(MAP_LANE_WORK)/fails/edit.log 2>&1; then \
		echo "not refused: an edit between one RTL's syntheses"; exit 1; \
	elif grep -q 'changes no register' $(MAP_LANE_WORK)/fails/edit.log; then \
		cat $(MAP_LANE_WORK)/fails/edit.log; echo "refused: an edit between one RTL's syntheses"; \
	else cat $(MAP_LANE_WORK)/fails/edit.log; echo "failed for another reason"; exit 1; fi
	@grep -v 'tx_map\\\[0\\\]' $(LANE_DIR)/6_stitch.chains > $(MAP_LANE_WORK)/fails/chains
	@if $(PYTHON) eco/map_chains.py $(MAP_LANE_WORK)/fails/chains $(MAP_LANE_WORK)/1_edit.edit.txt \
		$(MAP_LANE_WORK)/fails/chains.out > $(MAP_LANE_WORK)/fails/chains.log 2>&1; then \
		echo "not refused: a chain list without the neighbour"; exit 1; \
	elif grep -q 'is in 0 chains' $(MAP_LANE_WORK)/fails/chains.log; then \
		cat $(MAP_LANE_WORK)/fails/chains.log; echo "refused: a chain list without the neighbour"; \
	else cat $(MAP_LANE_WORK)/fails/chains.log; echo "failed for another reason"; exit 1; fi

# sign-off of both levels, each a whole run; the design files name the patched RTL and bench copies
MAP_SIGNOFF_THREADS ?= 8
MAP_LANE_SIGNOFF_THREADS ?= $(MAP_SIGNOFF_THREADS)
MAP_TOP_SIGNOFF_THREADS ?= $(MAP_SIGNOFF_THREADS)
.PHONY: map-signoff-lane_module map-signoff-d2d_adapter
map-signoff-lane_module: $(MAP_SRC)/rtl.stamp $(MAP_SRC)/tb.stamp
	@$(call eco_layouts,$(MAP_LANE_DIR)/final.def $(MAP_LANE_DIR)/final.gds $(MAP_LANE_DIR)/synth.v)
	$(SIGNOFF) run signoff/lane_module_map_eco.toml --out $(MAP_LANE_DIR)/signoff -j $(MAP_LANE_SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

map-signoff-d2d_adapter: $(MAP_SRC)/rtl.stamp $(MAP_SRC)/tb.stamp
	@$(call eco_layouts,$(MAP_TOP_DIR)/final.def $(MAP_TOP_DIR)/final.gds $(MAP_TOP_DIR)/synth.v $(MAP_LANE_DIR)/signoff/report.json)
	$(SIGNOFF) run signoff/d2d_adapter_map_eco.toml --out $(MAP_TOP_DIR)/signoff -j $(MAP_TOP_SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

# the top's own layout and netlists are the kit update's, byte for byte, which sign-off's frozen check cannot
# judge with the DEF as its start
MAP_TOP_SAME = final.def final.v synth.v
map_top_same = for file in $(MAP_TOP_SAME); do \
	test -f $(2)/$$file && test -f $(ECO_TOP_DIR)/$$file || { echo "missing: $$file"; exit 1; }; \
	if cmp -s $(ECO_TOP_DIR)/$$file $(2)/$$file; then echo "$(1): $$file equal to the kit update's"; \
	else echo "$(1): $$file differs from the kit update's"; status=1; fi; done

.PHONY: map-top-unchanged map-top-unchanged-fails
map-top-unchanged:
	@status=0; $(call map_top_same,map top,$(MAP_TOP_DIR)); exit $$status

# a copy of the top with one partition moved by a row must be refused
map-top-unchanged-fails:
	@rm -rf $(MAP_TOP_WORK)/moved && mkdir -p $(MAP_TOP_WORK)/moved
	@cp $(MAP_TOP_DIR)/final.v $(MAP_TOP_DIR)/synth.v $(MAP_TOP_WORK)/moved/
	@$(PYTHON) tests/cases/mutate_def.py $(MAP_TOP_DIR)/final.def $(MAP_TOP_WORK)/moved/final.def u_lane3 --dy 0.27
	@status=0; $(call map_top_same,moved top,$(MAP_TOP_WORK)/moved) > $(MAP_TOP_WORK)/moved/result.txt; \
	cat $(MAP_TOP_WORK)/moved/result.txt; \
	if [ $$status -eq 0 ]; then echo "not refused: a partition moved"; exit 1; \
	elif grep -q '^moved top: final.def differs' $(MAP_TOP_WORK)/moved/result.txt; then echo "refused: a partition moved"; \
	else echo "failed for another reason"; exit 1; fi

# picture of the routed top of revision 1.2, M6 and M7 over the partitions' abstracts
$(eval $(call eco_inputs,$(MAP_TOP_WORK)/image.inputs,flow/d2d_adapter/image.tcl flow/lane_module/png_palette.py,\
	$(MAP_TOP_DIR)/final.def $(MAP_TOP_VIEWS)/lane_module.lef,))
.PHONY: map-image
map-image: doc/images/d2d_adapter_map_eco_routed.png
doc/images/d2d_adapter_map_eco_routed.png: $(MAP_TOP_WORK)/image.inputs
	@QT_QPA_PLATFORM=offscreen LEF_FILES="$(abspath $(KIT_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach flavour,R L,$(KIT_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) $(MAP_TOP_VIEWS)/lane_module.lef)" \
	DEF=$(MAP_TOP_DIR)/final.def IMAGE=$(MAP_TOP_WORK)/routed.png $(OPENROAD) flow/d2d_adapter/image.tcl \
		$(call eco_log,$(MAP_TOP_WORK)/image)
	@$(PYTHON) flow/lane_module/png_palette.py $(MAP_TOP_WORK)/routed.png $@ \
		generated by make map-image with flow/d2d_adapter/image.tcl and flow/lane_module/png_palette.py
	@test $$(stat -c %s $@) -lt 300000
