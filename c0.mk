# C0 stepping: logic revision 2 laid out afresh at the grade's period, a variant of the main flow with its own
# settings, constraints and folder
C0 := $(BUILD)/c0
C0_PERIOD := 769.2
C0_SETTINGS := flow/c0_settings.tcl
C0_CONSTRAINTS := constraints/c0/func.sdc constraints/c0/shift.sdc constraints/c0/shift_repair.sdc
C0_ENV := FLOW_SETTINGS=$(C0_SETTINGS) CORE_PERIOD_PS=$(C0_PERIOD) BUILD_DIR=$(C0)

$(eval $(call flow_stages,c0_,$(C0),$(C0_ENV),$(C0_SETTINGS) $(C0_CONSTRAINTS) flow/spares.tcl $(BUILD)/floorplan.def,\
	$(B0_SOURCES)/files.f,$(RTL) $(B0_RTL_PATCH),constraints/c0/func.sdc,slew_repair))

# the scan enable tree's slew repaired on the routed layout, before fill
$(eval $(call inputs_of,c0_slew_repair,$(C0)/route_repair.odb $(FLOW_COMMON) $(C0_SETTINGS) $(C0_CONSTRAINTS) \
	flow/corners.tcl flow/slew_repair.tcl flow/report.tcl))

$(C0)/slew_repair.odb $(C0)/slew_repair.def &: $(BUILD)/c0_slew_repair.inputs
	$(call run_stage,c0_slew_repair,$(C0_ENV) $(call pnr_command,flow/slew_repair.tcl))
	$(call run_stage,c0_slew_repair_slow,$(C0_ENV) $(call stage_report,slew_repair,slow))
	$(call run_stage,c0_slew_repair_fast,$(C0_ENV) $(call stage_report,slew_repair,fast))

.PHONY: c0 c0-synth c0-place c0-cts c0-route c0-gds c0-picture c0-spare-picture

c0-synth: $(C0)/synth.v
c0-place: $(C0)/placed.def $(C0)/placed.png
c0-cts: $(C0)/cts.def
c0-route: $(C0)/route.def
c0: $(C0)/final.def $(C0)/final.png
c0-gds: $(C0)/final.gds
c0-picture: $(C0)/final.png
c0-spare-picture: $(C0)/spares.png

# the placed cells with each spare group marked
$(C0)/spares.png: $(C0)/final.def flow/spare_picture.tcl
	BUILD_DIR=$(C0) QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/spare_picture.tcl > $(BUILD)/logs/c0_spare_picture.log 2>&1

# own checks of the C0 stepping: the base's and the ECO revisions' checks on its files, with their fault runs
C0_SCAN_CHAINS := $(C0)/scan_chains.txt
C0_SPARES := 'spare_*'

.PHONY: checks-c0 checks-c0-faults check-c0-floorplan check-c0-floorplan-fault check-c0-scan check-c0-scan-fault \
	check-c0-reset check-c0-reset-fault check-c0-area check-c0-area-fault check-c0-clocks check-c0-clocks-fault \
	check-c0-grid check-c0-grid-fault check-c0-equivalence check-c0-equivalence-fault

checks-c0: check-c0-floorplan check-c0-scan check-c0-reset check-c0-area check-c0-clocks check-c0-grid \
	check-c0-equivalence check-c0-spares

checks-c0-faults: check-c0-floorplan-fault check-c0-scan-fault check-c0-reset-fault check-c0-area-fault \
	check-c0-clocks-fault check-c0-grid-fault check-c0-equivalence-fault check-c0-spares-fault

# floorplan and scan rules, the logic's starting utilization without the spares, and the base's macros
C0_FLOORPLAN_CHECK := python3 flow/check_floorplan.py --settings $(C0_SETTINGS) --limits signoff/$(TOP).limits.toml \
	--scan-sdc constraints/scan_ports.sdc --start $(C0)/scan.def --spares $(C0_SPARES) --base $(BUILD)/final.def

check-c0-floorplan:
	@$(call need_files,$(C0)/scan.def $(C0)/placed.def $(BUILD)/final.def)
	@$(call keep_result,$(C0_FLOORPLAN_CHECK) --placed $(C0)/placed.def,$(CHECK_DIR)/c0/floorplan.txt)

# one regfile moved off its place
check-c0-floorplan-fault:
	@$(call need_files,$(C0)/scan.def $(C0)/placed.def $(BUILD)/final.def)
	mkdir -p $(CHECK_DIR)/c0/floorplan-fault
	python3 flow/check_floorplan.py --shift-macro fakeregfile_128x64 2.0 $(C0)/placed.def $(CHECK_DIR)/c0/floorplan-fault/placed.def
	@$(call expect_failure,$(C0_FLOORPLAN_CHECK) --placed $(CHECK_DIR)/c0/floorplan-fault/placed.def,\
		$(CHECK_DIR)/c0/floorplan-fault/result.txt,'^FAIL macros as in the base')

# scan shift through every chain of the stepping's own list
check-c0-scan check-c0-scan-fault: SCAN_CHAINS := $(C0_SCAN_CHAINS)

check-c0-scan:
	@$(call need_files,$(C0)/final.v $(C0_SCAN_CHAINS))
	@$(call keep_result,$(call scan_shift,$(C0)/final.v,$(CHECK_DIR)/c0/scan),$(CHECK_DIR)/c0/scan.txt)

check-c0-scan-fault:
	@$(call need_files,$(C0)/final.v $(C0_SCAN_CHAINS))
	mkdir -p $(CHECK_DIR)/c0/scan-fault
	python3 checks/scan_shift.py --chains $(C0_SCAN_CHAINS) --cut-chain 5 $(C0)/final.v $(CHECK_DIR)/c0/scan-fault/cut.v
	@$(call expect_failure,$(call scan_shift,$(CHECK_DIR)/c0/scan-fault/cut.v,$(CHECK_DIR)/c0/scan-fault/run),\
		$(CHECK_DIR)/c0/scan-fault/result.txt,'^FAIL chain 5 ')

# control outputs known after reset, from X: the fixed RTL, its synthesis and the routed netlist
C0_RTL := $(addprefix $(B0_SOURCES)/,$(RTL))

check-c0-reset:
	@$(call need_files,$(B0_SOURCES)/patched $(C0)/synth.v $(C0)/final.v)
	@$(call keep_result,$(call RTL_RESET_CHECK,$(C0_RTL),$(CHECK_DIR)/c0/reset-rtl),$(CHECK_DIR)/c0/reset-rtl.txt)
	@$(call keep_result,$(call NETLIST_RESET_CHECK,$(C0)/synth.v,$(CHECK_DIR)/c0/reset-synth),$(CHECK_DIR)/c0/reset-synth.txt)
	@$(call keep_result,$(call NETLIST_RESET_CHECK,$(C0)/final.v,$(CHECK_DIR)/c0/reset-final),$(CHECK_DIR)/c0/reset-final.txt)

# the buffer before s_axil_bvalid cut from its driver, so that the output stays unknown
check-c0-reset-fault:
	@$(call need_files,$(C0)/final.v)
	mkdir -p $(CHECK_DIR)/c0/reset-fault
	python3 checks/netlist_fault.py --float-output s_axil_bvalid $(C0)/final.v $(CHECK_DIR)/c0/reset-fault/floating.v
	@$(call expect_failure,$(call NETLIST_RESET_CHECK,$(CHECK_DIR)/c0/reset-fault/floating.v,$(CHECK_DIR)/c0/reset-fault/run),\
		$(CHECK_DIR)/c0/reset-fault/result.txt,'^FAIL s_axil_bvalid')

# utilization with and without spares, and the threshold voltage mix against the requirement ceiling
C0_AREA_CHECK := python3 checks/area.py --settings $(C0_SETTINGS) --start $(C0)/scan.def --spares $(C0_SPARES) \
	--slvt-target $(SLVT_CEILING) --slvt-ceiling $(SLVT_CEILING)

check-c0-area:
	@$(call need_files,$(C0)/scan.def $(C0)/final.def)
	@$(call keep_result,$(C0_AREA_CHECK) --placed $(C0)/final.def,$(CHECK_DIR)/c0/area.txt)

check-c0-area-fault:
	@$(call need_files,$(C0)/scan.def $(C0)/final.def)
	mkdir -p $(CHECK_DIR)/c0/area-fault
	python3 checks/area.py --swap-to-slvt 0.5 $(C0)/final.def $(CHECK_DIR)/c0/area-fault/slvt.def
	@$(call expect_failure,$(C0_AREA_CHECK) --placed $(CHECK_DIR)/c0/area-fault/slvt.def,\
		$(CHECK_DIR)/c0/area-fault/slvt.txt,'^FAIL SLVT share within the requirement ceiling')

# skew, insertion delay and slew at every pin of both trees, in both modes at both corners, under the stepping's bar
# (the C1 and C2 steppings' checks, on the same constraints, share the recipe)
check-c0-clocks: stepping_database := $(C0)/final.odb
check-c0-clocks: stepping_clocks := $(CHECK_DIR)/c0/clocks

check-c0-clocks check-c1-clocks check-c2-clocks:
	@$(call need_files,$(stepping_database))
	@mkdir -p $(stepping_clocks)
	@status=0; for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
		$(call eco_clock_check,$(C0_PERIOD),$(stepping_database),$$corner,constraints/c0/$$mode.sdc,$(stepping_clocks)/$$mode-$$corner.txt) \
			> $(stepping_clocks)/$$mode-$$corner.log 2>&1 || status=1; \
		cat $(stepping_clocks)/$$mode-$$corner.txt || status=1; \
	done; done; exit $$status

# the stepping's constraints with a bar of 50 ps, which its tree misses
check-c0-clocks-fault:
	@$(call need_files,$(C0)/final.odb)
	mkdir -p $(CHECK_DIR)/c0/clocks-fault
	(cat constraints/c0/func.sdc; echo; echo 'set_max_transition 50 -clock_path [all_clocks]') > $(CHECK_DIR)/c0/clocks-fault/func.sdc
	@$(call expect_failure,$(call eco_clock_check,$(C0_PERIOD),$(C0)/final.odb,slow,$(CHECK_DIR)/c0/clocks-fault/func.sdc,$(CHECK_DIR)/c0/clocks-fault/slew.txt),\
		$(CHECK_DIR)/c0/clocks-fault/slew.log,'^FAIL core_clk: clock-path slew')

# every wire, via and shape of the power grid as in the base
check-c0-grid:
	@$(call need_files,$(BUILD)/final.def $(C0)/final.def)
	@$(call keep_result,$(ECO_GRID) --eco $(C0)/final.def,$(CHECK_DIR)/c0/grid.txt)

check-c0-grid-fault:
	@$(call need_files,$(BUILD)/final.def $(C0)/final.def)
	mkdir -p $(CHECK_DIR)/c0/grid-fault
	python3 checks/eco_grid.py --move-strap M8 $(C0)/final.def $(CHECK_DIR)/c0/grid-fault/strap.def
	@$(call expect_failure,$(ECO_GRID) --eco $(CHECK_DIR)/c0/grid-fault/strap.def,\
		$(CHECK_DIR)/c0/grid-fault/result.txt,'^FAIL .*: every wire')

# the routed netlist against the fixed RTL
C0_EQUIV_CHECK := python3 checks/equivalence.py --stages $(C0)/synth_stages --job $(EQUIV_JOB) --libraries $(EQUIV_LIBS) \
	--remove-ports $(SCAN_OUTPUTS) --constants $(SCAN_ENABLE)=0 --budget $(EQUIV_BUDGET_SECONDS) --threads $(CHECK_THREADS) \
	--prove "$(call equiv_command,job.yaml)"
c0_equivalence = $(C0_EQUIV_CHECK) --netlist $(1) --work $(2) \
	--reference "$(call equiv_reference_command,$(2)/in/reference.v,$(SCAN_OUTPUTS),$(C0_RTL))"

check-c0-equivalence:
	@$(call need_files,$(B0_SOURCES)/patched $(C0)/synth.v $(C0)/final.v)
	@mkdir -p $(CHECK_DIR)/c0/equivalence
	@$(call keep_result,$(call c0_equivalence,$(C0)/final.v,$(CHECK_DIR)/c0/equivalence),$(CHECK_DIR)/c0/equivalence.txt)

# the buffer before m_axis_tvalid turned into an inverter
check-c0-equivalence-fault:
	@$(call need_files,$(B0_SOURCES)/patched $(C0)/synth.v $(C0)/final.v)
	mkdir -p $(CHECK_DIR)/c0/equivalence-fault
	python3 checks/equivalence.py --invert-output m_axis_tvalid $(C0)/final.v $(CHECK_DIR)/c0/equivalence-fault/inverted.v
	@$(call expect_failure,$(call c0_equivalence,$(CHECK_DIR)/c0/equivalence-fault/inverted.v,$(CHECK_DIR)/c0/equivalence-fault),\
		$(CHECK_DIR)/c0/equivalence-fault.txt,'^FAIL .* exit 1 ')

# spare groups on the routed layout: each group's mix, ties and place, and every register's distance to each kind
C0_SPARE_MAP := python3 checks/spare_map.py --settings $(C0_SETTINGS)

.PHONY: check-c0-spares check-c0-spares-fault

check-c0-spares:
	@$(call need_files,$(C0)/final.def)
	@$(call keep_result,$(C0_SPARE_MAP) --def $(C0)/final.def --registers $(CHECK_DIR)/c0/spare_distances.txt,\
		$(CHECK_DIR)/c0/spares.txt)

# the first three groups (lite_regs, ingest, crossbar) taken out, which leaves the AXI4-Lite registers too far
check-c0-spares-fault:
	@$(call need_files,$(C0)/final.def)
	mkdir -p $(CHECK_DIR)/c0/spares-fault
	$(C0_SPARE_MAP) --remove-groups 3 $(C0)/final.def $(CHECK_DIR)/c0/spares-fault/final.def
	@$(call expect_failure,$(C0_SPARE_MAP) --def $(CHECK_DIR)/c0/spares-fault/final.def,\
		$(CHECK_DIR)/c0/spares-fault/result.txt,'^FAIL flop near every register')

# hand-off views, run with the stepping's settings and period
C0_VIEW_ENV := env FLOW_SETTINGS=$(C0_SETTINGS) CORE_PERIOD_PS=$(C0_PERIOD)
$(eval $(call view_set,views-c0,$(C0),$(C0_VIEW_ENV)))

# the read-back must fail on the stepping's view set with its typical Liberty cut in half
C0_VIEWS_FAULT := $(C0)/views-fault

.PHONY: check-views-c0-fault

check-views-c0-fault: views-c0 | $(BUILD)/logs
	rm -rf $(C0_VIEWS_FAULT)
	mkdir -p $(C0_VIEWS_FAULT)/views
	ln -s $(abspath $(C0)/final.def) $(C0_VIEWS_FAULT)/final.def
	for file in $(abspath $(views-c0_files)); do ln -s $$file $(C0_VIEWS_FAULT)/views/; done
	rm $(C0_VIEWS_FAULT)/views/$(TOP)_typical.lib
	head -c $$(( $$(stat -c %s $(C0)/views/$(TOP)_typical.lib) / 2 )) $(C0)/views/$(TOP)_typical.lib > $(C0_VIEWS_FAULT)/views/$(TOP)_typical.lib
	@if ( $(call check_view_set,$(C0_VIEW_ENV),$(C0_VIEWS_FAULT),$(C0_VIEWS_FAULT)/check_views.log) ); then \
		echo "the read-back passed a truncated Liberty"; exit 1; fi
	@grep -q '^FAIL typical model read' $(C0_VIEWS_FAULT)/check_views.log

# and on the stepping's view set with a fast model that carries the slow corner's clock-to-output delays
C0_VIEWS_ORDER_FAULT := $(C0)/views-order-fault

.PHONY: check-views-c0-order-fault

check-views-c0-order-fault: views-c0 | $(BUILD)/logs
	$(call plant_order_fault,$(C0_VIEWS_ORDER_FAULT),$(C0),$(views-c0_files),$(C0)/views)
	@$(call expect_order_failure,$(C0_VIEW_ENV),$(C0_VIEWS_ORDER_FAULT))

# make signoff: the stepping's build, sign-off run and own checks beside the released revisions'
SIGNOFF_FLAGS_C0 = $(SIGNOFF_FLAGS)
SIGNOFF_RUNS += $(TOP)_c0.toml:$(SIGNOFF_FLAGS_C0):$(C0)/signoff
OWN_CHECKS += views-c0 check-views-c0 check-views-c0-fault check-views-c0-order-fault checks-c0 checks-c0-faults

signoff: $(C0)/final.gds $(C0)/final.png $(C0)/spares.png $(C0)/synth.v
