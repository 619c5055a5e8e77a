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
