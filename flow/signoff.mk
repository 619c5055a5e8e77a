# every level from a clean checkout to GDS, each level's whole sign-off run and
# the project's own checks
# Steps run side by side once the steps they read from have ended. A failing
# step is recorded and the steps after it still run, so that one run shows
# every miss. Each step's output goes to its own log under SIGNOFF_RUN, and its
# time and peak memory to a .memory file beside it.
SIGNOFF_RUN = $(BUILD)/signoff_run
SIGNOFF_JOBS ?= 6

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

# The plan keeps to 15 cores and 47 GB. A top-level whole run holds up to
# 18.5 GB, so only one runs at a time: the frozen top's beside the second DRC
# draw, then the ECO top's with the cores that the others leave. The
# partitions' runs go side by side before them, and the flat timing of each
# configuration between the partition's run and the top's. Two top-level runs
# beside a DRC draw and two partition runs once went past the memory.
$(eval $(call signoff_step,lane,lane_module-gds lane_module-views lane_module-final,))
$(eval $(call signoff_step,lane-signoff,lane_module-signoff,lane,LANE_SIGNOFF_THREADS=7))
$(eval $(call signoff_step,lane-scan,lane_module-scan-sim lane_module-scan-sim-fails,lane))
$(eval $(call signoff_step,top,d2d_adapter-gds,lane))
$(eval $(call signoff_step,top-scan,d2d_adapter-scan-sim d2d_adapter-scan-sim-fails,top))
$(eval $(call signoff_step,reset,reset-check reset-check-gates reset-check-fails,top))
$(eval $(call signoff_step,flat,flat-timing flat-timing-fails,top lane-signoff))
$(eval $(call signoff_step,top-signoff,d2d_adapter-signoff,top lane-signoff flat,D2D_SIGNOFF_THREADS=8))
$(eval $(call signoff_step,top-drc-seed,d2d_adapter-drc-seed,top eco-flat,D2D_DRC_SEED_THREADS=7))
$(eval $(call signoff_step,targets,targets targets-fails,top-signoff))

# the late kit update by ECO on the frozen routed levels, the partition first
$(eval $(call signoff_step,kit,kit-update kit-update-fails withdrawn-cells-frozen,lane top))
$(eval $(call signoff_step,eco-lane,eco-lane_module,lane kit))
$(eval $(call signoff_step,eco-lane-signoff,eco-signoff-lane_module,eco-lane,ECO_LANE_SIGNOFF_THREADS=7))
$(eval $(call signoff_step,eco-top,eco-d2d_adapter,top eco-lane))
$(eval $(call signoff_step,eco-checks,eco-checks eco-scan-sim eco-reset-check-gates,eco-top))
$(eval $(call signoff_step,eco-flat,eco-flat-timing,eco-top eco-lane-signoff))
$(eval $(call signoff_step,eco-top-signoff,eco-signoff-d2d_adapter,eco-top eco-lane-signoff top-signoff top-drc-seed,ECO_TOP_SIGNOFF_THREADS=13))
$(eval $(call signoff_step,eco-targets,eco-targets,eco-top-signoff))

# hand-off views of both levels, frozen and after the ECO
$(eval $(call signoff_step,handoff,handoff handoff-fails,lane-signoff top-signoff eco-lane-signoff eco-top-signoff))

.PHONY: signoff signoff-steps d2d_adapter-drc-seed release

# the release bars at each level, after make signoff SIGNOFF_FLAGS=--record:
# every check of a whole run again, its figures compared with runs/signoff.csv,
# and an open item fails. Each level may start once its own whole run has
# recorded; the record itself is written in a run of its own. The partitions
# run side by side, then the tops one at a time, for memory as in make signoff.
RELEASE_LEVELS = lane_module lane_module_eco d2d_adapter d2d_adapter_eco
RELEASE_THREADS ?= 8
RELEASE_PARTITION_THREADS ?= 7
RELEASE_TOP_THREADS ?= 14
RELEASE_DIR = $(BUILD)/release
.PHONY: $(addprefix release-,$(RELEASE_LEVELS))
$(addprefix release-,$(RELEASE_LEVELS)): release-%:
	@mkdir -p $(RELEASE_DIR)
	$(SIGNOFF) run signoff/$*.toml --release --out $(RELEASE_DIR)/$* -j $(RELEASE_THREADS)

release_level = $(PYTHON) scripts/step_monitor.py $(RELEASE_DIR)/$(1).memory -- \
	$(MAKE) --no-print-directory release-$(1) RELEASE_THREADS=$(2) > $(RELEASE_DIR)/$(1).log 2>&1

release:
	@mkdir -p $(RELEASE_DIR)
	@status=0; \
	$(call release_level,lane_module,$(RELEASE_PARTITION_THREADS)) & first=$$!; \
	$(call release_level,lane_module_eco,$(RELEASE_PARTITION_THREADS)) & second=$$!; \
	wait $$first || status=1; wait $$second || status=1; \
	$(call release_level,d2d_adapter,$(RELEASE_TOP_THREADS)) || status=1; \
	$(call release_level,d2d_adapter_eco,$(RELEASE_TOP_THREADS)) || status=1; \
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
