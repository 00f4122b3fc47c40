# RELEASE 2.2, THE FUNCTIONAL MENDS OF THE GRADE
# Release 2.1's sources with one patch each to the RTL, the model and the bench (eco/g1250fix/),
# synthesized and laid out again with release 2.1's flow settings and one more settings file.
FIX_DIR = $(BUILD)/g1250fix
FIX_SRC = $(FIX_DIR)/src
FIX_SYNTH_DIR = $(FIX_DIR)/synth
FIX_PNR_DIR = $(FIX_DIR)/pnr
FIX_PATCHES = $(wildcard eco/g1250fix/rtl.patch eco/g1250fix/model.patch eco/g1250fix/bench.patch)
FIX_SETTINGS = $(LP_SETTINGS) flow/settings_1250_fix.tcl
FIX_SHIFT_SDC = constraints/bsc_1250_fix_shift.sdc
FIX_CONSTRAINTS = $(GRADE_SDC) $(GRADE_SHIFT_SDC) $(FIX_SHIFT_SDC) $(GRADE_PERIOD)

# SOURCES
.PHONY: fix-src fix-synth fix-ci-signoff
fix-src: $(FIX_DIR)/src.done

$(FIX_DIR)/src.sha256: $(GRADE_DIR)/src.done FORCE
	$(call input_digest,$@,$(GRADE_DIR)/src.sha256 $(FIX_PATCHES),)

$(FIX_DIR)/src.done: $(FIX_DIR)/src.sha256
	@$(call when_changed,$<,$@,rm -rf $(FIX_SRC) && mkdir -p $(FIX_SRC) && cp -r $(GRADE_SRC)/. $(FIX_SRC)/ \
		&& for patch in $(FIX_PATCHES); do echo "applying $$patch"; \
			patch -s -d $(FIX_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done \
		&& sed 's|^rtl/|$(FIX_SRC)/rtl/|' $(FIX_SRC)/rtl/files.f > $(FIX_SRC)/files.f \
		&& sed 's|^tb/|$(FIX_SRC)/tb/|' $(FIX_SRC)/tb/bench.f > $(FIX_SRC)/bench.f \
		&& sed -i 's|$(GRADE_SRC)/|$(FIX_SRC)/|g' $(FIX_SRC)/design.json \
		&& touch $@)

# The bench of release 2.2 on its RTL, as continuous integration runs it
fix-ci-signoff: fix-src
	signoff run signoff/bsc_1250_fix.toml --only lock,design,bench --out $(BUILD)/signoff-fix-ci

# SYNTHESIS
fix-synth: $(FIX_SYNTH_DIR)/bsc.v

$(FIX_SYNTH_DIR)/inputs.sha256: $(FIX_DIR)/src.done FORCE
	$(call input_digest,$@,$(FIX_SRC)/files.f $(FIX_SRC)/rtl/*.sv $(GRADE_SDC) $(GRADE_PERIOD) $(SYNTH_SCRIPTS),$(SYNTH_VERSION) lanes=$(LANES) $(GRADE_DONT_USE))

$(FIX_SYNTH_DIR)/bsc.v: $(FIX_SYNTH_DIR)/inputs.sha256
	@$(call when_changed,$<,$@,$(call synthesize,$(FIX_SYNTH_DIR),$(LANES),$(FIX_SRC)/files.f,$(GRADE_SDC),$(GRADE_DONT_USE)))

# LAYOUT
FIX_FLOW_SHARED = $(FLOW_SHARED) $(FIX_SETTINGS) $(FIX_CONSTRAINTS)

.PHONY: fix-floorplan fix-place fix-cts fix-groute fix-route fix-finish
fix-floorplan: $(FIX_PNR_DIR)/1_floorplan.odb
fix-place: $(FIX_PNR_DIR)/2_place.odb
fix-cts: $(FIX_PNR_DIR)/3_cts.odb
fix-groute: $(FIX_PNR_DIR)/4_groute.odb
fix-route: $(FIX_PNR_DIR)/5_droute.odb
fix-finish: $(FIX_PNR_DIR)/6_final.def $(FIX_PNR_DIR)/6_final.gds $(FIX_PNR_DIR)/6_final.v

$(FIX_PNR_DIR)/pins.tcl: $(PNR_DIR)/1_floorplan.def flow/pins_from_def.py
	mkdir -p $(FIX_PNR_DIR)
	python3 flow/pins_from_def.py $< $@

fix_stage = mkdir -p $(FIX_PNR_DIR) && /usr/bin/time -f '$(1) %e s %M kB' -o $(FIX_PNR_DIR)/$(1).time \
	env PNR_DIR=$(FIX_PNR_DIR) NETLIST=$(FIX_SYNTH_DIR)/bsc.v FLOW_SETTINGS="$(FIX_SETTINGS)" ECO_SPEF_DIR=$(FIX_SPEF_DIR) \
	$(call pnr_session,flow/$(1).tcl,$(FIX_PNR_DIR)/$(1).log) && cat $(FIX_PNR_DIR)/$(1).time

define fix_stage_rules
$(FIX_PNR_DIR)/$(1).sha256: $(2) FORCE
	$$(call input_digest,$$@,$(2) flow/$(1).tcl $(FIX_FLOW_SHARED) $(3),$(PNR_VERSION) $(FIX_SPEF_DIR))

$(FIX_PNR_DIR)/$(1).odb: $(FIX_PNR_DIR)/$(1).sha256
	@$$(call when_changed,$$<,$$@,$$(call fix_stage,$(1)))

$(FIX_PNR_DIR)/$(1).def $(FIX_PNR_DIR)/$(1).v: $(FIX_PNR_DIR)/$(1).odb ;
endef

$(eval $(call fix_stage_rules,1_floorplan,$(FIX_SYNTH_DIR)/bsc.v $(FIX_PNR_DIR)/pins.tcl))
$(eval $(call fix_stage_rules,2_place,$(FIX_PNR_DIR)/1_floorplan.odb,flow/eco_helpers.tcl))
$(eval $(call fix_stage_rules,3_cts,$(FIX_PNR_DIR)/2_place.odb))
$(eval $(call fix_stage_rules,4_groute,$(FIX_PNR_DIR)/3_cts.odb))
$(eval $(call fix_stage_rules,5_droute,$(FIX_PNR_DIR)/4_groute.odb))
$(eval $(call fix_stage_rules,6_finish,$(FIX_PNR_DIR)/5_droute.odb))
$(eval $(call fix_stage_rules,7_eco,$(FIX_PNR_DIR)/6_finish.odb))

# FINISHED LAYOUT
# FIX_SPEF_DIR names sign-off's parasitics of a routed layout, for the ECO round of 7_eco.
FIX_FINAL = $(if $(FIX_SPEF_DIR),7_eco,6_finish)

$(FIX_PNR_DIR)/6_final.def: $(FIX_PNR_DIR)/$(FIX_FINAL).odb
	cp $(FIX_PNR_DIR)/$(FIX_FINAL).def $@

$(FIX_PNR_DIR)/6_final.v: $(FIX_PNR_DIR)/6_final.def
	cp $(FIX_PNR_DIR)/$(FIX_FINAL).v $@

$(FIX_PNR_DIR)/6_final.gds: $(FIX_PNR_DIR)/6_final.def flow/gds_merge.py
	python3 flow/gds_merge.py $< $@

# OWN CHECKS
# Release 2.1's own checks on the new layout, and the register handshake's unit testbench on the
# RTL of releases 2.1 and 2.2.
FIX_CHECKS_DIR = $(FIX_DIR)/checks
FIX_VERIF_DIR = $(FIX_DIR)/verif
FIX_NETLIST ?= $(FIX_PNR_DIR)/$(FIX_FINAL).v
FIX_CHAINS ?= $(FIX_PNR_DIR)/scan_chains.txt

FIX_SIM = $(MAKE) --no-print-directory VERIF_DIR=$(FIX_VERIF_DIR) \
	GATE_NETLIST=$(FIX_NETLIST) SCAN_CHAINS=$(FIX_CHAINS) \
	RTL_LIST=$(FIX_SRC)/files.f RTL_MODELS="$(wildcard $(FIX_SRC)/sim/*.sv)" \
	BENCH_LIST=$(FIX_SRC)/bench.f SYNTH_NETLIST=$(FIX_SYNTH_DIR)/bsc.v \
	BENCH_ARGS="$(GRADE_BENCH_ARGS)" POWER_SDC=$(GRADE_SDC) \
	POWER_ARGS_workload=+offered=$(GRADE_OFFERED) POWER_ARGS_partial=+offered=$(GRADE_PARTIAL_OFFERED)

.PHONY: fix-own-checks fix-check-model fix-check-cells fix-check-ir-sources fix-check-floorplan fix-check-straps
.PHONY: fix-cell-models fix-scan-shift fix-fourstate fix-power-ratio fix-breakdown reg-reset-test

fix-own-checks: fix-check-model fix-check-cells fix-check-ir-sources fix-check-floorplan fix-check-straps \
	fix-scan-shift fix-fourstate fix-power-ratio metal-src egress-test prove-egress fix-unmended-fails
	$(MAKE) --no-print-directory reg-reset-test

fix-check-model: fix-src
	rm -rf $(FIX_CHECKS_DIR)/cases
	$(call model_check,$(FIX_SRC)/model,$(FIX_SRC)/tests/cases,$(FIX_CHECKS_DIR)/cases)
	python3 tests/cases/checks/run_cases.py

fix-check-cells:
	python3 checks/cell_shares.py $(FIX_PNR_DIR)/6_final.v --exempt '$(SPARE_CELLS)'

fix-check-ir-sources:
	$(call ir_sources_match,$(FIX_PNR_DIR)/6_final.def,signoff/bsc_1250_fix.toml,$(FIX_CHECKS_DIR))

fix-check-floorplan:
	python3 checks/floorplan_targets.py $(FIX_PNR_DIR)/6_final.def --floorplan-def $(FIX_PNR_DIR)/1_floorplan.def \
		$(foreach file,flow/settings.tcl $(FIX_SETTINGS),--settings $(file)) --chains $(FIX_CHAINS) --exempt '$(SPARE_CELLS)' \
		--synchronizer 'u_cfg_reset_clk.stage*=cfg_rst_n'

fix-check-straps:
	python3 checks/m7_straps.py $(PNR_DIR)/6_final.def $(FIX_PNR_DIR)/6_final.def

fix-cell-models:
	$(FIX_SIM) $(FIX_VERIF_DIR)/asap7_cells.v

fix-scan-shift: fix-cell-models
	$(FIX_SIM) scan-shift

fix-fourstate: fix-cell-models fix-src
	$(FIX_SIM) fourstate

FIX_BENCH_INPUTS = $(shell cat $(FIX_SRC)/bench.f 2>/dev/null) $(wildcard $(foreach run,$(ECO_BENCH_RUNS),$(FIX_SRC)/tests/cases/$(run)/*))

$(FIX_VERIF_DIR)/bench.sha256: fix-src FORCE
	$(call input_digest,$@,$(FIX_BENCH_INPUTS),$(GRADE_BENCH_ARGS) $(GRADE_PATTERNS))

fix-power-ratio: fix-cell-models $(FIX_VERIF_DIR)/bench.sha256
	cmp -s $(FIX_VERIF_DIR)/bench.sha256 $(FIX_VERIF_DIR)/power/bench.sha256 || rm -rf $(FIX_VERIF_DIR)/power
	$(FIX_SIM) power-ratio
	cp $(FIX_VERIF_DIR)/bench.sha256 $(FIX_VERIF_DIR)/power/bench.sha256

fix-breakdown: fix-power-ratio
	$(MAKE) --no-print-directory g1250-breakdown LAYOUT_DIR=$(FIX_PNR_DIR) SYNTH_NETLIST=$(FIX_SYNTH_DIR)/bsc.v \
		POWER_DIR=$(FIX_VERIF_DIR)/power OUT=$(FIX_DIR)/breakdown

# The register handshake against core resets, at the grade's clocks. It must pass on release 2.2's RTL
# and fail on release 2.1's (REG_RESET_EXPECT=fail with REG_RESET_SRC naming that copy).
REG_RESET_SRC ?= $(FIX_SRC)
REG_RESET_EXPECT ?= pass
REG_RESET_TB = tests/regs/reg_reset_tb.sv

reg-reset-test:
	test -s $(REG_RESET_SRC)/files.f || { echo "$(REG_RESET_SRC)/files.f does not exist"; exit 1; }
	mkdir -p $(FIX_DIR)/regs
	$(call unit_simulate,-f $(REG_RESET_SRC)/files.f $(REG_RESET_SRC)/sim/*.sv $(REG_RESET_TB),reg_reset_tb,1) \
		> $(FIX_DIR)/regs/$(REG_RESET_EXPECT).log 2>&1 && result=pass || result=fail; \
		grep -E '^(REG RESET|FIGURE)' $(FIX_DIR)/regs/$(REG_RESET_EXPECT).log || true; \
		echo "reg_reset_tb on $(REG_RESET_SRC): $$result, expected $(REG_RESET_EXPECT)"; test $$result = $(REG_RESET_EXPECT)

# The three runs that hold the mends' tests, and the handshake's unit testbench, on release 2.1's RTL
# with release 2.2's model and bench: each must fail there.
FIX_UNMENDED = $(FIX_DIR)/unmended
FIX_UNMENDED_RUNS = errors config cfg_reset

.PHONY: fix-unmended-fails
fix-unmended-fails: fix-src
	rm -rf $(FIX_UNMENDED) && mkdir -p $(FIX_UNMENDED) && cp -r $(FIX_SRC)/. $(FIX_UNMENDED)/
	cp $(GRADE_SRC)/rtl/*.sv $(FIX_UNMENDED)/rtl/
	sed -i 's|$(FIX_SRC)/|$(FIX_UNMENDED)/|' $(FIX_UNMENDED)/files.f $(FIX_UNMENDED)/bench.f
	for run in $(FIX_UNMENDED_RUNS); do \
		$(call simulate_copy,$(FIX_UNMENDED),$$run) $(GRADE_BENCH_ARGS) > $(FIX_UNMENDED)/$$run.log 2>&1 && result=pass || result=fail; \
		grep -q '^BENCH FAIL' $(FIX_UNMENDED)/$$run.log || result=pass; \
		echo "$$run on release 2.1's RTL: $$result, expected fail: $$(grep -h '^BENCH' $(FIX_UNMENDED)/$$run.log | head -n 1)"; \
		test $$result = fail || exit 1; done
	$(MAKE) --no-print-directory reg-reset-test REG_RESET_SRC=$(FIX_UNMENDED) REG_RESET_EXPECT=fail

# HAND-OFF VIEWS
FIX_VIEWS_DIR = $(FIX_PNR_DIR)/views
FIX_POWER_ARGUMENTS = VERIF_DIR=$(FIX_VERIF_DIR) GATE_NETLIST=$(FIX_NETLIST) BENCH_LIST=$(FIX_SRC)/bench.f \
	BENCH_ARGS="$(GRADE_BENCH_ARGS)" POWER_SDC=$(GRADE_SDC) \
	POWER_ARGS_workload=+offered=$(GRADE_OFFERED) POWER_ARGS_partial=+offered=$(GRADE_PARTIAL_OFFERED)

$(eval $(call view_rules,$(FIX_PNR_DIR),$(FIX_VERIF_DIR)/power,$(FIX_POWER_ARGUMENTS),$(GRADE_SDC),$(FIX_CONSTRAINTS) $(FIX_SETTINGS) $(FIX_PNR_DIR)/bsc_1250_period.sdc))

$(FIX_PNR_DIR)/bsc_1250_period.sdc: $(GRADE_PERIOD)
	mkdir -p $(dir $@)
	cp $< $@

$(FIX_PNR_DIR)/views.done: export FLOW_SETTINGS = $(FIX_SETTINGS)
$(FIX_PNR_DIR)/views.power: fix-power-ratio

.PHONY: fix-views fix-check-views fix-check-sdc fix-check-abstract fix-check-abstract-equal
fix-views: $(FIX_PNR_DIR)/views.done $(FIX_PNR_DIR)/views.power
views: fix-views

fix-check-views:
	python3 checks/check_views.py --views $(FIX_VIEWS_DIR) --def $(FIX_PNR_DIR)/6_final.def --out $(FIX_CHECKS_DIR)/views \
		--sdc $(GRADE_SDC) --limits signoff/bsc_1250.limits.toml --none-known

fix-check-sdc:
	$(MAKE) --no-print-directory check-sdc CHECK_VIEWS_DIR=$(FIX_VIEWS_DIR) CHECKS_DIR=$(FIX_CHECKS_DIR) \
		PROJECT_SDC_PREFIX=constraints/bsc_1250_ PROJECT_SHIFT_SDC=$(FIX_SHIFT_SDC) FLOW_SETTINGS="$(FIX_SETTINGS)"

fix-check-abstract:
	$(MAKE) --no-print-directory check-abstract CHECK_VIEWS_DIR=$(FIX_VIEWS_DIR) CHECKS_DIR=$(FIX_CHECKS_DIR)

# The drop-in: release 2.2's abstract against release 2.1's, pin by pin
fix-check-abstract-equal:
	python3 checks/abstract_equal.py $(LP_VIEWS_DIR)/bsc.lef $(FIX_VIEWS_DIR)/bsc.lef

# CONTINUOUS INTEGRATION
# Release 2.2 through placement: its bench under sign-off, the early sign-off of its placed layout,
# equivalence of the placed netlist with its RTL, and the floorplan and scan targets.
FIX_EQ_DIR = $(FIX_DIR)/eq

.PHONY: fix-early fix-eq-place fix-check-placed fix-ci
fix-early: $(FIX_PNR_DIR)/2_place.def
	signoff run signoff/bsc_1250_fix.toml --early $< --out $(BUILD)/signoff-fix-early

fix-eq-place: RTL_FILES = $(shell grep -v '^\s*\(#\|//\|$$\)' $(FIX_SRC)/files.f)
fix-eq-place: $(FIX_PNR_DIR)/2_place.v $(FIX_SYNTH_DIR)/bsc.v
	mkdir -p $(FIX_EQ_DIR)
	$(call reference,$(FIX_EQ_DIR)/place_reference.v,$(LANES),$(EQ_PLACE_DROPPED))
	$(call equivalence,$(FIX_EQ_DIR)/place,$(EQ_PLACE_JOB),$(FIX_EQ_DIR)/place_reference.v,$(FIX_PNR_DIR)/2_place.v,$(FIX_SYNTH_DIR)/stages,$(EQ_PLACE_DROPPED))

fix-check-placed: $(FIX_PNR_DIR)/2_place.def
	python3 checks/floorplan_targets.py $< --floorplan-def $(FIX_PNR_DIR)/1_floorplan.def \
		$(foreach file,flow/settings.tcl $(FIX_SETTINGS),--settings $(file)) --chains $(FIX_CHAINS) --exempt '$(SPARE_CELLS)' \
		--synchronizer 'u_cfg_reset_clk.stage*=cfg_rst_n'

fix-ci: fix-ci-signoff fix-place fix-check-placed fix-eq-place fix-early
	$(MAKE) --no-print-directory reg-reset-test

# PICTURE
picture: doc/images/bsc_1250_fix.png

doc/images/bsc_1250_fix.png: $(FIX_PNR_DIR)/6_final.def flow/picture.tcl
	mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< PICTURE=$(FIX_PNR_DIR)/picture_final.png PICTURE_WIDTH=1200 PICTURE_WIRES=true \
		openroad -exit -no_splash flow/picture.tcl > $(FIX_PNR_DIR)/picture_final.log
	command -v pngquant > /dev/null || { apt-get update -q && apt-get install -y -q pngquant; }
	pngquant 16 --force --output $@ $(FIX_PNR_DIR)/picture_final.png

# DRC WINDOWS
# Sign-off's DRC draws on release 2.2's layout ('signoff run signoff/bsc_1250_fix.toml --only drc --seed N
# --out build/g1250fix/drc/seedN'), and the flow's deck on cuts of the windows that no draw reached.
FIX_DRC_RUNS ?= $(sort $(patsubst %/report.json,%,$(wildcard $(FIX_DIR)/drc/default/report.json $(FIX_DIR)/drc/seed*[0-9]/report.json)))

.PHONY: fix-drc-windows fix-drc-windows-cache fix-drc-rest
fix-drc-windows:
	python3 checks/drc_windows.py $(FIX_PNR_DIR)/6_final.def $(FIX_DRC_RUNS) --cache $(FIX_DIR)/drc/windows.json

fix-drc-windows-cache:
	python3 checks/drc_windows.py $(FIX_PNR_DIR)/6_final.def $(FIX_DRC_RUNS) --cache $(FIX_DIR)/drc/windows.json \
		|| [ $$? -eq 2 ]

fix-drc-rest: fix-drc-windows-cache
	python3 checks/drc_rest.py $(FIX_PNR_DIR)/6_final.def $(FIX_PNR_DIR)/6_final.gds \
		$(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc $(FIX_DRC_RUNS) --cache $(FIX_DIR)/drc/windows.json \
		--out $(FIX_DIR)/drc/rest$(if $(DRC_PLANT),-plant) --jobs $(DRC_JOBS) $(DRC_PLANT)

# MUTANT 96
# Sign-off's mutant 96 holds at 1 the condition that sets the section decode's toggle_missed, which
# then also rises while a descriptor that opens a slot waits, or before the first slot; neither
# changes a slot boundary. The proof compares the module at its ports with test_enable low.
.PHONY: fix-prove-mutant96
fix-prove-mutant96: fix-src
	cd $(FIX_SRC) && sh tests/formal/prove_patch.sh --functional $(CURDIR)/tests/formal/fix_mutant96.patch \
		$(CURDIR)/$(FORMAL_DIR)/fix_mutant96 $(PROOF_SECONDS)
