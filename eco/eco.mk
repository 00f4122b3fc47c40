# RELEASE 1.1 ECO
# The frozen sources stay as they are. The patches below are applied to a copy under ECO_SRC, which
# the patched synthesis, the ECO stage and the ECO sign-off configuration read.
ECO_DIR = $(BUILD)/eco
ECO_SRC = $(ECO_DIR)/src
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_PATCHES = $(wildcard eco/rtl.patch eco/model.patch eco/bench.patch)
ECO_COPIED = rtl model tb tests sim design.json

.PHONY: eco-src eco-synth

eco-src: $(ECO_DIR)/src.done

$(ECO_DIR)/src.sha256: FORCE
	$(call input_digest,$@,$(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f | sort) eco/design_paths.py,)

# Paths in the copy's file lists and design file name the copy, so that tools run from the project's
# root read the patched files.
$(ECO_DIR)/src.done: $(ECO_DIR)/src.sha256
	@$(call when_changed,$<,$@,rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r $(ECO_COPIED) $(ECO_SRC)/ \
		&& for patch in $(ECO_PATCHES); do echo "applying $$patch"; \
			patch -s -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done \
		&& sed 's|^rtl/|$(ECO_SRC)/rtl/|' $(ECO_SRC)/rtl/files.f > $(ECO_SRC)/files.f \
		&& sed 's|^tb/|$(ECO_SRC)/tb/|' $(ECO_SRC)/tb/bench.f > $(ECO_SRC)/bench.f \
		&& python3 eco/design_paths.py $(ECO_SRC)/design.json $(ECO_SRC) \
		&& touch $@)

# The patched bench on the patched RTL, as continuous integration runs it
.PHONY: eco-ci-signoff
eco-ci-signoff: eco-src
	signoff run signoff/bsc_eco.toml --only lock,design,bench --out $(BUILD)/signoff-eco-ci

# PATCHED SYNTHESIS
# The settings of release 1.0, on the patched RTL.
eco-synth: $(ECO_SYNTH_DIR)/bsc.v

$(ECO_SYNTH_DIR)/inputs.sha256: $(ECO_DIR)/src.done FORCE
	$(call input_digest,$@,$(ECO_SRC)/files.f $(ECO_SRC)/rtl/*.sv constraints/bsc_func.sdc $(SYNTH_SCRIPTS),$(SYNTH_VERSION) lanes=$(LANES))

$(ECO_SYNTH_DIR)/bsc.v: $(ECO_SYNTH_DIR)/inputs.sha256
	@$(call when_changed,$<,$@,$(call synthesize,$(ECO_SYNTH_DIR),$(LANES),$(ECO_SRC)/files.f))

# FUNCTIONAL PATCH
# The edit script names the routed database's cells and nets, so it is made from the two syntheses
# and the netlist of the base's finished layout.
ECO_PNR_DIR = $(ECO_DIR)/pnr
ECO_EDITS = $(ECO_DIR)/patch/patch.tcl
ECO_FLOW = flow/eco_helpers.tcl $(FLOW_SHARED)

.PHONY: eco eco-patch eco-repair

$(ECO_DIR)/patch/inputs.sha256: $(SYNTH_DIR)/bsc.v $(ECO_SYNTH_DIR)/bsc.v $(PNR_DIR)/6_finish.v FORCE
	$(call input_digest,$@,$(SYNTH_DIR)/bsc.v $(ECO_SYNTH_DIR)/bsc.v $(PNR_DIR)/6_finish.v flow/eco_patch.py,)

$(ECO_EDITS): $(ECO_DIR)/patch/inputs.sha256
	@$(call when_changed,$<,$@,python3 flow/eco_patch.py $(SYNTH_DIR)/bsc.v $(ECO_SYNTH_DIR)/bsc.v $(PNR_DIR)/6_finish.v \
		--libraries $(FLOW_HOME)/platforms/asap7/lib/NLDM --tcl $@ --report $(ECO_DIR)/patch/report.txt)

# $(call eco_stage,NAME): flow/NAME.tcl in a session of its own, on the ECO folder
eco_stage = mkdir -p $(ECO_PNR_DIR) && /usr/bin/time -f '$(1) %e s %M kB' -o $(ECO_PNR_DIR)/$(1).time \
	env PNR_DIR=$(ECO_PNR_DIR) BASE_DIR=$(PNR_DIR) ECO_EDITS=$(ECO_EDITS) ECO_SPEF_DIR=$(ECO_SPEF_DIR) \
	$(call pnr_session,flow/$(1).tcl,$(ECO_PNR_DIR)/$(1).log) && cat $(ECO_PNR_DIR)/$(1).time

eco-patch: $(ECO_PNR_DIR)/eco_1_patch.odb

$(ECO_PNR_DIR)/eco_1_patch.sha256: $(PNR_DIR)/6_finish.odb $(ECO_EDITS) FORCE
	$(call input_digest,$@,$(PNR_DIR)/6_finish.odb $(PNR_DIR)/scan_chains.txt $(ECO_EDITS) flow/eco_1_patch.tcl $(ECO_FLOW),$(PNR_VERSION))

$(ECO_PNR_DIR)/eco_1_patch.odb: $(ECO_PNR_DIR)/eco_1_patch.sha256
	@$(call when_changed,$<,$@,$(call eco_stage,eco_1_patch))

# REPAIR ROUND
# Setup and hold repair over the whole design on the patched and routed layout, and the reroute.
# ECO_SPEF_DIR can name sign-off's parasitics of an earlier ECO layout for the repair to work on.
eco-repair: $(ECO_PNR_DIR)/eco_2_repair.odb

$(ECO_PNR_DIR)/eco_2_repair.sha256: $(ECO_PNR_DIR)/eco_1_patch.odb FORCE
	$(call input_digest,$@,$(ECO_PNR_DIR)/eco_1_patch.odb flow/eco_2_repair.tcl $(ECO_FLOW),$(PNR_VERSION) $(ECO_SPEF_DIR))

$(ECO_PNR_DIR)/eco_2_repair.odb: $(ECO_PNR_DIR)/eco_2_repair.sha256
	@$(call when_changed,$<,$@,$(call eco_stage,eco_2_repair))

# The last ECO stage stands as the finished layout of the ECO folder, under the base's file names,
# so that the views, the own checks and sign-off read it as they read the base.
eco: $(ECO_PNR_DIR)/6_final.gds $(ECO_PNR_DIR)/6_final.v

$(ECO_PNR_DIR)/6_finish.odb: $(ECO_PNR_DIR)/eco_2_repair.odb
	for kind in odb def v spef; do cmp -s $(ECO_PNR_DIR)/eco_2_repair.$$kind $(ECO_PNR_DIR)/6_finish.$$kind \
		|| cp $(ECO_PNR_DIR)/eco_2_repair.$$kind $(ECO_PNR_DIR)/6_finish.$$kind; done

$(ECO_PNR_DIR)/6_finish.def $(ECO_PNR_DIR)/6_finish.v $(ECO_PNR_DIR)/6_finish.spef: $(ECO_PNR_DIR)/6_finish.odb ;

$(ECO_PNR_DIR)/6_final.def: $(ECO_PNR_DIR)/6_finish.def
	cp $< $@

$(ECO_PNR_DIR)/6_final.v: $(ECO_PNR_DIR)/6_finish.v
	cp $< $@

$(ECO_PNR_DIR)/6_final.gds: $(ECO_PNR_DIR)/6_final.def flow/gds_merge.py
	python3 flow/gds_merge.py $< $@

# FROZEN EXCEPTIONS
# The [frozen] table of the ECO sign-off configuration must list exactly the base cells that the
# ECO layout's record gives as removed or moved.
.PHONY: check-eco-frozen eco-frozen-table
eco-frozen-table:
	mkdir -p $(ECO_DIR)/checks
	python3 eco/frozen_except.py $(ECO_PNR_DIR)/eco_2_repair.changes.txt > $(ECO_DIR)/checks/frozen.toml

check-eco-frozen: eco-frozen-table
	sed -n '/^# BEGIN generated by eco\/frozen_except.py/,/^# END generated/p' signoff/bsc_eco.toml | sed '1d;$$d' > $(ECO_DIR)/checks/frozen.used
	@diff $(ECO_DIR)/checks/frozen.used $(ECO_DIR)/checks/frozen.toml \
		|| { echo "MISS signoff/bsc_eco.toml: the frozen exceptions differ from the ECO layout's record"; exit 1; }
	@echo "FROZEN EXCEPTIONS MATCH"

# OWN CHECKS
include eco/checks.mk

# HAND-OFF VIEWS
# Release 1.1 hands off the views of the ECO layout, with power reports from the patched bench's runs.
# make views builds them beside the base's.
ECO_VIEWS_DIR = $(ECO_PNR_DIR)/views
ECO_POWER_ARGUMENTS = VERIF_DIR=$(ECO_VERIF_DIR) GATE_NETLIST=$(ECO_NETLIST) BENCH_LIST=$(ECO_SRC)/bench.f

$(eval $(call view_rules,$(ECO_PNR_DIR),$(ECO_VERIF_DIR)/power,$(ECO_POWER_ARGUMENTS)))

.PHONY: eco-views eco-check-views eco-check-sdc eco-check-abstract
eco-views: $(ECO_PNR_DIR)/views.done $(ECO_PNR_DIR)/views.power
views: eco-views

# On the ECO layout the egress ready port's hold agrees within the tolerance, so only the write-data
# difference applies.
eco-check-views:
	python3 checks/check_views.py --views $(ECO_VIEWS_DIR) --def $(ECO_PNR_DIR)/6_final.def --out $(ECO_DIR)/checks/views \
		--known 'reg_wdata[0]:setup'

eco-check-sdc:
	$(MAKE) --no-print-directory check-sdc CHECK_VIEWS_DIR=$(ECO_VIEWS_DIR) CHECKS_DIR=$(ECO_DIR)/checks

eco-check-abstract:
	$(MAKE) --no-print-directory check-abstract CHECK_VIEWS_DIR=$(ECO_VIEWS_DIR) CHECKS_DIR=$(ECO_DIR)/checks

# The power runs are taken again when the patched bench changes (eco/checks.mk).
$(ECO_PNR_DIR)/views.power: eco-power-ratio

# DRC WINDOWS
# Sign-off's DRC draws on the ECO layout ('signoff run signoff/bsc_eco.toml --only drc --seed N
# --out build/eco/drc/seedN'), and the flow's deck on cuts of the windows that no draw reached, as
# for the base.
ECO_DRC_RUNS ?= $(sort $(patsubst %/report.json,%,$(wildcard $(ECO_DIR)/drc/default/report.json $(ECO_DIR)/drc/seed*[0-9]/report.json)))

.PHONY: eco-drc-windows eco-drc-windows-cache eco-drc-rest
eco-drc-windows:
	python3 checks/drc_windows.py $(ECO_PNR_DIR)/6_final.def $(ECO_DRC_RUNS) --cache $(ECO_DIR)/drc/windows.json

eco-drc-windows-cache:
	python3 checks/drc_windows.py $(ECO_PNR_DIR)/6_final.def $(ECO_DRC_RUNS) --cache $(ECO_DIR)/drc/windows.json \
		|| [ $$? -eq 2 ]

eco-drc-rest: eco-drc-windows-cache
	python3 checks/drc_rest.py $(ECO_PNR_DIR)/6_final.def $(ECO_PNR_DIR)/6_final.gds \
		$(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc $(ECO_DRC_RUNS) --cache $(ECO_DIR)/drc/windows.json \
		--out $(ECO_DIR)/drc/rest$(if $(DRC_PLANT),-plant) --jobs $(DRC_JOBS) $(DRC_PLANT)

# SPARE REACH
# The largest distance from a core point outside the SRAMs to the nearest spare of each kind.
.PHONY: eco-spare-reach
eco-spare-reach:
	python3 checks/spare_reach.py $(ECO_PNR_DIR)/6_final.def $(ECO_PNR_DIR)/spares.txt \
		--macro fakeram_256x128 16.72 84.0 --macro fakeram7_256x32 8.36 42.0

# PICTURE
# The ECO layout's placement with the new cells and the spares marked (flow/eco_picture.py).
picture: doc/images/bsc_eco.png

doc/images/bsc_eco.png: $(ECO_PNR_DIR)/6_final.def $(ECO_PNR_DIR)/eco_2_repair.odb flow/eco_picture.py
	mkdir -p $(dir $@)
	python3 flow/eco_picture.py $(ECO_PNR_DIR)/6_final.def $(ECO_PNR_DIR)/eco_2_repair.changes.txt $@ \
		--width 1200 --macro-size fakeram_256x128 16.72 84.0 --macro-size fakeram7_256x32 8.36 42.0
