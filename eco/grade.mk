# 1.3 GHz speed grade: further rounds of the same timing ECO, from the routed database of the 1.2 GHz revision
GRADE := $(BUILD)/grade
GRADE_PERIOD := 769.2
GRADE_ROUNDS := 2 3
GRADE_LAST := $(GRADE)/round$(lastword $(GRADE_ROUNDS)).odb

grade_pnr_command = CORE_PERIOD_PS=$(GRADE_PERIOD) BUILD_DIR=$(GRADE) $(call pnr_command,$(1))
grade_report = STAGE=$(1) CORNER=$(2) $(call grade_pnr_command,flow/report.tcl)

.PHONY: grade grade-gds grade-picture

grade: $(GRADE)/final.def $(GRADE)/final.png
grade-gds: $(GRADE)/final.gds
grade-picture: $(GRADE)/final.png

$(GRADE)/logs:
	mkdir -p $@

grade_start = $(if $(filter $(firstword $(GRADE_ROUNDS)),$(1)),$(ECO_LAST),$(GRADE)/round$(shell expr $(1) - 1).odb)

define grade_round
$(eval $(call inputs_of,grade_round$(1),$(call grade_start,$(1)) $(FLOW_COMMON) flow/corners.tcl flow/report.tcl \
	eco/grade.tcl eco/rounds.tcl eco/grade_settings.tcl))

$(GRADE)/round$(1).odb $(GRADE)/round$(1).def &: $(BUILD)/grade_round$(1).inputs | $(GRADE)/logs
	$$(call run_stage,grade_round$(1),ROUND=$(1) START_DB=$(call grade_start,$(1)) $$(call grade_pnr_command,eco/grade.tcl))
	$$(call run_stage,grade_round$(1)_slow,$$(call grade_report,round$(1),slow))
	$$(call run_stage,grade_round$(1)_fast,$$(call grade_report,round$(1),fast))
endef
$(foreach round,$(GRADE_ROUNDS),$(eval $(call grade_round,$(round))))

$(eval $(call inputs_of,grade_final,$(GRADE_LAST) $(FLOW_COMMON) eco/final.tcl))
$(eval $(call inputs_of,grade_gds,$(GRADE)/final.def flow/gds.py))

$(GRADE)/final.odb $(GRADE)/final.def $(GRADE)/final.v &: $(BUILD)/grade_final.inputs
	$(call run_stage,grade_final,START_DB=$(GRADE_LAST) $(call grade_pnr_command,eco/final.tcl))

$(GRADE)/final.gds: $(BUILD)/grade_gds.inputs
	$(call run_stage,grade_gds,klayout -zz -r flow/gds.py -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd lefs="$(LAYOUT_LEFS)" \
		-rd gds="$(CELL_GDS)" -rd empty="fake*" -rd def=$(GRADE)/final.def -rd out=$@)

$(GRADE)/final.png: $(GRADE)/final.def flow/routed_picture.tcl
	BUILD_DIR=$(GRADE) QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/routed_picture.tcl > $(BUILD)/logs/grade_picture.log 2>&1

# work list: the 1.2 GHz revision's extracted database timed at both periods, as for the first round
GRADE_PLAN := $(GRADE)/plan
grade_plan_session = STAGE=final CORNER=$(1) $(if $(2),CORE_PERIOD_PS=$(2)) SETUP_SLACK_MAX=$(3) PLAN_DIR=$(GRADE_PLAN) $(4) \
	BUILD_DIR=$(ECO) $(call pnr_command,eco/plan.tcl)
grade_plan_tables = python3 eco/plan.py --reports $(GRADE_PLAN) --base-period $(ECO_PERIOD) --eco-period $(GRADE_PERIOD) \
	--margin $(ECO_PLAN_MARGIN) --changes $(GRADE_PLAN)/changes.txt $(1)
grade_plan_shift = $(shell python3 -c "print(round($(ECO_PERIOD) - $(GRADE_PERIOD) + $(ECO_PLAN_MARGIN), 1))")

.PHONY: grade-plan
grade-plan: $(GRADE_PLAN)/tables.rst

$(GRADE_PLAN)/tables.rst: $(ECO)/final.odb eco/plan.tcl eco/plan.py $(FLOW_COMMON) flow/corners.tcl | $(GRADE)/logs
	mkdir -p $(GRADE_PLAN)
	$(call run_stage,grade_plan_slow,$(call grade_plan_session,slow,$(GRADE_PERIOD),$(ECO_PLAN_MARGIN)))
	$(call run_stage,grade_plan_slow_eco,$(call grade_plan_session,slow,$(ECO_PERIOD),$(grade_plan_shift)))
	$(call run_stage,grade_plan_fast_eco,$(call grade_plan_session,fast,$(ECO_PERIOD),0))
	$(call run_stage,grade_plan_fast,$(call grade_plan_session,fast,$(GRADE_PERIOD),0))
	$(grade_plan_tables)
	$(call run_stage,grade_plan_trial_slow,$(call grade_plan_session,slow,$(GRADE_PERIOD),$(ECO_PLAN_MARGIN),PLAN_CHANGES=$(GRADE_PLAN)/changes.txt))
	$(call run_stage,grade_plan_trial_fast,$(call grade_plan_session,fast,$(GRADE_PERIOD),0,PLAN_CHANGES=$(GRADE_PLAN)/changes.txt))
	$(call grade_plan_tables,--tables $@ --all-changes $(GRADE_PLAN)/all_changes.txt)

# power of the 1.2 GHz revision and of each round at the grade's period, one corner a session, on the timer's
# default activity so that the rounds compare alike; sign-off's workload power is for the final layout alone
GRADE_POWER := $(GRADE)/power
grade_power_session = CORNER=$(2) DATABASE=$(1) REPORT=$(3) $(call grade_pnr_command,eco/power.tcl)

.PHONY: grade-power
grade-power: $(foreach corner,slow fast,$(GRADE_POWER)/start_$(corner).rpt \
	$(foreach round,$(GRADE_ROUNDS),$(GRADE_POWER)/round$(round)_$(corner).rpt))

$(GRADE_POWER)/start_%.rpt: $(ECO_LAST) eco/power.tcl | $(GRADE)/logs
	mkdir -p $(@D)
	$(call run_stage,grade_power_start_$*,$(call grade_power_session,$<,$*,$@))

$(GRADE_POWER)/round%_slow.rpt $(GRADE_POWER)/round%_fast.rpt: $(GRADE)/round%.odb eco/power.tcl | $(GRADE)/logs
	mkdir -p $(@D)
	$(call run_stage,grade_power_round$*_slow,$(call grade_power_session,$<,slow,$(GRADE_POWER)/round$*_slow.rpt))
	$(call run_stage,grade_power_round$*_fast,$(call grade_power_session,$<,fast,$(GRADE_POWER)/round$*_fast.rpt))

# what each round left, timed and grouped as the work list
GRADE_RESULT := $(GRADE)/result
grade_result_session = STAGE=round$(1) CORNER=$(2) SETUP_SLACK_MAX=$(3) PLAN_DIR=$(GRADE_RESULT)/round$(1) \
	$(call grade_pnr_command,eco/plan.tcl)

.PHONY: grade-result
grade-result: $(foreach round,$(GRADE_ROUNDS),$(GRADE_RESULT)/round$(round).rst)

$(GRADE_RESULT)/round%.rst: $(GRADE)/round%.odb eco/plan.tcl eco/plan.py $(FLOW_COMMON) flow/corners.tcl | $(GRADE)/logs
	mkdir -p $(GRADE_RESULT)/round$*
	$(call run_stage,grade_result_round$*_slow,$(call grade_result_session,$*,slow,$(ECO_PLAN_MARGIN)))
	$(call run_stage,grade_result_round$*_fast,$(call grade_result_session,$*,fast,0))
	python3 eco/plan.py --round --reports $(GRADE_RESULT)/round$* --base-period $(ECO_PERIOD) --eco-period $(GRADE_PERIOD) \
		--margin $(ECO_PLAN_MARGIN) --tables $@
