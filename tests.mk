UNIT := $(BUILD)/unit
LANE_COUNTS := 4 5 6 7 8 9 10

.PHONY: unit unit-lane unit-dispatch error-study ci

$(UNIT):
	mkdir -p $@

$(UNIT)/lane.f: | $(UNIT)
	printf '%s\n' tb/cells/ICGx2_ASAP7_75t_R.v rtl/clock_gate.v rtl/gain_corrector.v rtl/gram_accumulator.v \
		rtl/cordic_engine.v rtl/rotation_lane.v tb/rotation_lane_tb.sv > $@

$(UNIT)/dispatch.f: | $(UNIT)
	printf '%s\n' rtl/sync_2ff.v rtl/tone_dispatch.v tb/tone_dispatch_tb.sv > $@

# lane against the model's vectors
unit-lane: $(UNIT)/lane.f
	$(call sim_command,$<,rotation_lane_tb,1) > $(UNIT)/lane.log 2>&1; status=$$?; tail -3 $(UNIT)/lane.log; \
	test $$status -eq 0 && tail -1 $(UNIT)/lane.log | grep -qx 'BENCH PASS'

# dispatcher at every lane count
unit-dispatch: $(UNIT)/dispatch.f
	for lanes in $(LANE_COUNTS); do \
		$(call sim_param_command,$<,tone_dispatch_tb,1,LANES=$$lanes) > $(UNIT)/dispatch_$$lanes.log 2>&1; status=$$?; \
		echo "LANES=$$lanes: $$(tail -1 $(UNIT)/dispatch_$$lanes.log)"; \
		test $$status -eq 0 && tail -1 $(UNIT)/dispatch_$$lanes.log | grep -qx 'BENCH PASS' || exit 1; \
	done

unit: unit-lane unit-dispatch

# error study, and the same study on the conjugate of V, which must fail
error-study: | $(UNIT)
	python3 model/error_study.py
	! python3 model/error_study.py --conjugate-bug > $(UNIT)/conjugate.log 2>&1

# what every landing runs: the function checks, the flow through detailed routing and the GDS, the
# early checks on the placed design, the floorplan rules, the last netlist against the RTL, and the layout
# and timing checks of sign-off on the routed design; a miss that signoff/pending doesn't list fails
CI_FUNCTION := lock,design,bench,coverage,mutants
CI_LAYOUT := structure,macros,grid,placement,routing,parasitics,corners,slack,sdc,constrained,exceptions
CI_TARGETS := ci-function unit error-study gds picture final early check-floorplan check-floorplan-fault \
	check-equivalence ci-layout

# The function checks and unit benches run beside the flow, the early checks start once the design is
# placed, and the layout checks and the equivalence proof once it is routed. The flow takes 8 threads,
# the function checks 4 and the proof 2, which keeps CI near 15 threads at any time.
CI_FUNCTION_JOBS := 4
CI_LAYOUT_JOBS := 8
CI_CHECK_THREADS := 2

.PHONY: ci ci-targets ci-function ci-layout

ci:
	$(MAKE) --jobs=$(words $(CI_TARGETS)) --keep-going --output-sync=target --no-print-directory CHECK_THREADS=$(CI_CHECK_THREADS) ci-targets

ci-targets: $(CI_TARGETS)

ci-function:
	signoff run signoff/$(TOP).toml -j $(CI_FUNCTION_JOBS) --only $(CI_FUNCTION) --out $(BUILD)/signoff_function

# the layout checks read the routed DEF and the synthesized netlist, not the GDS
ci-layout: $(BUILD)/final.def $(BUILD)/synth.v
	signoff run signoff/$(TOP).toml -j $(CI_LAYOUT_JOBS) --only $(CI_LAYOUT) --out $(BUILD)/signoff_layout
