# RELEASE 2.1, THE GRADE'S POWER AND AREA RECOVERY
# Release 2.0's sources and constraints, synthesized and laid out again with the grade's flow
# settings and one more settings file read after them. LP_PATCHES can name RTL patches for a trial,
# such as eco/g1250lp/status_gate.patch.
LP_DIR = $(BUILD)/g1250lp
LP_SRC = $(LP_DIR)/src
LP_SYNTH_DIR = $(LP_DIR)/synth
LP_PNR_DIR = $(LP_DIR)/pnr
LP_PATCHES ?=
LP_SETTINGS = $(GRADE_SETTINGS) flow/settings_1250_lp.tcl
LP_DONT_USE = $(GRADE_DONT_USE)

# SOURCES
.PHONY: lp-src lp-synth
lp-src: $(LP_DIR)/src.done

$(LP_DIR)/src.sha256: $(GRADE_DIR)/src.done FORCE
	$(call input_digest,$@,$(GRADE_DIR)/src.sha256 $(LP_PATCHES),)

$(LP_DIR)/src.done: $(LP_DIR)/src.sha256
	@$(call when_changed,$<,$@,rm -rf $(LP_SRC) && mkdir -p $(LP_SRC) && cp -r $(GRADE_SRC)/. $(LP_SRC)/ \
		&& for patch in $(LP_PATCHES); do echo "applying $$patch"; \
			patch -s -d $(LP_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done \
		&& sed 's|^rtl/|$(LP_SRC)/rtl/|' $(LP_SRC)/rtl/files.f > $(LP_SRC)/files.f \
		&& sed 's|^tb/|$(LP_SRC)/tb/|' $(LP_SRC)/tb/bench.f > $(LP_SRC)/bench.f \
		&& sed -i 's|$(GRADE_SRC)/|$(LP_SRC)/|g' $(LP_SRC)/design.json \
		&& touch $@)

# SYNTHESIS
lp-synth: $(LP_SYNTH_DIR)/bsc.v

$(LP_SYNTH_DIR)/inputs.sha256: $(LP_DIR)/src.done FORCE
	$(call input_digest,$@,$(LP_SRC)/files.f $(LP_SRC)/rtl/*.sv $(GRADE_SDC) $(GRADE_PERIOD) $(SYNTH_SCRIPTS),$(SYNTH_VERSION) lanes=$(LANES) $(LP_DONT_USE))

$(LP_SYNTH_DIR)/bsc.v: $(LP_SYNTH_DIR)/inputs.sha256
	@$(call when_changed,$<,$@,$(call synthesize,$(LP_SYNTH_DIR),$(LANES),$(LP_SRC)/files.f,$(GRADE_SDC),$(LP_DONT_USE)))

# EQUIVALENCE
# Release 2.1's synthesized netlist, with any patch of LP_PATCHES, against release 2.0's RTL.
# LP_PROOF_NETLIST can name the netlist of a damaged patch.
LP_EQ_DIR = $(LP_DIR)/eq
LP_PROOF_NETLIST = $(LP_SYNTH_DIR)/bsc.v
LP_PROOF_STAGES = $(LP_SYNTH_DIR)/stages

.PHONY: lp-prove-gates
lp-prove-gates: RTL_FILES = $(shell grep -v '^\s*\(#\|//\|$$\)' $(GRADE_SRC)/files.f)
lp-prove-gates: $(LP_SYNTH_DIR)/bsc.v
	mkdir -p $(LP_EQ_DIR)
	$(call reference,$(LP_EQ_DIR)/release_2.0_reference.v,$(LANES),)
	$(call equivalence,$(LP_EQ_DIR)/gates,$(EQ_SYNTH_JOB),$(LP_EQ_DIR)/release_2.0_reference.v,$(LP_PROOF_NETLIST),$(LP_PROOF_STAGES))

# LAYOUT
LP_FLOW_SHARED = $(FLOW_SHARED) $(LP_SETTINGS) $(GRADE_CONSTRAINTS)

.PHONY: lp-floorplan lp-place lp-cts lp-groute lp-route lp-finish
lp-floorplan: $(LP_PNR_DIR)/1_floorplan.odb
lp-place: $(LP_PNR_DIR)/2_place.odb
lp-cts: $(LP_PNR_DIR)/3_cts.odb
lp-groute: $(LP_PNR_DIR)/4_groute.odb
lp-route: $(LP_PNR_DIR)/5_droute.odb
lp-finish: $(LP_PNR_DIR)/6_final.def $(LP_PNR_DIR)/6_final.gds $(LP_PNR_DIR)/6_final.v

$(LP_PNR_DIR)/pins.tcl: $(PNR_DIR)/1_floorplan.def flow/pins_from_def.py
	mkdir -p $(LP_PNR_DIR)
	python3 flow/pins_from_def.py $< $@

lp_stage = mkdir -p $(LP_PNR_DIR) && /usr/bin/time -f '$(1) %e s %M kB' -o $(LP_PNR_DIR)/$(1).time \
	env PNR_DIR=$(LP_PNR_DIR) NETLIST=$(LP_SYNTH_DIR)/bsc.v FLOW_SETTINGS="$(LP_SETTINGS)" ECO_SPEF_DIR=$(LP_SPEF_DIR) \
	$(call pnr_session,flow/$(1).tcl,$(LP_PNR_DIR)/$(1).log) && cat $(LP_PNR_DIR)/$(1).time

define lp_stage_rules
$(LP_PNR_DIR)/$(1).sha256: $(2) FORCE
	$$(call input_digest,$$@,$(2) flow/$(1).tcl $(LP_FLOW_SHARED) $(3),$(PNR_VERSION) $(LP_SPEF_DIR))

$(LP_PNR_DIR)/$(1).odb: $(LP_PNR_DIR)/$(1).sha256
	@$$(call when_changed,$$<,$$@,$$(call lp_stage,$(1)))

$(LP_PNR_DIR)/$(1).def $(LP_PNR_DIR)/$(1).v: $(LP_PNR_DIR)/$(1).odb ;
endef

$(eval $(call lp_stage_rules,1_floorplan,$(LP_SYNTH_DIR)/bsc.v $(LP_PNR_DIR)/pins.tcl))
$(eval $(call lp_stage_rules,2_place,$(LP_PNR_DIR)/1_floorplan.odb,flow/eco_helpers.tcl))
$(eval $(call lp_stage_rules,3_cts,$(LP_PNR_DIR)/2_place.odb))
$(eval $(call lp_stage_rules,4_groute,$(LP_PNR_DIR)/3_cts.odb))
$(eval $(call lp_stage_rules,5_droute,$(LP_PNR_DIR)/4_groute.odb))
$(eval $(call lp_stage_rules,6_finish,$(LP_PNR_DIR)/5_droute.odb))
$(eval $(call lp_stage_rules,7_eco,$(LP_PNR_DIR)/6_finish.odb))

# FINISHED LAYOUT
# LP_SPEF_DIR names sign-off's parasitics of a routed layout, for the ECO round of 7_eco.
LP_FINAL = $(if $(LP_SPEF_DIR),7_eco,6_finish)

$(LP_PNR_DIR)/6_final.def: $(LP_PNR_DIR)/$(LP_FINAL).odb
	cp $(LP_PNR_DIR)/$(LP_FINAL).def $@

$(LP_PNR_DIR)/6_final.v: $(LP_PNR_DIR)/6_final.def
	cp $(LP_PNR_DIR)/$(LP_FINAL).v $@

$(LP_PNR_DIR)/6_final.gds: $(LP_PNR_DIR)/6_final.def flow/gds_merge.py
	python3 flow/gds_merge.py $< $@

# OWN CHECKS
# Release 2.0's own checks on the new layout, with the bench at the grade's clock and patterns.
LP_CHECKS_DIR = $(LP_DIR)/checks
LP_VERIF_DIR = $(LP_DIR)/verif
LP_NETLIST ?= $(LP_PNR_DIR)/$(LP_FINAL).v
LP_CHAINS ?= $(LP_PNR_DIR)/scan_chains.txt

LP_SIM = $(MAKE) --no-print-directory VERIF_DIR=$(LP_VERIF_DIR) \
	GATE_NETLIST=$(LP_NETLIST) SCAN_CHAINS=$(LP_CHAINS) \
	RTL_LIST=$(LP_SRC)/files.f RTL_MODELS="$(wildcard $(LP_SRC)/sim/*.sv)" \
	BENCH_LIST=$(LP_SRC)/bench.f SYNTH_NETLIST=$(LP_SYNTH_DIR)/bsc.v \
	BENCH_ARGS="$(GRADE_BENCH_ARGS)" POWER_SDC=$(GRADE_SDC) \
	POWER_ARGS_workload=+offered=$(GRADE_OFFERED) POWER_ARGS_partial=+offered=$(GRADE_PARTIAL_OFFERED)

.PHONY: lp-own-checks lp-check-cells lp-check-ir-sources lp-check-floorplan lp-check-straps
.PHONY: lp-cell-models lp-scan-shift lp-fourstate lp-power-ratio lp-breakdown

lp-own-checks: g1250-check-model lp-check-cells lp-check-ir-sources lp-check-floorplan lp-check-straps \
	lp-scan-shift lp-fourstate lp-power-ratio metal-src egress-test prove-egress

lp-check-cells:
	python3 checks/cell_shares.py $(LP_PNR_DIR)/6_final.v --exempt '$(SPARE_CELLS)'

lp-check-ir-sources:
	$(call ir_sources_match,$(LP_PNR_DIR)/6_final.def,signoff/bsc_1250_lp.toml,$(LP_CHECKS_DIR))

lp-check-floorplan:
	python3 checks/floorplan_targets.py $(LP_PNR_DIR)/6_final.def --floorplan-def $(LP_PNR_DIR)/1_floorplan.def \
		$(foreach file,flow/settings.tcl $(LP_SETTINGS),--settings $(file)) --chains $(LP_CHAINS) --exempt '$(SPARE_CELLS)'

lp-check-straps:
	python3 checks/m7_straps.py $(PNR_DIR)/6_final.def $(LP_PNR_DIR)/6_final.def

lp-cell-models:
	$(LP_SIM) $(LP_VERIF_DIR)/asap7_cells.v

lp-scan-shift: lp-cell-models
	$(LP_SIM) scan-shift

lp-fourstate: lp-cell-models lp-src
	$(LP_SIM) fourstate

LP_BENCH_INPUTS = $(shell cat $(LP_SRC)/bench.f 2>/dev/null) $(wildcard $(foreach run,$(ECO_BENCH_RUNS),$(LP_SRC)/tests/cases/$(run)/*))

$(LP_VERIF_DIR)/bench.sha256: lp-src FORCE
	$(call input_digest,$@,$(LP_BENCH_INPUTS),$(GRADE_BENCH_ARGS) $(GRADE_PATTERNS))

lp-power-ratio: lp-cell-models $(LP_VERIF_DIR)/bench.sha256
	cmp -s $(LP_VERIF_DIR)/bench.sha256 $(LP_VERIF_DIR)/power/bench.sha256 || rm -rf $(LP_VERIF_DIR)/power
	$(LP_SIM) power-ratio
	cp $(LP_VERIF_DIR)/bench.sha256 $(LP_VERIF_DIR)/power/bench.sha256

# The breakdown of release 2.1's routed layout, as that of release 2.0
lp-breakdown: lp-power-ratio
	$(MAKE) --no-print-directory g1250-breakdown LAYOUT_DIR=$(LP_PNR_DIR) SYNTH_NETLIST=$(LP_SYNTH_DIR)/bsc.v \
		POWER_DIR=$(LP_VERIF_DIR)/power OUT=$(LP_DIR)/breakdown

# HAND-OFF VIEWS
LP_VIEWS_DIR = $(LP_PNR_DIR)/views
LP_POWER_ARGUMENTS = VERIF_DIR=$(LP_VERIF_DIR) GATE_NETLIST=$(LP_NETLIST) BENCH_LIST=$(LP_SRC)/bench.f \
	BENCH_ARGS="$(GRADE_BENCH_ARGS)" POWER_SDC=$(GRADE_SDC) \
	POWER_ARGS_workload=+offered=$(GRADE_OFFERED) POWER_ARGS_partial=+offered=$(GRADE_PARTIAL_OFFERED)

$(eval $(call view_rules,$(LP_PNR_DIR),$(LP_VERIF_DIR)/power,$(LP_POWER_ARGUMENTS),$(GRADE_SDC),$(GRADE_CONSTRAINTS) $(LP_SETTINGS) $(LP_PNR_DIR)/bsc_1250_period.sdc))

$(LP_PNR_DIR)/bsc_1250_period.sdc: $(GRADE_PERIOD)
	mkdir -p $(dir $@)
	cp $< $@

$(LP_PNR_DIR)/views.done: export FLOW_SETTINGS = $(LP_SETTINGS)
$(LP_PNR_DIR)/views.power: lp-power-ratio

.PHONY: lp-views lp-check-views lp-check-sdc lp-check-abstract lp-check-abstract-equal
lp-views: $(LP_PNR_DIR)/views.done $(LP_PNR_DIR)/views.power
views: lp-views

lp-check-views:
	python3 checks/check_views.py --views $(LP_VIEWS_DIR) --def $(LP_PNR_DIR)/6_final.def --out $(LP_CHECKS_DIR)/views \
		--sdc $(GRADE_SDC) --limits signoff/bsc_1250.limits.toml \
		--known 'reg_wdata[17]:setup' --known 'reg_wdata[17]:hold'

lp-check-sdc:
	$(MAKE) --no-print-directory check-sdc CHECK_VIEWS_DIR=$(LP_VIEWS_DIR) CHECKS_DIR=$(LP_CHECKS_DIR) \
		PROJECT_SDC_PREFIX=constraints/bsc_1250_ FLOW_SETTINGS="$(LP_SETTINGS)"

lp-check-abstract:
	$(MAKE) --no-print-directory check-abstract CHECK_VIEWS_DIR=$(LP_VIEWS_DIR) CHECKS_DIR=$(LP_CHECKS_DIR)

# The drop-in: release 2.1's abstract against release 2.0's, pin by pin
lp-check-abstract-equal:
	python3 checks/abstract_equal.py $(GRADE_VIEWS_DIR)/bsc.lef $(LP_VIEWS_DIR)/bsc.lef

# CONTINUOUS INTEGRATION
# Release 2.1 through placement: the early sign-off of its placed layout, equivalence of the placed
# netlist with the RTL, and the floorplan and scan targets.

.PHONY: lp-early lp-eq-place lp-check-placed lp-ci
lp-early: $(LP_PNR_DIR)/2_place.def
	signoff run signoff/bsc_1250_lp.toml --early $< --out $(BUILD)/signoff-lp-early

lp-eq-place: RTL_FILES = $(shell grep -v '^\s*\(#\|//\|$$\)' $(LP_SRC)/files.f)
lp-eq-place: $(LP_PNR_DIR)/2_place.v $(LP_SYNTH_DIR)/bsc.v
	mkdir -p $(LP_EQ_DIR)
	$(call reference,$(LP_EQ_DIR)/place_reference.v,$(LANES),$(EQ_PLACE_DROPPED))
	$(call equivalence,$(LP_EQ_DIR)/place,$(EQ_PLACE_JOB),$(LP_EQ_DIR)/place_reference.v,$(LP_PNR_DIR)/2_place.v,$(LP_SYNTH_DIR)/stages,$(EQ_PLACE_DROPPED))

lp-check-placed: $(LP_PNR_DIR)/2_place.def
	python3 checks/floorplan_targets.py $< --floorplan-def $(LP_PNR_DIR)/1_floorplan.def \
		$(foreach file,flow/settings.tcl $(LP_SETTINGS),--settings $(file)) --chains $(LP_CHAINS) --exempt '$(SPARE_CELLS)'

lp-ci: lp-place lp-check-placed lp-eq-place lp-early

# PICTURE
picture: doc/images/bsc_1250_lp.png

doc/images/bsc_1250_lp.png: $(LP_PNR_DIR)/6_final.def flow/picture.tcl
	mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< PICTURE=$(LP_PNR_DIR)/picture_final.png PICTURE_WIDTH=1200 PICTURE_WIRES=true \
		openroad -exit -no_splash flow/picture.tcl > $(LP_PNR_DIR)/picture_final.log
	command -v pngquant > /dev/null || { apt-get update -q && apt-get install -y -q pngquant; }
	pngquant 16 --force --output $@ $(LP_PNR_DIR)/picture_final.png

# DRC WINDOWS
# Sign-off's DRC draws on release 2.1's layout ('signoff run signoff/bsc_1250_lp.toml --only drc --seed N
# --out build/g1250lp/drc/seedN'), and the flow's deck on cuts of the windows that no draw reached.
LP_DRC_RUNS ?= $(sort $(patsubst %/report.json,%,$(wildcard $(LP_DIR)/drc/default/report.json $(LP_DIR)/drc/seed*[0-9]/report.json)))

.PHONY: lp-drc-windows lp-drc-windows-cache lp-drc-rest
lp-drc-windows:
	python3 checks/drc_windows.py $(LP_PNR_DIR)/6_final.def $(LP_DRC_RUNS) --cache $(LP_DIR)/drc/windows.json

lp-drc-windows-cache:
	python3 checks/drc_windows.py $(LP_PNR_DIR)/6_final.def $(LP_DRC_RUNS) --cache $(LP_DIR)/drc/windows.json \
		|| [ $$? -eq 2 ]

lp-drc-rest: lp-drc-windows-cache
	python3 checks/drc_rest.py $(LP_PNR_DIR)/6_final.def $(LP_PNR_DIR)/6_final.gds \
		$(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc $(LP_DRC_RUNS) --cache $(LP_DIR)/drc/windows.json \
		--out $(LP_DIR)/drc/rest$(if $(DRC_PLANT),-plant) --jobs $(DRC_JOBS) $(DRC_PLANT)
