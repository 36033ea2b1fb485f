# simulation of the RTL and of netlists from X, the latter with timing off: file list, top, seed
check_sim_command = $(SIM_TOOL) sim --threads $(CHECK_THREADS) -f $(1) --top $(2) --seed $(3)
netlist_sim_command = $(SIM_TOOL) sim --threads $(CHECK_THREADS) -nospecify -f $(1) --top $(2) --seed $(3)

# layout scripts of the checks: script
check_pnr_command = $(PNR_TOOL) -threads $(CHECK_THREADS) -exit -no_splash $(1)

# every flavour at the slow corner, as the layout may use each
EQUIV_LIBS := $(foreach vt,LVT RVT SLVT,\
	$(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) $(MACRO_LIBS)

# equivalence reference from the RTL: output, ports that the netlist lacks, sources
equiv_reference_command = $(SYNTH_TOOL) ref --top $(TOP) --threads $(CHECK_THREADS) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	$(foreach port,$(2),--remove-port $(port)) -o $(1) $(3)

EQUIV_JOB := tools/eqcheck/job.yaml
EQUIV_BUDGET_SECONDS := 1800

# ECO netlist against the frozen netlist, register by register, with every input free: golden, candidate, clocks
eco_equiv_command = $(EQUIV_TOOL) $(1) $(2) --top $(TOP) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --paired \
	$(foreach clock,$(3),--clock $(clock)) --threads $(CHECK_THREADS) --wall $(EQUIV_BUDGET_SECONDS) --report report.json --log proof.log
EQUIV_ECO_JOB := tools/eqcheck/eco_job.yaml
