TOP := cahir_csir
BUILD := build/$(TOP)
THREADS := 8

include tools/tools.mk

RTL_LIST := rtl/files.f
RTL := $(shell cat $(RTL_LIST))
CONSTRAINTS := $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/settings.tcl flow/setup.tcl $(CONSTRAINTS)

.PHONY: all synth floorplan pdn scan place picture cts route final gds early check-floorplan check-floorplan-fault clean FORCE
.DELETE_ON_ERROR:

all: $(BUILD)/placed.def $(BUILD)/placed.png

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.def
pdn: $(BUILD)/pdn.def
scan: $(BUILD)/scan.def
place: $(BUILD)/placed.def
picture: $(BUILD)/placed.png
cts: $(BUILD)/cts.def
route: $(BUILD)/route.def
final: $(BUILD)/final.def $(BUILD)/final.png
gds: $(BUILD)/final.gds

$(BUILD)/logs:
	mkdir -p $@

# a stage reruns when the content of its inputs changes, not their dates
define inputs_of
$(BUILD)/$(1).inputs: $(2) FORCE | $(BUILD)/logs
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

define run_stage
	@echo "$(1)"
	@start=$$(date +%s); \
	BUILD_DIR=$(BUILD) $(2) > $(BUILD)/logs/$(1).log 2>&1; status=$$?; \
	echo $$(( $$(date +%s) - start )) > $(BUILD)/logs/$(1).seconds; \
	if [ $$status -ne 0 ]; then tail -20 $(BUILD)/logs/$(1).log; exit $$status; fi
endef

$(eval $(call inputs_of,synth,$(RTL_LIST) $(RTL) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk))
$(eval $(call inputs_of,floorplan,$(BUILD)/synth.v $(FLOW_COMMON) flow/floorplan.tcl))
$(eval $(call inputs_of,pdn,$(BUILD)/floorplan.odb $(FLOW_COMMON) flow/pdn.tcl))
$(eval $(call inputs_of,scan,$(BUILD)/pdn.odb $(FLOW_COMMON) flow/scan.tcl))
$(eval $(call inputs_of,placed,$(BUILD)/scan.odb $(FLOW_COMMON) flow/place.tcl))
$(eval $(call inputs_of,cts,$(BUILD)/placed.odb $(FLOW_COMMON) flow/corners.tcl flow/cts.tcl flow/report.tcl))
$(eval $(call inputs_of,route,$(BUILD)/cts.odb $(FLOW_COMMON) flow/corners.tcl flow/route.tcl flow/report.tcl))
$(eval $(call inputs_of,route_repair,$(BUILD)/route.odb $(FLOW_COMMON) flow/corners.tcl flow/route_repair.tcl flow/report.tcl))
$(eval $(call inputs_of,final,$(BUILD)/route_repair.odb $(FLOW_COMMON) flow/final.tcl))
$(eval $(call inputs_of,gds,$(BUILD)/final.def flow/gds.py))

$(BUILD)/synth.v: $(BUILD)/synth.inputs
	$(call run_stage,synth,$(call synth_command,constraints/func.sdc,$(RTL_LIST),$@,$(BUILD)/reports))

$(BUILD)/floorplan.odb $(BUILD)/floorplan.def &: $(BUILD)/floorplan.inputs
	$(call run_stage,floorplan,$(call pnr_command,flow/floorplan.tcl))

$(BUILD)/pdn.odb $(BUILD)/pdn.def &: $(BUILD)/pdn.inputs
	$(call run_stage,pdn,$(call pnr_command,flow/pdn.tcl))

$(BUILD)/scan.odb $(BUILD)/scan.def &: $(BUILD)/scan.inputs
	$(call run_stage,scan,$(call pnr_command,flow/scan.tcl))

$(BUILD)/placed.odb $(BUILD)/placed.def &: $(BUILD)/placed.inputs
	$(call run_stage,placed,$(call pnr_command,flow/place.tcl))

# timing of a stage, one corner a session
stage_report = STAGE=$(1) CORNER=$(2) $(call pnr_command,flow/report.tcl)

$(BUILD)/cts.odb $(BUILD)/cts.def &: $(BUILD)/cts.inputs
	$(call run_stage,cts,$(call pnr_command,flow/cts.tcl))
	$(call run_stage,cts_slow,$(call stage_report,cts,slow))
	$(call run_stage,cts_fast,$(call stage_report,cts,fast))

$(BUILD)/route.odb $(BUILD)/route.def &: $(BUILD)/route.inputs
	$(call run_stage,route,$(call pnr_command,flow/route.tcl))
	$(call run_stage,route_slow,$(call stage_report,route,slow))
	$(call run_stage,route_fast,$(call stage_report,route,fast))

$(BUILD)/route_repair.odb $(BUILD)/route_repair.def &: $(BUILD)/route_repair.inputs
	$(call run_stage,route_repair,$(call pnr_command,flow/route_repair.tcl))
	$(call run_stage,route_repair_slow,$(call stage_report,route_repair,slow))
	$(call run_stage,route_repair_fast,$(call stage_report,route_repair,fast))

$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v &: $(BUILD)/final.inputs
	$(call run_stage,final,$(call pnr_command,flow/final.tcl))

PLATFORM := $(FLOW_HOME)/platforms/asap7
LAYOUT_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM)/lef/fakeregfile_128x64.lef $(PLATFORM)/lef/fakeram_256x64.lef
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# the macros have no drawn layout and stay empty cells
$(BUILD)/final.gds: $(BUILD)/gds.inputs
	$(call run_stage,gds,klayout -zz -r flow/gds.py -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd lefs="$(LAYOUT_LEFS)" \
		-rd gds="$(CELL_GDS)" -rd empty="fake*" -rd def=$(BUILD)/final.def -rd out=$@)

$(BUILD)/final.png: $(BUILD)/final.def flow/routed_picture.tcl
	BUILD_DIR=$(BUILD) QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/routed_picture.tcl > $(BUILD)/logs/routed_picture.log 2>&1

$(BUILD)/placed.png: $(BUILD)/placed.def flow/picture.tcl
	BUILD_DIR=$(BUILD) QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1

early: $(BUILD)/placed.def
	signoff run signoff/$(TOP).toml -j $(THREADS) --early $(BUILD)/placed.def --out $(BUILD)/early

FLOORPLAN_CHECK := python3 flow/check_floorplan.py --settings flow/settings.tcl --limits signoff/$(TOP).limits.toml \
	--scan-sdc constraints/scan_ports.sdc --start $(BUILD)/scan.def

check-floorplan: $(BUILD)/scan.def $(BUILD)/placed.def
	$(FLOORPLAN_CHECK) --placed $(BUILD)/placed.def

# the check must fail on a layout with one regfile moved off its place
check-floorplan-fault: $(BUILD)/scan.def $(BUILD)/placed.def
	mkdir -p $(BUILD)/fault
	python3 flow/check_floorplan.py --shift-macro fakeregfile_128x64 2.0 $(BUILD)/placed.def $(BUILD)/fault/placed.def
	! $(FLOORPLAN_CHECK) --placed $(BUILD)/fault/placed.def

clean:
	rm -rf $(BUILD)

FORCE:

include eco/eco.mk
include eco/grade.mk
include eco/b0.mk
include eco/b0_bench.mk
include tests.mk
include checks.mk
include views.mk
