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
