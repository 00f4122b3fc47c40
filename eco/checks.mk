# OWN CHECKS ON THE ECO LAYOUT
# The own checks of release 1.0 on the ECO folder's files as they stand. Nothing here starts the
# patch or the repair round, so a missing layout file fails the check that reads it.
ECO_CHECKS_DIR = $(ECO_DIR)/checks
ECO_VERIF_DIR = $(ECO_DIR)/verif
ECO_NETLIST ?= $(ECO_PNR_DIR)/6_finish.v
ECO_CHAINS ?= $(ECO_PNR_DIR)/scan_chains.txt

# Spare cells are on no clock tree and no scan chain, with their inputs tied and their outputs
# open, so the chain rules and the clock-gate share leave them out. A pattern that matches nothing,
# and a matched flop that is chained or has a clock, fail the check.
SPARE_CELLS = spare_*

# The simulation targets of release 1.0 on the patched sources and the ECO netlist
ECO_SIM = $(MAKE) --no-print-directory VERIF_DIR=$(ECO_VERIF_DIR) \
	GATE_NETLIST=$(ECO_NETLIST) SCAN_CHAINS=$(ECO_CHAINS) \
	RTL_LIST=$(ECO_SRC)/files.f RTL_MODELS="$(wildcard $(ECO_SRC)/sim/*.sv)" \
	BENCH_LIST=$(ECO_SRC)/bench.f SYNTH_NETLIST=$(ECO_SYNTH_DIR)/bsc.v

.PHONY: eco-own-checks eco-check-model eco-check-cells eco-check-ir-sources eco-check-floorplan
.PHONY: eco-cell-models eco-bench-cases eco-scan-shift eco-fourstate eco-power-ratio

eco-own-checks: eco-check-model eco-check-cells eco-check-ir-sources eco-check-floorplan \
	eco-scan-shift eco-fourstate eco-power-ratio

eco-check-model: eco-src
	rm -rf $(ECO_CHECKS_DIR)/cases
	$(call model_check,$(ECO_SRC)/model,$(ECO_SRC)/tests/cases,$(ECO_CHECKS_DIR)/cases)
	python3 tests/cases/checks/run_cases.py

eco-check-cells:
	python3 checks/cell_shares.py $(ECO_PNR_DIR)/6_final.v --exempt '$(SPARE_CELLS)'

eco-check-ir-sources:
	$(call ir_sources_match,$(ECO_PNR_DIR)/6_final.def,signoff/bsc_eco.toml,$(ECO_CHECKS_DIR))

# The starting utilization is the base's, since the ECO keeps its floorplan.
eco-check-floorplan:
	python3 checks/floorplan_targets.py $(ECO_PNR_DIR)/6_final.def --floorplan-def $(PNR_DIR)/1_floorplan.def \
		--settings flow/settings.tcl --chains $(ECO_CHAINS) --exempt '$(SPARE_CELLS)'

# SIMULATION
eco-cell-models:
	$(ECO_SIM) $(ECO_VERIF_DIR)/asap7_cells.v

eco-scan-shift: eco-cell-models
	$(ECO_SIM) scan-shift

# The patched bench finds its cases beside its own source, from the path that the file list gives
# it. Where a bench reads tests/cases under the folder that it runs in instead, the project's root
# here as in sign-off, the patched model's cases of the runs below must equal those.
ECO_BENCH_RUNS = idle workload partial

eco-bench-cases: eco-src
	if grep -q '`__FILE__' $(ECO_SRC)/tb/bsc_tb.sv && grep -qx '$(ECO_SRC)/tb/bsc_tb.sv' $(ECO_SRC)/bench.f; then \
		echo "the patched bench reads $(ECO_SRC)/tests/cases"; \
	else for run in $(ECO_BENCH_RUNS); do \
		diff -rq tests/cases/$$run $(ECO_SRC)/tests/cases/$$run \
		|| { echo "the patched model's $$run case is not the one that the bench reads"; exit 1; }; done; fi

eco-fourstate: eco-cell-models eco-bench-cases
	$(ECO_SIM) fourstate

# The activity runs are taken again whenever the bench or its cases change.
ECO_BENCH_INPUTS = $(shell cat $(ECO_SRC)/bench.f) $(wildcard $(foreach run,$(ECO_BENCH_RUNS),tests/cases/$(run)/* $(ECO_SRC)/tests/cases/$(run)/*))

$(ECO_VERIF_DIR)/bench.sha256: eco-src FORCE
	$(call input_digest,$@,$(ECO_BENCH_INPUTS),)

eco-power-ratio: eco-cell-models eco-bench-cases $(ECO_VERIF_DIR)/bench.sha256
	cmp -s $(ECO_VERIF_DIR)/bench.sha256 $(ECO_VERIF_DIR)/power/bench.sha256 || rm -rf $(ECO_VERIF_DIR)/power
	$(ECO_SIM) power-ratio
	cp $(ECO_VERIF_DIR)/bench.sha256 $(ECO_VERIF_DIR)/power/bench.sha256
