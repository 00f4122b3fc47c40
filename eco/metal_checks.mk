# OWN CHECKS ON THE METAL ECO LAYOUT
# The own checks of release 1.0 on the release 1.2 sources and the metal ECO layout as they stand.
# Nothing here starts the ECO, so a missing layout file fails the check that reads it.
METAL_CHECKS_DIR = $(METAL_DIR)/checks
METAL_VERIF_DIR = $(METAL_DIR)/verif
METAL_NETLIST ?= $(METAL_PNR_DIR)/6_finish.v
METAL_CHAINS ?= $(METAL_PNR_DIR)/scan_chains.txt

METAL_SIM = $(MAKE) --no-print-directory VERIF_DIR=$(METAL_VERIF_DIR) \
	GATE_NETLIST=$(METAL_NETLIST) SCAN_CHAINS=$(METAL_CHAINS) \
	RTL_LIST=$(METAL_SRC)/files.f RTL_MODELS="$(wildcard $(METAL_SRC)/sim/*.sv)" \
	BENCH_LIST=$(METAL_SRC)/bench.f SYNTH_NETLIST=$(METAL_SYNTH_DIR)/bsc.v

.PHONY: metal-own-checks metal-check-model metal-check-cells metal-check-ir-sources metal-check-floorplan
.PHONY: metal-cell-models metal-bench-cases metal-scan-shift metal-fourstate metal-power-ratio

metal-own-checks: metal-check-model metal-check-cells metal-check-ir-sources metal-check-floorplan \
	metal-scan-shift metal-fourstate metal-power-ratio check-metal-goal metal-check-m1 metal-eq-capture

metal-check-model: metal-src
	rm -rf $(METAL_CHECKS_DIR)/cases
	$(call model_check,$(METAL_SRC)/model,$(METAL_SRC)/tests/cases,$(METAL_CHECKS_DIR)/cases)
	python3 tests/cases/checks/run_cases.py

# Spares that the ECO took are logic now and count like any other cell; the exemption covers only
# flops, and no spare flop is used.
metal-check-cells:
	python3 checks/cell_shares.py $(METAL_PNR_DIR)/6_final.v --exempt '$(SPARE_CELLS)'

metal-check-ir-sources:
	$(call ir_sources_match,$(METAL_PNR_DIR)/6_final.def,signoff/bsc_metal.toml,$(METAL_CHECKS_DIR))

metal-check-floorplan:
	python3 checks/floorplan_targets.py $(METAL_PNR_DIR)/6_final.def --floorplan-def $(PNR_DIR)/1_floorplan.def \
		--settings flow/settings.tcl --chains $(METAL_CHAINS) --exempt '$(SPARE_CELLS)'

# SIMULATION
metal-cell-models:
	$(METAL_SIM) $(METAL_VERIF_DIR)/asap7_cells.v

metal-scan-shift: metal-cell-models
	$(METAL_SIM) scan-shift

metal-bench-cases: metal-src
	if grep -q '`__FILE__' $(METAL_SRC)/tb/bsc_tb.sv && grep -qx '$(METAL_SRC)/tb/bsc_tb.sv' $(METAL_SRC)/bench.f; then \
		echo "the patched bench reads $(METAL_SRC)/tests/cases"; \
	else for run in $(ECO_BENCH_RUNS); do \
		diff -rq tests/cases/$$run $(METAL_SRC)/tests/cases/$$run \
		|| { echo "the patched model's $$run case is not the one that the bench reads"; exit 1; }; done; fi

metal-fourstate: metal-cell-models metal-bench-cases
	$(METAL_SIM) fourstate

METAL_BENCH_INPUTS = $(shell cat $(METAL_SRC)/bench.f) $(wildcard $(foreach run,$(ECO_BENCH_RUNS),tests/cases/$(run)/* $(METAL_SRC)/tests/cases/$(run)/*))

$(METAL_VERIF_DIR)/bench.sha256: metal-src FORCE
	$(call input_digest,$@,$(METAL_BENCH_INPUTS),)

metal-power-ratio: metal-cell-models metal-bench-cases $(METAL_VERIF_DIR)/bench.sha256
	cmp -s $(METAL_VERIF_DIR)/bench.sha256 $(METAL_VERIF_DIR)/power/bench.sha256 || rm -rf $(METAL_VERIF_DIR)/power
	$(METAL_SIM) power-ratio
	cp $(METAL_VERIF_DIR)/bench.sha256 $(METAL_VERIF_DIR)/power/bench.sha256

# HELD M1
# Sign-off's frozen check counts every V1 via as an M1 change. This holds the M1 mask itself: no M1
# wire changes, and each V1 via that the ECO adds or removes lies inside its pins' M1.
.PHONY: metal-check-m1
metal-check-m1:
	python3 checks/held_m1.py $(ECO_PNR_DIR)/6_final.def $(METAL_PNR_DIR)/6_final.def --tech-lef $(METAL_TECH_LEF) \
		--cell-lef '$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef'

# CAPTURE IN TEST MODE
# Sign-off's equivalence holds scan_mode at 0. Bits 0 and 1 of each counter load through their scan
# multiplexer on a read, with a select that takes the core reset, and in scan_mode that reset
# bypasses its synchronizer. This run compares the layout's netlist with the release 1.2 RTL from
# reset, with scan_en held at 0 and scan_mode free, so every capture cycle of a test from a reachable
# state is covered.
METAL_EQ_DIR = $(METAL_DIR)/eq

.PHONY: metal-eq-capture
metal-eq-capture: RTL_FILES = $(shell grep -v '^\s*\(#\|//\|$$\)' $(METAL_SRC)/files.f)
metal-eq-capture: metal-src
	test -s $(METAL_NETLIST) || { echo "$(METAL_NETLIST) does not exist"; exit 1; }
	test -d $(METAL_SYNTH_DIR)/stages || { echo "$(METAL_SYNTH_DIR)/stages does not exist"; exit 1; }
	mkdir -p $(METAL_EQ_DIR)
	$(call reference,$(METAL_EQ_DIR)/capture_reference.v,$(LANES),$(EQ_PLACE_DROPPED))
	@$(call equivalence,$(METAL_EQ_DIR)/capture,$(EQ_PLACE_JOB),$(METAL_EQ_DIR)/capture_reference.v,$(METAL_NETLIST),$(METAL_SYNTH_DIR)/stages,$(EQ_PLACE_DROPPED)) \
		|| { echo "MISS capture: $(METAL_NETLIST) is not proved equal to the release 1.2 RTL with scan_en at 0"; exit 1; }
	@echo "CAPTURE EQUIVALENT"

# REROUTED NETS BOUND
# The nets_rerouted goal of the release 1.2 configuration must be the number of nets in the ECO
# script's edit list, which is written before any wire is touched.
.PHONY: metal-goal-table check-metal-goal
metal-goal-table:
	mkdir -p $(METAL_CHECKS_DIR)
	python3 eco/metal_goal.py $(METAL_PNR_DIR)/metal_edits.txt > $(METAL_CHECKS_DIR)/goal.toml

check-metal-goal: metal-goal-table
	sed -n '/^# BEGIN generated by eco\/metal_goal.py/,/^# END generated/p' signoff/bsc_metal.toml | sed '1d;$$d' > $(METAL_CHECKS_DIR)/goal.used
	@diff $(METAL_CHECKS_DIR)/goal.used $(METAL_CHECKS_DIR)/goal.toml \
		|| { echo "MISS signoff/bsc_metal.toml: the nets_rerouted bound differs from the ECO script's edit list"; exit 1; }
	@echo "REROUTED NETS BOUND MATCHES"

# HAND-OFF VIEWS
METAL_VIEWS_DIR = $(METAL_PNR_DIR)/views
METAL_POWER_ARGUMENTS = VERIF_DIR=$(METAL_VERIF_DIR) GATE_NETLIST=$(METAL_NETLIST) BENCH_LIST=$(METAL_SRC)/bench.f

$(eval $(call view_rules,$(METAL_PNR_DIR),$(METAL_VERIF_DIR)/power,$(METAL_POWER_ARGUMENTS)))

.PHONY: metal-views metal-check-views metal-check-sdc metal-check-abstract
metal-views: $(METAL_PNR_DIR)/views.done $(METAL_PNR_DIR)/views.power
views: metal-views

metal-check-views:
	python3 checks/check_views.py --views $(METAL_VIEWS_DIR) --def $(METAL_PNR_DIR)/6_final.def --out $(METAL_CHECKS_DIR)/views \
		--known 'reg_wdata[0]:setup'

metal-check-sdc:
	$(MAKE) --no-print-directory check-sdc CHECK_VIEWS_DIR=$(METAL_VIEWS_DIR) CHECKS_DIR=$(METAL_CHECKS_DIR)

metal-check-abstract:
	$(MAKE) --no-print-directory check-abstract CHECK_VIEWS_DIR=$(METAL_VIEWS_DIR) CHECKS_DIR=$(METAL_CHECKS_DIR)

$(METAL_PNR_DIR)/views.power: metal-power-ratio

# DRC WINDOWS
# Sign-off's DRC draws on the metal ECO layout ('signoff run signoff/bsc_metal.toml --only drc
# --seed N --out build/metal/drc/seedN'), and the flow's deck on cuts of the windows that no draw
# reached.
METAL_DRC_RUNS ?= $(sort $(patsubst %/report.json,%,$(wildcard $(METAL_DIR)/drc/default/report.json $(METAL_DIR)/drc/seed*[0-9]/report.json)))

.PHONY: metal-drc-windows metal-drc-windows-cache metal-drc-rest
metal-drc-windows:
	python3 checks/drc_windows.py $(METAL_PNR_DIR)/6_final.def $(METAL_DRC_RUNS) --cache $(METAL_DIR)/drc/windows.json

metal-drc-windows-cache:
	python3 checks/drc_windows.py $(METAL_PNR_DIR)/6_final.def $(METAL_DRC_RUNS) --cache $(METAL_DIR)/drc/windows.json \
		|| [ $$? -eq 2 ]

metal-drc-rest: metal-drc-windows-cache
	python3 checks/drc_rest.py $(METAL_PNR_DIR)/6_final.def $(METAL_PNR_DIR)/6_final.gds \
		$(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc $(METAL_DRC_RUNS) --cache $(METAL_DIR)/drc/windows.json \
		--out $(METAL_DIR)/drc/rest$(if $(DRC_PLANT),-plant) --jobs $(DRC_JOBS) $(DRC_PLANT)

# SPARES LEFT
# The largest distance from a core point outside the SRAMs to the nearest spare of each kind that
# the ECO left free.
.PHONY: metal-spare-reach
metal-spare-reach:
	mkdir -p $(METAL_CHECKS_DIR)
	awk '$$1 == "used" {print $$2}' $(METAL_PNR_DIR)/metal_spares.txt > $(METAL_CHECKS_DIR)/spares_used.txt
	grep -v -w -F -f $(METAL_CHECKS_DIR)/spares_used.txt $(METAL_PNR_DIR)/spares.txt > $(METAL_CHECKS_DIR)/spares_left.txt
	python3 checks/spare_reach.py $(METAL_PNR_DIR)/6_final.def $(METAL_CHECKS_DIR)/spares_left.txt \
		--macro fakeram_256x128 16.72 84.0 --macro fakeram7_256x32 8.36 42.0

# PICTURE
# The metal ECO layout's placement with the spares that it used marked.
picture: doc/images/bsc_metal.png

doc/images/bsc_metal.png: $(METAL_PNR_DIR)/6_final.def $(METAL_PNR_DIR)/metal_edits.txt flow/eco_picture.py
	mkdir -p $(dir $@)
	python3 flow/eco_picture.py $(METAL_PNR_DIR)/6_final.def $(METAL_PNR_DIR)/metal_spares.txt $@ \
		--width 1200 --macro-size fakeram_256x128 16.72 84.0 --macro-size fakeram7_256x32 8.36 42.0
