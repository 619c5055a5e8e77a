# hand-off views of both levels in each revision: frozen, after the kit update ECO, after the functional ECO and
# revision 1.3
HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_THREADS ?= 2
HANDOFF_STATES = frozen eco map rev13

# routed levels
# The databases are checked and hashed in the recipes and never named as
# prerequisites, so that make does not rebuild them in their own folders.
HANDOFF_FROZEN ?= $(BUILD)
HANDOFF_LANE_frozen ?= $(HANDOFF_FROZEN)/lane_module
HANDOFF_TOP_frozen ?= $(HANDOFF_FROZEN)/d2d_adapter
HANDOFF_LANE_eco ?= $(BUILD)/lane_module_eco
HANDOFF_TOP_eco ?= $(BUILD)/d2d_adapter_eco
HANDOFF_LANE_map ?= $(MAP_LANE_DIR)
HANDOFF_TOP_map ?= $(MAP_TOP_DIR)
HANDOFF_LANE_rev13 ?= $(REV13_LANE_DIR)
HANDOFF_TOP_rev13 ?= $(REV13_TOP_DIR)
# the checkout whose build folder holds the frozen levels
HANDOFF_CHECKOUT ?= .

# the top's records of the partition files it read
HANDOFF_RECORDS_frozen ?= $(HANDOFF_TOP_frozen)/partition.inputs $(HANDOFF_TOP_frozen)/gds.inputs
# the top's ECO records the partition views in the inputs of its first step,
# and the partition GDS beside its own GDS
HANDOFF_RECORDS_eco ?= $(HANDOFF_TOP_eco)/work/swap.inputs $(HANDOFF_TOP_eco)/gds.inputs
# the functional ECO's top is held to its sign-off run, which lists every partition view and the GDS it read
HANDOFF_RECORDS_map ?= $(HANDOFF_TOP_map)/signoff/report.json
HANDOFF_RECORDS_rev13 ?= $(HANDOFF_TOP_rev13)/signoff/report.json

# routed database of the top's views
# The functional ECO leaves the top's layout as the kit update ECO routed it, so its views are written from that
# database, and its DEF must equal the DEF beside that database.
HANDOFF_TOP_DB_frozen ?= $(HANDOFF_TOP_frozen)/final.odb
HANDOFF_TOP_DB_eco ?= $(HANDOFF_TOP_eco)/final.odb
HANDOFF_TOP_DB_map ?= $(HANDOFF_TOP_eco)/final.odb
HANDOFF_TOP_DB_rev13 ?= $(HANDOFF_TOP_rev13)/final.odb

# cell libraries of the top's timing views
# the frozen top is timed on the kit as installed, both ECOs on the updated kit
HANDOFF_LIB_DIR_frozen ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
HANDOFF_LIB_DIR_eco ?= $(BUILD)/kit_update/platform/lib/NLDM
HANDOFF_LIB_DIR_map ?= $(HANDOFF_LIB_DIR_eco)
HANDOFF_LIB_DIR_rev13 ?= $(HANDOFF_LIB_DIR_eco)
handoff_top_libs = $(foreach flavour,R L,$(foreach group,INVBUF_$(flavour)VT_$(2)_nldm_220122.lib.gz \
	AO_$(flavour)VT_$(2)_nldm_211120.lib.gz OA_$(flavour)VT_$(2)_nldm_211120.lib.gz \
	SIMPLE_$(flavour)VT_$(2)_nldm_211120.lib.gz SEQ_$(flavour)VT_$(2)_nldm_220123.lib,$(1)/asap7sc7p5t_$(group)))
HANDOFF_CORNER_slow = SS
HANDOFF_CORNER_typical = TT
HANDOFF_CORNER_fast = FF

HANDOFF_SCRIPTS = scripts/pin_order.py scripts/handoff_manifest.py scripts/handoff_sdc.tcl scripts/handoff_sdc.py
HANDOFF_LANE_SDC = $(addprefix constraints/lane_module/,func.sdc shift.sdc lane_module.sdc)
HANDOFF_TOP_SDC = $(addprefix constraints/d2d_adapter/,func.sdc shift.sdc interface.sdc)
# a state with constraints of its own, such as revision 1.3, names its mode files with the state as suffix
handoff_sdc_suffix = $(if $(wildcard constraints/$(1)/func_$(2).sdc),_$(2))
HANDOFF_STATE_SDC = $(wildcard constraints/*/*_rev13.sdc constraints/*/phase_fifo.sdc)
HANDOFF_MODES = func shift

# cell views of the hand-off SDC sessions, the partition's on every flavour and its SRAM
HANDOFF_LEF_DIR_frozen ?= $(FLOW_HOME)/platforms/asap7/lef
HANDOFF_LEF_DIR_eco ?= $(BUILD)/kit_update/platform/lef
HANDOFF_LEF_DIR_map ?= $(HANDOFF_LEF_DIR_eco)
HANDOFF_LEF_DIR_rev13 ?= $(HANDOFF_LEF_DIR_eco)
handoff_lane_lefs = $(1)/asap7_tech_1x_201209.lef $(foreach flavour,R L SL,$(1)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(1)/fakeram_256x64.lef
handoff_top_lefs = $(1)/asap7_tech_1x_201209.lef $(foreach flavour,R L,$(1)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

# files of each level's build folder, in $(1)
handoff_lane_files = $(1)/final.gds $(1)/final.def $(1)/final.v $(1)/views/lane_module.lef \
	$(foreach corner,slow typical fast,$(1)/views/lane_module_$(corner).lib) \
	$(foreach corner,SS TT FF,$(1)/signoff/parasitics/$(corner).spef)
handoff_top_files = $(1)/final.gds $(1)/final.def $(1)/final.v \
	$(foreach corner,SS TT FF,$(1)/signoff/parasitics/$(corner).spef)

# what made a file of a level's folder: $(1) state, $(2) folder, $(3) make target of the frozen flow
handoff_made = $(if $(filter frozen,$(1)),make $(3),$(if $(filter map,$(1)),functional ECO run,$(if $(filter rev13,$(1)),revision 1.3 flow,ECO run)) in $(2))

.PHONY: handoff handoff-views handoff-check handoff-fails handoff-standin
$(HANDOFF_DIR)/%: THREADS = $(HANDOFF_THREADS)

# one level in one revision, such as handoff-lane_module-map
define handoff_level_target
.PHONY: handoff-$(1)-$(2)
handoff-$(1)-$(2): $(HANDOFF_DIR)/$(1)/$(2)/manifest.csv
endef
$(foreach level,lane_module d2d_adapter,$(foreach state,$(HANDOFF_STATES),$(eval $(call handoff_level_target,$(level),$(state)))))

handoff: handoff-views
	@$(MAKE) --no-print-directory handoff-check

handoff-views: $(foreach level,lane_module d2d_adapter,$(foreach state,$(HANDOFF_STATES),$(HANDOFF_DIR)/$(level)/$(state)/manifest.csv))

# inputs by content
# Every file is checked here, so that a missing one stops the run with its
# name, and the list of hashes is rewritten only when one changes.
define handoff_inputs
$(HANDOFF_DIR)/$(1)/$(2).inputs: FORCE
	@mkdir -p $$(@D)
	@for file in $(3); do test -f $$$$file || { echo "handoff: missing $$$$file"; exit 1; }; done
	@tmp=$$$$(mktemp $$@.XXXXXX); { echo '$(4)'; sha256sum $(3); } > $$$$tmp || { rm -f $$$$tmp; exit 1; }; \
	if cmp -s $$$$tmp $$@; then rm $$$$tmp; else mv $$$$tmp $$@; fi
endef
$(foreach state,$(HANDOFF_STATES),$(eval $(call handoff_inputs,lane_module,$(state),\
	$(call handoff_lane_files,$(HANDOFF_LANE_$(state))) $(HANDOFF_LANE_SDC) $(HANDOFF_STATE_SDC) $(HANDOFF_SCRIPTS) flow/handoff.mk \
	$(call handoff_lane_lefs,$(HANDOFF_LEF_DIR_$(state))) $(foreach corner,SS FF,$(call eco_libs,$(HANDOFF_LIB_DIR_$(state)),$(corner))),\
	$(HANDOFF_CHECKOUT))))
$(foreach state,$(HANDOFF_STATES),$(eval $(call handoff_inputs,d2d_adapter,$(state),\
	$(call handoff_top_files,$(HANDOFF_TOP_$(state))) $(HANDOFF_TOP_DB_$(state)) $(dir $(HANDOFF_TOP_DB_$(state)))final.def \
	$(HANDOFF_TOP_SDC) $(HANDOFF_STATE_SDC) $(HANDOFF_SCRIPTS) scripts/handoff_views.tcl \
	$(call handoff_top_lefs,$(HANDOFF_LEF_DIR_$(state))) \
	flow/handoff.mk $(foreach corner,SS TT FF,$(call handoff_top_libs,$(HANDOFF_LIB_DIR_$(state)),$(corner))),\
	$(HANDOFF_CHECKOUT))))

# a copy, listed with its source and what made it
handoff_copy = cp $(2) $$folder/$(1) && printf 'copy\t%s\t%s\t%s\n' "$(1)" "$(2)" "$(3)" >> $$sources

# hand-off SDC
# Each mode's constraints are read at the slow and the fast corner as sign-off
# reads them and written flat. The clock arrival at a port budget's reference
# register, or a neighbour clock's source latency, is taken into the port
# delay, the slow corner's into -max and the fast corner's into -min. Read
# back alone, the file must give the constraints' setup figures at the slow
# corner and hold figures at the fast one. In a recipe: $(1) level, $(2)
# state, $(3) LEF files, $(4) Liberty files with CORNER for SS or FF and VIEW
# for slow or fast, $(5) routed DEF, $(6) folder of sign-off's parasitics.
HANDOFF_SDC_WORK = $(HANDOFF_DIR)/sdc
handoff_sdc_session = env SDC_ROLE=$(1) SDC_CORNER=$(2) SDC_LEFS="$(3)" \
	SDC_LIBS="$$(echo '$(4)' | sed "s|CORNER|$$(test $(2) = slow && echo SS || echo FF)|g; s|VIEW|$(2)|g")" \
	SDC_DEF=$(strip $(5)) SDC_SPEF=$(strip $(6))/$$(test $(2) = slow && echo SS || echo FF).spef SDC_FILE=$(strip $(7)) \
	SDC_OUT=$(strip $(8)) openroad -exit -no_init -threads $(THREADS) scripts/handoff_sdc.tcl > $(strip $(8)).log 2>&1 \
	|| { tail -5 $(strip $(8)).log; exit 1; }
define handoff_sdc
	work=$(HANDOFF_SDC_WORK)/$(1)_$(2); rm -rf $$work && mkdir -p $$work; \
	for mode in $(HANDOFF_MODES); do \
		for corner in slow fast; do \
			$(call handoff_sdc_session,resolve,$$corner,$(3),$(4),$(5),$(6),constraints/$(1)/$${mode}$(call handoff_sdc_suffix,$(1),$(2)).sdc,$$work/$${mode}_$$corner); \
		done; \
		$(PYTHON) scripts/handoff_sdc.py merge --out $$folder/sdc/$$mode.sdc \
			--slow $$work/$${mode}_slow.sdc --slow-refs $$work/$${mode}_slow.refs \
			--fast $$work/$${mode}_fast.sdc --fast-refs $$work/$${mode}_fast.refs \
			--header "$(1) $$mode mode, written by make handoff with scripts/handoff_sdc.tcl and scripts/handoff_sdc.py" \
			--header "from constraints/$(1)/$${mode}$(call handoff_sdc_suffix,$(1),$(2)).sdc on $(strip $(5)) with the parasitics in $(strip $(6))." \
			--header "Port delays are counted from the clock source, and -max values hold the slow corner's clock" \
			--header "arrivals and -min values the fast corner's. Times in ps, capacitances in fF." \
			> $$work/$$mode.merge || { cat $$work/$$mode.merge; exit 1; }; \
		sed 's/^/handoff: /' $$work/$$mode.merge; \
		for corner in slow fast; do \
			$(call handoff_sdc_session,check,$$corner,$(3),$(4),$(5),$(6),$$folder/sdc/$$mode.sdc,$$work/$${mode}_$${corner}_handoff); \
			$(PYTHON) scripts/handoff_sdc.py compare $(1)_$(2)_$${mode}_$$corner $$work/$${mode}_$$corner.figures \
				$$work/$${mode}_$${corner}_handoff.figures > $$work/$${mode}_$$corner.compare \
				|| { cat $$work/$${mode}_$$corner.compare; exit 1; }; \
			sed 's/^/handoff: /' $$work/$${mode}_$$corner.compare; \
		done; \
		printf 'derived\t%s\t%s\t%s\n' sdc/$$mode.sdc constraints/$(1)/$${mode}$(call handoff_sdc_suffix,$(1),$(2)).sdc \
			"make handoff, scripts/handoff_sdc.tcl and scripts/handoff_sdc.py on $(strip $(5))" >> $$sources; \
	done
endef

# the manifest, then the folder replaces the last one
define handoff_finish
	$(PYTHON) scripts/handoff_manifest.py $$folder $$sources --out $$folder/manifest.csv \
		--source-build $(dir $(1)) --source-checkout $(HANDOFF_CHECKOUT) \
		$(addprefix --signoff-report ,$(wildcard $(1)/signoff/report.json)) && \
	rm -rf $(@D) && mv $$folder $(@D)
endef

# partition
# Its views are copies of those that the partition's flow wrote, each corner's
# Liberty in a session of its own, since the top's ECO must read these files.
$(HANDOFF_DIR)/lane_module/%/manifest.csv: $(HANDOFF_DIR)/lane_module/%.inputs
	@echo "handoff: lane_module $*"
	@set -e; lane=$(HANDOFF_LANE_$*); folder=$(@D).new; sources=$(HANDOFF_DIR)/lane_module/$*.sources; \
	rm -rf $$folder $$sources && mkdir -p $$folder/sdc; \
	$(call handoff_copy,lane_module.gds,$$lane/final.gds,$(call handoff_made,$*,$$lane,lane_module-gds)); \
	$(call handoff_copy,lane_module.v,$$lane/final.v,$(call handoff_made,$*,$$lane,lane_module-final)); \
	$(call handoff_copy,lane_module.lef,$$lane/views/lane_module.lef,$(call handoff_made,$*,$$lane,lane_module-views)); \
	for corner in slow typical fast; do \
		$(call handoff_copy,lane_module_$$corner.lib,$$lane/views/lane_module_$$corner.lib,$(call handoff_made,$*,$$lane,lane_module-views)); \
	done; \
	for corner in SS TT FF; do \
		$(call handoff_copy,lane_module_$$corner.spef,$$lane/signoff/parasitics/$$corner.spef,signoff run in $$lane/signoff); \
	done; \
	$(call handoff_sdc,lane_module,$*,$(call handoff_lane_lefs,$(HANDOFF_LEF_DIR_$*)),$(call eco_libs,$(HANDOFF_LIB_DIR_$*),CORNER),\
		$$lane/final.def,$$lane/signoff/parasitics); \
	$(PYTHON) scripts/pin_order.py $$lane/final.def $$folder/lane_module_pins.csv; \
	printf 'derived\t%s\t%s\t%s\n' lane_module_pins.csv $$lane/final.def 'make handoff, scripts/pin_order.py' >> $$sources; \
	$(call handoff_finish,$(HANDOFF_LANE_$*))

# a session of the top's views: $(1) state, $(2) corner
handoff_top_view = env VIEW_LEVEL=d2d_adapter VIEW_CORNER=$(2) VIEWS_DIR=$$folder VIEW_DB=$(HANDOFF_TOP_DB_$(1)) \
	VIEW_LIBS="$(call handoff_top_libs,$(HANDOFF_LIB_DIR_$(1)),$(HANDOFF_CORNER_$(2))) $(HANDOFF_DIR)/lane_module/$(1)/lane_module_$(2).lib" \
	VIEW_SPEF=$$top/signoff/parasitics/$(HANDOFF_CORNER_$(2)).spef VIEW_SDC=constraints/d2d_adapter/func.sdc \
	$(PNR) scripts/handoff_views.tcl > $$logs/d2d_adapter_$(1)_$(2).log 2>&1 || { tail -20 $$logs/d2d_adapter_$(1)_$(2).log; exit 1; }; \
	grep -h '^worst slack' $$logs/d2d_adapter_$(1)_$(2).log | sed 's/^/handoff: d2d_adapter $(1) $(2) /'; \
	printf 'derived\t%s\t%s\t%s\n' d2d_adapter_$(2).lib $(HANDOFF_TOP_DB_$(1)) \
		"make handoff, scripts/handoff_views.tcl with $(HANDOFF_CORNER_$(2)).spef and lane_module_$(2).lib" >> $$sources;

# top
# Its LEF and Liberty are written from the routed database with sign-off's
# parasitics, each corner in a session of its own with that corner's cells and
# the partition's view of the same corner from the hand-off.
$(HANDOFF_DIR)/d2d_adapter/%/manifest.csv: $(HANDOFF_DIR)/d2d_adapter/%.inputs $(HANDOFF_DIR)/lane_module/%/manifest.csv
	@echo "handoff: d2d_adapter $*"
	@set -e; top=$(HANDOFF_TOP_$*); folder=$(@D).new; sources=$(HANDOFF_DIR)/d2d_adapter/$*.sources; \
	logs=$(HANDOFF_DIR)/logs; rm -rf $$folder $$sources && mkdir -p $$folder/sdc $$logs; \
	cmp -s $$top/final.def $(dir $(HANDOFF_TOP_DB_$*))final.def || \
		{ echo "handoff: $$top/final.def is not the DEF of $(HANDOFF_TOP_DB_$*)"; exit 1; }; \
	$(foreach corner,slow typical fast,$(call handoff_top_view,$*,$(corner))) \
	printf 'derived\t%s\t%s\t%s\n' d2d_adapter.lef $(HANDOFF_TOP_DB_$*) 'make handoff, scripts/handoff_views.tcl' >> $$sources; \
	$(call handoff_copy,d2d_adapter.gds,$$top/final.gds,$(call handoff_made,$*,$$top,d2d_adapter-gds)); \
	$(call handoff_copy,d2d_adapter.v,$$top/final.v,$(call handoff_made,$*,$$top,d2d_adapter-route)); \
	for corner in SS TT FF; do \
		$(call handoff_copy,d2d_adapter_$$corner.spef,$$top/signoff/parasitics/$$corner.spef,signoff run in $$top/signoff); \
	done; \
	$(call handoff_sdc,d2d_adapter,$*,$(call handoff_top_lefs,$(HANDOFF_LEF_DIR_$*)) $(HANDOFF_DIR)/lane_module/$*/lane_module.lef,\
		$(call handoff_top_libs,$(HANDOFF_LIB_DIR_$*),CORNER) $(HANDOFF_DIR)/lane_module/$*/lane_module_VIEW.lib,\
		$$top/final.def,$$top/signoff/parasitics); \
	$(PYTHON) scripts/pin_order.py $$top/final.def $$folder/d2d_adapter_pins.csv; \
	printf 'derived\t%s\t%s\t%s\n' d2d_adapter_pins.csv $$top/final.def 'make handoff, scripts/pin_order.py' >> $$sources; \
	$(call handoff_finish,$(HANDOFF_TOP_$*))

# checks
# Both ECOs and revision 1.3 keep each level's outline, pins and pin order, so every revision
# is compared with the frozen one, and each top must have read the partition
# views of its own revision.
HANDOFF_COMPARE = $(PYTHON) scripts/handoff_compare.py
# name suffix of a revision's checks
HANDOFF_SUFFIX_eco =
HANDOFF_SUFFIX_map = _map
HANDOFF_SUFFIX_rev13 = _rev13

handoff-check:
	@status=0; \
	for level in lane_module d2d_adapter; do \
		for state in $(HANDOFF_STATES); do \
			test -f $(HANDOFF_DIR)/$$level/$$state/manifest.csv || { echo "handoff: no $$level $$state views, run make handoff-views"; exit 1; }; \
		done; \
		$(foreach state,eco map rev13,\
		$(HANDOFF_COMPARE) lef $${level}_lef$(HANDOFF_SUFFIX_$(state)) $(HANDOFF_DIR)/$$level/frozen/$$level.lef \
			$(HANDOFF_DIR)/$$level/$(state)/$$level.lef || status=1; \
		$(HANDOFF_COMPARE) pins $${level}_pins$(HANDOFF_SUFFIX_$(state)) $(HANDOFF_DIR)/$$level/frozen/$${level}_pins.csv \
			$(HANDOFF_DIR)/$$level/$(state)/$${level}_pins.csv || status=1;) \
	done; \
	$(foreach state,$(HANDOFF_STATES),\
	$(HANDOFF_COMPARE) consumed $(state)_top_read $(HANDOFF_DIR)/lane_module/$(state)/manifest.csv --partition lane_module \
		--folder $(notdir $(HANDOFF_LANE_$(state))) $(HANDOFF_RECORDS_$(state)) || status=1;) \
	exit $$status

# each check must refuse a bad input, with its own message
HANDOFF_CASES = $(HANDOFF_DIR)/cases
HANDOFF_BAD = $(PYTHON) tests/cases/handoff_bad.py
define handoff_refused
	if $(2) > $(HANDOFF_CASES)/$(1).txt 2>&1; then \
		cat $(HANDOFF_CASES)/$(1).txt; echo "not refused: $(1)"; exit 1; \
	elif grep -q '$(3)' $(HANDOFF_CASES)/$(1).txt; then \
		grep -m2 '$(3)' $(HANDOFF_CASES)/$(1).txt; echo "refused: $(1)"; \
	else cat $(HANDOFF_CASES)/$(1).txt; echo "failed for another reason: $(1)"; exit 1; fi
endef

handoff-fails:
	@for state in eco map; do test -f $(HANDOFF_DIR)/lane_module/$$state/manifest.csv || \
		{ echo "handoff: no lane_module $$state views, run make handoff-views"; exit 1; }; done
	@rm -rf $(HANDOFF_CASES) && mkdir -p $(HANDOFF_CASES)
	@$(HANDOFF_BAD) pin-moved $(HANDOFF_DIR)/lane_module/eco/lane_module_pins.csv $(HANDOFF_CASES)/pin_moved.csv
	@$(call handoff_refused,pin_moved,$(HANDOFF_COMPARE) pins lane_module_pins \
		$(HANDOFF_DIR)/lane_module/frozen/lane_module_pins.csv $(HANDOFF_CASES)/pin_moved.csv,^FAIL lane_module_pins: .*: x .* became)
	@$(HANDOFF_BAD) lef-size $(HANDOFF_DIR)/lane_module/eco/lane_module.lef $(HANDOFF_CASES)/lef_size.lef
	@$(call handoff_refused,lef_size,$(HANDOFF_COMPARE) lef lane_module_lef \
		$(HANDOFF_DIR)/lane_module/frozen/lane_module.lef $(HANDOFF_CASES)/lef_size.lef,^FAIL lane_module_lef: lane_module SIZE .* became)
	@$(HANDOFF_BAD) record-stale $(HANDOFF_DIR)/lane_module/eco/manifest.csv $(notdir $(HANDOFF_LANE_eco)) $(HANDOFF_CASES)/stale.inputs
	@$(call handoff_refused,stale_view,$(HANDOFF_COMPARE) consumed eco_top_read $(HANDOFF_DIR)/lane_module/eco/manifest.csv \
		--partition lane_module --folder $(notdir $(HANDOFF_LANE_eco)) $(HANDOFF_CASES)/stale.inputs,^FAIL eco_top_read: .*lane_module.lef was read with sha256)
	@$(HANDOFF_BAD) record-frozen $(HANDOFF_DIR)/lane_module/eco/manifest.csv $(notdir $(HANDOFF_LANE_frozen)) $(HANDOFF_CASES)/frozen.inputs
	@$(call handoff_refused,frozen_view,$(HANDOFF_COMPARE) consumed eco_top_read $(HANDOFF_DIR)/lane_module/eco/manifest.csv \
		--partition lane_module --folder $(notdir $(HANDOFF_LANE_eco)) $(HANDOFF_CASES)/frozen.inputs,^FAIL eco_top_read: .* from $(notdir $(HANDOFF_LANE_frozen)) and not)
	@$(call handoff_refused,eco_report_for_map,$(HANDOFF_COMPARE) consumed map_top_read $(HANDOFF_DIR)/lane_module/map/manifest.csv \
		--partition lane_module --folder $(notdir $(HANDOFF_LANE_map)) $(HANDOFF_TOP_eco)/signoff/report.json,^FAIL map_top_read: .*/views/lane_module.lef, from $(notdir $(HANDOFF_LANE_eco)) and not)
	@mkdir -p $(HANDOFF_CASES)/database/lane_module && ln -s $(abspath $(HANDOFF_DIR)/lane_module/map) $(HANDOFF_CASES)/database/lane_module/map
	@$(call handoff_refused,other_database,$(MAKE) --no-print-directory -o $(HANDOFF_CASES)/database/lane_module/map/manifest.csv \
		$(HANDOFF_CASES)/database/d2d_adapter/map/manifest.csv HANDOFF_DIR=$(HANDOFF_CASES)/database \
		HANDOFF_TOP_DB_map=$(HANDOFF_TOP_frozen)/final.odb,^handoff: .*final.def is not the DEF of $(HANDOFF_TOP_frozen)/final.odb)
	@mkdir -p $(HANDOFF_CASES)/unlisted && cp tests/cases/handoff_bad.py $(HANDOFF_CASES)/unlisted/extra.py && : > $(HANDOFF_CASES)/unlisted.sources
	@$(call handoff_refused,unlisted_file,$(PYTHON) scripts/handoff_manifest.py $(HANDOFF_CASES)/unlisted \
		$(HANDOFF_CASES)/unlisted.sources --out $(HANDOFF_CASES)/unlisted/manifest.csv,not listed in .*: extra.py)
	@$(call handoff_refused,missing_level,$(MAKE) --no-print-directory $(HANDOFF_DIR)/lane_module/eco.inputs \
		HANDOFF_LANE_eco=$(HANDOFF_CASES)/lane_module_eco,^handoff: missing $(HANDOFF_CASES)/lane_module_eco/final.gds)
	@$(HANDOFF_BAD) clock-dropped $(HANDOFF_DIR)/lane_module/eco/sdc/func.sdc fwd_clk $(HANDOFF_CASES)/clock_dropped.sdc
	@$(call handoff_refused,clock_dropped,$(call handoff_sdc_session,check,slow,$(call handoff_lane_lefs,$(HANDOFF_LEF_DIR_eco)),\
		$(call eco_libs,$(HANDOFF_LIB_DIR_eco),CORNER),$(HANDOFF_LANE_eco)/final.def,$(HANDOFF_LANE_eco)/signoff/parasitics,\
		$(HANDOFF_CASES)/clock_dropped.sdc,$(HANDOFF_CASES)/clock_dropped) && $(PYTHON) scripts/handoff_sdc.py compare \
		lane_module_eco_func_slow $(HANDOFF_SDC_WORK)/lane_module_eco/func_slow.figures \
		$(HANDOFF_CASES)/clock_dropped.figures,^FAIL lane_module_eco_func_slow: .* fwd_clk: .* none with the hand-off SDC)

# stand-in for the ECO levels
# Copies of the frozen levels in the ECO folders' layout, with the records
# that the top's flow writes of the partition files it reads. The checks then
# pass on them, while the ECO levels are not yet built.
HANDOFF_STANDIN = $(BUILD)/handoff_standin
handoff-standin:
	@set -e; for file in $(call handoff_lane_files,$(HANDOFF_LANE_frozen)) $(call handoff_top_files,$(HANDOFF_TOP_frozen)) \
		$(HANDOFF_TOP_frozen)/final.odb; do \
		test -f $$file || { echo "handoff: missing $$file"; exit 1; }; done; \
	rm -rf $(HANDOFF_STANDIN) && mkdir -p $(HANDOFF_STANDIN); \
	for level in lane_module d2d_adapter; do \
		case $$level in lane_module) from=$(HANDOFF_LANE_frozen); files="$(call handoff_lane_files,.)";; \
			*) from=$(HANDOFF_TOP_frozen); files="$(call handoff_top_files,.) ./final.odb";; esac; \
		for file in $$files; do \
			mkdir -p $$(dirname $(HANDOFF_STANDIN)/$${level}_eco/$$file); cp $$from/$$file $(HANDOFF_STANDIN)/$${level}_eco/$$file; \
		done; \
	done; \
	lane=$(HANDOFF_STANDIN)/lane_module_eco; top=$(HANDOFF_STANDIN)/d2d_adapter_eco; \
	mkdir -p $$top/work; \
	sha256sum $$lane/views/lane_module.lef $$lane/views/lane_module_slow.lib $$lane/views/lane_module_fast.lib > $$top/work/swap.inputs; \
	sha256sum $$top/final.def $$lane/final.gds > $$top/gds.inputs
	@echo "handoff: stand-in ECO levels in $(HANDOFF_STANDIN)"
