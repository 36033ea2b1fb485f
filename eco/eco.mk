# timing ECO revision at 1.2 GHz: rounds on the routed base database, each from the one before
ECO := $(BUILD)/eco
ECO_PERIOD := 833.3
ECO_ROUNDS := 1
ECO_LAST := $(ECO)/round$(lastword $(ECO_ROUNDS)).odb

eco_pnr_command = CORE_PERIOD_PS=$(ECO_PERIOD) BUILD_DIR=$(ECO) $(call pnr_command,$(1))
eco_report = STAGE=$(1) CORNER=$(2) $(call eco_pnr_command,flow/report.tcl)

.PHONY: eco eco-gds eco-picture

eco: $(ECO)/final.def $(ECO)/final.png
eco-gds: $(ECO)/final.gds
eco-picture: $(ECO)/final.png

$(ECO)/logs:
	mkdir -p $@

round_start = $(if $(filter 1,$(1)),$(BUILD)/final.odb,$(ECO)/round$(shell expr $(1) - 1).odb)

define eco_round
$(eval $(call inputs_of,eco_round$(1),$(call round_start,$(1)) $(FLOW_COMMON) flow/corners.tcl flow/report.tcl eco/round.tcl eco/rounds.tcl eco/settings.tcl eco/eco.mk))

$(ECO)/round$(1).odb $(ECO)/round$(1).def &: $(BUILD)/eco_round$(1).inputs | $(ECO)/logs
	$$(call run_stage,eco_round$(1),ROUND=$(1) START_DB=$(call round_start,$(1)) $$(call eco_pnr_command,eco/round.tcl))
	$$(call run_stage,eco_round$(1)_slow,$$(call eco_report,round$(1),slow))
	$$(call run_stage,eco_round$(1)_fast,$$(call eco_report,round$(1),fast))
endef
$(foreach round,$(ECO_ROUNDS),$(eval $(call eco_round,$(round))))

$(eval $(call inputs_of,eco_final,$(ECO_LAST) $(FLOW_COMMON) eco/final.tcl))
$(eval $(call inputs_of,eco_gds,$(ECO)/final.def flow/gds.py))

$(ECO)/final.odb $(ECO)/final.def $(ECO)/final.v &: $(BUILD)/eco_final.inputs
	$(call run_stage,eco_final,START_DB=$(ECO_LAST) $(call eco_pnr_command,eco/final.tcl))

$(ECO)/final.gds: $(BUILD)/eco_gds.inputs
	$(call run_stage,eco_gds,klayout -zz -r flow/gds.py -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd lefs="$(LAYOUT_LEFS)" \
		-rd gds="$(CELL_GDS)" -rd empty="fake*" -rd def=$(ECO)/final.def -rd out=$@)

$(ECO)/final.png: $(ECO)/final.def flow/routed_picture.tcl
	BUILD_DIR=$(ECO) QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/routed_picture.tcl > $(BUILD)/logs/eco_picture.log 2>&1

# work list: endpoints under the margin at both periods, grouped, and a trial of the flavour swaps that they need
ECO_PLAN := $(ECO)/plan
ECO_PLAN_MARGIN := 10
plan_session = STAGE=final CORNER=$(1) $(if $(2),CORE_PERIOD_PS=$(2)) SETUP_SLACK_MAX=$(3) PLAN_DIR=$(ECO_PLAN) $(4) \
	$(call pnr_command,eco/plan.tcl)
plan_tables = python3 eco/plan.py --reports $(ECO_PLAN) --base-period 869.5 --eco-period $(ECO_PERIOD) \
	--margin $(ECO_PLAN_MARGIN) --changes $(ECO_PLAN)/changes.txt $(1)

.PHONY: eco-plan
eco-plan: $(ECO_PLAN)/tables.rst

$(ECO_PLAN)/tables.rst: $(BUILD)/final.odb eco/plan.tcl eco/plan.py $(FLOW_COMMON) flow/corners.tcl
	mkdir -p $(ECO_PLAN)
	$(call run_stage,eco_plan_slow,$(call plan_session,slow,$(ECO_PERIOD),$(ECO_PLAN_MARGIN)))
	$(call run_stage,eco_plan_slow_base,$(call plan_session,slow,,46.2))
	$(call run_stage,eco_plan_fast_base,$(call plan_session,fast,,0))
	$(call run_stage,eco_plan_fast,$(call plan_session,fast,$(ECO_PERIOD),0))
	$(plan_tables)
	$(call run_stage,eco_plan_trial_slow,$(call plan_session,slow,$(ECO_PERIOD),$(ECO_PLAN_MARGIN),PLAN_CHANGES=$(ECO_PLAN)/changes.txt))
	$(call run_stage,eco_plan_trial_fast,$(call plan_session,fast,$(ECO_PERIOD),0,PLAN_CHANGES=$(ECO_PLAN)/changes.txt))
	$(call plan_tables,--tables $@ --all-changes $(ECO_PLAN)/all_changes.txt)
