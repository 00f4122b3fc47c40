# SYNTHESIS
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)

# $(call synthesize,FOLDER,LANES[,FILE_LIST[,SDC[,DONT_USE]]]): netlist, reference, stages and reports into FOLDER
synthesize = gatesyn tools/synth.tcl lanes=$(2) threads=$(THREADS) out=$(1) $(if $(3),files=$(3)) $(if $(4),sdc=$(4)) $(if $(5),'dont_use=$(5)') 2>&1 | tee $(1)/synth.log

SYNTH_SCRIPTS = tools/synth.tcl

# EQUIVALENCE
EQ_VERSION := $(shell eqcheck --version 2>/dev/null)
EQ_SCRIPTS = tools/eqcheck/run.sh tools/eqcheck/drop_ports.py
EQ_SYNTH_JOB = tools/eqcheck/synth.yaml
EQ_PLACE_JOB = tools/eqcheck/place.yaml

# $(call equivalence,FOLDER,JOB,REFERENCE,NETLIST,STAGES[,DROPPED PORTS])
equivalence = THREADS=$(THREADS) tools/eqcheck/run.sh $(1) $(2) $(3) $(4) $(5) $(6) 2>&1 | tee $(1).log

# The placed netlist carries stitched scan chains, so scan_out is taken off both sides.
EQ_PLACE_DROPPED = scan_out

# $(call reference,FILE,LANES,DROPPED PORTS): RTL reference for the checker
ASAP7_LIBRARIES = $(FLOW_HOME)/platforms/asap7/lib/NLDM
reference = gatesyn ref --top bsc -G LANES=$(2) --threads $(THREADS) \
	$(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,--lib $(wildcard $(ASAP7_LIBRARIES)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
	--lib $(ASAP7_LIBRARIES)/fakeram_256x128.lib --lib $(ASAP7_LIBRARIES)/fakeram7_256x32.lib \
	$(foreach port,$(3),--remove-port $(port)) --findings $(1).findings -o $(1) $(RTL_FILES)

# SIMULATION
# $(call simulate,TEST,SEED[,FILE_LIST]): one testbench run, on rtl/files.f or another list
simulate = poppy sim -f $(if $(3),$(3),rtl/files.f) $(SIM_MODELS) -f tb/bench.f --top bsc_tb --threads $(THREADS) --seed $(2) +test=$(1) +seed=$(2)

# $(call simulate_copy,SOURCES,TEST): one testbench run on a source copy's RTL, models and bench
simulate_copy = poppy sim -f $(1)/files.f $(1)/sim/*.sv -f $(1)/bench.f --top bsc_tb --threads $(THREADS) --seed 1 +test=$(2) +seed=1

# $(call unit_simulate,FILES,TOP,SEED): a unit testbench on its own file list
unit_simulate = poppy sim $(1) --top $(2) --threads $(THREADS) --seed $(3) +seed=$(3)

# LINT
# The simulation models stand in for the kit cells and macros that the RTL instantiates.
lint_rtl = gatesyn lint --top bsc --rules chip --portable $(foreach model,$(SIM_MODELS),--ours $(model)) $(RTL_FILES)
