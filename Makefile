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

PLATFORM := $(FLOW_HOME)/platforms/asap7
LAYOUT_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM)/lef/fakeregfile_128x64.lef $(PLATFORM)/lef/fakeram_256x64.lef
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# timing of a stage, one corner a session
stage_report = STAGE=$(1) CORNER=$(2) $(call pnr_command,flow/report.tcl)

# the stages of one flow: prefix of its stage names, folder, environment of its commands, inputs that every
# stage adds, file list, sources and constraints of its synthesis, and the routed stage that fill starts from
define flow_stages
$(eval $(call inputs_of,$(1)synth,$(5) $(6) $(CONSTRAINTS) $(4) tools/synth.tcl tools/tools.mk))
$(eval $(call inputs_of,$(1)floorplan,$(2)/synth.v $(FLOW_COMMON) $(4) flow/floorplan.tcl))
$(eval $(call inputs_of,$(1)pdn,$(2)/floorplan.odb $(FLOW_COMMON) $(4) flow/pdn.tcl))
$(eval $(call inputs_of,$(1)scan,$(2)/pdn.odb $(FLOW_COMMON) $(4) flow/scan.tcl))
$(eval $(call inputs_of,$(1)placed,$(2)/scan.odb $(FLOW_COMMON) $(4) flow/place.tcl))
$(eval $(call inputs_of,$(1)cts,$(2)/placed.odb $(FLOW_COMMON) $(4) flow/corners.tcl flow/cts.tcl flow/report.tcl))
$(eval $(call inputs_of,$(1)route,$(2)/cts.odb $(FLOW_COMMON) $(4) flow/corners.tcl flow/route.tcl flow/report.tcl))
$(eval $(call inputs_of,$(1)route_repair,$(2)/route.odb $(FLOW_COMMON) $(4) flow/corners.tcl flow/route_repair.tcl flow/report.tcl))
$(eval $(call inputs_of,$(1)final,$(2)/$(or $(8),route_repair).odb $(FLOW_COMMON) $(4) flow/final.tcl))
$(eval $(call inputs_of,$(1)gds,$(2)/final.def flow/gds.py))

$(2)/synth.v: $(BUILD)/$(1)synth.inputs
	@mkdir -p $(2)
	$$(call run_stage,$(1)synth,$(3) $$(call synth_command,$(7),$(5),$$@,$(2)/reports))

$(2)/floorplan.odb $(2)/floorplan.def &: $(BUILD)/$(1)floorplan.inputs
	$$(call run_stage,$(1)floorplan,$(3) $$(call pnr_command,flow/floorplan.tcl))

$(2)/pdn.odb $(2)/pdn.def &: $(BUILD)/$(1)pdn.inputs
	$$(call run_stage,$(1)pdn,$(3) $$(call pnr_command,flow/pdn.tcl))

$(2)/scan.odb $(2)/scan.def &: $(BUILD)/$(1)scan.inputs
	$$(call run_stage,$(1)scan,$(3) $$(call pnr_command,flow/scan.tcl))

$(2)/placed.odb $(2)/placed.def &: $(BUILD)/$(1)placed.inputs
	$$(call run_stage,$(1)placed,$(3) $$(call pnr_command,flow/place.tcl))

$(2)/cts.odb $(2)/cts.def &: $(BUILD)/$(1)cts.inputs
	$$(call run_stage,$(1)cts,$(3) $$(call pnr_command,flow/cts.tcl))
	$$(call run_stage,$(1)cts_slow,$(3) $$(call stage_report,cts,slow))
	$$(call run_stage,$(1)cts_fast,$(3) $$(call stage_report,cts,fast))

$(2)/route.odb $(2)/route.def &: $(BUILD)/$(1)route.inputs
	$$(call run_stage,$(1)route,$(3) $$(call pnr_command,flow/route.tcl))
	$$(call run_stage,$(1)route_slow,$(3) $$(call stage_report,route,slow))
	$$(call run_stage,$(1)route_fast,$(3) $$(call stage_report,route,fast))

$(2)/route_repair.odb $(2)/route_repair.def &: $(BUILD)/$(1)route_repair.inputs
	$$(call run_stage,$(1)route_repair,$(3) $$(call pnr_command,flow/route_repair.tcl))
	$$(call run_stage,$(1)route_repair_slow,$(3) $$(call stage_report,route_repair,slow))
	$$(call run_stage,$(1)route_repair_fast,$(3) $$(call stage_report,route_repair,fast))

$(2)/final.odb $(2)/final.def $(2)/final.v &: $(BUILD)/$(1)final.inputs
	$$(call run_stage,$(1)final,$(3) $$(call pnr_command,flow/final.tcl))

# the macros have no drawn layout and stay empty cells
$(2)/final.gds: $(BUILD)/$(1)gds.inputs
	$$(call run_stage,$(1)gds,klayout -zz -r flow/gds.py -rd tech=$$(PLATFORM)/KLayout/asap7.lyt -rd lefs="$$(LAYOUT_LEFS)" \
		-rd gds="$$(CELL_GDS)" -rd empty="fake*" -rd def=$(2)/final.def -rd out=$$@)

$(2)/final.png: $(2)/final.def flow/routed_picture.tcl
	BUILD_DIR=$(2) QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/routed_picture.tcl > $(BUILD)/logs/$(1)routed_picture.log 2>&1

$(2)/placed.png: $(2)/placed.def flow/picture.tcl
	BUILD_DIR=$(2) QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl > $(BUILD)/logs/$(1)picture.log 2>&1
endef

$(eval $(call flow_stages,,$(BUILD),,,$(RTL_LIST),$(RTL),constraints/func.sdc))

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
include c0.mk
include eco/c1.mk
include eco/c1_bench.mk
include eco/c2_sources.mk
include eco/c2.mk
include eco/c2_bench.mk
