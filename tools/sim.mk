# GATE-LEVEL SIMULATION
# The makefile that includes this one keeps its own default goal.
verif_default_goal := $(.DEFAULT_GOAL)

BUILD ?= build
SYNTH_DIR ?= $(BUILD)/synth
PNR_DIR ?= $(BUILD)/pnr
VERIF_DIR ?= $(BUILD)/verif
VERIF_THREADS = 4

# The routed netlist when it is newer than the placed one, else the placed one. A routed netlist of an
# earlier placement does not match the chain list that the last placement wrote.
ROUTED_STAGE ?= $(PNR_DIR)/6_finish
ifndef GATE_NETLIST
GATE_NETLIST := $(shell test $(ROUTED_STAGE).v -nt $(PNR_DIR)/2_place.v && echo $(ROUTED_STAGE).v || echo $(PNR_DIR)/2_place.v)
endif
SCAN_CHAINS ?= $(PNR_DIR)/scan_chains.txt

KIT_CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS = $(VERIF_DIR)/asap7_cells.v
MACRO_MODELS = sim/fakeram_256x128.sv sim/fakeram7_256x32.sv
RTL_LIST ?= rtl/files.f
BENCH_LIST ?= tb/bench.f
SYNTH_NETLIST ?= $(SYNTH_DIR)/bsc.v
RTL_MODELS = $(wildcard sim/*.sv)

.PHONY: scan-shift fourstate fourstate-rtl fourstate-synth fourstate-layout
.PHONY: power-activity power-reports power-ratio FORCE

$(CELL_MODELS): tests/scan/cell_models.py
	@mkdir -p $(dir $@)
	python3 tests/scan/cell_models.py --kit $(KIT_CELL_MODELS) -o $@

# $(call gate_sim,NETLIST): a netlist on the kit's cell models, from X and without timing. Every tick
# is 1 ps, so the activity window and the stop time below are given in ps.
gate_sim = poppy sim --timescale-override 1ns/1ps -nospecify --threads $(VERIF_THREADS) \
	$(CELL_MODELS) $(1) $(MACRO_MODELS)

# $(call snapshot,FILE,COPY): these targets never start a flow stage, and the flow may rewrite its
# outputs while a simulation runs, so each run works on a copy. The copy keeps its date while the
# content is unchanged.
snapshot = test -e $(1) || { echo "$(1) does not exist"; exit 1; }; \
	mkdir -p $(dir $(2)); cmp -s $(1) $(2) || cp $(1) $(2)

# SCAN SHIFT
scan-shift: $(CELL_MODELS)
	$(call snapshot,$(GATE_NETLIST),$(VERIF_DIR)/scan/netlist.v)
	$(call snapshot,$(SCAN_CHAINS),$(VERIF_DIR)/scan/chains.txt)
	test ! $(SCAN_CHAINS) -nt $(GATE_NETLIST) || { echo "$(GATE_NETLIST) is older than $(SCAN_CHAINS)"; exit 1; }
	@echo "scan shift on $(GATE_NETLIST)"
	$(call gate_sim,$(VERIF_DIR)/scan/netlist.v) tests/scan/bsc_scan_tb.sv --top bsc_scan_tb \
		+chains=$(VERIF_DIR)/scan/chains.txt 2>&1 | tee $(VERIF_DIR)/scan/shift.log
	grep -q '^SCAN PASS' $(VERIF_DIR)/scan/shift.log

# FOUR-STATE
# The idle run of the bench under a wrapper that checks the control outputs at every edge of either
# clock after both resets, and that the run starts from X.
# BENCH_ARGS are added to every bench run here, a speed grade's clock periods for example.
BENCH_ARGS ?=
FOURSTATE_RUN = -f $(BENCH_LIST) tests/fourstate/bsc_fourstate_tb.sv --top bsc_fourstate_tb +test=idle +seed=1 $(BENCH_ARGS)
fourstate_passed = grep -q '^BENCH PASS' $(1) && grep -q '^FOURSTATE PASS' $(1)

fourstate: fourstate-rtl fourstate-synth fourstate-layout

fourstate-rtl:
	@mkdir -p $(VERIF_DIR)/fourstate
	poppy sim --threads $(VERIF_THREADS) -f $(RTL_LIST) $(RTL_MODELS) $(FOURSTATE_RUN) \
		2>&1 | tee $(VERIF_DIR)/fourstate/rtl.log
	$(call fourstate_passed,$(VERIF_DIR)/fourstate/rtl.log)

fourstate-synth: $(CELL_MODELS)
	$(call snapshot,$(SYNTH_NETLIST),$(VERIF_DIR)/fourstate/synth.v)
	$(call gate_sim,$(VERIF_DIR)/fourstate/synth.v) $(FOURSTATE_RUN) 2>&1 | tee $(VERIF_DIR)/fourstate/synth.log
	$(call fourstate_passed,$(VERIF_DIR)/fourstate/synth.log)

fourstate-layout: $(CELL_MODELS)
	$(call snapshot,$(GATE_NETLIST),$(VERIF_DIR)/fourstate/layout.v)
	@echo "four-state run on $(GATE_NETLIST)"
	$(call gate_sim,$(VERIF_DIR)/fourstate/layout.v) $(FOURSTATE_RUN) 2>&1 | tee $(VERIF_DIR)/fourstate/layout.log
	$(call fourstate_passed,$(VERIF_DIR)/fourstate/layout.log)

# POWER ACTIVITY
# Each run is simulated twice on the same netlist. The first is the whole bench, which must pass and
# prints the window of its traffic. The second records activity over that window alone and is stopped
# at its end, so it exits through the time limit.
POWER_RUNS = workload partial idle
POWER_DIR = $(VERIF_DIR)/power
POWER_STAGE = $(basename $(GATE_NETLIST))
POWER_SDC ?= constraints/bsc_func.sdc
# POWER_ARGS_<run> are added to that run, an offered pattern for example.

.PRECIOUS: $(POWER_DIR)/%.bench.log $(POWER_DIR)/%.window $(POWER_DIR)/%.nets.saif $(POWER_DIR)/%.saif

power-activity: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).saif)

# The netlist, DEF and parasitics are copied together. A stage writes its DEF, then its netlist, then
# its parasitics, so files out of that order are from two runs of the flow.
$(POWER_DIR)/netlist.v: FORCE
	test ! $(POWER_STAGE).def -nt $(GATE_NETLIST) || { echo "$(POWER_STAGE).def is newer than $(GATE_NETLIST)"; exit 1; }
	test ! -e $(POWER_STAGE).spef || test ! $(GATE_NETLIST) -nt $(POWER_STAGE).spef \
		|| { echo "$(GATE_NETLIST) is newer than $(POWER_STAGE).spef"; exit 1; }
	$(call snapshot,$(POWER_STAGE).def,$(POWER_DIR)/layout.def)
	if test -e $(POWER_STAGE).spef; then $(call snapshot,$(POWER_STAGE).spef,$(POWER_DIR)/layout.spef); \
		else rm -f $(POWER_DIR)/layout.spef; fi
	$(call snapshot,$(GATE_NETLIST),$@)
	echo "$(GATE_NETLIST)" > $(POWER_DIR)/netlist.source
	{ sha256sum $(POWER_DIR)/layout.def; test ! -e $(POWER_DIR)/layout.spef || sha256sum $(POWER_DIR)/layout.spef; } \
		| sha256sum > $(POWER_DIR)/layout.sha256.new
	cmp -s $(POWER_DIR)/layout.sha256.new $(POWER_DIR)/layout.sha256 \
		&& rm $(POWER_DIR)/layout.sha256.new || mv $(POWER_DIR)/layout.sha256.new $(POWER_DIR)/layout.sha256

$(POWER_DIR)/layout.sha256: $(POWER_DIR)/netlist.v ;

$(POWER_DIR)/%.bench.log: $(POWER_DIR)/netlist.v $(CELL_MODELS)
	$(call gate_sim,$<) -f $(BENCH_LIST) --top bsc_tb +test=$* +seed=1 $(BENCH_ARGS) $(POWER_ARGS_$*) > $@.partial 2>&1 \
		|| { tail -n 20 $@.partial; exit 1; }
	grep -q '^BENCH PASS' $@.partial
	mv $@.partial $@

$(POWER_DIR)/%.window: $(POWER_DIR)/%.bench.log
	awk '/^FIGURE window_start_ns/ { start = sprintf("%.0f", $$3 * 1000) } \
		/^FIGURE window_end_ns/ { end = sprintf("%.0f", $$3 * 1000) } \
		END { if (start == "" || end == "" || end + 0 <= start + 0) exit 1; print start, end }' $< > $@ \
		|| { echo "$<: no traffic window"; rm -f $@; exit 1; }

$(POWER_DIR)/%.nets.saif: $(POWER_DIR)/%.window $(POWER_DIR)/netlist.v $(CELL_MODELS)
	read start end < $<; \
	$(call gate_sim,$(POWER_DIR)/netlist.v) -f $(BENCH_LIST) --top bsc_tb +test=$* +seed=1 $(BENCH_ARGS) $(POWER_ARGS_$*) \
		--activity $@.partial --activity-scope bsc_tb.dut --activity-from $$start -timeout $$end \
		--status $(POWER_DIR)/$*.status --status-ended > $(POWER_DIR)/$*.activity.log 2>&1 || true; \
	if grep -q 'BENCH FAIL\|ERROR' $(POWER_DIR)/$*.activity.log || ! grep -qx "timeout $$end" $(POWER_DIR)/$*.status; then \
		tail -n 20 $(POWER_DIR)/$*.activity.log; cat $(POWER_DIR)/$*.status; \
		echo "$*: the activity run did not reach $$end ps"; exit 1; \
	fi
	mv $@.partial $@

$(POWER_DIR)/%.saif: $(POWER_DIR)/%.nets.saif $(POWER_DIR)/%.window tests/power/saif_pins.py
	read start end < $(POWER_DIR)/$*.window; \
	python3 tests/power/saif_pins.py $(POWER_DIR)/netlist.v $< --duration $$((end - start)) -o $@.partial
	mv $@.partial $@

# POWER REPORTS
# Only the routed stage has parasitics, so a report on the placed netlist stops here.
power-reports: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).rpt)

$(POWER_DIR)/%.rpt: $(POWER_DIR)/%.saif $(POWER_DIR)/layout.sha256 checks/power.tcl
	test -e $(POWER_DIR)/layout.spef \
		|| { echo "$$(cat $(POWER_DIR)/netlist.source) has no parasitics, the reports need the routed layout"; exit 1; }
	DEF=$(POWER_DIR)/layout.def SPEF=$(POWER_DIR)/layout.spef SDC=$(POWER_SDC) ACTIVITY=$< REPORT=$@.partial \
		openroad -exit -no_init -no_splash checks/power.tcl > $(POWER_DIR)/$*.power.log 2>&1 \
		|| { tail -n 20 $(POWER_DIR)/$*.power.log; exit 1; }
	grep FIGURE $(POWER_DIR)/$*.power.log
	mv $@.partial $@

power-ratio: power-reports
	status=0; python3 checks/power_ratio.py $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).rpt) \
		> $(POWER_DIR)/ratio.log || status=$$?; cat $(POWER_DIR)/ratio.log; exit $$status

FORCE:

.DEFAULT_GOAL := $(verif_default_goal)

# BENCH COMPARISON
# Every bench run of a design file on two source copies, each with its files.f, bench.f and sim/.
bench_command = poppy sim --threads 2 --seed 1 -f {rtl} {models} -f {bench} --top bsc_tb
COMPARE_DIR ?= $(BUILD)/compare

.PHONY: bench-compare
bench-compare:
	python3 tests/bench_compare.py --command '$(bench_command)' --design $(COMPARE_DESIGN) \
		--before $(COMPARE_BEFORE) --after $(COMPARE_AFTER) --args '$(BENCH_ARGS)' --out $(COMPARE_DIR) --jobs 6
