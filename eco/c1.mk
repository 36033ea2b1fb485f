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

# the patch: revision 3's synthesis against the C0 netlist, made on the C0 stepping's free spares
C1_PATCH := $(C1)/patch.txt
C1_SPARES := 'spare_*'
C1_KEPT := 'u_lite_regs.*'
C1_SPARE_DISTANCE := 45
# a pin moved to a net whose driver lies farther than this, in um, gets a spare buffer at the driver
C1_ISOLATE := 20
C1_ENV := FLOW_SETTINGS=$(C0_SETTINGS) CORE_PERIOD_PS=$(C0_PERIOD) BUILD_DIR=$(C1) STEPPING=c1
c1_report = STAGE=$(1) CORNER=$(2) $(C1_ENV) $(call pnr_command,flow/report.tcl)

# the changed registers and the touched nets at one corner
C1_PATH_REGISTERS := u_lite_regs.started_* u_lite_regs.s_axil_rdata[0]*
c1_paths = STAGE=patch CORNER=$(1) REGISTERS="$(C1_PATH_REGISTERS)" $(C1_ENV) $(call pnr_command,eco/metal_paths.tcl)

$(eval $(call inputs_of,c1_patch,$(C1_SYNTH)/synth.v $(C0)/final.v $(C0)/final.def eco/patch.py eco/spare_patch.py))

$(C1_PATCH): $(BUILD)/c1_patch.inputs | $(C1)/logs
	$(call run_stage,c1_patch,python3 eco/spare_patch.py --frozen $(C0)/final.v --fixed $(C1_SYNTH)/synth.v \
		--def $(C0)/final.def $(addprefix --lib ,$(EQUIV_LIBS)) --ignore-port 'scan_out*' --spares $(C1_SPARES) \
		--keep $(C1_KEPT) --distance $(C1_SPARE_DISTANCE) --isolate $(C1_ISOLATE) --patch $@ --report $(C1)/patch.rpt)

# the round on the C0 stepping's routed database: pins moved, touched nets routed again, every cell in place
$(eval $(call inputs_of,c1_round,$(C1_PATCH) $(C0)/final.odb $(FLOW_COMMON) $(C0_SETTINGS) $(C0_CONSTRAINTS) \
	flow/corners.tcl flow/report.tcl eco/metal_round.tcl eco/metal_paths.tcl eco/rounds.tcl))

$(C1)/patch.odb $(C1)/patch.def &: $(BUILD)/c1_round.inputs | $(C1)/logs
	$(call run_stage,c1_round,START_DB=$(C0)/final.odb PATCH=$(C1_PATCH) $(C1_ENV) $(call pnr_command,eco/metal_round.tcl))
	$(call run_stage,c1_round_slow,$(call c1_report,patch,slow))
	$(call run_stage,c1_round_fast,$(call c1_report,patch,fast))
	$(call run_stage,c1_paths_slow,$(call c1_paths,slow))
	$(call run_stage,c1_paths_fast,$(call c1_paths,fast))

$(eval $(call inputs_of,c1_final,$(C1)/patch.odb $(FLOW_COMMON) eco/final.tcl))
$(eval $(call inputs_of,c1_gds,$(C1)/final.def flow/gds.py))

$(C1)/final.odb $(C1)/final.def $(C1)/final.v &: $(BUILD)/c1_final.inputs
	$(call run_stage,c1_final,START_DB=$(C1)/patch.odb $(C1_ENV) $(call pnr_command,eco/final.tcl))

$(C1)/final.gds: $(BUILD)/c1_gds.inputs
	$(call run_stage,c1_gds,klayout -zz -r flow/gds.py -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd lefs="$(LAYOUT_LEFS)" \
		-rd gds="$(CELL_GDS)" -rd empty="fake*" -rd def=$(C1)/final.def -rd out=$@)

$(C1)/final.png: $(C1)/final.def flow/routed_picture.tcl
	BUILD_DIR=$(C1) QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/routed_picture.tcl > $(BUILD)/logs/c1_picture.log 2>&1

.PHONY: c1 c1-patch c1-gds c1-picture
c1-patch: $(C1_PATCH)
c1: $(C1)/final.def $(C1)/final.png
c1-gds: $(C1)/final.gds
c1-picture: $(C1)/final.png

# own checks of the C1 stepping and their fault runs
C1_CHANGED_REGISTERS := 'u_lite_regs.started_q' 'u_lite_regs.started_stretch' 'u_lite_regs.s_axil_rdata[0]'
C1_CHECKS := $(CHECK_DIR)/c1

.PHONY: checks-c1 checks-c1-faults check-c1-synth-equivalence check-c1-synth-equivalence-fault check-c1-equivalence \
	check-c1-equivalence-cut-fault check-c1-change check-c1-change-fault check-c1-spares check-c1-spares-fault \
	check-c1-clocks check-c1-scan check-c1-reset check-c1-grid

checks-c1: check-c1-synth-equivalence check-c1-equivalence check-c1-change check-c1-spares check-c1-clocks \
	check-c1-scan check-c1-reset check-c1-grid

checks-c1-faults: check-c1-synth-equivalence-fault check-c1-equivalence-cut-fault check-c1-change-fault \
	check-c1-spares-fault

# the patched netlist against the synthesis of logic revision 3
check-c1-synth-equivalence:
	@$(call need_files,$(C1_SYNTH)/synth.v $(C1)/final.v)
	@mkdir -p $(C1_CHECKS)/synth-equivalence
	@$(call keep_result,$(call synth_equivalence,$(C1)/final.v,$(C1_CHECKS)/synth-equivalence,$(C1_SYNTH)/synth.v),\
		$(C1_CHECKS)/synth-equivalence.txt)

# the buffer before m_axis_tvalid turned into an inverter
check-c1-synth-equivalence-fault:
	@$(call need_files,$(C1_SYNTH)/synth.v $(C1)/final.v)
	mkdir -p $(C1_CHECKS)/synth-equivalence-fault/run
	python3 checks/netlist_fault.py --invert-output m_axis_tvalid $(C1)/final.v $(C1_CHECKS)/synth-equivalence-fault/inverted.v
	@$(call expect_failure,$(call synth_equivalence,$(C1_CHECKS)/synth-equivalence-fault/inverted.v,\
		$(C1_CHECKS)/synth-equivalence-fault/run,$(C1_SYNTH)/synth.v),$(C1_CHECKS)/synth-equivalence-fault/result.txt,'^FAIL .* exit 1 ')

# the patched netlist against the C0 netlist, with the next state of the two event registers and of the ID
# register's read data left out
check-c1-equivalence:
	@$(call need_files,$(C0)/final.v $(C1)/final.v)
	@mkdir -p $(C1_CHECKS)/equivalence
	@$(call keep_result,$(call eco_equivalence,$(C1)/final.v,$(C1_CHECKS)/equivalence,$(C0)/final.v,$(C1_CHANGED_REGISTERS)),\
		$(C1_CHECKS)/equivalence.txt)

# started_q kept in the comparison: it must then fail
check-c1-equivalence-cut-fault:
	@$(call need_files,$(C0)/final.v $(C1)/final.v)
	mkdir -p $(C1_CHECKS)/equivalence-cut-fault
	@$(call expect_failure,$(call eco_equivalence,$(C1)/final.v,$(C1_CHECKS)/equivalence-cut-fault,$(C0)/final.v,\
		$(wordlist 2,3,$(C1_CHANGED_REGISTERS))),$(C1_CHECKS)/equivalence-cut-fault/result.txt,'^FAIL .* exit 1 ')

# a metal-only change: every cell, fill included, the pins and the power grid as in C0, and only nets whose pins
# changed routed again, none of them on the power layers
C1_HELD_LAYERS := M8 M9
C1_CHANGE_CHECK := python3 checks/metal_change.py --start $(C0)/final.def --layers $(C1_HELD_LAYERS)

check-c1-change:
	@$(call need_files,$(C0)/final.def $(C1)/final.def)
	@$(call keep_result,$(C1_CHANGE_CHECK) --changed $(C1)/final.def --nets $(C1_CHECKS)/rerouted_nets.txt,$(C1_CHECKS)/change.txt)

# one filler cell moved by a site
check-c1-change-fault:
	@$(call need_files,$(C0)/final.def $(C1)/final.def)
	mkdir -p $(C1_CHECKS)/change-fault
	python3 checks/metal_change.py --move-cell $(C1)/final.def $(C1_CHECKS)/change-fault/moved.def
	@$(call expect_failure,$(C1_CHANGE_CHECK) --changed $(C1_CHECKS)/change-fault/moved.def,\
		$(C1_CHECKS)/change-fault/result.txt,'^FAIL cells: ')

# the spare map with the used cells marked and wired, every other spare tied, and the distances of the free ones
C1_SPARE_MAP := $(C0_SPARE_MAP) --used --kept $(C1_KEPT)

check-c1-spares:
	@$(call need_files,$(C1)/final.def)
	@$(call keep_result,$(C1_SPARE_MAP) --def $(C1)/final.def --registers $(C1_CHECKS)/spare_distances.txt,\
		$(C1_CHECKS)/spares.txt)

# the first three groups taken out, which leaves the AXI4-Lite registers too far from a free spare
check-c1-spares-fault:
	@$(call need_files,$(C1)/final.def)
	mkdir -p $(C1_CHECKS)/spares-fault
	$(C0_SPARE_MAP) --remove-groups 3 $(C1)/final.def $(C1_CHECKS)/spares-fault/final.def
	@$(call expect_failure,$(C1_SPARE_MAP) --def $(C1_CHECKS)/spares-fault/final.def,\
		$(C1_CHECKS)/spares-fault/result.txt,'^FAIL flop near every register')

# clock trees under C0's constraints, the scan chains of C0, control outputs from X, and the base's grid
check-c1-clocks: stepping_database := $(C1)/final.odb
check-c1-clocks: stepping_clocks := $(C1_CHECKS)/clocks

check-c1-scan: SCAN_CHAINS := $(C0_SCAN_CHAINS)
check-c1-scan:
	@$(call need_files,$(C1)/final.v $(C0_SCAN_CHAINS))
	@$(call keep_result,$(call scan_shift,$(C1)/final.v,$(C1_CHECKS)/scan),$(C1_CHECKS)/scan.txt)

check-c1-reset:
	@$(call need_files,$(C1_SOURCES)/patched $(C1)/final.v)
	@$(call keep_result,$(call RTL_RESET_CHECK,$(addprefix $(C1_SOURCES)/,$(RTL)),$(C1_CHECKS)/reset-rtl),$(C1_CHECKS)/reset-rtl.txt)
	@$(call keep_result,$(call NETLIST_RESET_CHECK,$(C1)/final.v,$(C1_CHECKS)/reset-final),$(C1_CHECKS)/reset-final.txt)

check-c1-grid:
	@$(call need_files,$(BUILD)/final.def $(C1)/final.def)
	@$(call keep_result,$(ECO_GRID) --eco $(C1)/final.def,$(C1_CHECKS)/grid.txt)

# hand-off views with the C0 stepping's settings and period
$(eval $(call view_set,views-c1,$(C1),$(C0_VIEW_ENV)))

# make signoff: the stepping's build, sign-off run, own checks and testbench runs beside the other revisions'
SIGNOFF_FLAGS_C1 = $(SIGNOFF_FLAGS)
SIGNOFF_RUNS += $(TOP)_c1.toml:$(SIGNOFF_FLAGS_C1):$(C1)/signoff
OWN_CHECKS += views-c1 check-views-c1 checks-c1 checks-c1-faults c1-bench c1-bench-released c1-bench-undo

signoff: $(C1)/final.gds $(C1)/final.png $(C1_SYNTH)/synth.v

# the placed cells with each spare group marked, and the spares that the patch used
$(C1)/spares.png: $(C1)/final.def flow/spare_picture.tcl
	BUILD_DIR=$(C1) QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/spare_picture.tcl > $(BUILD)/logs/c1_spare_picture.log 2>&1

.PHONY: c1-spare-picture
c1-spare-picture: $(C1)/spares.png
signoff: $(C1)/spares.png
