SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_VTS := LVT RVT
SLOW_LIBS := $(foreach vt,$(SLOW_VTS),\
	$(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBS := $(KIT_LIB)/fakeregfile_128x64.lib $(KIT_LIB)/fakeram_256x64.lib

# flip-flops without a scan twin, scan flops and clock gates (instantiated only), and the kit's thin cells
SYNTH_DONT_USE := DFFHQx4_* DFFLQx4_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*

# synthesis: constraints, file list, netlist, report folder (the inner stages for eqcheck go beside the netlist)
synth_command = SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=2 SYNTH_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_SDC=$(1) \
	$(SYNTH_TOOL) tools/synth.tcl $(TOP) $(2) $(3) $(4) $(basename $(3))_stages

# layout: one stage script
pnr_command = $(PNR_TOOL) -threads $(THREADS) -exit -no_splash $(1)

# simulation: file list, top, seed
sim_command = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3)

# equivalence: job file
equiv_command = $(EQUIV_TOOL) --config $(1)

# simulation with a parameter of the top set
sim_param_command = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3) -G$(4)

# simulation on at most the given threads, its build included: file list, top, seed, threads
sim_threads_command = $(SIM_TOOL) sim --threads $(4) --build-threads $(4) -f $(1) --top $(2) --seed $(3)
