# B0 stepping: the functional fix of the discard event after a phy reset, by ECO on the grade's routed database
B0 := $(BUILD)/b0
B0_SOURCES := $(B0)/sources
B0_RTL_PATCH := eco/b0/rtl.patch
B0_TB_PATCH := eco/b0/tb.patch

# the fixed RTL and testbench, patched copies of the released ones
$(B0_SOURCES)/patched: $(B0_RTL_PATCH) $(B0_TB_PATCH) $(RTL) $(wildcard tb/*.sv tb/cells/*.v rtl/macros/*.v)
	rm -rf $(B0_SOURCES)
	mkdir -p $(B0_SOURCES)
	cp -r rtl tb $(B0_SOURCES)/
	patch -d $(B0_SOURCES) -p1 --no-backup-if-mismatch < $(B0_RTL_PATCH)
	patch -d $(B0_SOURCES) -p1 --no-backup-if-mismatch < $(B0_TB_PATCH)
	touch $@

.PHONY: b0-sources
b0-sources: $(B0_SOURCES)/patched

$(B0_SOURCES)/files.f: $(B0_SOURCES)/patched $(RTL_LIST)
	sed 's#^rtl/#$(B0_SOURCES)/rtl/#' $(RTL_LIST) > $@

# synthesis of the fixed RTL with the base's settings: the reference of the patch and of its proofs
B0_SYNTH := $(B0)/synth

$(B0)/logs:
	mkdir -p $@

$(eval $(call inputs_of,b0_synth,$(RTL_LIST) $(RTL) $(B0_RTL_PATCH) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk))

$(B0_SYNTH)/synth.v: $(BUILD)/b0_synth.inputs | $(B0_SOURCES)/files.f $(B0)/logs
	mkdir -p $(B0_SYNTH)
	$(call run_stage,b0_synth,$(call synth_command,constraints/func.sdc,$(B0_SOURCES)/files.f,$@,$(B0_SYNTH)/reports))

.PHONY: b0-synth
b0-synth: $(B0_SYNTH)/synth.v

# the patch: the fixed synthesis against the grade's netlist, and its place in the grade's routed database
B0_PATCH := $(B0)/patch.txt
b0_pnr_command = CORE_PERIOD_PS=$(GRADE_PERIOD) BUILD_DIR=$(B0) $(call pnr_command,$(1))
b0_report = STAGE=$(1) CORNER=$(2) $(call b0_pnr_command,flow/report.tcl)

$(eval $(call inputs_of,b0_patch,$(B0_SYNTH)/synth.v $(GRADE)/final.v $(GRADE)/final.def eco/patch.py))

$(B0_PATCH): $(BUILD)/b0_patch.inputs | $(B0)/logs
	$(call run_stage,b0_patch,python3 eco/patch.py --frozen $(GRADE)/final.v --fixed $(B0_SYNTH)/synth.v \
		--def $(GRADE)/final.def $(addprefix --lib ,$(EQUIV_LIBS)) --ignore-port 'scan_out*' \
		--patch $@ --report $(B0)/patch.rpt)

$(eval $(call inputs_of,b0_round,$(B0_PATCH) $(GRADE)/final.odb $(FLOW_COMMON) flow/corners.tcl flow/report.tcl \
	eco/b0.tcl eco/rounds.tcl))

$(B0)/patch.odb $(B0)/patch.def &: $(BUILD)/b0_round.inputs | $(B0)/logs
	$(call run_stage,b0_round,START_DB=$(GRADE)/final.odb PATCH=$(B0_PATCH) $(call b0_pnr_command,eco/b0.tcl))
	$(call run_stage,b0_round_slow,$(call b0_report,patch,slow))
	$(call run_stage,b0_round_fast,$(call b0_report,patch,fast))

$(eval $(call inputs_of,b0_final,$(B0)/patch.odb $(FLOW_COMMON) eco/final.tcl))
$(eval $(call inputs_of,b0_gds,$(B0)/final.def flow/gds.py))

$(B0)/final.odb $(B0)/final.def $(B0)/final.v &: $(BUILD)/b0_final.inputs
	$(call run_stage,b0_final,START_DB=$(B0)/patch.odb $(call b0_pnr_command,eco/final.tcl))

$(B0)/final.gds: $(BUILD)/b0_gds.inputs
	$(call run_stage,b0_gds,klayout -zz -r flow/gds.py -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd lefs="$(LAYOUT_LEFS)" \
		-rd gds="$(CELL_GDS)" -rd empty="fake*" -rd def=$(B0)/final.def -rd out=$@)

$(B0)/final.png: $(B0)/final.def flow/routed_picture.tcl
	BUILD_DIR=$(B0) QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/routed_picture.tcl > $(BUILD)/logs/b0_picture.log 2>&1

.PHONY: b0 b0-patch b0-gds b0-picture
b0-patch: $(B0_PATCH)
b0: $(B0)/final.def $(B0)/final.png
b0-gds: $(B0)/final.gds
b0-picture: $(B0)/final.png

# own checks (checks.mk): the grade's, with the equivalence check against the grade's netlist, in which the
# registers that the fixed RTL changes have their next state left out
B0_CHANGED_REGISTERS := 'u_lite_regs.u_want_sync.stage1' 'u_lite_regs.u_want_sync.stage2' \
	'u_lite_regs.s_axil_rdata[0]' 'u_lite_regs.s_axil_rdata[1]'

# the patched netlist against the fixed RTL's synthesis, which has no scan: scan enable held low, scan outputs off,
# and no rule on pulses, since the scan inputs of the patched netlist read registers that no reader in the
# synthesis reads
synth_equivalence = python3 checks/eco_equivalence.py --golden $(3) --netlist $(1) --work $(2) \
	--remove-ports $(SCAN_OUTPUTS) --top $(TOP) --job $(EQUIV_ECO_JOB) --libraries $(EQUIV_LIBS) --clocks $(EQUIV_CLOCKS) \
	--constants $(SCAN_ENABLE)=0 --budget $(EQUIV_BUDGET_SECONDS) --threads $(CHECK_THREADS) \
	--prove "$(call equiv_command,job.yaml)"
b0_synth_equivalence = $(call synth_equivalence,$(1),$(2),$(B0_SYNTH)/synth.v)

.PHONY: check-b0-synth-equivalence check-b0-synth-equivalence-fault check-b0-equivalence-cut-fault

check-b0-synth-equivalence:
	@$(call need_files,$(B0_SYNTH)/synth.v $(B0)/final.v)
	@mkdir -p $(CHECK_DIR)/b0/synth-equivalence
	@$(call keep_result,$(call b0_synth_equivalence,$(B0)/final.v,$(CHECK_DIR)/b0/synth-equivalence),$(CHECK_DIR)/b0/synth-equivalence.txt)

# the buffer before m_axis_tvalid turned into an inverter
check-b0-synth-equivalence-fault:
	@$(call need_files,$(B0_SYNTH)/synth.v $(B0)/final.v)
	mkdir -p $(CHECK_DIR)/b0/synth-equivalence-fault/run
	python3 checks/netlist_fault.py --invert-output m_axis_tvalid $(B0)/final.v $(CHECK_DIR)/b0/synth-equivalence-fault/inverted.v
	@$(call expect_failure,$(call b0_synth_equivalence,$(CHECK_DIR)/b0/synth-equivalence-fault/inverted.v,$(CHECK_DIR)/b0/synth-equivalence-fault/run),\
		$(CHECK_DIR)/b0/synth-equivalence-fault/result.txt,'^FAIL .* exit 1 ')

# one changed register fewer left out: the comparison with the grade's netlist must then fail
check-b0-equivalence-cut-fault:
	@$(call need_files,$(GRADE)/final.v $(B0)/final.v)
	mkdir -p $(CHECK_DIR)/b0/equivalence-cut-fault
	@$(call expect_failure,$(call eco_equivalence,$(B0)/final.v,$(CHECK_DIR)/b0/equivalence-cut-fault,$(GRADE)/final.v,\
		$(wordlist 2,4,$(B0_CHANGED_REGISTERS))),$(CHECK_DIR)/b0/equivalence-cut-fault/result.txt,'^FAIL .* exit 1 ')

# cells added, removed, moved and resized against the grade, the start of the patch
.PHONY: check-b0-count-grade
check-b0-count-grade:
	@$(call need_files,$(GRADE)/final.def $(B0)/final.def)
	@$(call keep_result,python3 checks/eco_count.py --settings flow/settings.tcl --base $(GRADE)/final.def \
		--budget $(ECO_CHANGE_BUDGET) --eco $(B0)/final.def --changes $(CHECK_DIR)/b0/changes_grade.txt,$(CHECK_DIR)/b0/count_grade.txt)
