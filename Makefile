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

.PHONY: all synth eq-synth eq-place sim lint cases model-test check-model check-floorplan check-cells own-checks early signoff-fast ci-signoff signoff ci FORCE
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

# SIMULATION
RUN ?= workload
SEED ?= 1

sim:
	$(call simulate,$(RUN),$(SEED))

lint:
	$(lint_rtl)

# REFERENCE MODEL
cases:
	python3 model/gen_cases.py

model-test:
	python3 model/test_model.py

# OWN CHECKS
check-model:
	python3 model/test_model.py
	python3 model/gen_cases.py --out $(BUILD)/ci/cases >/dev/null
	diff -r -x checks $(BUILD)/ci/cases tests/cases
	python3 tests/cases/checks/run_cases.py

check-floorplan: $(PNR_DIR)/2_place.def
	python3 checks/floorplan_targets.py $(PNR_DIR)/2_place.def --floorplan-def $(PNR_DIR)/1_floorplan.def --settings flow/settings.tcl --chains $(PNR_DIR)/scan_chains.txt

check-cells: $(PNR_DIR)/6_final.v
	python3 checks/cell_shares.py $(PNR_DIR)/6_final.v

own-checks: check-model check-cells scan-shift fourstate power-ratio
	python3 checks/floorplan_targets.py $(PNR_DIR)/6_final.def --floorplan-def $(PNR_DIR)/1_floorplan.def --settings flow/settings.tcl --chains $(PNR_DIR)/scan_chains.txt

# SIGN-OFF
early: $(PNR_DIR)/2_place.def
	signoff run signoff/bsc.toml --early $(PNR_DIR)/2_place.def

signoff-fast:
	signoff run signoff/bsc.toml --only lock,design,bench --out $(BUILD)/signoff-fast

ci-signoff:
	signoff run signoff/bsc.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci

signoff: finish views
	$(MAKE) own-checks
	signoff run signoff/bsc.toml --out $(BUILD)/signoff/bsc

# CONTINUOUS INTEGRATION
# The flow runs through placement only; routing and the whole sign-off run belong to make signoff.
ci: check-model ci-signoff place check-floorplan eq-place early

FORCE:

# PHYSICAL STAGES
-include flow/stages.mk
