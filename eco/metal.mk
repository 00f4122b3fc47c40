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
