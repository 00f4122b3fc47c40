# RELEASE 2.0, THE 1.25 GHZ SPEED GRADE
# A new layout from synthesis of release 1.2's patched sources, with the grade's own RTL patches,
# constraints and flow settings. The abstract is release 1.0's.
GRADE_DIR = $(BUILD)/g1250
GRADE_SRC = $(GRADE_DIR)/src
GRADE_SYNTH_DIR = $(GRADE_DIR)/synth
GRADE_PNR_DIR = $(GRADE_DIR)/pnr
GRADE_PATCHES = $(wildcard eco/g1250/rtl.patch)
GRADE_SDC = constraints/bsc_1250_func.sdc
GRADE_SHIFT_SDC = constraints/bsc_1250_shift.sdc
GRADE_PERIOD = constraints/bsc_1250_period.sdc
GRADE_SETTINGS = flow/settings_1250.tcl
GRADE_CONSTRAINTS = $(GRADE_SDC) $(GRADE_SHIFT_SDC) $(GRADE_PERIOD)

.PHONY: g1250-src g1250-synth g1250-ci-signoff

# SOURCES
g1250-src: $(GRADE_DIR)/src.done

$(GRADE_DIR)/src.sha256: FORCE
	$(call input_digest,$@,$(ECO_PATCHES) $(METAL_PATCHES) $(GRADE_PATCHES) $(shell find $(ECO_COPIED) -type f | sort) \
		eco/design_paths.py eco/grade_design.py $(GRADE_PERIOD),)

$(GRADE_DIR)/src.done: $(GRADE_DIR)/src.sha256
	@$(call when_changed,$<,$@,rm -rf $(GRADE_SRC) && mkdir -p $(GRADE_SRC) && cp -r $(ECO_COPIED) $(GRADE_SRC)/ \
		&& for patch in $(ECO_PATCHES) $(METAL_PATCHES) $(GRADE_PATCHES); do echo "applying $$patch"; \
			patch -s -d $(GRADE_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done \
		&& sed 's|^rtl/|$(GRADE_SRC)/rtl/|' $(GRADE_SRC)/rtl/files.f > $(GRADE_SRC)/files.f \
		&& sed 's|^tb/|$(GRADE_SRC)/tb/|' $(GRADE_SRC)/tb/bench.f > $(GRADE_SRC)/bench.f \
		&& python3 eco/design_paths.py $(GRADE_SRC)/design.json $(GRADE_SRC) \
		&& python3 eco/grade_design.py $(GRADE_SRC)/design.json $(GRADE_PERIOD) $(GRADE_SETTINGS) $(GRADE_SDC) \
		&& touch $@)

# The locked bench on the grade's RTL at the grade's clock, as continuous integration runs it
g1250-ci-signoff: g1250-src
	signoff run signoff/bsc_1250.toml --only lock,design,bench --out $(BUILD)/signoff-g1250-ci

# SYNTHESIS
# The full adder cell is left out: chains of its weak sum outputs set the window and multiplier paths
# at 800 ps, and gates do them faster for about 4% more cell area.
GRADE_DONT_USE = FAx1_ASAP7_75t_*

g1250-synth: $(GRADE_SYNTH_DIR)/bsc.v

$(GRADE_SYNTH_DIR)/inputs.sha256: $(GRADE_DIR)/src.done FORCE
	$(call input_digest,$@,$(GRADE_SRC)/files.f $(GRADE_SRC)/rtl/*.sv $(GRADE_SDC) $(GRADE_PERIOD) $(SYNTH_SCRIPTS),$(SYNTH_VERSION) lanes=$(LANES) $(GRADE_DONT_USE))

$(GRADE_SYNTH_DIR)/bsc.v: $(GRADE_SYNTH_DIR)/inputs.sha256
	@$(call when_changed,$<,$@,$(call synthesize,$(GRADE_SYNTH_DIR),$(LANES),$(GRADE_SRC)/files.f,$(GRADE_SDC),$(GRADE_DONT_USE)))

# LAYOUT
# The shared stage scripts, with the grade's settings read last (FLOW_SETTINGS). The pins come from
# release 1.0's floorplan, whose pins its routed layout keeps.
GRADE_FLOW_SHARED = $(FLOW_SHARED) $(GRADE_SETTINGS) $(GRADE_CONSTRAINTS)

.PHONY: g1250-floorplan g1250-place g1250-cts g1250-groute g1250-route g1250-finish g1250-eco
g1250-floorplan: $(GRADE_PNR_DIR)/1_floorplan.odb
g1250-place: $(GRADE_PNR_DIR)/2_place.odb
g1250-cts: $(GRADE_PNR_DIR)/3_cts.odb
g1250-groute: $(GRADE_PNR_DIR)/4_groute.odb
g1250-route: $(GRADE_PNR_DIR)/5_droute.odb
g1250-finish: $(GRADE_PNR_DIR)/6_final.def $(GRADE_PNR_DIR)/6_final.gds $(GRADE_PNR_DIR)/6_final.v

$(GRADE_PNR_DIR)/pins.tcl: $(PNR_DIR)/1_floorplan.def flow/pins_from_def.py
	mkdir -p $(GRADE_PNR_DIR)
	python3 flow/pins_from_def.py $< $@

# $(call grade_stage,NAME): flow/NAME.tcl on the grade's stage before, timed into NAME.time
grade_stage = mkdir -p $(GRADE_PNR_DIR) && /usr/bin/time -f '$(1) %e s %M kB' -o $(GRADE_PNR_DIR)/$(1).time \
	env PNR_DIR=$(GRADE_PNR_DIR) NETLIST=$(GRADE_SYNTH_DIR)/bsc.v FLOW_SETTINGS=$(GRADE_SETTINGS) ECO_SPEF_DIR=$(GRADE_SPEF_DIR) \
	$(call pnr_session,flow/$(1).tcl,$(GRADE_PNR_DIR)/$(1).log) && cat $(GRADE_PNR_DIR)/$(1).time

# $(call grade_stage_rules,NAME,INPUTS)
define grade_stage_rules
$(GRADE_PNR_DIR)/$(1).sha256: $(2) FORCE
	$$(call input_digest,$$@,$(2) flow/$(1).tcl $(GRADE_FLOW_SHARED) $(3),$(PNR_VERSION) $(GRADE_SPEF_DIR))

$(GRADE_PNR_DIR)/$(1).odb: $(GRADE_PNR_DIR)/$(1).sha256
	@$$(call when_changed,$$<,$$@,$$(call grade_stage,$(1)))

$(GRADE_PNR_DIR)/$(1).def $(GRADE_PNR_DIR)/$(1).v: $(GRADE_PNR_DIR)/$(1).odb ;
endef

$(eval $(call grade_stage_rules,1_floorplan,$(GRADE_SYNTH_DIR)/bsc.v $(GRADE_PNR_DIR)/pins.tcl))
$(eval $(call grade_stage_rules,2_place,$(GRADE_PNR_DIR)/1_floorplan.odb,flow/eco_helpers.tcl))
$(eval $(call grade_stage_rules,3_cts,$(GRADE_PNR_DIR)/2_place.odb))
$(eval $(call grade_stage_rules,4_groute,$(GRADE_PNR_DIR)/3_cts.odb))
$(eval $(call grade_stage_rules,5_droute,$(GRADE_PNR_DIR)/4_groute.odb))
$(eval $(call grade_stage_rules,6_finish,$(GRADE_PNR_DIR)/5_droute.odb))
$(eval $(call grade_stage_rules,7_eco,$(GRADE_PNR_DIR)/6_finish.odb))

# FINISHED LAYOUT
# GRADE_SPEF_DIR names sign-off's parasitics of a routed grade layout, for the ECO round of 7_eco to
# repair what sign-off saw; the finished layout is then that round's.
GRADE_FINAL = $(if $(GRADE_SPEF_DIR),7_eco,6_finish)

$(GRADE_PNR_DIR)/6_final.def: $(GRADE_PNR_DIR)/$(GRADE_FINAL).odb
	cp $(GRADE_PNR_DIR)/$(GRADE_FINAL).def $@

$(GRADE_PNR_DIR)/6_final.v: $(GRADE_PNR_DIR)/6_final.def
	cp $(GRADE_PNR_DIR)/$(GRADE_FINAL).v $@

$(GRADE_PNR_DIR)/6_final.gds: $(GRADE_PNR_DIR)/6_final.def flow/gds_merge.py
	python3 flow/gds_merge.py $< $@

# OWN CHECKS
# The own checks of release 1.0 on the grade's sources and layout as they stand, with the bench at
# the grade's clock. Nothing here starts the flow, so a missing layout file fails the check that reads it.
GRADE_CHECKS_DIR = $(GRADE_DIR)/checks
GRADE_VERIF_DIR = $(GRADE_DIR)/verif
GRADE_NETLIST ?= $(GRADE_PNR_DIR)/$(GRADE_FINAL).v
GRADE_CHAINS ?= $(GRADE_PNR_DIR)/scan_chains.txt
GRADE_PERIOD_NS := $(shell awk '$$1 == "set" && $$2 == "core_period" {print $$3 / 1000}' $(GRADE_PERIOD) 2>/dev/null)
GRADE_PATTERNS := $(shell python3 eco/grade_design.py --pattern $(GRADE_PERIOD))
GRADE_OFFERED = $(word 1,$(GRADE_PATTERNS))
GRADE_PARTIAL_OFFERED = $(word 2,$(GRADE_PATTERNS))
GRADE_BENCH_ARGS = +period_ns=$(GRADE_PERIOD_NS) +cfg_period_ns=4.013

GRADE_SIM = $(MAKE) --no-print-directory VERIF_DIR=$(GRADE_VERIF_DIR) \
	GATE_NETLIST=$(GRADE_NETLIST) SCAN_CHAINS=$(GRADE_CHAINS) \
	RTL_LIST=$(GRADE_SRC)/files.f RTL_MODELS="$(wildcard $(GRADE_SRC)/sim/*.sv)" \
	BENCH_LIST=$(GRADE_SRC)/bench.f SYNTH_NETLIST=$(GRADE_SYNTH_DIR)/bsc.v \
	BENCH_ARGS="$(GRADE_BENCH_ARGS)" POWER_SDC=$(GRADE_SDC) \
	POWER_ARGS_workload=+offered=$(GRADE_OFFERED) POWER_ARGS_partial=+offered=$(GRADE_PARTIAL_OFFERED)

.PHONY: g1250-own-checks g1250-check-model g1250-check-cells g1250-check-ir-sources g1250-check-floorplan
.PHONY: g1250-check-straps g1250-cell-models g1250-scan-shift g1250-fourstate g1250-power-ratio

g1250-own-checks: g1250-check-model g1250-check-cells g1250-check-ir-sources g1250-check-floorplan \
	g1250-check-straps g1250-scan-shift g1250-fourstate g1250-power-ratio metal-src egress-test

g1250-check-model: g1250-src
	rm -rf $(GRADE_CHECKS_DIR)/cases
	$(call model_check,$(GRADE_SRC)/model,$(GRADE_SRC)/tests/cases,$(GRADE_CHECKS_DIR)/cases)
	python3 tests/cases/checks/run_cases.py

g1250-check-cells:
	python3 checks/cell_shares.py $(GRADE_PNR_DIR)/6_final.v --exempt '$(SPARE_CELLS)'

g1250-check-ir-sources:
	$(call ir_sources_match,$(GRADE_PNR_DIR)/6_final.def,signoff/bsc_1250.toml,$(GRADE_CHECKS_DIR))

g1250-check-floorplan:
	python3 checks/floorplan_targets.py $(GRADE_PNR_DIR)/6_final.def --floorplan-def $(GRADE_PNR_DIR)/1_floorplan.def \
		--settings flow/settings.tcl --settings $(GRADE_SETTINGS) --chains $(GRADE_CHAINS) --exempt '$(SPARE_CELLS)'

# The M7 supply straps, where the chip's M8 feed points land, at release 1.0's places
g1250-check-straps:
	python3 checks/m7_straps.py $(PNR_DIR)/6_final.def $(GRADE_PNR_DIR)/6_final.def

g1250-cell-models:
	$(GRADE_SIM) $(GRADE_VERIF_DIR)/asap7_cells.v

g1250-scan-shift: g1250-cell-models
	$(GRADE_SIM) scan-shift

g1250-fourstate: g1250-cell-models g1250-src
	$(GRADE_SIM) fourstate

GRADE_BENCH_INPUTS = $(shell cat $(GRADE_SRC)/bench.f 2>/dev/null) $(wildcard $(foreach run,$(ECO_BENCH_RUNS),$(GRADE_SRC)/tests/cases/$(run)/*))

$(GRADE_VERIF_DIR)/bench.sha256: g1250-src FORCE
	$(call input_digest,$@,$(GRADE_BENCH_INPUTS),$(GRADE_BENCH_ARGS) $(GRADE_PATTERNS))

g1250-power-ratio: g1250-cell-models $(GRADE_VERIF_DIR)/bench.sha256
	cmp -s $(GRADE_VERIF_DIR)/bench.sha256 $(GRADE_VERIF_DIR)/power/bench.sha256 || rm -rf $(GRADE_VERIF_DIR)/power
	$(GRADE_SIM) power-ratio
	cp $(GRADE_VERIF_DIR)/bench.sha256 $(GRADE_VERIF_DIR)/power/bench.sha256

# HAND-OFF VIEWS
# The views of the grade's layout, with power reports from the bench runs at the grade's clock. The
# constraints read the period from a file beside them, so the copy of the views' constraints has the
# period file beside it too.
GRADE_VIEWS_DIR = $(GRADE_PNR_DIR)/views
GRADE_POWER_ARGUMENTS = VERIF_DIR=$(GRADE_VERIF_DIR) GATE_NETLIST=$(GRADE_NETLIST) BENCH_LIST=$(GRADE_SRC)/bench.f \
	BENCH_ARGS="$(GRADE_BENCH_ARGS)" POWER_SDC=$(GRADE_SDC) \
	POWER_ARGS_workload=+offered=$(GRADE_OFFERED) POWER_ARGS_partial=+offered=$(GRADE_PARTIAL_OFFERED)

$(eval $(call view_rules,$(GRADE_PNR_DIR),$(GRADE_VERIF_DIR)/power,$(GRADE_POWER_ARGUMENTS),$(GRADE_SDC),$(GRADE_CONSTRAINTS) $(GRADE_SETTINGS) $(GRADE_PNR_DIR)/bsc_1250_period.sdc))

$(GRADE_PNR_DIR)/bsc_1250_period.sdc: $(GRADE_PERIOD)
	mkdir -p $(dir $@)
	cp $< $@

$(GRADE_PNR_DIR)/views.done: export FLOW_SETTINGS = $(GRADE_SETTINGS)
$(GRADE_PNR_DIR)/views.power: g1250-power-ratio

.PHONY: g1250-views g1250-check-views g1250-check-sdc g1250-check-abstract
g1250-views: $(GRADE_PNR_DIR)/views.done $(GRADE_PNR_DIR)/views.power
views: g1250-views

g1250-check-views:
	python3 checks/check_views.py --views $(GRADE_VIEWS_DIR) --def $(GRADE_PNR_DIR)/6_final.def --out $(GRADE_CHECKS_DIR)/views \
		--sdc $(GRADE_SDC) --limits signoff/bsc_1250.limits.toml --none-known

g1250-check-sdc:
	$(MAKE) --no-print-directory check-sdc CHECK_VIEWS_DIR=$(GRADE_VIEWS_DIR) CHECKS_DIR=$(GRADE_CHECKS_DIR) \
		PROJECT_SDC_PREFIX=constraints/bsc_1250_ FLOW_SETTINGS=$(GRADE_SETTINGS)

g1250-check-abstract:
	$(MAKE) --no-print-directory check-abstract CHECK_VIEWS_DIR=$(GRADE_VIEWS_DIR) CHECKS_DIR=$(GRADE_CHECKS_DIR)

# CONTINUOUS INTEGRATION
# The grade through placement: the locked bench at the grade's clock, the early sign-off of its placed
# layout, equivalence of the placed netlist with the grade's RTL, and the floorplan and scan targets.
GRADE_EQ_DIR = $(GRADE_DIR)/eq

.PHONY: g1250-early g1250-eq-place g1250-check-placed g1250-ci
g1250-early: $(GRADE_PNR_DIR)/2_place.def
	signoff run signoff/bsc_1250.toml --early $< --out $(BUILD)/signoff-g1250-early

g1250-eq-place: RTL_FILES = $(shell grep -v '^\s*\(#\|//\|$$\)' $(GRADE_SRC)/files.f)
g1250-eq-place: $(GRADE_PNR_DIR)/2_place.v $(GRADE_SYNTH_DIR)/bsc.v
	mkdir -p $(GRADE_EQ_DIR)
	$(call reference,$(GRADE_EQ_DIR)/place_reference.v,$(LANES),$(EQ_PLACE_DROPPED))
	$(call equivalence,$(GRADE_EQ_DIR)/place,$(EQ_PLACE_JOB),$(GRADE_EQ_DIR)/place_reference.v,$(GRADE_PNR_DIR)/2_place.v,$(GRADE_SYNTH_DIR)/stages,$(EQ_PLACE_DROPPED))

g1250-check-placed: $(GRADE_PNR_DIR)/2_place.def
	python3 checks/floorplan_targets.py $< --floorplan-def $(GRADE_PNR_DIR)/1_floorplan.def \
		--settings flow/settings.tcl --settings $(GRADE_SETTINGS) --chains $(GRADE_CHAINS) --exempt '$(SPARE_CELLS)'

g1250-ci: g1250-ci-signoff g1250-place g1250-check-placed g1250-eq-place g1250-early metal-src egress-test

# PICTURE
# The grade's routed layout, drawn as release 1.0's is.
picture: doc/images/bsc_1250.png

doc/images/bsc_1250.png: $(GRADE_PNR_DIR)/6_final.def flow/picture.tcl
	mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< PICTURE=$(GRADE_PNR_DIR)/picture_final.png PICTURE_WIDTH=1200 PICTURE_WIRES=true \
		openroad -exit -no_splash flow/picture.tcl > $(GRADE_PNR_DIR)/picture_final.log
	command -v pngquant > /dev/null || { apt-get update -q && apt-get install -y -q pngquant; }
	pngquant 16 --force --output $@ $(GRADE_PNR_DIR)/picture_final.png

# DRC WINDOWS
# Sign-off's DRC draws on the grade's layout ('signoff run signoff/bsc_1250.toml --only drc --seed N
# --out build/g1250/drc/seedN'), and the flow's deck on cuts of the windows that no draw reached.
GRADE_DRC_RUNS ?= $(sort $(patsubst %/report.json,%,$(wildcard $(GRADE_DIR)/drc/default/report.json $(GRADE_DIR)/drc/seed*[0-9]/report.json)))

.PHONY: g1250-drc-windows g1250-drc-windows-cache g1250-drc-rest
g1250-drc-windows:
	python3 checks/drc_windows.py $(GRADE_PNR_DIR)/6_final.def $(GRADE_DRC_RUNS) --cache $(GRADE_DIR)/drc/windows.json

g1250-drc-windows-cache:
	python3 checks/drc_windows.py $(GRADE_PNR_DIR)/6_final.def $(GRADE_DRC_RUNS) --cache $(GRADE_DIR)/drc/windows.json \
		|| [ $$? -eq 2 ]

g1250-drc-rest: g1250-drc-windows-cache
	python3 checks/drc_rest.py $(GRADE_PNR_DIR)/6_final.def $(GRADE_PNR_DIR)/6_final.gds \
		$(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc $(GRADE_DRC_RUNS) --cache $(GRADE_DIR)/drc/windows.json \
		--out $(GRADE_DIR)/drc/rest$(if $(DRC_PLANT),-plant) --jobs $(DRC_JOBS) $(DRC_PLANT)

# The drop-in: the grade's abstract against release 1.0's, which releases 1.1 and 1.2 kept, pin by
# pin, the order of the pin blocks aside.
.PHONY: g1250-check-abstract-equal
g1250-check-abstract-equal:
	python3 checks/abstract_equal.py $(PNR_DIR)/views/bsc.lef $(GRADE_VIEWS_DIR)/bsc.lef
