CHECK_DIR := $(BUILD)/checks
CHECK_THREADS := 4

include tools/checks.mk

# the last database of the flow, the last one with a clock tree, and the last netlist
LAST_STAGE ?= $(lastword placed $(basename $(notdir $(wildcard flow/cts.tcl flow/route.tcl flow/final.tcl))))
CLOCK_STAGE ?= $(filter-out placed,$(LAST_STAGE))
LAST_NETLIST ?= $(if $(filter final,$(LAST_STAGE)),$(BUILD)/final.v,$(CHECK_DIR)/netlists/$(LAST_STAGE).v)

# the kit's simulation models exist for RVT only, so the checks rename the other flavours onto them in their copies
CELL_MODELS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,\
	asap7sc7p5t_AO_RVT_TT_201020.v \
	asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	asap7sc7p5t_OA_RVT_TT_201020.v \
	asap7sc7p5t_SEQ_RVT_TT_220101.v \
	asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
MACRO_MODELS := $(wildcard rtl/macros/*.v)

SCAN_CHAINS := $(BUILD)/scan_chains.txt
SCAN_ENABLE := scan_en
SCAN_OUTPUTS := scan_out
CONTROL_OUTPUTS := '*valid' '*ready' '*last' '*resp' irq
TOGGLED_INPUTS := s_axil_phase
RESET_CYCLES := core_clk=16 phy_clk=8
SLVT_TARGET := 0.20
SLVT_CEILING := 0.32
CHECK_MODES := func shift
CHECK_CORNERS := slow fast

.PHONY: checks checks-faults check-scan check-scan-fault check-reset check-reset-fault check-area check-area-fault \
	check-clocks check-clocks-fault check-equivalence check-equivalence-fault

checks: check-scan check-reset check-area check-clocks check-equivalence

checks-faults: check-scan-fault check-reset-fault check-area-fault check-clocks-fault check-equivalence-fault

# run a check and keep what it prints: command, log
keep_result = mkdir -p $(dir $(2)); $(1) > $(2) 2>&1; status=$$?; cat $(2); exit $$status

# a fault run passes only where the check fails on the fault that was planted: command, log, line expected
expect_failure = mkdir -p $(dir $(2)); if $(1) > $(2) 2>&1; then cat $(2); echo "the check passed a faulty input"; exit 1; fi; \
	cat $(2); grep -q $(3) $(2)

# netlist of a layout database
$(CHECK_DIR)/netlists/%.v: $(BUILD)/%.odb checks/write_netlist.tcl
	mkdir -p $(@D)
	DATABASE=$< NETLIST=$@ $(call check_pnr_command,checks/write_netlist.tcl) > $(@D)/$*.log 2>&1

# scan shift through every chain
scan_shift = python3 checks/scan_shift.py --netlist $(1) --chains $(SCAN_CHAINS) --models $(CELL_MODELS) $(MACRO_MODELS) \
	--work $(2) --scan-enable $(SCAN_ENABLE) --scan-out $(SCAN_OUTPUTS) \
	--simulate "$(call netlist_sim_command,files.f,scan_shift_tb,1)"

check-scan: $(LAST_NETLIST) $(BUILD)/scan.def
	@$(call keep_result,$(call scan_shift,$<,$(CHECK_DIR)/scan),$(CHECK_DIR)/scan.txt)

check-scan-fault: $(LAST_NETLIST) $(BUILD)/scan.def
	mkdir -p $(CHECK_DIR)/scan-fault
	python3 checks/scan_shift.py --chains $(SCAN_CHAINS) --cut-chain 5 $< $(CHECK_DIR)/scan-fault/cut.v
	@$(call expect_failure,$(call scan_shift,$(CHECK_DIR)/scan-fault/cut.v,$(CHECK_DIR)/scan-fault/run),\
		$(CHECK_DIR)/scan-fault/result.txt,'^FAIL chain 5 ')

# control outputs known after reset, from X
RESET_CHECK := python3 checks/reset_x.py --controls $(CONTROL_OUTPUTS) --toggle $(TOGGLED_INPUTS) --reset-cycles $(RESET_CYCLES)
RTL_RESET_CHECK = $(RESET_CHECK) --sources $(1) --models $(MACRO_MODELS) $(CELL_MODELS) --work $(2) \
	--simulate "$(call check_sim_command,files.f,reset_x_tb,1)"
NETLIST_RESET_CHECK = $(RESET_CHECK) --netlist --sources $(1) --models $(MACRO_MODELS) $(CELL_MODELS) --work $(2) \
	--simulate "$(call netlist_sim_command,files.f,reset_x_tb,1)"

check-reset: $(BUILD)/synth.v $(LAST_NETLIST)
	@$(call keep_result,$(call RTL_RESET_CHECK,$(RTL),$(CHECK_DIR)/reset-rtl),$(CHECK_DIR)/reset-rtl.txt)
	@$(call keep_result,$(call NETLIST_RESET_CHECK,$(BUILD)/synth.v,$(CHECK_DIR)/reset-synth),$(CHECK_DIR)/reset-synth.txt)
	@$(call keep_result,$(call NETLIST_RESET_CHECK,$(LAST_NETLIST),$(CHECK_DIR)/reset-$(LAST_STAGE)),\
		$(CHECK_DIR)/reset-$(LAST_STAGE).txt)

# a copy of the RTL in which the write response valid has lost its reset
check-reset-fault:
	rm -rf $(CHECK_DIR)/reset-fault
	mkdir -p $(CHECK_DIR)/reset-fault
	cp -r rtl $(CHECK_DIR)/reset-fault/
	patch -d $(CHECK_DIR)/reset-fault -p1 < tests/cases/faults/bvalid_reset.patch
	@$(call expect_failure,$(call RTL_RESET_CHECK,$(addprefix $(CHECK_DIR)/reset-fault/,$(RTL)),$(CHECK_DIR)/reset-fault/run),\
		$(CHECK_DIR)/reset-fault/result.txt,'^FAIL s_axil_bvalid')

# utilization and threshold voltage mix
AREA_CHECK := python3 checks/area.py --settings flow/settings.tcl --start $(BUILD)/scan.def \
	--slvt-target $(SLVT_TARGET) --slvt-ceiling $(SLVT_CEILING)

check-area: $(BUILD)/scan.def $(BUILD)/$(LAST_STAGE).def
	@$(call keep_result,$(AREA_CHECK) --placed $(BUILD)/$(LAST_STAGE).def,$(CHECK_DIR)/area.txt)

check-area-fault: $(BUILD)/scan.def $(BUILD)/$(LAST_STAGE).def
	mkdir -p $(CHECK_DIR)/area-fault
	python3 checks/area.py --swap-to-slvt 0.5 $(BUILD)/$(LAST_STAGE).def $(CHECK_DIR)/area-fault/slvt.def
	@$(call expect_failure,$(AREA_CHECK) --placed $(CHECK_DIR)/area-fault/slvt.def,\
		$(CHECK_DIR)/area-fault/slvt.txt,'^FAIL SLVT share within the requirement ceiling')
	@$(call expect_failure,$(AREA_CHECK) --placed $(BUILD)/$(LAST_STAGE).def --utilization-target 0.60,\
		$(CHECK_DIR)/area-fault/utilization.txt,'^FAIL utilization')

# skew, insertion delay and clock-path slew, in every mode at both corners: database, corner, mode constraints, report
clock_check = DATABASE=$(1) CORNER=$(2) MODE_SDC=$(3) REPORT=$(4) $(call check_pnr_command,checks/clock_tree.tcl)

check-clocks: $(if $(CLOCK_STAGE),$(BUILD)/$(CLOCK_STAGE).odb)
	@if [ -z "$(CLOCK_STAGE)" ]; then echo "FAIL the flow has no clock tree stage yet"; exit 1; fi
	@mkdir -p $(CHECK_DIR)/clocks
	@status=0; for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
		$(call clock_check,$<,$$corner,constraints/$$mode.sdc,$(CHECK_DIR)/clocks/$$mode-$$corner.txt) \
			> $(CHECK_DIR)/clocks/$$mode-$$corner.log 2>&1 || status=1; \
		cat $(CHECK_DIR)/clocks/$$mode-$$corner.txt || status=1; \
	done; done; exit $$status

# a database without a tree, and functional constraints with a clock-path slew limit that the tree misses
check-clocks-fault: $(BUILD)/placed.odb $(if $(CLOCK_STAGE),$(BUILD)/$(CLOCK_STAGE).odb)
	@if [ -z "$(CLOCK_STAGE)" ]; then echo "FAIL the flow has no clock tree stage yet"; exit 1; fi
	mkdir -p $(CHECK_DIR)/clocks-fault
	@$(call expect_failure,$(call clock_check,$(BUILD)/placed.odb,slow,constraints/func.sdc,$(CHECK_DIR)/clocks-fault/no-tree.txt),\
		$(CHECK_DIR)/clocks-fault/no-tree.log,'^FAIL core_clk: a built tree')
	(cat constraints/func.sdc; echo; echo 'set_max_transition 60 -clock_path [all_clocks]') > $(CHECK_DIR)/clocks-fault/func.sdc
	@$(call expect_failure,$(call clock_check,$(BUILD)/$(CLOCK_STAGE).odb,slow,$(CHECK_DIR)/clocks-fault/func.sdc,$(CHECK_DIR)/clocks-fault/slew.txt),\
		$(CHECK_DIR)/clocks-fault/slew.log,'^FAIL core_clk: clock-path slew')

# the last netlist against the RTL
EQUIV_CHECK := python3 checks/equivalence.py --stages $(BUILD)/synth_stages --job $(EQUIV_JOB) --libraries $(EQUIV_LIBS) \
	--remove-ports $(SCAN_OUTPUTS) --constants $(SCAN_ENABLE)=0 --budget $(EQUIV_BUDGET_SECONDS) --threads $(CHECK_THREADS) \
	--prove "$(call equiv_command,job.yaml)"
equivalence = $(EQUIV_CHECK) --netlist $(1) --work $(2) \
	--reference "$(call equiv_reference_command,$(2)/in/reference.v,$(SCAN_OUTPUTS),$(RTL))"

check-equivalence: $(LAST_NETLIST) $(BUILD)/synth.v
	@mkdir -p $(CHECK_DIR)/equivalence
	@$(call keep_result,$(call equivalence,$<,$(CHECK_DIR)/equivalence),$(CHECK_DIR)/equivalence.txt)

# the buffer before m_axis_tvalid turned into an inverter
check-equivalence-fault: $(LAST_NETLIST) $(BUILD)/synth.v
	mkdir -p $(CHECK_DIR)/equivalence-fault
	python3 checks/equivalence.py --invert-output m_axis_tvalid $< $(CHECK_DIR)/equivalence-fault/inverted.v
	@$(call expect_failure,$(call equivalence,$(CHECK_DIR)/equivalence-fault/inverted.v,$(CHECK_DIR)/equivalence-fault),\
		$(CHECK_DIR)/equivalence-fault.txt,'^FAIL .* exit 1 ')

# ECO revisions: each database against the frozen base, and the base's checks on its files
ECO ?= $(BUILD)/eco
ECO_PERIOD ?= 833.3
ECO_CHANGE_BUDGET := 0.04
ECO_SLVT_TARGET := 0.32
EQUIV_CLOCKS := core_clk phy_clk

# files that an ECO check needs, tested rather than made so that the check never rebuilds the base
need_files = for file in $(1); do test -f $$file || { echo "FAIL no $$file"; exit 1; }; done

# instances added, removed, moved and resized against the base, over every round
ECO_COUNT = python3 checks/eco_count.py --settings flow/settings.tcl --base $(BUILD)/final.def --budget $(ECO_CHANGE_BUDGET)

# an ECO netlist against the frozen netlist, or against another golden netlist with some registers' next state left out
eco_equivalence = python3 checks/eco_equivalence.py --golden $(or $(3),$(BUILD)/final.v) --netlist $(1) --work $(2) \
	$(if $(4),--cut-registers $(4)) --prove "$(call eco_equiv_command,in/golden.v,in/netlist.v,$(EQUIV_CLOCKS))"

# special nets: every wire, via and shape of the power grid
ECO_GRID = python3 checks/eco_grid.py --base $(BUILD)/final.def

# threshold voltage mix against the requirement ceiling, which is the ECO revisions' own target
ECO_AREA_CHECK := python3 checks/area.py --settings flow/settings.tcl --start $(BUILD)/scan.def \
	--slvt-target $(ECO_SLVT_TARGET) --slvt-ceiling $(SLVT_CEILING)

# clock trees at a revision's own period: period, database, corner, mode constraints, report
eco_clock_check = CORE_PERIOD_PS=$(1) $(call clock_check,$(2),$(3),$(4),$(5))

# own checks of one ECO revision and their fault runs: name, database folder, core period, and for a functional
# ECO the golden netlist of its equivalence check and the registers whose next state that check leaves out
define eco_checks
.PHONY: checks-$(1) checks-$(1)-faults check-$(1)-count check-$(1)-count-fault \
	check-$(1)-equivalence check-$(1)-equivalence-fault check-$(1)-grid check-$(1)-grid-fault \
	check-$(1)-scan check-$(1)-scan-fault check-$(1)-reset check-$(1)-reset-fault \
	check-$(1)-area check-$(1)-area-fault check-$(1)-clocks check-$(1)-clocks-fault

checks-$(1): check-$(1)-count check-$(1)-equivalence check-$(1)-grid check-$(1)-scan check-$(1)-reset \
	check-$(1)-area check-$(1)-clocks

checks-$(1)-faults: check-$(1)-count-fault check-$(1)-equivalence-fault check-$(1)-grid-fault check-$(1)-scan-fault \
	check-$(1)-reset-fault check-$(1)-area-fault check-$(1)-clocks-fault

check-$(1)-count:
	@$$(call need_files,$(BUILD)/final.def $(2)/final.def)
	@$$(call keep_result,$$(ECO_COUNT) --eco $(2)/final.def --changes $(CHECK_DIR)/$(1)/changes.txt,$(CHECK_DIR)/$(1)/count.txt)

# one standard cell in twenty moved by a site
check-$(1)-count-fault:
	@$$(call need_files,$(BUILD)/final.def $(2)/final.def)
	mkdir -p $(CHECK_DIR)/$(1)/count-fault
	python3 checks/eco_count.py --move-cells 0.05 $(2)/final.def $(CHECK_DIR)/$(1)/count-fault/moved.def
	@$$(call expect_failure,$$(ECO_COUNT) --eco $(CHECK_DIR)/$(1)/count-fault/moved.def,\
		$(CHECK_DIR)/$(1)/count-fault/result.txt,'^FAIL change budget')

check-$(1)-equivalence:
	@$$(call need_files,$(or $(4),$(BUILD)/final.v) $(2)/final.v)
	@mkdir -p $(CHECK_DIR)/$(1)/equivalence
	@$$(call keep_result,$$(call eco_equivalence,$(2)/final.v,$(CHECK_DIR)/$(1)/equivalence,$(4),$(5)),$(CHECK_DIR)/$(1)/equivalence.txt)

# the buffer before m_axis_tvalid turned into an inverter, and the first AND2x2 into an OR2x2
check-$(1)-equivalence-fault:
	@$$(call need_files,$(or $(4),$(BUILD)/final.v) $(2)/final.v)
	mkdir -p $(CHECK_DIR)/$(1)/equivalence-fault/inverted $(CHECK_DIR)/$(1)/equivalence-fault/swapped
	python3 checks/netlist_fault.py --invert-output m_axis_tvalid $(2)/final.v $(CHECK_DIR)/$(1)/equivalence-fault/inverted.v
	@$$(call expect_failure,$$(call eco_equivalence,$(CHECK_DIR)/$(1)/equivalence-fault/inverted.v,$(CHECK_DIR)/$(1)/equivalence-fault/inverted,$(4),$(5)),\
		$(CHECK_DIR)/$(1)/equivalence-fault/inverted.txt,'^FAIL .* exit 1 ')
	python3 checks/netlist_fault.py --swap-gate AND2x2 OR2x2 $(2)/final.v $(CHECK_DIR)/$(1)/equivalence-fault/swapped.v
	@$$(call expect_failure,$$(call eco_equivalence,$(CHECK_DIR)/$(1)/equivalence-fault/swapped.v,$(CHECK_DIR)/$(1)/equivalence-fault/swapped,$(4),$(5)),\
		$(CHECK_DIR)/$(1)/equivalence-fault/swapped.txt,'^FAIL .* exit 1 ')

check-$(1)-grid:
	@$$(call need_files,$(BUILD)/final.def $(2)/final.def)
	@$$(call keep_result,$$(ECO_GRID) --eco $(2)/final.def,$(CHECK_DIR)/$(1)/grid.txt)

# one M8 strap moved by 1 um
check-$(1)-grid-fault:
	@$$(call need_files,$(BUILD)/final.def $(2)/final.def)
	mkdir -p $(CHECK_DIR)/$(1)/grid-fault
	python3 checks/eco_grid.py --move-strap M8 $(2)/final.def $(CHECK_DIR)/$(1)/grid-fault/strap.def
	@$$(call expect_failure,$$(ECO_GRID) --eco $(CHECK_DIR)/$(1)/grid-fault/strap.def,\
		$(CHECK_DIR)/$(1)/grid-fault/result.txt,'^FAIL .*: every wire')

# scan shift through every chain of the base's list
check-$(1)-scan:
	@$$(call need_files,$(2)/final.v $(SCAN_CHAINS))
	@$$(call keep_result,$$(call scan_shift,$(2)/final.v,$(CHECK_DIR)/$(1)/scan),$(CHECK_DIR)/$(1)/scan.txt)

check-$(1)-scan-fault:
	@$$(call need_files,$(2)/final.v $(SCAN_CHAINS))
	mkdir -p $(CHECK_DIR)/$(1)/scan-fault
	python3 checks/scan_shift.py --chains $(SCAN_CHAINS) --cut-chain 5 $(2)/final.v $(CHECK_DIR)/$(1)/scan-fault/cut.v
	@$$(call expect_failure,$$(call scan_shift,$(CHECK_DIR)/$(1)/scan-fault/cut.v,$(CHECK_DIR)/$(1)/scan-fault/run),\
		$(CHECK_DIR)/$(1)/scan-fault/result.txt,'^FAIL chain 5 ')

# control outputs known after reset, from X
check-$(1)-reset:
	@$$(call need_files,$(2)/final.v)
	@$$(call keep_result,$$(call NETLIST_RESET_CHECK,$(2)/final.v,$(CHECK_DIR)/$(1)/reset),$(CHECK_DIR)/$(1)/reset.txt)

# the buffer before s_axil_bvalid cut from its driver, so that the output stays unknown
check-$(1)-reset-fault:
	@$$(call need_files,$(2)/final.v)
	mkdir -p $(CHECK_DIR)/$(1)/reset-fault
	python3 checks/netlist_fault.py --float-output s_axil_bvalid $(2)/final.v $(CHECK_DIR)/$(1)/reset-fault/floating.v
	@$$(call expect_failure,$$(call NETLIST_RESET_CHECK,$(CHECK_DIR)/$(1)/reset-fault/floating.v,$(CHECK_DIR)/$(1)/reset-fault/run),\
		$(CHECK_DIR)/$(1)/reset-fault/result.txt,'^FAIL s_axil_bvalid')

check-$(1)-area:
	@$$(call need_files,$(BUILD)/scan.def $(2)/final.def)
	@$$(call keep_result,$$(ECO_AREA_CHECK) --placed $(2)/final.def,$(CHECK_DIR)/$(1)/area.txt)

check-$(1)-area-fault:
	@$$(call need_files,$(BUILD)/scan.def $(2)/final.def)
	mkdir -p $(CHECK_DIR)/$(1)/area-fault
	python3 checks/area.py --swap-to-slvt 0.5 $(2)/final.def $(CHECK_DIR)/$(1)/area-fault/slvt.def
	@$$(call expect_failure,$$(ECO_AREA_CHECK) --placed $(CHECK_DIR)/$(1)/area-fault/slvt.def,\
		$(CHECK_DIR)/$(1)/area-fault/slvt.txt,'^FAIL SLVT share within the requirement ceiling')

# the recipe of the clock check stands after the template, because define would join its continued lines
check-$(1)-clocks: clock_database := $(2)/final.odb
check-$(1)-clocks: clock_period := $(3)
check-$(1)-clocks: clock_results := $(CHECK_DIR)/$(1)/clocks

# functional constraints with a clock-path slew limit that the tree misses
check-$(1)-clocks-fault:
	@$$(call need_files,$(2)/final.odb)
	mkdir -p $(CHECK_DIR)/$(1)/clocks-fault
	(cat constraints/func.sdc; echo; echo 'set_max_transition 60 -clock_path [all_clocks]') > $(CHECK_DIR)/$(1)/clocks-fault/func.sdc
	@$$(call expect_failure,$$(call eco_clock_check,$(3),$(2)/final.odb,slow,$(CHECK_DIR)/$(1)/clocks-fault/func.sdc,$(CHECK_DIR)/$(1)/clocks-fault/slew.txt),\
		$(CHECK_DIR)/$(1)/clocks-fault/slew.log,'^FAIL core_clk: clock-path slew')
endef

$(eval $(call eco_checks,eco,$(ECO),$(ECO_PERIOD)))
$(eval $(call eco_checks,grade,$(GRADE),$(GRADE_PERIOD)))
$(eval $(call eco_checks,b0,$(B0),$(GRADE_PERIOD),$(GRADE)/final.v,$(B0_CHANGED_REGISTERS)))

# every round of the grade on its own against the frozen netlist, for the round records
GRADE_ROUND_CHECK_DIR := $(CHECK_DIR)/grade/rounds

.PHONY: check-grade-rounds
check-grade-rounds: $(foreach round,$(GRADE_ROUNDS),$(GRADE_ROUND_CHECK_DIR)/round$(round).txt)

$(GRADE_ROUND_CHECK_DIR)/round%.txt: $(GRADE)/round%.odb $(BUILD)/final.v checks/write_netlist.tcl
	mkdir -p $(GRADE_ROUND_CHECK_DIR)/round$*
	DATABASE=$< NETLIST=$(GRADE_ROUND_CHECK_DIR)/round$*.v $(call check_pnr_command,checks/write_netlist.tcl) \
		> $(GRADE_ROUND_CHECK_DIR)/round$*.log 2>&1
	@$(call eco_equivalence,$(GRADE_ROUND_CHECK_DIR)/round$*.v,$(GRADE_ROUND_CHECK_DIR)/round$*) > $@.new 2>&1; \
		status=$$?; cat $@.new; test $$status -eq 0 && mv $@.new $@

# skew, insertion delay and clock-path slew in every mode at both corners
check-eco-clocks check-grade-clocks check-b0-clocks:
	@$(call need_files,$(clock_database))
	@mkdir -p $(clock_results)
	@status=0; for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
		$(call eco_clock_check,$(clock_period),$(clock_database),$$corner,constraints/$$mode.sdc,$(clock_results)/$$mode-$$corner.txt) \
			> $(clock_results)/$$mode-$$corner.log 2>&1 || status=1; \
		cat $(clock_results)/$$mode-$$corner.txt || status=1; \
	done; done; exit $$status

# every revision: the whole sign-off of each and, beside them, the hand-off views and the project's own checks
# with their fault runs, the steppings' testbench runs included; a failure of any of them fails. SIGNOFF_AT_ONCE
# sign-off runs go side by side, each with SIGNOFF_JOBS jobs, in the order base, ECO, grade, B0, C0, C1, C2. Since
# the shift mode times capture and the test controls, one whole run takes 47 to 50 minutes with 8 jobs and peaks
# near 30 GB, so two side by side would not fit 47 GB, and the seven one after another take about six hours.
SIGNOFF_JOBS := 8
SIGNOFF_AT_ONCE := 1
SIGNOFF_FLAGS :=
SIGNOFF_FLAGS_BASE = $(SIGNOFF_FLAGS)
SIGNOFF_FLAGS_ECO = $(SIGNOFF_FLAGS)
SIGNOFF_FLAGS_GRADE = $(SIGNOFF_FLAGS)
SIGNOFF_FLAGS_B0 = $(SIGNOFF_FLAGS)
OWN_CHECKS := views check-views check-views-fault check-views-order-fault views-eco check-views-eco views-grade check-views-grade \
	views-b0 check-views-b0 checks checks-faults checks-eco checks-eco-faults checks-grade checks-grade-faults \
	checks-b0 checks-b0-faults check-b0-count-grade check-b0-synth-equivalence check-b0-synth-equivalence-fault \
	check-b0-equivalence-cut-fault b0-bench b0-bench-released b0-bench-undo

# configuration, flags and output folder of each run
SIGNOFF_RUNS = $(TOP).toml:$(SIGNOFF_FLAGS_BASE):$(BUILD)/signoff $(TOP)_eco.toml:$(SIGNOFF_FLAGS_ECO):$(ECO)/signoff \
	$(TOP)_grade.toml:$(SIGNOFF_FLAGS_GRADE):$(GRADE)/signoff $(TOP)_b0.toml:$(SIGNOFF_FLAGS_B0):$(B0)/signoff

.PHONY: signoff release

signoff: $(BUILD)/final.gds $(BUILD)/final.png $(ECO)/final.gds $(ECO)/final.png $(GRADE)/final.gds $(GRADE)/final.png \
	$(B0)/final.gds $(B0)/final.png $(B0_SYNTH)/synth.v
	@status=0; \
	$(MAKE) -k $(OWN_CHECKS) > $(BUILD)/logs/own_checks.log 2>&1 & own=$$!; \
	running=""; \
	for run in $(SIGNOFF_RUNS); do \
		config=$${run%%:*}; rest=$${run#*:}; flags=$${rest%%:*}; out=$${rest#*:}; \
		signoff run signoff/$$config -j $(SIGNOFF_JOBS) $$flags --out $$out > $$out.log 2>&1 & running="$$running $$!"; \
		if [ $$(echo $$running | wc -w) -ge $(SIGNOFF_AT_ONCE) ]; then \
			for pid in $$running; do wait $$pid || status=1; done; running=""; \
		fi; \
	done; \
	for pid in $$running; do wait $$pid || status=1; done; \
	for run in $(SIGNOFF_RUNS); do out=$${run##*:}; cat $$out.log; done; \
	wait $$own || status=1; \
	cat $(BUILD)/logs/own_checks.log; \
	if [ $$status -eq 0 ]; then echo "make signoff: every revision and the own checks pass"; \
	else echo "make signoff: a sign-off run or an own check failed"; fi; \
	exit $$status

# the same with the release bars on every sign-off run; a revision that still has open items runs without them
# when its flags are given empty, for example make release SIGNOFF_FLAGS_GRADE=
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

# delays and slack of scan_en and test_mode in shift on each revision's final database, one corner a session,
# for the integration notes' test controls
TEST_CONTROL_RUNS = $(BUILD):flow/settings.tcl $(ECO):flow/settings.tcl $(GRADE):flow/settings.tcl \
	$(B0):flow/settings.tcl $(C0):$(C0_SETTINGS) $(C1):$(C0_SETTINGS) $(C2):$(C0_SETTINGS)

.PHONY: test-controls
test-controls:
	@status=0; for run in $(TEST_CONTROL_RUNS); do layout=$${run%%:*}; settings=$${run#*:}; \
		test -f $$layout/final.odb || { echo "FAIL no $$layout/final.odb"; status=1; continue; }; \
		mkdir -p $$layout/reports $$layout/logs; \
		for corner in slow fast; do \
			DATABASE=$$layout/final.odb CORNER=$$corner REPORT=$$layout/reports/test_controls_$$corner.txt \
			FLOW_SETTINGS=$$settings BUILD_DIR=$$layout $(call pnr_command,flow/test_controls.tcl) \
				> $$layout/logs/test_controls_$$corner.log 2>&1 || status=1; \
			echo "$$layout:"; cat $$layout/reports/test_controls_$$corner.txt || status=1; \
		done; done; exit $$status
