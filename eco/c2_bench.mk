# C2 stepping testbench runs
C2_BENCH := $(C2)/bench
C2_DESIGN := eco/c2/design.json
C2_UNDO_PATCH := eco/c2/undo_fix.patch

C2_RUNS := $(call bench_runs,$(C2_DESIGN))
C2_TESTS := $(call bench_tests,$(C2_RUNS))

c2_run = $(call sim_threads_command,$(1),$(B0_BENCH_TOP),1,$(B0_BENCH_THREADS)) $(call bench_plusargs,$(C2_RUNS),$(2))

# the directed test alone; in the design file's runs it closes core_reset, since sign-off takes twelve runs at most
C2_DIRECTED := +test=core_reset_run +seed=14
c2_directed = $(call sim_threads_command,$(1),$(B0_BENCH_TOP),1,$(B0_BENCH_THREADS)) $(C2_DIRECTED)

# the erratum's report from inside an ignored run, and every line that the directed test may print in a case
C2_ERRATUM_FAILURE := 'BENCH FAIL core_reset_run: case [a-d] .*: '
c2_only_directed_failures = ! grep 'BENCH FAIL' $(1) | grep -v -e 'BENCH FAIL core_reset_run: case [a-d] ' \
	-e 'BENCH FAIL core_reset_run: [0-9]* errors$$'

.PHONY: c2-bench c2-bench-released c2-bench-undo

# logic revision 3, the C1 stepping's RTL
$(C2_BENCH)/released.f: $(C2_SOURCES)/patched $(C1_SOURCES)/patched
	mkdir -p $(@D)
	$(call b0_file_list,$(C2_SOURCES)/tb/$(B0_BENCH_TOP).sv,$(C1_SOURCES)/rtl,$(C1_SOURCES)/,$@)

$(C2_BENCH)/fixed.f: $(C2_SOURCES)/patched
	mkdir -p $(@D)
	$(call b0_file_list,$(C2_SOURCES)/tb/$(B0_BENCH_TOP).sv,$(C2_SOURCES)/rtl,$(C2_SOURCES)/,$@)

# a copy of logic revision 4 in which the core reset sends the run state to IDLE again
$(C2_BENCH)/undo.f: $(C2_SOURCES)/patched $(C2_UNDO_PATCH)
	rm -rf $(C2_BENCH)/undo
	mkdir -p $(C2_BENCH)/undo
	cp -r $(C2_SOURCES)/rtl $(C2_BENCH)/undo/
	patch -d $(C2_BENCH)/undo -p1 --no-backup-if-mismatch < $(C2_UNDO_PATCH)
	$(call b0_file_list,$(C2_SOURCES)/tb/$(B0_BENCH_TOP).sv,$(C2_BENCH)/undo/rtl,$(C2_SOURCES)/,$@)

# the erratum must fail the directed run on logic revision 3, with no failure outside its cases
c2-bench-released: $(C2_BENCH)/released.f $(B0_BENCH_DATA)
	@$(call expect_failure,$(call c2_directed,$<),$(C2_BENCH)/released/core_reset_run.log,$(C2_ERRATUM_FAILURE))
	@$(call c2_only_directed_failures,$(C2_BENCH)/released/core_reset_run.log)

c2-bench-undo: $(C2_BENCH)/undo.f $(B0_BENCH_DATA)
	@$(call expect_failure,$(call c2_directed,$<),$(C2_BENCH)/undo/core_reset_run.log,$(C2_ERRATUM_FAILURE))
	@$(call c2_only_directed_failures,$(C2_BENCH)/undo/core_reset_run.log)

$(C2_BENCH)/fixed/%.passed: $(C2_BENCH)/fixed.f $(B0_BENCH_DATA)
	@mkdir -p $(@D)
	@$(call bench_pass,$(call c2_run,$<,$*),$(@D)/$*.log,$*,$@)

.NOTPARALLEL: c2-bench

c2-bench: $(foreach test,$(C2_TESTS),$(C2_BENCH)/fixed/$(test).passed)
	@test -n "$(C2_TESTS)" || { echo "FAIL no runs read from $(C2_DESIGN)"; exit 1; }
	@echo "c2-bench: $(words $(C2_TESTS)) runs pass on logic revision 4"
