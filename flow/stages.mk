# PHYSICAL STAGES
ifndef pnr_session
include tools/pnr.mk
endif

PNR_DIR ?= build/pnr
PNR_NETLIST ?= $(SYNTH_DIR)/bsc.v
FLOW_SHARED = flow/settings.tcl flow/helpers.tcl constraints/bsc_func.sdc
PICTURES = doc/images/bsc_place.png doc/images/bsc_final.png
ECO_SPEF_DIR ?=

.PHONY: floorplan place cts groute route finish gds eco views picture

floorplan: $(PNR_DIR)/1_floorplan.odb
place: $(PNR_DIR)/2_place.odb
cts: $(PNR_DIR)/3_cts.odb
groute: $(PNR_DIR)/4_groute.odb
route: $(PNR_DIR)/5_droute.odb
finish: $(PNR_DIR)/6_finish.odb $(PNR_DIR)/6_final.gds $(PNR_DIR)/6_final.v
eco: $(PNR_DIR)/7_eco.odb
views: $(PNR_DIR)/views.done $(PNR_DIR)/views.power
picture: $(PICTURES)

# $(call run_stage,NAME): flow/NAME.tcl on the stage before, timed into NAME.time
run_stage = mkdir -p $(PNR_DIR) && /usr/bin/time -f '$(1) %e s %M kB' -o $(PNR_DIR)/$(1).time \
	env PNR_DIR=$(PNR_DIR) NETLIST=$(PNR_NETLIST) ECO_SPEF_DIR=$(ECO_SPEF_DIR) $(call pnr_session,flow/$(1).tcl,$(PNR_DIR)/$(1).log) \
	&& cat $(PNR_DIR)/$(1).time

# $(call stage_rules,NAME,INPUTS): a stage that reruns when the content of its inputs changes
define stage_rules
$(PNR_DIR)/$(1).sha256: $(2) FORCE
	$$(call input_digest,$$@,$(2) flow/$(1).tcl $(FLOW_SHARED),$(PNR_VERSION))

$(PNR_DIR)/$(1).odb: $(PNR_DIR)/$(1).sha256
	@$$(call when_changed,$$<,$$@,$$(call run_stage,$(1)))

$(PNR_DIR)/$(1).def $(PNR_DIR)/$(1).v: $(PNR_DIR)/$(1).odb ;
endef

$(eval $(call stage_rules,1_floorplan,$(PNR_NETLIST)))
$(eval $(call stage_rules,2_place,$(PNR_DIR)/1_floorplan.odb))
$(eval $(call stage_rules,3_cts,$(PNR_DIR)/2_place.odb))
$(eval $(call stage_rules,4_groute,$(PNR_DIR)/3_cts.odb))
$(eval $(call stage_rules,5_droute,$(PNR_DIR)/4_groute.odb))
$(eval $(call stage_rules,6_finish,$(PNR_DIR)/5_droute.odb))
$(eval $(call stage_rules,7_eco,$(PNR_DIR)/6_finish.odb))

# Sign-off reads the finished layout as a DEF and a netlist, and its GDS is merged by KLayout from
# that DEF and the kit's cell GDS.
gds: $(PNR_DIR)/6_final.gds

$(PNR_DIR)/6_final.def: $(PNR_DIR)/6_finish.def
	cp $< $@

$(PNR_DIR)/6_final.v: $(PNR_DIR)/6_finish.v
	cp $< $@

$(PNR_DIR)/6_final.gds: $(PNR_DIR)/6_final.def flow/gds_merge.py
	python3 flow/gds_merge.py $< $@

# HAND-OFF VIEWS
# Timing views are written from the constraints without the driving cells, which would otherwise be
# counted into every arc of the view. Each corner, and each mode's constraints, takes a session of
# its own, and the power reports of the routed layout are copied in beside them. The rules serve any
# layout folder that holds a finished layout under the names below.
VIEWS_DIR = $(PNR_DIR)/views
VIEW_CORNERS = slow fast typical
VIEW_MODES = func shift
view_inputs = $(1)/6_finish.odb $(1)/6_final.gds $(1)/6_final.def $(1)/views.sdc \
	$(foreach mode,$(VIEW_MODES),constraints/bsc_$(mode).sdc) flow/views.tcl flow/views_liberty.tcl flow/views_sdc.tcl \
	$(PNR_VIEW_HOOK) $(FLOW_SHARED)

# $(call view_session,LAYOUT_DIR): flow/views.tcl on that folder's finished layout
view_session = /usr/bin/time -f 'views %e s %M kB' -o $(1)/views.time \
	env PNR_DIR=$(1) $(call pnr_session,flow/views.tcl,$(1)/views.log) && cat $(1)/views.time

# The mode sessions read the slow corner's parasitics, so they follow the corner sessions. They run in
# the open timer on the routed DEF (flow/views_sdc.tcl says why).
write_views = rm -rf $(1)/views && mkdir -p $(1)/views \
	&& for corner in $(VIEW_CORNERS); do \
		export VIEW_CORNER=$$$$corner VIEW_SDC=$(1)/views.sdc VIEWS_DIR=$(1)/views; \
		$(call view_session,$(1)) || exit 1; \
		mv $(1)/views.log $(1)/views_$$$$corner.log; \
	done \
	&& for mode in $(VIEW_MODES); do \
		VIEW_MODE=$$$$mode VIEWS_DIR=$(1)/views DEF=$(1)/6_final.def \
		openroad -exit -no_init -no_splash -threads $(THREADS) flow/views_sdc.tcl > $(1)/views_$$$$mode.log 2>&1 \
		|| { tail -n 5 $(1)/views_$$$$mode.log; exit 1; }; \
	done \
	&& cp $(1)/6_final.gds $(1)/views/bsc.gds

# $(call view_rules,LAYOUT_DIR,POWER_DIR,MAKE_ARGUMENTS[,FUNC_SDC,MORE_INPUTS]): the views of one layout. The power reports
# are made by a make of their own, which chooses the simulated netlist only once the routed one
# exists. As a prerequisite here they were chosen when this make started, which on an empty build
# folder was the placed netlist.
define view_rules
$(1)/views.sdc: $(if $(4),$(4),constraints/bsc_func.sdc)
	mkdir -p $(1)
	grep -v '^ *set_driving_cell' $$< > $$@

$(1)/views.sha256: $(call view_inputs,$(1)) $(5) FORCE
	$$(call input_digest,$$@,$(call view_inputs,$(1)) $(5),$(PNR_VERSION))

$(1)/views.done: $(1)/views.sha256
	@$$(call when_changed,$$<,$$@,$(call write_views,$(1)) && touch $$@)

$(1)/views.power: $(1)/views.done FORCE
	$(MAKE) power-reports $(3)
	$(foreach run,$(POWER_RUNS),cp $(2)/$(run).rpt $(1)/views/power_$(run).rpt &&) touch $$@
endef

$(eval $(call view_rules,$(PNR_DIR),$(POWER_DIR)))

# The pictures are drawn by the open tool from the DEF of the placed (2_place) and the routed
# (6_final) layout, because it cannot read the router's database, and cut to 16 colours to stay a
# few hundred kB. Debian's pngquant is installed the way CI installs its packages where it is missing.
doc/images/bsc_place.png: $(PNR_DIR)/2_place.def
doc/images/bsc_final.png: $(PNR_DIR)/6_final.def
doc/images/bsc_%.png: flow/picture.tcl
	mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(filter %.def,$^) PICTURE=$(PNR_DIR)/picture_$*.png PICTURE_WIDTH=1200 \
		PICTURE_WIRES=$(if $(filter final,$*),true,false) \
		openroad -exit -no_splash flow/picture.tcl > $(PNR_DIR)/picture_$*.log
	command -v pngquant > /dev/null || { apt-get update -q && apt-get install -y -q pngquant; }
	pngquant 16 --force --output $@ $(PNR_DIR)/picture_$*.png
