# C1 stepping testbench runs
C1_BENCH := $(C1)/bench
C1_DESIGN := eco/c1/design.json
C1_UNDO_PATCH := eco/c1/undo_fix.patch

C1_RUNS := $(call bench_runs,$(C1_DESIGN))
C1_TESTS := $(call bench_tests,$(C1_RUNS))

c1_run = $(call sim_threads_command,$(1),$(B0_BENCH_TOP),1,$(B0_BENCH_THREADS)) $(call bench_plusargs,$(C1_RUNS),$(2))

# the directed test alone; in the design file's runs it closes reset_edges, since sign-off takes twelve runs at most
C1_DIRECTED := +test=peak_event +seed=13
c1_directed = $(call sim_threads_command,$(1),$(B0_BENCH_TOP),1,$(B0_BENCH_THREADS)) $(C1_DIRECTED)

# the erratum's stale peak, and every line that the directed test may print at a sop offset
C1_ERRATUM_FAILURE := 'BENCH FAIL peak_event: [a-z_0-9]* at sop offset [0-9]*: stale PEAK after EVENTS'
c1_only_directed_failures = ! grep 'BENCH FAIL' $(1) | grep -v -e 'BENCH FAIL peak_event: [a-z_0-9]* at sop offset [0-9]*: ' \
	-e 'BENCH FAIL peak_event: [0-9]* errors$$'

.PHONY: c1-bench c1-bench-released c1-bench-undo

# logic revision 2, the B0 stepping's RTL
$(C1_BENCH)/released.f: $(C1_SOURCES)/patched $(B0_SOURCES)/patched
	mkdir -p $(@D)
	$(call b0_file_list,$(C1_SOURCES)/tb/$(B0_BENCH_TOP).sv,$(B0_SOURCES)/rtl,$(B0_SOURCES)/,$@)

$(C1_BENCH)/fixed.f: $(C1_SOURCES)/patched
	mkdir -p $(@D)
	$(call b0_file_list,$(C1_SOURCES)/tb/$(B0_BENCH_TOP).sv,$(C1_SOURCES)/rtl,$(C1_SOURCES)/,$@)

# a copy of logic revision 3 in which the dispatcher's start sets the event again
$(C1_BENCH)/undo.f: $(C1_SOURCES)/patched $(C1_UNDO_PATCH)
	rm -rf $(C1_BENCH)/undo
	mkdir -p $(C1_BENCH)/undo
	cp -r $(C1_SOURCES)/rtl $(C1_BENCH)/undo/
	patch -d $(C1_BENCH)/undo -p1 --no-backup-if-mismatch < $(C1_UNDO_PATCH)
	$(call b0_file_list,$(C1_SOURCES)/tb/$(B0_BENCH_TOP).sv,$(C1_BENCH)/undo/rtl,$(C1_SOURCES)/,$@)

# the erratum must fail the peak_event run on logic revision 2, with no failure outside its offsets
c1-bench-released: $(C1_BENCH)/released.f $(B0_BENCH_DATA)
	@$(call expect_failure,$(call c1_directed,$<),$(C1_BENCH)/released/peak_event.log,$(C1_ERRATUM_FAILURE))
	@$(call c1_only_directed_failures,$(C1_BENCH)/released/peak_event.log)

c1-bench-undo: $(C1_BENCH)/undo.f $(B0_BENCH_DATA)
	@$(call expect_failure,$(call c1_directed,$<),$(C1_BENCH)/undo/peak_event.log,$(C1_ERRATUM_FAILURE))
	@$(call c1_only_directed_failures,$(C1_BENCH)/undo/peak_event.log)

$(C1_BENCH)/fixed/%.passed: $(C1_BENCH)/fixed.f $(B0_BENCH_DATA)
	@mkdir -p $(@D)
	@$(call bench_pass,$(call c1_run,$<,$*),$(@D)/$*.log,$*,$@)

.NOTPARALLEL: c1-bench

c1-bench: $(foreach test,$(C1_TESTS),$(C1_BENCH)/fixed/$(test).passed)
	@test -n "$(C1_TESTS)" || { echo "FAIL no runs read from $(C1_DESIGN)"; exit 1; }
	@echo "c1-bench: $(words $(C1_TESTS)) runs pass on logic revision 3"
