SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

THREADS ?= 8
BUILD = build
ifndef LANES
LANES := $(shell sed -n 's/.*parameter *int *LANES *= *\([0-9][0-9]*\).*/\1/p' rtl/bsc.sv 2>/dev/null | head -1)
endif

RTL_FILES := $(shell grep -v '^\s*\(#\|//\|$$\)' rtl/files.f 2>/dev/null)
SIM_MODELS = $(wildcard sim/*.sv)

SYNTH_DIR = $(BUILD)/synth
EQ_DIR = $(BUILD)/eq
PNR_DIR = $(BUILD)/pnr

include tools/tools.mk
include tools/sim.mk

.PHONY: all synth eq-synth eq-place sim lint cases model-test check-model check-floorplan check-cells check-ir-sources own-checks early signoff-fast ci-signoff signoff ci timing-classes drc-windows drc-windows-cache drc-rest FORCE
all: synth

# CONTENT STAMPS
# $(call input_digest,STAMP,FILES,WORDS) rewrites STAMP only when the content of FILES or the
# WORDS change, so a build folder restored with new file dates does not restart a stage.
define input_digest
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) /dev/null; echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# $(call when_changed,STAMP,TARGET,RECIPE) runs RECIPE unless TARGET was made from this STAMP.
when_changed = if cmp -s $(1) $(2).sha256 && test -e $(2); then echo "$(2): inputs unchanged"; \
	else $(3); cp $(1) $(2).sha256; fi

# SYNTHESIS
synth: $(SYNTH_DIR)/bsc.v

$(SYNTH_DIR)/inputs.sha256: FORCE
	@test -n "$(RTL_FILES)" || { echo "rtl/files.f is missing or empty"; exit 1; }
	$(call input_digest,$@,$(RTL_FILES) constraints/bsc_func.sdc $(SYNTH_SCRIPTS),$(SYNTH_VERSION) lanes=$(LANES))

$(SYNTH_DIR)/bsc.v: $(SYNTH_DIR)/inputs.sha256
	@$(call when_changed,$<,$@,$(call synthesize,$(SYNTH_DIR),$(LANES)))

# EQUIVALENCE
eq-synth: $(EQ_DIR)/synth.pass

$(EQ_DIR)/synth.sha256: $(SYNTH_DIR)/bsc.v FORCE
	$(call input_digest,$@,$(SYNTH_DIR)/bsc.v $(SYNTH_DIR)/reference.v $(EQ_SYNTH_JOB) $(EQ_SCRIPTS),$(EQ_VERSION))

$(EQ_DIR)/synth.pass: $(EQ_DIR)/synth.sha256
	@$(call when_changed,$<,$@,$(call equivalence,$(EQ_DIR)/synth,$(EQ_SYNTH_JOB),$(SYNTH_DIR)/reference.v,$(SYNTH_DIR)/bsc.v,$(SYNTH_DIR)/stages) && touch $@)

eq-place: $(EQ_DIR)/place.pass

$(EQ_DIR)/place.sha256: $(PNR_DIR)/2_place.v FORCE
	$(call input_digest,$@,$(PNR_DIR)/2_place.v $(RTL_FILES) $(EQ_PLACE_JOB) $(EQ_SCRIPTS),$(EQ_VERSION) $(SYNTH_VERSION) lanes=$(LANES))

$(EQ_DIR)/place.pass: $(EQ_DIR)/place.sha256 $(SYNTH_DIR)/bsc.v
	@mkdir -p $(EQ_DIR)
	@$(call when_changed,$<,$@,$(call reference,$(EQ_DIR)/place_reference.v,$(LANES),$(EQ_PLACE_DROPPED)) \
		&& $(call equivalence,$(EQ_DIR)/place,$(EQ_PLACE_JOB),$(EQ_DIR)/place_reference.v,$(PNR_DIR)/2_place.v,$(SYNTH_DIR)/stages,$(EQ_PLACE_DROPPED)) && touch $@)

# MUTANT PROOFS
# Sequential equivalence of the RTL with a mutant patch applied to a copy, by open tools alone.
# MUTANT28_PATCH can name another patch, which shows the check failing.
FORMAL_DIR = $(BUILD)/formal
MUTANT28_PATCH = tests/formal/mutant28.patch
PROOF_SECONDS = 1200

.PHONY: prove-mutant28 bench-gate-rewrite
prove-mutant28:
	tests/formal/prove_patch.sh $(MUTANT28_PATCH) $(FORMAL_DIR)/mutant28 $(PROOF_SECONDS)

# The proof rewrites bsc_window's clock gates as enables. These bench runs take the rewritten
# original in place of rtl/bsc_window.sv, and must pass as the RTL does.
REWRITE_RUNS = window:3 core_reset:3 random:1 random:2 workload:1 swap:1 errors:1
bench-gate-rewrite:
	mkdir -p $(FORMAL_DIR)/rewrite
	python3 tests/formal/gate_to_enable.py rtl/bsc_window.sv $(FORMAL_DIR)/rewrite/bsc_window.sv
	sed 's|^rtl/bsc_window.sv$$|$(FORMAL_DIR)/rewrite/bsc_window.sv|' rtl/files.f > $(FORMAL_DIR)/rewrite/files.f
	grep -qx '$(FORMAL_DIR)/rewrite/bsc_window.sv' $(FORMAL_DIR)/rewrite/files.f
	for run in $(REWRITE_RUNS); do test=$${run%:*}; seed=$${run#*:}; \
		$(call simulate,$$test,$$seed,$(FORMAL_DIR)/rewrite/files.f) > $(FORMAL_DIR)/rewrite/$${test}_$$seed.log 2>&1 \
		|| { tail -n 5 $(FORMAL_DIR)/rewrite/$${test}_$$seed.log; exit 1; }; \
		grep -q '^BENCH PASS' $(FORMAL_DIR)/rewrite/$${test}_$$seed.log || exit 1; \
		echo "$$test seed $$seed: $$(grep -h '^BENCH PASS' $(FORMAL_DIR)/rewrite/$${test}_$$seed.log)"; done

# EGRESS PROOF
# Release 2.0's egress against release 1.2's at the ports, from a reset in the first cycle, with
# test_enable low and the data outputs compared only while egr_valid is high. EGRESS_AFTER can name
# a damaged copy.
EGRESS_BEFORE = $(METAL_SRC)/rtl/bsc_egress.sv
EGRESS_AFTER = $(GRADE_SRC)/rtl/bsc_egress.sv
EGRESS_PROOF_SECONDS = 300

.PHONY: prove-egress
prove-egress: metal-src g1250-src
	tests/formal/prove_egress.sh $(EGRESS_BEFORE) $(EGRESS_AFTER) $(FORMAL_DIR)/egress $(EGRESS_PROOF_SECONDS)

# SIMULATION
RUN ?= workload
SEED ?= 1

sim:
	$(call simulate,$(RUN),$(SEED))

lint:
	$(lint_rtl)

# EGRESS BACKPRESSURE
# The directed egress testbench on the egress of release 1.2 and of the speed grade. EGRESS_UNITS can
# name another copy.
EGRESS_UNITS ?= $(BUILD)/metal/src/rtl/bsc_egress.sv $(BUILD)/g1250/src/rtl/bsc_egress.sv
EGRESS_SEEDS = 1 2 3

.PHONY: egress-test
egress-test:
	mkdir -p $(BUILD)/egress
	for unit in $(EGRESS_UNITS); do test -s $$unit || { echo "$$unit does not exist"; exit 1; }; \
		for seed in $(EGRESS_SEEDS); do log=$(BUILD)/egress/$$(echo $$unit | tr / _)_$$seed.log; \
		$(call unit_simulate,rtl/bsc_clock_gate.sv $(SIM_MODELS) $$unit tests/egress/egress_tb.sv,egress_tb,$$seed) > $$log 2>&1 \
			|| { grep -E 'FAIL|rror' $$log | head -n 5; echo "MISS egress $$unit seed $$seed"; exit 1; }; \
		grep -q '^BENCH PASS' $$log || { echo "MISS egress $$unit seed $$seed"; exit 1; }; \
		echo "$$unit seed $$seed: $$(grep -c '^CASE .* PASS' $$log) cases passed"; done; done

# SETTINGS ACROSS RESETS
# tests/regs/settings_reset_tb.sv reads every pending setting at the ports after the power-up reset,
# after writes, after a core reset alone and after a configuration reset alone, and counts the
# unmapped sections after a core reset that follows a commit of each map entry. It runs on the RTL
# of every release and must pass, then on release 1.0's RTL with the reset of one pending setting,
# or of the active map's valid bits, removed (tests/faults/settings_reset_cut.py), once for each,
# and must fail there with its own verdict.
SETTINGS_RESET_DIR = $(BUILD)/regs/settings
SETTINGS_RESET_TB = tests/regs/settings_reset_tb.sv
SETTINGS_RESET_COPIES = $(ECO_SRC) $(METAL_SRC) $(GRADE_SRC) $(LP_SRC) $(FIX_SRC)
SETTINGS_RESET_FAULTS = map_valid map_ru map_beam lane_streams lane_shift lane_beam act_map_valid

# $(call settings_reset_run,FILES,LOG): the testbench on FILES, its log in LOG; true if it passed
settings_reset_run = { $(call unit_simulate,$(1) $(SETTINGS_RESET_TB),settings_reset_tb,1) > $(2) 2>&1 \
	&& grep -q '^SETTINGS RESET PASS' $(2); }

.PHONY: settings-reset-test
settings-reset-test: eco-src metal-src g1250-src lp-src fix-src
	rm -rf $(SETTINGS_RESET_DIR) && mkdir -p $(SETTINGS_RESET_DIR)
	$(call settings_reset_run,$(RTL_FILES) $(SIM_MODELS),$(SETTINGS_RESET_DIR)/rtl.log) \
		|| { grep -E 'FAIL|rror|expected' $(SETTINGS_RESET_DIR)/rtl.log | head -n 8; echo "MISS settings reset on rtl"; exit 1; }
	@echo "rtl: $$(grep -E '^SETTINGS RESET|settings_reset_reads' $(SETTINGS_RESET_DIR)/rtl.log | tr '\n' ' ')"
	for copy in $(SETTINGS_RESET_COPIES); do test -s $$copy/files.f || { echo "$$copy/files.f does not exist"; exit 1; }; \
		log=$(SETTINGS_RESET_DIR)/$$(echo $$copy | tr / _).log; \
		$(call settings_reset_run,-f $$copy/files.f $$copy/sim/*.sv,$$log) \
			|| { grep -E 'FAIL|rror|expected' $$log | head -n 8; echo "MISS settings reset on $$copy"; exit 1; }; \
		echo "$$copy: $$(grep -E '^SETTINGS RESET' $$log)"; done
	for fault in $(SETTINGS_RESET_FAULTS); do dir=$(SETTINGS_RESET_DIR)/cut_$$fault; \
		mkdir -p $$dir/rtl && cp $(RTL_FILES) $$dir/rtl/ \
		&& python3 tests/faults/settings_reset_cut.py $$dir/rtl/bsc_regs.sv $$fault || exit 1; \
		files=$$(for file in $(RTL_FILES); do echo $$dir/rtl/$$(basename $$file); done); \
		if $(call settings_reset_run,$$files $(SIM_MODELS),$$dir/run.log); then \
			echo "MISS settings reset passed with the $$fault reset removed"; exit 1; fi; \
		grep -q '^SETTINGS RESET FAIL' $$dir/run.log \
			|| { tail -n 5 $$dir/run.log; echo "MISS settings reset gave no verdict with the $$fault reset removed"; exit 1; }; \
		echo "$$fault reset removed: $$(sed -n 's/^FIGURE settings_reset_wrong //p' $$dir/run.log) wrong reads, SETTINGS RESET FAIL as expected"; done

# REFERENCE MODEL
cases:
	python3 model/gen_cases.py

model-test:
	python3 model/test_model.py

# OWN CHECKS
# $(call model_check,MODEL,CASES,OUT): the model's own tests, and the cases it writes into OUT equal
# to those in CASES
model_check = python3 $(1)/test_model.py \
	&& python3 $(1)/gen_cases.py --out $(3) >/dev/null \
	&& diff -r -x checks $(3) $(2)

check-model:
	$(call model_check,model,tests/cases,$(BUILD)/ci/cases)
	python3 tests/cases/checks/run_cases.py

check-floorplan: $(PNR_DIR)/2_place.def
	python3 checks/floorplan_targets.py $(PNR_DIR)/2_place.def --floorplan-def $(PNR_DIR)/1_floorplan.def --settings flow/settings.tcl --chains $(PNR_DIR)/scan_chains.txt

check-cells: $(PNR_DIR)/6_final.v
	python3 checks/cell_shares.py $(PNR_DIR)/6_final.v

# $(call ir_sources_match,DEF,CONFIG,OUT): the feed points in a sign-off configuration must be those
# of its routed DEF.
ir_sources_match = mkdir -p $(3) \
	&& python3 checks/ir_sources.py $(1) --pitch 20 --no-table > $(3)/ir_sources.toml \
	&& sed -n '/^\# BEGIN generated by checks\/ir_sources.py/,/^\# END generated/p' $(2) | sed '1d;$$d' > $(3)/ir_sources.used \
	&& { test -s $(3)/ir_sources.used || { echo "$(2): no generated feed points"; exit 1; }; } \
	&& { diff $(3)/ir_sources.used $(3)/ir_sources.toml || { echo "$(2): feed points differ from the routed DEF"; exit 1; }; } \
	&& echo "IR SOURCES MATCH"

check-ir-sources: $(PNR_DIR)/6_final.def
	$(call ir_sources_match,$<,signoff/bsc.toml,$(BUILD)/checks)

own-checks: check-model settings-reset-test check-cells check-ir-sources scan-shift fourstate power-ratio
	python3 checks/floorplan_targets.py $(PNR_DIR)/6_final.def --floorplan-def $(PNR_DIR)/1_floorplan.def --settings flow/settings.tcl --chains $(PNR_DIR)/scan_chains.txt

# SIGN-OFF
early: $(PNR_DIR)/2_place.def
	signoff run signoff/bsc.toml --early $(PNR_DIR)/2_place.def

signoff-fast:
	signoff run signoff/bsc.toml --only lock,design,bench --out $(BUILD)/signoff-fast

ci-signoff:
	signoff run signoff/bsc.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci

# The layouts of releases 1.0, 2.0, 2.1 and 2.2, each with its own checks and its sign-off run.
signoff: finish g1250-finish lp-finish fix-finish views
	$(MAKE) check-release-layouts
	$(MAKE) own-checks check-views check-sdc check-abstract
	signoff run signoff/bsc.toml --out $(BUILD)/signoff/bsc $(SIGNOFF_ARGS)
	$(MAKE) g1250-own-checks g1250-check-views g1250-check-sdc g1250-check-abstract g1250-check-abstract-equal
	signoff run signoff/bsc_1250.toml --out $(BUILD)/signoff/bsc_1250 $(SIGNOFF_ARGS)
	$(MAKE) lp-own-checks lp-check-views lp-check-sdc lp-check-abstract lp-check-abstract-equal
	signoff run signoff/bsc_1250_lp.toml --out $(BUILD)/signoff/bsc_1250_lp $(SIGNOFF_ARGS)
	$(MAKE) fix-own-checks fix-check-views fix-check-sdc fix-check-abstract fix-check-abstract-equal
	signoff run signoff/bsc_1250_fix.toml --out $(BUILD)/signoff/bsc_1250_fix $(SIGNOFF_ARGS)

# The routed layouts of releases 1.0, 2.0 and 2.1 must stay byte-equal to those that were released.
.PHONY: check-release-layouts
check-release-layouts:
	sha256sum --check runs/66-routed-layouts.sha256

# CLOSURE REPORTS
# The worst setup and hold endpoints of each path class, per mode and corner, on the routed layout
# (CLASSES_LAYOUT names another layout folder).
CLOSURE_DIR ?= $(BUILD)/closure
# Runs that have ended (report.json is written last); a run still going is left out.
DRC_RUNS ?= $(sort $(patsubst %/report.json,%,$(wildcard $(BUILD)/drc/default/report.json $(BUILD)/drc/seed*[0-9]/report.json)))
DRC_JOBS ?= 2

CLASSES_LAYOUT ?= $(PNR_DIR)
CLASSES_SDC_PREFIX ?= constraints/bsc_
timing-classes: $(CLASSES_LAYOUT)/6_final.def
	mkdir -p $(CLOSURE_DIR)
	for mode in func shift; do for corner in SS FF; do \
		DEF=$(CLASSES_LAYOUT)/6_final.def SPEF=$(CLASSES_LAYOUT)/6_finish.spef SDC=$(CLASSES_SDC_PREFIX)$$mode.sdc \
		CORNER=$$corner MODE=$$mode openroad -exit -no_init -no_splash -threads $(THREADS) \
		checks/timing_classes.tcl > $(CLOSURE_DIR)/$${mode}_$$corner.log || exit 1; \
		grep -E '^(ENDPOINT|CLASS) ' $(CLOSURE_DIR)/$${mode}_$$corner.log > $(CLOSURE_DIR)/$${mode}_$$corner.txt; \
	done; done

# Each 'signoff run --only drc --seed N --out build/drc/seedN' checks a draw of the die's windows;
# this lists the windows that the runs checked together.
drc-windows:
	python3 checks/drc_windows.py $(PNR_DIR)/6_final.def $(DRC_RUNS) --cache $(BUILD)/drc/windows.json

# The flow's KLayout deck, unchanged, on a flat cut of each window that no sign-off draw reached.
# An own check standing in for sign-off there; the rules of its markers are held to those that the
# sign-off runs passed as stock. DRC_PLANT=--plant adds an M2 width fault to every cut.
drc-rest: drc-windows-cache
	python3 checks/drc_rest.py $(PNR_DIR)/6_final.def $(PNR_DIR)/6_final.gds \
		$(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc $(DRC_RUNS) --cache $(BUILD)/drc/windows.json \
		--out $(BUILD)/drc/rest$(if $(DRC_PLANT),-plant) --jobs $(DRC_JOBS) $(DRC_PLANT)

# The window map of every run, without the verdict on coverage that make drc-windows gives.
drc-windows-cache:
	python3 checks/drc_windows.py $(PNR_DIR)/6_final.def $(DRC_RUNS) --cache $(BUILD)/drc/windows.json \
		|| [ $$? -eq 2 ]

# HAND-OFF VIEWS CHECK
# The views are checked as make views left them, against the routed DEF, so that a damaged view is
# found rather than written again. Run make views first.
.PHONY: check-views check-sdc check-abstract
CHECKS_DIR ?= $(BUILD)/checks
CHECK_VIEWS_DIR ?= $(PNR_DIR)/views

check-views:
	python3 checks/check_views.py --views $(PNR_DIR)/views --def $(PNR_DIR)/6_final.def --out $(CHECKS_DIR)/views \
		--known 'reg_wdata[0]:setup'

# The hand-off abstract in a chip-level trial of the open router: every signal pin joined to a top
# pin and routed (checks/abstract_route.tcl). ORIGIN_SHIFT="X Y" moves the block off its grid.
check-abstract:
	mkdir -p $(CHECKS_DIR)/abstract
	ABSTRACT=$(CHECK_VIEWS_DIR)/bsc.lef OUT=$(CHECKS_DIR)/abstract ORIGIN_SHIFT="$(ORIGIN_SHIFT)" \
		openroad -exit -no_init -no_splash -threads $(THREADS) checks/abstract_route.tcl \
		> $(CHECKS_DIR)/abstract/route.log 2>&1 || { grep -E '^(MISS|error)' $(CHECKS_DIR)/abstract/route.log; exit 1; }
	grep -E '^(block origin|FIGURE)' $(CHECKS_DIR)/abstract/route.log

# The hand-off SDC of each mode read back on the hand-off netlist and slow parasitics, against the
# project's SDC of that mode on the same netlist. SDC_HANDOFF_DIR can point at a damaged copy.
SDC_HANDOFF_DIR ?= $(CHECK_VIEWS_DIR)
PROJECT_SDC_PREFIX ?= constraints/bsc_
PROJECT_SHIFT_SDC ?= $(PROJECT_SDC_PREFIX)shift.sdc
check-sdc:
	mkdir -p $(CHECKS_DIR)/sdc
	for mode in func shift; do for which in project handoff; do \
		if [ $$which = project ]; then sdc=$(PROJECT_SDC_PREFIX)$$mode.sdc; \
			[ $$mode = func ] || sdc=$(PROJECT_SHIFT_SDC); else sdc=$(SDC_HANDOFF_DIR)/bsc_$$mode.sdc; fi; \
		NETLIST=$(CHECK_VIEWS_DIR)/bsc.v SPEF=$(CHECK_VIEWS_DIR)/bsc_slow.spef SDC=$$sdc CORNER=slow MODE=$$mode \
		openroad -exit -no_init -no_splash -threads $(THREADS) checks/sdc_readback.tcl \
		> $(CHECKS_DIR)/sdc/$${mode}_$$which.log 2>&1 \
		|| { grep -E '^(MISS|error)' $(CHECKS_DIR)/sdc/$${mode}_$$which.log || tail -n 3 $(CHECKS_DIR)/sdc/$${mode}_$$which.log; exit 1; }; \
	done; done
	status=0; for mode in func shift; do python3 checks/sdc_compare.py $$mode \
		$(CHECKS_DIR)/sdc/$${mode}_project.log $(CHECKS_DIR)/sdc/$${mode}_handoff.log || status=1; done; exit $$status

# CONTINUOUS INTEGRATION
# The flow runs through placement only; routing and the whole sign-off run belong to make signoff.
ci: check-model settings-reset-test ci-signoff place check-floorplan eq-place early g1250-ci lp-ci fix-ci

FORCE:

# PHYSICAL STAGES
-include flow/stages.mk

# BREAKDOWN
include checks/breakdown.mk

# SOURCES OF RELEASES 1.1 AND 1.2
include eco/sources.mk

# RELEASE 2.0
include flow/g1250.mk

# RELEASE 2.1
include flow/g1250lp.mk

# RELEASE 2.2
include flow/g1250fix.mk
