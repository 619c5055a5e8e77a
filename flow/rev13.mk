# revision 1.3: revision 1.2's function with a new ID, synthesized and laid out anew on the updated kit
# The released RTL and bench stay as they are. Their patched copies are written under the build folder.
REV13_SRC = $(BUILD)/rev13
REV13_RTL_PATCHES = $(MAP_RTL_PATCH) rev13/rtl.patch
REV13_BENCH_PATCHES = $(MAP_BENCH_PATCH) eco/map_runs_bench.patch rev13/bench.patch
REV13_LANE_FILELIST = $(REV13_SRC)/lane_module.f
REV13_TOP_FILELIST = $(REV13_SRC)/d2d_adapter.f
REV13_BENCH_FILELIST = $(REV13_SRC)/bench.f

.PHONY: rev13-sources

rev13-sources: $(REV13_SRC)/rtl.stamp $(REV13_SRC)/tb.stamp

# the released RTL and bench, patched in copies; the file lists name the copies
$(REV13_SRC)/rtl.stamp: $(REV13_RTL_PATCHES) rtl/lane_module.f rtl/d2d_adapter.f $(MAP_RTL_SOURCES)
	@rm -rf $(REV13_SRC)/rtl && mkdir -p $(REV13_SRC)
	@cp -r rtl $(REV13_SRC)/rtl
	@cd $(REV13_SRC) && for patch in $(REV13_RTL_PATCHES); do patch -p0 --no-backup-if-mismatch -s < $(CURDIR)/$$patch || exit 1; done
	@sed 's#^rtl/#$(REV13_SRC)/rtl/#' rtl/lane_module.f > $(REV13_LANE_FILELIST)
	@sed 's#^rtl/#$(REV13_SRC)/rtl/#' rtl/d2d_adapter.f > $(REV13_TOP_FILELIST)
	@touch $@

$(REV13_SRC)/tb.stamp: $(REV13_BENCH_PATCHES) $(MAP_BENCH_SOURCES)
	@rm -rf $(REV13_SRC)/tb && mkdir -p $(REV13_SRC)
	@cp -r tb $(REV13_SRC)/tb
	@cd $(REV13_SRC) && for patch in $(REV13_BENCH_PATCHES); do patch -p0 --no-backup-if-mismatch -s < $(CURDIR)/$$patch || exit 1; done
	@sed 's#^tb/#$(REV13_SRC)/tb/#' tb/bench.f > $(REV13_BENCH_FILELIST)
	@touch $@
