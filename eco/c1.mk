# C1 stepping: the peak event fix in metal alone, on the spare cells of the C0 stepping's routed database
C1 := $(BUILD)/c1
C1_SOURCES := $(C1)/sources
C1_RTL_PATCH := eco/c1/rtl.patch
C1_TB_PATCH := eco/c1/tb.patch

# logic revision 3: the B0 stepping's patched copies with the C1 patches on top
$(C1_SOURCES)/patched: $(B0_RTL_PATCH) $(B0_TB_PATCH) $(C1_RTL_PATCH) $(C1_TB_PATCH) $(RTL) \
		$(wildcard tb/*.sv tb/cells/*.v rtl/macros/*.v)
	rm -rf $(C1_SOURCES)
	mkdir -p $(C1_SOURCES)
	cp -r rtl tb $(C1_SOURCES)/
	for file in $(B0_RTL_PATCH) $(B0_TB_PATCH) $(C1_RTL_PATCH) $(C1_TB_PATCH); do \
		patch -d $(C1_SOURCES) -p1 --no-backup-if-mismatch < $$file || exit 1; done
	touch $@

$(C1_SOURCES)/files.f: $(C1_SOURCES)/patched $(RTL_LIST)
	sed 's#^rtl/#$(C1_SOURCES)/rtl/#' $(RTL_LIST) > $@

.PHONY: c1-sources
c1-sources: $(C1_SOURCES)/patched $(C1_SOURCES)/files.f

# synthesis of logic revision 3 with the C0 stepping's settings and period: the reference of the patch and proofs
C1_SYNTH := $(C1)/synth
C1_SYNTH_ENV := FLOW_SETTINGS=$(C0_SETTINGS) CORE_PERIOD_PS=$(C0_PERIOD)

$(C1)/logs:
	mkdir -p $@

$(eval $(call inputs_of,c1_synth,$(RTL_LIST) $(RTL) $(B0_RTL_PATCH) $(C1_RTL_PATCH) $(CONSTRAINTS) $(C0_CONSTRAINTS) \
	$(C0_SETTINGS) tools/synth.tcl tools/tools.mk))

$(C1_SYNTH)/synth.v: $(BUILD)/c1_synth.inputs | $(C1_SOURCES)/files.f $(C1)/logs
	mkdir -p $(C1_SYNTH)
	$(call run_stage,c1_synth,$(C1_SYNTH_ENV) $(call synth_command,constraints/c0/func.sdc,$(C1_SOURCES)/files.f,$@,$(C1_SYNTH)/reports))

.PHONY: c1-synth
c1-synth: $(C1_SYNTH)/synth.v

