# BREAKDOWN OF A ROUTED LAYOUT
# Cells by origin, and standard-cell power by timer group, origin and module at full load and idle,
# with the netlist, parasitics and activity of the layout's last power run. The defaults are target
# variables, so that a value given on the command line still wins over them.
BREAKDOWN_THREADS = 4
BREAKDOWN_SDC = constraints/bsc_1250_func.sdc

.PHONY: g1250-breakdown
g1250-breakdown: LAYOUT_DIR = build/g1250/pnr
g1250-breakdown: SYNTH_NETLIST = build/g1250/synth/bsc.v
g1250-breakdown: POWER_DIR = build/g1250/verif/power
g1250-breakdown: OUT = build/g1250/breakdown

# The two power runs go side by side. Their tables are removed first, so a failed run leaves none
# behind for the classification to read.
g1250-breakdown:
	mkdir -p $(OUT)
	rm -f $(foreach run,workload idle,$(OUT)/$(run).power.tsv $(OUT)/$(run).groups.tsv $(OUT)/$(run).masters.tsv)
	status=0; jobs=""; \
	for run in workload idle; do \
		DEF=$(POWER_DIR)/layout.def SPEF=$(POWER_DIR)/layout.spef SDC=$(BREAKDOWN_SDC) ACTIVITY=$(POWER_DIR)/$$run.saif \
		GROUP_TABLE=$(OUT)/$$run.groups.tsv MASTER_TABLE=$(OUT)/$$run.masters.tsv INSTANCE_TABLE=$(OUT)/$$run.power.tsv \
		/usr/bin/time -f "$$run %e s %M kB" -o $(OUT)/$$run.time \
		openroad -threads $(BREAKDOWN_THREADS) -exit -no_init -no_splash checks/breakdown.tcl > $(OUT)/$$run.log 2>&1 & \
		jobs="$$jobs $$!"; \
	done; \
	for job in $$jobs; do wait $$job || status=1; done; \
	for run in workload idle; do \
		grep -h 'FIGURE\|rror' $(OUT)/$$run.log | sed "s/^/$$run: /" || true; cat $(OUT)/$$run.time || true; \
	done; \
	exit $$status
	python3 checks/breakdown.py $(LAYOUT_DIR)/6_final.v --synth $(SYNTH_NETLIST) --masters $(OUT)/workload.masters.tsv \
		--workload $(OUT)/workload --workload-report $(POWER_DIR)/workload.rpt \
		--idle $(OUT)/idle --idle-report $(POWER_DIR)/idle.rpt --spares '$(or $(SPARE_CELLS),spare_*)' --out $(OUT)
