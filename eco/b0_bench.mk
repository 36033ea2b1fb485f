# B0 stepping testbench runs
B0_BENCH := $(B0)/bench
B0_DESIGN := eco/b0/design.json
B0_UNDO_PATCH := eco/b0/undo_fix.patch
B0_BENCH_TOP := $(TOP)_tb
B0_BENCH_THREADS := 4
B0_BENCH_DATA := $(wildcard tests/cases/*)

# runs of a design file, named by test, with the spaces inside a run written as colons
bench_runs = $(shell python3 -c 'import json, sys; print(" ".join(":".join(run.split()) for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(1))
bench_tests = $(foreach run,$(1),$(patsubst +test=%,%,$(firstword $(subst :, ,$(run)))))
bench_plusargs = $(subst :, ,$(filter +test=$(2) +test=$(2):%,$(1)))

B0_RUNS := $(call bench_runs,$(B0_DESIGN))
B0_TESTS := $(call bench_tests,$(B0_RUNS))
b0_plusargs = $(call bench_plusargs,$(B0_RUNS),$(1))

# the bench's failure at the erratum, and every line that the directed test may print
B0_ERRATUM_FAILURE := 'BENCH FAIL reset_edges: core then phy at [-+]*[0-9]*: EVENTS reads 0x4'
b0_only_directed_failures = ! grep 'BENCH FAIL' $(1) | grep -v -e ': core then phy at ' -e ': phy then core at ' -e 'BENCH FAIL reset_edges: [0-9]* errors$$'

# file list: bench, RTL folder, prefix of the macro and clock gate models (empty or a folder with its slash)
b0_file_list = printf '%s\n' $(1) $(addprefix $(2)/,$(notdir $(RTL))) $(wildcard $(3)rtl/macros/*.v) \
	$(3)tb/cells/ICGx2_ASAP7_75t_R.v $(filter %_AO_RVT_TT_201020.v,$(CELL_MODELS)) > $(4)

b0_run = $(call sim_threads_command,$(1),$(B0_BENCH_TOP),1,$(B0_BENCH_THREADS)) $(call b0_plusargs,$(2))

.PHONY: b0-bench b0-bench-released b0-bench-undo

$(B0_BENCH)/released.f: $(B0_SOURCES)/patched
	mkdir -p $(@D)
	$(call b0_file_list,$(B0_SOURCES)/tb/$(B0_BENCH_TOP).sv,rtl,,$@)

$(B0_BENCH)/fixed.f: $(B0_SOURCES)/patched
	mkdir -p $(@D)
	$(call b0_file_list,$(B0_SOURCES)/tb/$(B0_BENCH_TOP).sv,$(B0_SOURCES)/rtl,$(B0_SOURCES)/,$@)

# a copy of the fixed RTL in which the want flag's synchronizer is reset by the lite reset again
$(B0_BENCH)/undo.f: $(B0_SOURCES)/patched $(B0_UNDO_PATCH)
	rm -rf $(B0_BENCH)/undo
	mkdir -p $(B0_BENCH)/undo
	cp -r $(B0_SOURCES)/rtl $(B0_BENCH)/undo/
	patch -d $(B0_BENCH)/undo -p1 --no-backup-if-mismatch < $(B0_UNDO_PATCH)
	$(call b0_file_list,$(B0_SOURCES)/tb/$(B0_BENCH_TOP).sv,$(B0_BENCH)/undo/rtl,$(B0_SOURCES)/,$@)

# the erratum must fail the reset_edges run on the released RTL, with no other failure
b0-bench-released: $(B0_BENCH)/released.f $(B0_BENCH_DATA)
	@$(call expect_failure,$(call b0_run,$<,reset_edges),$(B0_BENCH)/released/reset_edges.log,$(B0_ERRATUM_FAILURE))
	@$(call b0_only_directed_failures,$(B0_BENCH)/released/reset_edges.log)

b0-bench-undo: $(B0_BENCH)/undo.f $(B0_BENCH_DATA)
	@$(call expect_failure,$(call b0_run,$<,reset_edges),$(B0_BENCH)/undo/reset_edges.log,$(B0_ERRATUM_FAILURE))
	@$(call b0_only_directed_failures,$(B0_BENCH)/undo/reset_edges.log)

# one run, which passes when its last line is BENCH PASS: command, log, test, stamp
bench_pass = start=$$(date +%s%N); \
	$(1) > $(2) 2>&1; status=$$?; \
	echo "$(3): $$(tail -1 $(2)), $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; \
	test $$status -eq 0 && tail -1 $(2) | grep -qx 'BENCH PASS' && touch $(4)

$(B0_BENCH)/fixed/%.passed: $(B0_BENCH)/fixed.f $(B0_BENCH_DATA)
	@mkdir -p $(@D)
	@$(call bench_pass,$(call b0_run,$<,$*),$(@D)/$*.log,$*,$@)

# the runs go one at a time, because each takes all the bench threads
.NOTPARALLEL: b0-bench

b0-bench: $(foreach test,$(B0_TESTS),$(B0_BENCH)/fixed/$(test).passed)
	@test -n "$(B0_TESTS)" || { echo "FAIL no runs read from $(B0_DESIGN)"; exit 1; }
	@echo "b0-bench: $(words $(B0_TESTS)) runs pass on the fixed RTL"
