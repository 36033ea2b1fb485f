# the fix in metal alone, on the spare cells of the C1 stepping's routed database
# synthesis of logic revision 4 with the C0 stepping's settings and period: the reference of the patch and proofs
C2_SYNTH := $(C2)/synth
C2_SYNTH_ENV := FLOW_SETTINGS=$(C0_SETTINGS) CORE_PERIOD_PS=$(C0_PERIOD)

$(C2)/logs:
	mkdir -p $@

$(eval $(call inputs_of,c2_synth,$(RTL_LIST) $(RTL) $(B0_RTL_PATCH) $(C1_RTL_PATCH) $(C2_RTL_PATCH) $(CONSTRAINTS) $(C0_CONSTRAINTS) \
	$(C0_SETTINGS) tools/synth.tcl tools/tools.mk))

$(C2_SYNTH)/synth.v: $(BUILD)/c2_synth.inputs | $(C2_SOURCES)/files.f $(C2)/logs
	mkdir -p $(C2_SYNTH)
	$(call run_stage,c2_synth,$(C2_SYNTH_ENV) $(call synth_command,constraints/c0/func.sdc,$(C2_SOURCES)/files.f,$@,$(C2_SYNTH)/reports))

.PHONY: c2-synth
c2-synth: $(C2_SYNTH)/synth.v

# the patch: revision 4's synthesis against the C1 netlist, made on the spares that C1 left free
C2_PATCH := $(C2)/patch.txt
C2_SPARES := 'spare_*'
C2_KEPT := 'u_lite_regs.*'
C2_SPARE_DISTANCE := 45
# a pin moved to a net whose driver lies farther than this, in um, gets a spare buffer at the driver
C2_ISOLATE := 20
# the run state's gates, which no single spare can make
C2_LOGIC := eco/c2/logic.txt
C2_ENV := FLOW_SETTINGS=$(C0_SETTINGS) CORE_PERIOD_PS=$(C0_PERIOD) BUILD_DIR=$(C2) STEPPING=c2 HOLD_NETS=1
c2_report = STAGE=$(1) CORNER=$(2) $(C2_ENV) $(call pnr_command,flow/report.tcl)

# the changed registers and the touched nets at one corner
C2_PATH_REGISTERS := u_ingest.state* u_lite_regs.s_axil_rdata[0]* u_lite_regs.s_axil_rdata[1]* u_lite_regs.s_axil_rdata[2]*
c2_paths = STAGE=patch CORNER=$(1) REGISTERS="$(C2_PATH_REGISTERS)" $(C2_ENV) $(call pnr_command,eco/metal_paths.tcl)

$(eval $(call inputs_of,c2_patch,$(C2_SYNTH)/synth.v $(C1)/final.v $(C1)/final.def $(C2_LOGIC) eco/patch.py eco/spare_patch.py))

$(C2_PATCH): $(BUILD)/c2_patch.inputs | $(C2)/logs
	$(call run_stage,c2_patch,python3 eco/spare_patch.py --frozen $(C1)/final.v --fixed $(C2_SYNTH)/synth.v \
		--def $(C1)/final.def $(addprefix --lib ,$(EQUIV_LIBS)) --ignore-port 'scan_out*' --spares $(C2_SPARES) \
		--keep $(C2_KEPT) --distance $(C2_SPARE_DISTANCE) --isolate $(C2_ISOLATE) --logic $(C2_LOGIC) --prefix c2_eco \
		--patch $@ --report $(C2)/patch.rpt)

# the round on the C1 stepping's routed database: pins moved, touched nets routed again, every cell in place
$(eval $(call inputs_of,c2_round,$(C2_PATCH) $(C1)/final.odb $(FLOW_COMMON) $(C0_SETTINGS) $(C0_CONSTRAINTS) \
	flow/corners.tcl flow/report.tcl eco/metal_round.tcl eco/metal_paths.tcl eco/rounds.tcl))

$(C2)/patch.odb $(C2)/patch.def &: $(BUILD)/c2_round.inputs | $(C2)/logs
	$(call run_stage,c2_round,START_DB=$(C1)/final.odb PATCH=$(C2_PATCH) $(C2_ENV) $(call pnr_command,eco/metal_round.tcl))
	$(call run_stage,c2_round_slow,$(call c2_report,patch,slow))
	$(call run_stage,c2_round_fast,$(call c2_report,patch,fast))
	$(call run_stage,c2_paths_slow,$(call c2_paths,slow))
	$(call run_stage,c2_paths_fast,$(call c2_paths,fast))

$(eval $(call inputs_of,c2_final,$(C2)/patch.odb $(FLOW_COMMON) eco/final.tcl))
$(eval $(call inputs_of,c2_gds,$(C2)/final.def flow/gds.py))

$(C2)/final.odb $(C2)/final.def $(C2)/final.v &: $(BUILD)/c2_final.inputs
	$(call run_stage,c2_final,START_DB=$(C2)/patch.odb $(C2_ENV) $(call pnr_command,eco/final.tcl))

$(C2)/final.gds: $(BUILD)/c2_gds.inputs
	$(call run_stage,c2_gds,klayout -zz -r flow/gds.py -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd lefs="$(LAYOUT_LEFS)" \
		-rd gds="$(CELL_GDS)" -rd empty="fake*" -rd def=$(C2)/final.def -rd out=$@)

$(C2)/final.png: $(C2)/final.def flow/routed_picture.tcl
	BUILD_DIR=$(C2) QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/routed_picture.tcl > $(BUILD)/logs/c2_picture.log 2>&1

.PHONY: c2 c2-patch c2-gds c2-picture
c2-patch: $(C2_PATCH)
c2: $(C2)/final.def $(C2)/final.png
c2-gds: $(C2)/final.gds
c2-picture: $(C2)/final.png

# own checks of the C2 stepping and their fault runs
C2_CHANGED_REGISTERS := 'u_ingest.state[1]' 'u_lite_regs.s_axil_rdata[0]' 'u_lite_regs.s_axil_rdata[1]' 'u_lite_regs.s_axil_rdata[2]'
C2_CHECKS := $(CHECK_DIR)/c2

.PHONY: checks-c2 checks-c2-faults check-c2-synth-equivalence check-c2-synth-equivalence-fault check-c2-equivalence \
	check-c2-equivalence-cut-fault check-c2-change check-c2-change-fault check-c2-spares check-c2-spares-fault \
	check-c2-clocks check-c2-scan check-c2-reset check-c2-grid

checks-c2: check-c2-synth-equivalence check-c2-equivalence check-c2-change check-c2-spares check-c2-clocks \
	check-c2-scan check-c2-reset check-c2-grid

checks-c2-faults: check-c2-synth-equivalence-fault check-c2-equivalence-cut-fault check-c2-change-fault \
	check-c2-spares-fault

# the patched netlist against the synthesis of logic revision 4
check-c2-synth-equivalence:
	@$(call need_files,$(C2_SYNTH)/synth.v $(C2)/final.v)
	@mkdir -p $(C2_CHECKS)/synth-equivalence
	@$(call keep_result,$(call synth_equivalence,$(C2)/final.v,$(C2_CHECKS)/synth-equivalence,$(C2_SYNTH)/synth.v),\
		$(C2_CHECKS)/synth-equivalence.txt)

# the buffer before m_axis_tvalid turned into an inverter
check-c2-synth-equivalence-fault:
	@$(call need_files,$(C2_SYNTH)/synth.v $(C2)/final.v)
	mkdir -p $(C2_CHECKS)/synth-equivalence-fault/run
	python3 checks/netlist_fault.py --invert-output m_axis_tvalid $(C2)/final.v $(C2_CHECKS)/synth-equivalence-fault/inverted.v
	@$(call expect_failure,$(call synth_equivalence,$(C2_CHECKS)/synth-equivalence-fault/inverted.v,\
		$(C2_CHECKS)/synth-equivalence-fault/run,$(C2_SYNTH)/synth.v),$(C2_CHECKS)/synth-equivalence-fault/result.txt,'^FAIL .* exit 1 ')

# the patched netlist against the C1 netlist, with the next state of the run state's SKIP bit and of the ID
# register's three changed read data bits left out
check-c2-equivalence:
	@$(call need_files,$(C1)/final.v $(C2)/final.v)
	@mkdir -p $(C2_CHECKS)/equivalence
	@$(call keep_result,$(call eco_equivalence,$(C2)/final.v,$(C2_CHECKS)/equivalence,$(C1)/final.v,$(C2_CHANGED_REGISTERS)),\
		$(C2_CHECKS)/equivalence.txt)

# the SKIP bit kept in the comparison: it must then fail
check-c2-equivalence-cut-fault:
	@$(call need_files,$(C1)/final.v $(C2)/final.v)
	mkdir -p $(C2_CHECKS)/equivalence-cut-fault
	@$(call expect_failure,$(call eco_equivalence,$(C2)/final.v,$(C2_CHECKS)/equivalence-cut-fault,$(C1)/final.v,\
		$(wordlist 2,4,$(C2_CHANGED_REGISTERS))),$(C2_CHECKS)/equivalence-cut-fault/result.txt,'^FAIL .* exit 1 ')

# a metal-only change: every cell, fill included, the pins and the power grid as in C1, and only nets whose pins
# changed routed again, none of them on the power layers
C2_HELD_LAYERS := M8 M9
C2_CHANGE_CHECK := python3 checks/metal_change.py --start $(C1)/final.def --layers $(C2_HELD_LAYERS)

check-c2-change:
	@$(call need_files,$(C1)/final.def $(C2)/final.def)
	@$(call keep_result,$(C2_CHANGE_CHECK) --changed $(C2)/final.def --nets $(C2_CHECKS)/rerouted_nets.txt,$(C2_CHECKS)/change.txt)

# one filler cell moved by a site
check-c2-change-fault:
	@$(call need_files,$(C1)/final.def $(C2)/final.def)
	mkdir -p $(C2_CHECKS)/change-fault
	python3 checks/metal_change.py --move-cell $(C2)/final.def $(C2_CHECKS)/change-fault/moved.def
	@$(call expect_failure,$(C2_CHANGE_CHECK) --changed $(C2_CHECKS)/change-fault/moved.def,\
		$(C2_CHECKS)/change-fault/result.txt,'^FAIL cells: ')

# the spare map with the used cells marked and wired, every other spare tied, and the distances of the free ones
C2_SPARE_MAP := $(C0_SPARE_MAP) --used --kept $(C2_KEPT)

check-c2-spares:
	@$(call need_files,$(C2)/final.def)
	@$(call keep_result,$(C2_SPARE_MAP) --def $(C2)/final.def --registers $(C2_CHECKS)/spare_distances.txt,\
		$(C2_CHECKS)/spares.txt)

# the first three groups taken out, which leaves the AXI4-Lite registers too far from a free spare
check-c2-spares-fault:
	@$(call need_files,$(C2)/final.def)
	mkdir -p $(C2_CHECKS)/spares-fault
	$(C0_SPARE_MAP) --remove-groups 3 $(C2)/final.def $(C2_CHECKS)/spares-fault/final.def
	@$(call expect_failure,$(C2_SPARE_MAP) --def $(C2_CHECKS)/spares-fault/final.def,\
		$(C2_CHECKS)/spares-fault/result.txt,'^FAIL flop near every register')

# clock trees under C0's constraints, the scan chains of C0, control outputs from X, and the base's grid
check-c2-clocks: stepping_database := $(C2)/final.odb
check-c2-clocks: stepping_clocks := $(C2_CHECKS)/clocks

check-c2-scan: SCAN_CHAINS := $(C0_SCAN_CHAINS)
check-c2-scan:
	@$(call need_files,$(C2)/final.v $(C0_SCAN_CHAINS))
	@$(call keep_result,$(call scan_shift,$(C2)/final.v,$(C2_CHECKS)/scan),$(C2_CHECKS)/scan.txt)

check-c2-reset:
	@$(call need_files,$(C2_SOURCES)/patched $(C2)/final.v)
	@$(call keep_result,$(call RTL_RESET_CHECK,$(addprefix $(C2_SOURCES)/,$(RTL)),$(C2_CHECKS)/reset-rtl),$(C2_CHECKS)/reset-rtl.txt)
	@$(call keep_result,$(call NETLIST_RESET_CHECK,$(C2)/final.v,$(C2_CHECKS)/reset-final),$(C2_CHECKS)/reset-final.txt)

check-c2-grid:
	@$(call need_files,$(BUILD)/final.def $(C2)/final.def)
	@$(call keep_result,$(ECO_GRID) --eco $(C2)/final.def,$(C2_CHECKS)/grid.txt)

# hand-off views with the C0 stepping's settings and period
$(eval $(call view_set,views-c2,$(C2),$(C0_VIEW_ENV)))

# make signoff: the stepping's build, sign-off run, own checks and testbench runs beside the other revisions'
SIGNOFF_FLAGS_C2 = $(SIGNOFF_FLAGS)
SIGNOFF_RUNS += $(TOP)_c2.toml:$(SIGNOFF_FLAGS_C2):$(C2)/signoff
OWN_CHECKS += views-c2 check-views-c2 checks-c2 checks-c2-faults c2-bench c2-bench-released c2-bench-undo

signoff: $(C2)/final.gds $(C2)/final.png $(C2_SYNTH)/synth.v

# the placed cells with each spare group marked, and the spares that the patch used
$(C2)/spares.png: $(C2)/final.def flow/spare_picture.tcl
	BUILD_DIR=$(C2) QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/spare_picture.tcl > $(BUILD)/logs/c2_spare_picture.log 2>&1

.PHONY: c2-spare-picture
c2-spare-picture: $(C2)/spares.png
signoff: $(C2)/spares.png
