# every level from a clean checkout to GDS, each level's whole sign-off run and
# the project's own checks
# Steps run side by side once the steps they read from have ended. A failing
# step is recorded and the steps after it still run, so that one run shows
# every miss. Each step's output goes to its own log under SIGNOFF_RUN, and its
# time and peak memory to a .memory file beside it.
SIGNOFF_RUN = $(BUILD)/signoff_run
SIGNOFF_JOBS ?= 2

signoff_done = $(addprefix $(SIGNOFF_RUN)/,$(addsuffix .done,$(1)))

# name, make targets, steps it reads from or waits for, make variables of the step
define signoff_step
$(SIGNOFF_RUN)/$(1).done: $(call signoff_done,$(3))
	@start=$$$$(date +%s); echo "$$$$(date +%T) start $(1)"; \
	if $(PYTHON) scripts/step_monitor.py $(SIGNOFF_RUN)/$(1).memory -- \
		$(MAKE) --no-print-directory -j1 $(2) $(4) > $(SIGNOFF_RUN)/$(1).log 2>&1; then result=pass; else result=FAIL; fi; \
	echo "$$$$result $$$$(( $$$$(date +%s) - start ))" > $$@; \
	echo "$$$$(date +%T) $$$$result $(1) ($$$$(( ($$$$(date +%s) - start) / 60 )) min, $$$$(grep -h peak_gb $(SIGNOFF_RUN)/$(1).memory | cut -d' ' -f2) GB)"
SIGNOFF_STEP_NAMES += $(1)
endef

# The plan keeps to 15 cores, 47 GB and a one-minute load of 15 in two rows of steps, each step waiting for
# the one before it in its row, so that at most two steps run at a time. The first row runs the frozen and kit
# update builds with their short checks, the frozen and kit update tops' whole runs, then the flat timing,
# checks, second DRC draw, targets and hand-off of every revision, and revision 1.3's integration tables. The second row runs the four partitions'
# whole runs, the functional ECO's and revision 1.3's builds, then the functional ECO's and revision 1.3's
# tops' whole runs. Each row holds one top-level whole run at a time, of up to 24 GB. The builds keep the
# thread counts that their layouts were made at (the router's results repeat at a fixed count): eight for the
# frozen partition, which runs alone, six for the tops and for the second row's builds, four for the kit
# update ECO. Every other step runs at five threads, so that the two rows together hold at most eleven.
# Each whole run's controller and the tools it starts add about three to the load beyond its threads: eight
# beside six took the one-minute load to 17.1, and eight beside seven to 17.5.

# first row
$(eval $(call signoff_step,lane,lane_module-gds lane_module-views lane_module-final,))
$(eval $(call signoff_step,top,d2d_adapter-gds,lane))
$(eval $(call signoff_step,kit,kit-update kit-update-fails withdrawn-cells-frozen,lane top,THREADS=5))
$(eval $(call signoff_step,eco-lane,eco-lane_module,lane kit))
$(eval $(call signoff_step,eco-top,eco-d2d_adapter,top eco-lane))
$(eval $(call signoff_step,lane-scan,lane_module-scan-sim lane_module-scan-sim-fails,lane eco-top,THREADS=5))
$(eval $(call signoff_step,top-scan,d2d_adapter-scan-sim d2d_adapter-scan-sim-fails,top lane-scan,THREADS=5))
$(eval $(call signoff_step,reset,reset-check reset-check-gates reset-check-fails,top top-scan,THREADS=5))
$(eval $(call signoff_step,eco-checks,eco-checks eco-scan-sim eco-reset-check-gates,eco-top reset,THREADS=5))
$(eval $(call signoff_step,top-signoff,d2d_adapter-signoff,top lane-signoff eco-checks,D2D_SIGNOFF_THREADS=5))
$(eval $(call signoff_step,eco-top-signoff,eco-signoff-d2d_adapter,eco-top eco-lane-signoff top-signoff,ECO_TOP_SIGNOFF_THREADS=5))
$(eval $(call signoff_step,flat,flat-timing flat-timing-fails,top lane-signoff eco-top-signoff,THREADS=5))
$(eval $(call signoff_step,eco-flat,eco-flat-timing,eco-top eco-lane-signoff flat,ECO_THREADS=5))
$(eval $(call signoff_step,map-checks,map-checks map-scan-sim map-scan-sim-fails map-reset-check-gates,map-top eco-flat,THREADS=5))
$(eval $(call signoff_step,map-flat,map-flat-timing,map-top map-lane-signoff map-checks,MAP_FLAT_THREADS=5))
$(eval $(call signoff_step,top-drc-seed,d2d_adapter-drc-seed,top map-flat,D2D_DRC_SEED_THREADS=5))
$(eval $(call signoff_step,targets,targets targets-fails,top-signoff top-drc-seed,THREADS=5))
$(eval $(call signoff_step,handoff-frozen,handoff-lane_module-frozen handoff-d2d_adapter-frozen,lane-signoff top-signoff targets,THREADS=5))
$(eval $(call signoff_step,handoff-lanes,handoff-lane_module-eco handoff-lane_module-map,eco-lane-signoff map-lane-signoff handoff-frozen,THREADS=5))
$(eval $(call signoff_step,eco-targets,eco-targets,eco-top-signoff handoff-lanes,THREADS=5))
$(eval $(call signoff_step,handoff-eco,handoff-d2d_adapter-eco,eco-top-signoff eco-targets,THREADS=5))
$(eval $(call signoff_step,rev13-checks,rev13-checks rev13-scan-sim rev13-reset-check rev13-reset-check-gates,rev13-top handoff-eco,THREADS=5))
$(eval $(call signoff_step,rev13-flat,rev13-flat-timing,rev13-top rev13-lane-signoff rev13-checks,REV13_FLAT_THREADS=5))
$(eval $(call signoff_step,handoff-rev13-lane,handoff-lane_module-rev13,rev13-lane-signoff rev13-flat,THREADS=5))
$(eval $(call signoff_step,map-targets,map-targets,map-top-signoff handoff-rev13-lane,THREADS=5))
$(eval $(call signoff_step,rev13-targets,rev13-targets rev13-cell-counts,rev13-top-signoff map-targets,THREADS=5))
$(eval $(call signoff_step,rev13-integration,rev13-integration,rev13-top-signoff rev13-targets,THREADS=5))

# second row
# THREADS caps the steps whose own setting would take the make default of eight.
$(eval $(call signoff_step,lane-signoff,lane_module-signoff,lane,LANE_SIGNOFF_THREADS=5))
$(eval $(call signoff_step,eco-lane-signoff,eco-signoff-lane_module,eco-lane lane-signoff,ECO_LANE_SIGNOFF_THREADS=5))
$(eval $(call signoff_step,map-lane,map-eco-lane_module,eco-lane eco-lane-signoff,THREADS=6))
$(eval $(call signoff_step,map-lane-signoff,map-signoff-lane_module,map-lane,MAP_LANE_SIGNOFF_THREADS=5))
$(eval $(call signoff_step,rev13-lane,lane_module_rev13-final lane_module_rev13-gds lane_module_rev13-views,kit map-lane-signoff,THREADS=6))
$(eval $(call signoff_step,rev13-lane-signoff,rev13-signoff-lane_module,rev13-lane,REV13_LANE_SIGNOFF_THREADS=5))
$(eval $(call signoff_step,map-top,map-eco-d2d_adapter,eco-top map-lane map-lane-signoff rev13-lane-signoff,THREADS=6))
$(eval $(call signoff_step,rev13-top,d2d_adapter_rev13-gds,rev13-lane map-top,REV13_TOP_THREADS=6))
$(eval $(call signoff_step,map-top-signoff,map-signoff-d2d_adapter,map-top map-lane-signoff rev13-top,MAP_TOP_SIGNOFF_THREADS=5))
$(eval $(call signoff_step,rev13-top-signoff,rev13-signoff-d2d_adapter,rev13-top rev13-lane-signoff map-top-signoff,REV13_TOP_SIGNOFF_THREADS=5))

# the tops of the functional ECO's and revision 1.3's hand-off, then the checks across the four revisions
$(eval $(call signoff_step,handoff,handoff handoff-fails,map-top-signoff rev13-top-signoff rev13-integration,THREADS=5))

.PHONY: signoff signoff-steps d2d_adapter-drc-seed release

# the release bars at each level, after make signoff SIGNOFF_FLAGS=--record:
# every check of a whole run again, its figures compared with runs/signoff.csv,
# and an open item fails. Each level may start once its own whole run has
# recorded; the record itself is written in a run of its own. The tops run one
# after another at six threads, and beside them the partitions one after
# another at five, for memory and load as in make signoff.
RELEASE_PARTITIONS = lane_module lane_module_eco lane_module_map_eco lane_module_rev13
RELEASE_TOPS = d2d_adapter d2d_adapter_eco d2d_adapter_map_eco d2d_adapter_rev13
RELEASE_LEVELS = $(RELEASE_PARTITIONS) $(RELEASE_TOPS)
RELEASE_THREADS ?= 8
RELEASE_PARTITION_THREADS ?= 5
RELEASE_TOP_THREADS ?= 6
RELEASE_DIR = $(BUILD)/release
.PHONY: $(addprefix release-,$(RELEASE_LEVELS))
$(addprefix release-,$(RELEASE_LEVELS)): release-%:
	@mkdir -p $(RELEASE_DIR)
	$(SIGNOFF) run signoff/$*.toml --release --out $(RELEASE_DIR)/$* -j $(RELEASE_THREADS)

release_level = $(PYTHON) scripts/step_monitor.py $(RELEASE_DIR)/$(1).memory -- \
	$(MAKE) --no-print-directory release-$(1) RELEASE_THREADS=$(2) > $(RELEASE_DIR)/$(1).log 2>&1
# levels $(1) one after another at $(2) threads, each run whatever the last one gave
release_row = status=0; for level in $(1); do $(call release_level,$$level,$(2)) || status=1; done; exit $$status

release:
	@mkdir -p $(RELEASE_DIR)
	@status=0; \
	( $(call release_row,$(RELEASE_PARTITIONS),$(RELEASE_PARTITION_THREADS)) ) & partitions=$$!; \
	( $(call release_row,$(RELEASE_TOPS),$(RELEASE_TOP_THREADS)) ) || status=1; \
	wait $$partitions || status=1; \
	for level in $(RELEASE_LEVELS); do tail -1 $(RELEASE_DIR)/$$level.log; done; exit $$status

# the top's DRC on another draw of windows, beside the whole run's own draw
D2D_DRC_SEED ?= 7
D2D_DRC_SEED_THREADS ?= 4
d2d_adapter-drc-seed: $(D2D_BUILD)/final.def $(D2D_BUILD)/final.gds
	$(SIGNOFF) run signoff/d2d_adapter.toml --only drc --seed $(D2D_DRC_SEED) \
		--out $(D2D_BUILD)/signoff_drc_seed$(D2D_DRC_SEED) -j $(D2D_DRC_SEED_THREADS)

signoff-steps: $(call signoff_done,$(SIGNOFF_STEP_NAMES))

signoff:
	@rm -rf $(SIGNOFF_RUN) && mkdir -p $(SIGNOFF_RUN)
	@$(PYTHON) scripts/step_monitor.py --machine --interval 30 --until $(SIGNOFF_RUN)/time.txt $(SIGNOFF_RUN)/machine.tsv &
	@start=$$(date +%s); $(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) signoff-steps; \
	echo "make signoff: $$(( ($$(date +%s) - start) / 60 )) min" | tee $(SIGNOFF_RUN)/time.txt
	@cd $(SIGNOFF_RUN) && grep -l '^FAIL' *.done | sed 's/\.done$$//' > failed.txt; \
	if [ -s failed.txt ]; then echo "failed steps: $$(tr '\n' ' ' < failed.txt)"; exit 1; fi; \
	echo "every step passed"
