BUILD ?= build
PYTHON ?= python3

# cells by kind for the Size table of the specification
# The routed DEFs are never named as prerequisites, because make would then rebuild them in the layout folders.
CELL_COUNTS_BUILD = $(BUILD)/cell_counts
CELL_COUNTS = $(PYTHON) scripts/cell_counts.py
CELL_COUNTS_PARTITION_DEF ?= $(BUILD)/lane_module/final.def
CELL_COUNTS_TOP_DEF ?= $(BUILD)/d2d_adapter/final.def
CELL_COUNTS_CAPTION ?= Cells by kind in the routed layouts

.PHONY: cell-counts cell-counts-fails

cell-counts:
	@mkdir -p $(CELL_COUNTS_BUILD)
	$(CELL_COUNTS) --rst $(CELL_COUNTS_BUILD)/cell_counts.rst --caption "$(CELL_COUNTS_CAPTION)" \
		lane_module=$(CELL_COUNTS_PARTITION_DEF)x8 d2d_adapter=$(CELL_COUNTS_TOP_DEF)
	@echo "table: $(CELL_COUNTS_BUILD)/cell_counts.rst"

# the count refuses a DEF with a component missing, a master or name that fits no kind and a DEF that isn't there
cell-counts-fails:
	@mkdir -p $(CELL_COUNTS_BUILD)/bad
	@awk '/^COMPONENTS/ {inside = 1} inside && /^ *- hold/ && !done {done = 1; next} {print}' \
		$(CELL_COUNTS_PARTITION_DEF) > $(CELL_COUNTS_BUILD)/bad/missing_component.def
	@sed -E '0,/^( *- hold[0-9]+ )[A-Za-z0-9_]+/s//\1HB1xp67_OTHER/' $(CELL_COUNTS_PARTITION_DEF) > $(CELL_COUNTS_BUILD)/bad/unknown_master.def
	@sed -E '0,/^( *- )hold[0-9]+ /s//\1stray_eco /' $(CELL_COUNTS_PARTITION_DEF) > $(CELL_COUNTS_BUILD)/bad/unknown_eco_name.def
	@for case in missing_component:'components read' unknown_master:'is neither a standard cell' \
	  unknown_eco_name:'stray: the name of this' absent:'No such file'; do \
	  name=$${case%%:*}; expected=$${case#*:}; \
	  if $(CELL_COUNTS) lane_module=$(CELL_COUNTS_BUILD)/bad/$$name.def > $(CELL_COUNTS_BUILD)/bad/$$name.log 2>&1; then \
	    echo "not refused: $$name"; exit 1; \
	  elif grep -q "$$expected" $(CELL_COUNTS_BUILD)/bad/$$name.log; then \
	    echo "refused: $$name: $$(tail -1 $(CELL_COUNTS_BUILD)/bad/$$name.log)"; \
	  else tail -3 $(CELL_COUNTS_BUILD)/bad/$$name.log; echo "failed for another reason: $$name"; exit 1; fi; \
	done

# revision 1.2's area, power and hold buffers by kind, and the expected hold buffers of the plan for 1.3
# REV12_BUILD is a build of the release 1.2 commit. The two STA passes of a level read the same inputs, the
# second with the worst ends of each group that the first found, for their full reports.
REV12_BUILD ?= $(BUILD)
REV12_OUT = $(BUILD)/rev12_area
REV12_PLATFORM ?= $(REV12_BUILD)/kit_update/platform
REV12_THREADS ?= 4
REV12_PLAN_d2d_adapter = --level top --earlier stream_in=30 --launch-earlier 8.7
REV12_PLAN_lane_module = --level partition --earlier phy_rx=24 --earlier core_in=15 --earlier srams=15

.PHONY: rev12-area

rev12-area:
	$(MAKE) cell-counts CELL_COUNTS_PARTITION_DEF=$(REV12_BUILD)/lane_module_map_eco/final.def \
		CELL_COUNTS_TOP_DEF=$(REV12_BUILD)/d2d_adapter_map_eco/final.def
	@mkdir -p $(REV12_OUT)/lane_module $(REV12_OUT)/d2d_adapter
	$(PYTHON) scripts/area_by_kind.py $(REV12_BUILD)/lane_module_map_eco/final.def \
		--lef $(sort $(wildcard $(REV12_PLATFORM)/lef/*.lef)) > $(REV12_OUT)/lane_module/area.txt
	$(PYTHON) scripts/delay_per_area.py $(wildcard $(REV12_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_*_FF_*.lib.gz) \
		> $(REV12_OUT)/delay_per_area_FF.txt
	$(PYTHON) scripts/delay_per_area.py --slew 20 $(wildcard $(REV12_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_*.lib.gz) \
		> $(REV12_OUT)/delay_per_area_SS.txt
	@set -e; for level in lane_module d2d_adapter; do \
	  input=$(REV12_BUILD)/$${level}_map_eco; out=$(REV12_OUT)/$$level; plan="$(REV12_PLAN_lane_module)"; \
	  if [ $$level = d2d_adapter ]; then plan="$(REV12_PLAN_d2d_adapter)"; fi; \
	  $(PYTHON) scripts/power_by_kind.py $$input/signoff/power/instances.tsv > $$out/power.txt; \
	  HOLD_LEVEL=$$input HOLD_MODE=func HOLD_CORNER=FF HOLD_OUT=$$out \
	    openroad -no_splash -no_init -threads $(REV12_THREADS) -exit scripts/hold_groups.tcl > $$out/sta.log 2>&1; \
	  $(PYTHON) scripts/hold_groups.py $$out $$plan --reports $$out/reports.tsv > /dev/null; \
	  HOLD_REPORTS=$$out/reports.tsv HOLD_LEVEL=$$input HOLD_MODE=func HOLD_CORNER=FF HOLD_OUT=$$out \
	    openroad -no_splash -no_init -threads $(REV12_THREADS) -exit scripts/hold_groups.tcl > $$out/sta_reports.log 2>&1; \
	  $(PYTHON) scripts/hold_groups.py $$out $$plan \
	    --setup $$input/signoff/timing/func/SS/sta.tsv > $$out/groups.txt; \
	  $(PYTHON) scripts/hold_groups.py $$out $$plan --margin 12 > $$out/groups_12.txt; \
	  echo "$$level: $$out/groups.txt"; \
	done

# review of revision 1.3's layout plan: the cases of Design review (revision 1.3 rows), timed as sign-off times
# each level, one mode and corner a run. REV13_REVIEW_BUILD holds lane_module_rev13 with its sign-off output and
# d2d_adapter_rev13. The top is timed on sign-off's extraction where REV13_REVIEW_TOP_SIGNOFF holds one, else
# on its flow's.
REV13_REVIEW_BUILD ?= $(BUILD)
REV13_REVIEW_OUT = $(BUILD)/rev13_review
REV13_REVIEW_KIT ?= $(REV13_REVIEW_BUILD)/kit_update/platform
REV13_REVIEW_PARTITION = $(REV13_REVIEW_BUILD)/lane_module_rev13
REV13_REVIEW_TOP = $(REV13_REVIEW_BUILD)/d2d_adapter_rev13
REV13_REVIEW_TOP_SIGNOFF ?= $(REV13_REVIEW_TOP)/signoff
REV13_REVIEW_TOP_SPEF ?= $(firstword $(wildcard $(REV13_REVIEW_TOP_SIGNOFF)/parasitics/SS.spef) $(REV13_REVIEW_TOP)/extracted.spef)
REV13_REVIEW_ENV = REVIEW_KIT=$(abspath $(REV13_REVIEW_KIT)) REVIEW_PARTITION=$(abspath $(REV13_REVIEW_PARTITION)) \
	REVIEW_LAYOUT=$(abspath $(REV13_REVIEW_TOP)) REVIEW_SPEF=$(abspath $(REV13_REVIEW_TOP_SPEF))
REV13_REVIEW_STA = openroad -no_splash -no_init -threads 1 -exit

.PHONY: rev13-review

rev13-review:
	@mkdir -p $(REV13_REVIEW_OUT)
	$(PYTHON) scripts/review13_bank_spread.py $(REV13_REVIEW_PARTITION)/final.v $(REV13_REVIEW_PARTITION)/signoff/timing 30 \
		> $(REV13_REVIEW_OUT)/bank_spread.txt
	@set -e; for run in func:FF func:SS shift:FF shift:SS; do \
	  mode=$${run%%:*}; corner=$${run##*:}; \
	  $(REV13_REVIEW_ENV) REVIEW_LAYOUT=$(abspath $(REV13_REVIEW_PARTITION)) REVIEW_MODE=$$mode REVIEW_CORNER=$$corner \
	    $(REV13_REVIEW_STA) scripts/review13_partition.tcl > $(REV13_REVIEW_OUT)/lane_module_$${mode}_$$corner.log 2>&1; \
	  $(REV13_REVIEW_ENV) REVIEW_MODE=$$mode REVIEW_CORNER=$$corner \
	    $(REV13_REVIEW_STA) scripts/review13_top.tcl > $(REV13_REVIEW_OUT)/d2d_adapter_$${mode}_$$corner.log 2>&1; \
	done
	@set -e; for corner in FF TT SS; do \
	  $(REV13_REVIEW_ENV) REVIEW_LEVEL=top REVIEW_CORNER=$$corner REVIEW_OUT=$(abspath $(REV13_REVIEW_OUT))/arrivals_$$corner.tsv \
	    $(REV13_REVIEW_STA) scripts/review13_arrivals.tcl > $(REV13_REVIEW_OUT)/arrivals_$$corner.log 2>&1; \
	done
	$(PYTHON) scripts/review13_t0_advance.py 47.15 30 FF=$(REV13_REVIEW_OUT)/arrivals_FF.tsv:30 \
		TT=$(REV13_REVIEW_OUT)/arrivals_TT.tsv:36.9 SS=$(REV13_REVIEW_OUT)/arrivals_SS.tsv:49.4 > $(REV13_REVIEW_OUT)/t0_advance.txt
	@grep -h -E "ends |no paths|^mode" $(REV13_REVIEW_OUT)/*.log > $(REV13_REVIEW_OUT)/cases.txt
	@echo "cases: $(REV13_REVIEW_OUT)/cases.txt, clocks: $(REV13_REVIEW_OUT)/bank_spread.txt $(REV13_REVIEW_OUT)/t0_advance.txt"
