# C2 stepping: logic revision 4, the fix of the PHY side's run state under a core reset
C2 := $(BUILD)/c2
C2_SOURCES := $(C2)/sources
C2_RTL_PATCH := eco/c2/rtl.patch
C2_TB_PATCH := eco/c2/tb.patch

# logic revision 4: logic revision 3's patched copies with the C2 patches on top
$(C2_SOURCES)/patched: $(B0_RTL_PATCH) $(B0_TB_PATCH) $(C1_RTL_PATCH) $(C1_TB_PATCH) $(C2_RTL_PATCH) $(C2_TB_PATCH) \
		$(RTL) $(wildcard tb/*.sv tb/cells/*.v rtl/macros/*.v)
	rm -rf $(C2_SOURCES)
	mkdir -p $(C2_SOURCES)
	cp -r rtl tb $(C2_SOURCES)/
	for file in $(B0_RTL_PATCH) $(B0_TB_PATCH) $(C1_RTL_PATCH) $(C1_TB_PATCH) $(C2_RTL_PATCH) $(C2_TB_PATCH); do \
		patch -d $(C2_SOURCES) -p1 --no-backup-if-mismatch < $$file || exit 1; done
	touch $@

$(C2_SOURCES)/files.f: $(C2_SOURCES)/patched $(RTL_LIST)
	sed 's#^rtl/#$(C2_SOURCES)/rtl/#' $(RTL_LIST) > $@

.PHONY: c2-sources
c2-sources: $(C2_SOURCES)/patched $(C2_SOURCES)/files.f
