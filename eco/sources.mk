# SOURCES OF RELEASES 1.1 AND 1.2
# Every release from 2.0 on starts from the frozen sources with the patches of releases 1.1 and 1.2
# applied, and the egress proof and testbench read release 1.2's copy. The ECO that laid out release
# 1.1 (eco/eco.mk, eco/checks.mk) and the metal ECO of release 1.2 (eco/metal.mk,
# eco/metal_checks.mk) are not part of this build; they run at commit 6882c22.
ECO_DIR = $(BUILD)/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(wildcard eco/rtl.patch eco/model.patch eco/bench.patch)
ECO_COPIED = rtl model tb tests sim design.json
METAL_DIR = $(BUILD)/metal
METAL_SRC = $(METAL_DIR)/src
METAL_PATCHES = $(wildcard eco/metal/rtl.patch eco/metal/model.patch eco/metal/bench.patch)

# Cells placed by release 1.1's ECO and kept by every later layout, held out of the cell shares and
# the chain rules by name
SPARE_CELLS = spare_*

# The runs whose cases feed the power activity
ECO_BENCH_RUNS = idle workload partial

.PHONY: eco-src metal-src
eco-src: $(ECO_DIR)/src.done
metal-src: $(METAL_DIR)/src.done

# $(call patched_copy,FOLDER,PATCHES): the frozen sources with PATCHES applied, in FOLDER/src. Paths in
# the copy's file lists and design file name the copy, so that tools run from the project's root read
# the patched files.
patched_copy = rm -rf $(1)/src && mkdir -p $(1)/src && cp -r $(ECO_COPIED) $(1)/src/ \
	&& for patch in $(2); do echo "applying $$patch"; \
		patch -s -d $(1)/src -p1 --no-backup-if-mismatch < $$patch || exit 1; done \
	&& sed 's|^rtl/|$(1)/src/rtl/|' $(1)/src/rtl/files.f > $(1)/src/files.f \
	&& sed 's|^tb/|$(1)/src/tb/|' $(1)/src/tb/bench.f > $(1)/src/bench.f \
	&& python3 eco/design_paths.py $(1)/src/design.json $(1)/src \
	&& touch $(1)/src.done

$(ECO_DIR)/src.sha256: FORCE
	$(call input_digest,$@,$(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f | sort) eco/design_paths.py,)

$(ECO_DIR)/src.done: $(ECO_DIR)/src.sha256
	@$(call when_changed,$<,$@,$(call patched_copy,$(ECO_DIR),$(ECO_PATCHES)))

$(METAL_DIR)/src.sha256: FORCE
	$(call input_digest,$@,$(ECO_PATCHES) $(METAL_PATCHES) $(shell find $(ECO_COPIED) -type f | sort) eco/design_paths.py,)

$(METAL_DIR)/src.done: $(METAL_DIR)/src.sha256
	@$(call when_changed,$<,$@,$(call patched_copy,$(METAL_DIR),$(ECO_PATCHES) $(METAL_PATCHES)))
