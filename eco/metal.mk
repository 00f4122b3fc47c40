# RELEASE 1.2 METAL-ONLY ECO
# The release 1.2 patches are applied after those of release 1.1, to a copy of the frozen sources.
METAL_DIR = $(BUILD)/metal
METAL_SRC = $(METAL_DIR)/src
METAL_SYNTH_DIR = $(METAL_DIR)/synth
METAL_PATCHES = $(wildcard eco/metal/rtl.patch eco/metal/model.patch eco/metal/bench.patch)

.PHONY: metal-src metal-synth metal-ci-signoff

metal-src: $(METAL_DIR)/src.done

$(METAL_DIR)/src.sha256: FORCE
	$(call input_digest,$@,$(ECO_PATCHES) $(METAL_PATCHES) $(shell find $(ECO_COPIED) -type f | sort) eco/design_paths.py,)

$(METAL_DIR)/src.done: $(METAL_DIR)/src.sha256
	@$(call when_changed,$<,$@,rm -rf $(METAL_SRC) && mkdir -p $(METAL_SRC) && cp -r $(ECO_COPIED) $(METAL_SRC)/ \
		&& for patch in $(ECO_PATCHES) $(METAL_PATCHES); do echo "applying $$patch"; \
			patch -s -d $(METAL_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done \
		&& sed 's|^rtl/|$(METAL_SRC)/rtl/|' $(METAL_SRC)/rtl/files.f > $(METAL_SRC)/files.f \
		&& sed 's|^tb/|$(METAL_SRC)/tb/|' $(METAL_SRC)/tb/bench.f > $(METAL_SRC)/bench.f \
		&& python3 eco/design_paths.py $(METAL_SRC)/design.json $(METAL_SRC) \
		&& touch $@)

# The release 1.2 bench on the release 1.2 RTL, as continuous integration runs it
metal-ci-signoff: metal-src
	signoff run signoff/bsc_metal.toml --only lock,design,bench --out $(BUILD)/signoff-metal-ci

# PATCHED SYNTHESIS
# The settings of release 1.0, on the release 1.2 RTL. Equivalence compares the metal ECO layout
# with this netlist.
metal-synth: $(METAL_SYNTH_DIR)/bsc.v

$(METAL_SYNTH_DIR)/inputs.sha256: $(METAL_DIR)/src.done FORCE
	$(call input_digest,$@,$(METAL_SRC)/files.f $(METAL_SRC)/rtl/*.sv constraints/bsc_func.sdc $(SYNTH_SCRIPTS),$(SYNTH_VERSION) lanes=$(LANES))

$(METAL_SYNTH_DIR)/bsc.v: $(METAL_SYNTH_DIR)/inputs.sha256
	@$(call when_changed,$<,$@,$(call synthesize,$(METAL_SYNTH_DIR),$(LANES),$(METAL_SRC)/files.f))

# METAL ECO
# One pass on release 1.1's finished layout: the edit list from the database (flow/metal_1_edit.tcl),
# the wire edits on the routed DEF (flow/metal_wires.py), the new pieces routed in a scratch session
# that holds every other wire fixed (flow/metal_2_route.tcl), the pieces spliced into the DEF, and the
# finished database read back from it (flow/metal_3_finish.tcl).
METAL_PNR_DIR = $(METAL_DIR)/pnr
METAL_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
METAL_FLOW = flow/metal_1_edit.tcl flow/metal_2_route.tcl flow/metal_3_finish.tcl flow/metal_wires.py $(FLOW_SHARED)

# $(call metal_stage,NAME): flow/NAME.tcl in a session of its own, on the metal folder
metal_stage = mkdir -p $(METAL_PNR_DIR) && /usr/bin/time -f '$(1) %e s %M kB' -o $(METAL_PNR_DIR)/$(1).time \
	env PNR_DIR=$(METAL_PNR_DIR) BASE_DIR=$(ECO_PNR_DIR) \
	$(call pnr_session,flow/$(1).tcl,$(METAL_PNR_DIR)/$(1).log) && cat $(METAL_PNR_DIR)/$(1).time

.PHONY: metal metal-edit
metal-edit: $(METAL_PNR_DIR)/metal_edits.txt

$(METAL_PNR_DIR)/metal_edits.sha256: $(ECO_PNR_DIR)/6_finish.odb $(ECO_PNR_DIR)/6_final.def FORCE
	$(call input_digest,$@,$(ECO_PNR_DIR)/6_finish.odb $(ECO_PNR_DIR)/6_final.def $(ECO_PNR_DIR)/eco_base_cells.txt $(METAL_FLOW),$(PNR_VERSION))

$(METAL_PNR_DIR)/metal_edits.txt: $(METAL_PNR_DIR)/metal_edits.sha256
	@$(call when_changed,$<,$@,$(call metal_stage,metal_1_edit))

$(METAL_PNR_DIR)/metal_edit.def: $(METAL_PNR_DIR)/metal_edits.txt
	python3 flow/metal_wires.py edit $(ECO_PNR_DIR)/6_final.def $< $(METAL_PNR_DIR)/metal_pins.txt $@ \
		$(METAL_PNR_DIR)/metal_plan.json --tech-lef $(METAL_TECH_LEF) | tee $(METAL_PNR_DIR)/metal_wires.log

$(METAL_PNR_DIR)/metal_2_route.def: $(METAL_PNR_DIR)/metal_edit.def
	$(call metal_stage,metal_2_route)

$(METAL_PNR_DIR)/metal_splice.def: $(METAL_PNR_DIR)/metal_2_route.def
	python3 flow/metal_wires.py splice $(METAL_PNR_DIR)/metal_edit.def $< $(METAL_PNR_DIR)/metal_plan.json $@

$(METAL_PNR_DIR)/metal_3_finish.odb: $(METAL_PNR_DIR)/metal_splice.def
	$(call metal_stage,metal_3_finish)

# The finished layout stands under the base's file names, with the chains and spares of release 1.1.
metal: $(METAL_SYNTH_DIR)/bsc.v $(METAL_PNR_DIR)/6_final.gds $(METAL_PNR_DIR)/6_final.v $(METAL_PNR_DIR)/layers.txt

$(METAL_PNR_DIR)/6_finish.odb: $(METAL_PNR_DIR)/metal_3_finish.odb
	for kind in odb def v spef; do cp $(METAL_PNR_DIR)/metal_3_finish.$$kind $(METAL_PNR_DIR)/6_finish.$$kind; done
	cp -p $(ECO_PNR_DIR)/scan_chains.txt $(ECO_PNR_DIR)/spares.txt $(ECO_PNR_DIR)/eco_base_cells.txt $(METAL_PNR_DIR)/

$(METAL_PNR_DIR)/6_finish.def $(METAL_PNR_DIR)/6_finish.v $(METAL_PNR_DIR)/6_finish.spef: $(METAL_PNR_DIR)/6_finish.odb ;

$(METAL_PNR_DIR)/6_final.def: $(METAL_PNR_DIR)/6_finish.def
	cp $< $@

$(METAL_PNR_DIR)/6_final.v: $(METAL_PNR_DIR)/6_finish.v
	cp $< $@

$(METAL_PNR_DIR)/6_final.gds: $(METAL_PNR_DIR)/6_final.def flow/gds_merge.py
	python3 flow/gds_merge.py $< $@

# Wires and vias of each layer that the ECO removed and added; a held layer that changed fails.
$(METAL_PNR_DIR)/layers.txt: $(METAL_PNR_DIR)/6_final.def
	python3 flow/metal_wires.py compare $(ECO_PNR_DIR)/6_final.def $< > $@ || { cat $@; exit 1; }
	cat $@
include eco/metal_checks.mk
