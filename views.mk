VIEWS := $(BUILD)/views
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
VIEW_THREADS := 4

include tools/views.mk

# The base revision runs on the default core period of the constraints, so an exported CORE_PERIOD_PS
# must not reach its views. The ECO revision, the speed grade and the B0 stepping run their timing steps at their
# own periods.
BASE_VIEW_ENV := env -u CORE_PERIOD_PS
ECO_VIEW_ENV := env CORE_PERIOD_PS=$(ECO_PERIOD)
GRADE_VIEW_ENV := env CORE_PERIOD_PS=$(GRADE_PERIOD)
B0_VIEW_ENV := env CORE_PERIOD_PS=$(GRADE_PERIOD)

# read back one view set: environment, database folder, log
check_view_set = $(1) BUILD_DIR=$(2) CORNERS="$(VIEW_CORNERS)" MODES="$(VIEW_MODES)" \
	$(call views_pnr_command,flow/check_views.tcl) > $(3) 2>&1; status=$$?; grep -E '^(PASS|FAIL) ' $(3); \
	test $$status -eq 0 && tail -1 $(3) | grep -qx 'PASS views, 0 failed'

# views of one routed database: target, database folder, environment
define view_set
$(1)_files := $(2)/views/$(TOP).gds $(2)/views/$(TOP).lef $(2)/views/$(TOP).v \
	$(foreach corner,$(VIEW_CORNERS),$(2)/views/$(TOP)_$(corner).lib $(2)/views/$(TOP)_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(2)/views/$(TOP)_$(mode).sdc)
$(1)_inputs := $(2)/final.odb flow/views.tcl flow/settings.tcl

.PHONY: $(1) check-$(1)

$(1): $$($(1)_files)

$(2)/views/$(TOP).gds: $(2)/final.gds
	mkdir -p $$(@D)
	ln -f $$< $$@

$(2)/views/$(TOP).v: $(2)/final.v
	mkdir -p $$(@D)
	cp $$< $$@

$(2)/views/$(TOP).lef: $$($(1)_inputs) | $(BUILD)/logs
	$$(call run_stage,$(1)_abstract,$(3) BUILD_DIR=$(2) VIEW=abstract $$(call views_pnr_command,flow/views.tcl))

# timing model, parasitics and clock arrivals of one corner
$(2)/views/$(TOP)_%.lib $(2)/views/$(TOP)_%.spef $(2)/views/clock_latency_%.rpt: $$($(1)_inputs) $(CONSTRAINTS) | $(BUILD)/logs
	$$(call run_stage,$(1)_$$*,$(3) BUILD_DIR=$(2) VIEW=timing CORNER=$$* $$(call views_pnr_command,flow/views.tcl))

$(2)/views/$(TOP)_%.sdc: $$($(1)_inputs) $(CONSTRAINTS) | $(BUILD)/logs
	$$(call run_stage,$(1)_$$*,$(3) BUILD_DIR=$(2) VIEW=constraints MODE=$$* $$(call views_pnr_command,flow/views.tcl))

check-$(1): $(1) | $(BUILD)/logs
	@$$(call check_view_set,$(3),$(2),$(BUILD)/logs/check_$(1).log)
endef

$(eval $(call view_set,views,$(BUILD),$(BASE_VIEW_ENV)))
$(eval $(call view_set,views-eco,$(ECO),$(ECO_VIEW_ENV)))
$(eval $(call view_set,views-grade,$(GRADE),$(GRADE_VIEW_ENV)))
$(eval $(call view_set,views-b0,$(B0),$(B0_VIEW_ENV)))

# plant a fast model that carries the slow corner's clock-to-output delays, as a model written with several
# corners loaded would: fault folder, database folder, files of the view set, its views folder
define plant_order_fault
rm -rf $(1) && mkdir -p $(1)/views && ln -s $(abspath $(2)/final.def) $(1)/final.def && \
	for file in $(abspath $(3)); do ln -s $$file $(1)/views/; done && rm $(1)/views/$(TOP)_fast.lib && \
	python3 checks/liberty_fault.py --slow-clock-to-output $(4)/$(TOP)_slow.lib $(4)/$(TOP)_fast.lib \
	$(1)/views/$(TOP)_fast.lib
endef

# the read-back must then fail on the order of the corners' delays and on nothing else: environment, fault folder
define expect_order_failure
if ( $(call check_view_set,$(1),$(2),$(2)/check_views.log) ); then \
	echo "the read-back passed a fast model with the slow clock-to-output"; exit 1; fi; \
	grep -q '^FAIL delay tables typical > fast' $(2)/check_views.log && \
	test "$$(grep -c '^FAIL ' $(2)/check_views.log)" -eq 2 && grep -qx 'FAIL views, 1 failed' $(2)/check_views.log
endef

VIEWS_ORDER_FAULT := $(BUILD)/views-order-fault

.PHONY: check-views-order-fault

check-views-order-fault: views | $(BUILD)/logs
	$(call plant_order_fault,$(VIEWS_ORDER_FAULT),$(BUILD),$(views_files),$(VIEWS))
	@$(call expect_order_failure,$(BASE_VIEW_ENV),$(VIEWS_ORDER_FAULT))

# the read-back must fail on a view set whose typical Liberty is cut in half
VIEWS_FAULT := $(BUILD)/views-fault

.PHONY: check-views-fault

check-views-fault: views | $(BUILD)/logs
	rm -rf $(VIEWS_FAULT)
	mkdir -p $(VIEWS_FAULT)/views
	ln -s $(abspath $(BUILD)/final.def) $(VIEWS_FAULT)/final.def
	for file in $(abspath $(views_files)); do ln -s $$file $(VIEWS_FAULT)/views/; done
	rm $(VIEWS_FAULT)/views/$(TOP)_typical.lib
	head -c $$(( $$(stat -c %s $(VIEWS)/$(TOP)_typical.lib) / 2 )) $(VIEWS)/$(TOP)_typical.lib > $(VIEWS_FAULT)/views/$(TOP)_typical.lib
	@if ( $(call check_view_set,$(BASE_VIEW_ENV),$(VIEWS_FAULT),$(VIEWS_FAULT)/check_views.log) ); then \
		echo "the read-back passed a truncated Liberty"; exit 1; fi
	@grep -q '^FAIL typical model read' $(VIEWS_FAULT)/check_views.log
