# -----------------------------------------------------------------------------
# layout.mk : seqx layout stages, floorplan to hand-off views
# -----------------------------------------------------------------------------

SHELL            := /bin/bash
.SHELLFLAGS      := -o pipefail -ec

LAYOUT_DIR       ?= build/seqx/layout
SYNTH_NETLIST    ?= build/seqx/synth/seqx.v
FLOW_SDC         ?= constraints/flow.sdc
PYTHON           ?= python3
export LAYOUT_DIR SYNTH_NETLIST FLOW_SDC FLOW_DIR

FLOW_DIR         ?= flow/seqx
# A file of settings over those of FLOW_DIR, for a new layout of a released
# configuration
FLOW_OVERRIDES   ?=
export FLOW_OVERRIDES
# The library's stage scripts are prerequisites of their own stages only.
FLOW_STAGES      := floorplan pdn scan place cts route eco eco3 finish views
FLOW_COMMON      := $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/setup.tcl $(FLOW_OVERRIDES) \
                    $(filter-out $(FLOW_STAGES:%=flow/lib/%.tcl),$(wildcard flow/lib/*.tcl))
IMAGE_DIR        := doc/images
IMAGE_PREFIX     ?=
GRID_IMAGE_HIDE  ?= M1,M2,M3,M4,M5,M6
VIEW_CORNERS     := ss ff
KLAYOUT          ?= klayout
PLATFORM_DIR     ?= $(FLOW_HOME)/platforms/asap7
CELL_GDS         := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
CELL_LEF         := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                    $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# $(call stage_script,SCRIPT): the configuration's own script, else the
# library's, which finds the configuration's setup through FLOW_DIR
stage_script      = $(firstword $(wildcard $(FLOW_DIR)/$(1).tcl) flow/lib/$(1).tcl)

# $(call run_stage,SCRIPT,STAGE): one stage in its own session, log beside it
run_stage         = mkdir -p $(LAYOUT_DIR) && \
                    $(PNR) $(PNR_FLAGS) $(call stage_script,$(1)) > $(LAYOUT_DIR)/$(2).log 2>&1 \
                    || { tail -40 $(LAYOUT_DIR)/$(2).log; exit 1; }

# =============================================================================
# Stages
# =============================================================================

.PHONY: floorplan pdn scan place cts route eco finish gds views images
floorplan: $(LAYOUT_DIR)/1_floorplan.odb
pdn:       $(LAYOUT_DIR)/2_pdn.odb
scan:      $(LAYOUT_DIR)/3_scan.odb
place:     $(LAYOUT_DIR)/4_place.odb
cts:       $(LAYOUT_DIR)/5_cts.odb
route:     $(LAYOUT_DIR)/6_route.odb
eco:       $(LAYOUT_DIR)/6_eco.odb
finish:    $(LAYOUT_DIR)/6_final.odb
gds:       $(LAYOUT_DIR)/6_final.gds views
views:     $(foreach corner,$(VIEW_CORNERS),$(LAYOUT_DIR)/6_final_$(corner).lib)

ifdef FLOORPLAN_REFERENCE
# A speed grade takes the outline, pins and macro places of the 1.0 floorplan.
$(LAYOUT_DIR)/1_floorplan.odb: $(SYNTH_NETLIST) $(FLOW_SDC) $(call stage_script,floorplan) $(FLOW_COMMON) \
                               $(FLOORPLAN_REFERENCE) scripts/floorplan_reference.py
	mkdir -p $(LAYOUT_DIR)
	$(PYTHON) scripts/floorplan_reference.py $(FLOORPLAN_REFERENCE) --macro fakeram7_256x256 --macro fakeregfile_128x64 \
	    > $(LAYOUT_DIR)/reference_floorplan.tcl
	$(call run_stage,floorplan,1_floorplan)
else
$(LAYOUT_DIR)/1_floorplan.odb: $(SYNTH_NETLIST) $(FLOW_SDC) $(call stage_script,floorplan) $(FLOW_COMMON)
	$(call run_stage,floorplan,1_floorplan)
endif

$(LAYOUT_DIR)/2_pdn.odb: $(LAYOUT_DIR)/1_floorplan.odb $(call stage_script,pdn)
	$(call run_stage,pdn,2_pdn)

$(LAYOUT_DIR)/3_scan.odb: $(LAYOUT_DIR)/2_pdn.odb $(call stage_script,scan)
	$(call run_stage,scan,3_scan)

$(LAYOUT_DIR)/4_place.odb: $(LAYOUT_DIR)/3_scan.odb $(call stage_script,place)
	$(call run_stage,place,4_place)

$(LAYOUT_DIR)/5_cts.odb: $(LAYOUT_DIR)/4_place.odb $(call stage_script,cts)
	$(call run_stage,cts,5_cts)

$(LAYOUT_DIR)/6_route.odb: $(LAYOUT_DIR)/5_cts.odb $(call stage_script,route)
	$(call run_stage,route,6_route)

ifdef ECO_START
# An ECO edits the frozen final database, routes what changed and repairs
# what the edit left.
ECO_SCRIPT       ?= eco1
ECO_INPUTS       ?= flow/lib/logic_eco.tcl scripts/eco_logic.py
export ECO_START ECO_SOURCE
$(LAYOUT_DIR)/6_eco.odb: $(ECO_START) $(call stage_script,$(ECO_SCRIPT)) $(ECO_INPUTS) $(ECO_SOURCE)/inputs.sha
	$(call run_stage,$(ECO_SCRIPT),6_eco)
else
# Repair on extracted parasitics, then legalize and route what changed
$(LAYOUT_DIR)/6_eco.odb: $(LAYOUT_DIR)/6_route.odb $(call stage_script,eco)
	$(call run_stage,eco,6_eco)
endif

$(LAYOUT_DIR)/6_final.odb: $(LAYOUT_DIR)/6_eco.odb $(call stage_script,finish)
	$(call run_stage,finish,6_final)

# Macros have no GDS in the kit and stay as their LEF views.
$(LAYOUT_DIR)/6_final.gds: $(LAYOUT_DIR)/6_final.odb flow/lib/gds_merge.py
	$(KLAYOUT) -zz -rd def_file=$(LAYOUT_DIR)/6_final.def -rd gds_file=$@ \
	    -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(CELL_LEF)" \
	    -rd cell_gds="$(CELL_GDS)" -r flow/lib/gds_merge.py > $(LAYOUT_DIR)/6_final_gds.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/6_final_gds.log; exit 1; }
	tail -1 $(LAYOUT_DIR)/6_final_gds.log

$(LAYOUT_DIR)/6_final_%.lib: $(LAYOUT_DIR)/6_final.odb $(call stage_script,views)
	export VIEW_CORNER=$* && $(call run_stage,views,6_final_$*)

# =============================================================================
# Pictures
# =============================================================================

# The grid picture shows the south-west bump cell, VDD bump at (25, 25) um.
images: $(LAYOUT_DIR)/4_place.odb
	mkdir -p $(IMAGE_DIR)
	$(PYTHON) scripts/layout_image.py $(LAYOUT_DIR)/4_place.def $(IMAGE_DIR)/$(IMAGE_PREFIX)placement.png \
	    --heat-map "Placement Density" --width 640
	$(PYTHON) scripts/layout_image.py $(LAYOUT_DIR)/2_pdn.def $(IMAGE_DIR)/$(IMAGE_PREFIX)power_grid.png \
	    --supply --no-nets --hide $(GRID_IMAGE_HIDE) --area 0,0,50,50 --width 400

# =============================================================================
# Hand-off views
# =============================================================================

HANDOFF_DIR      ?= build/seqx/handoff
VIEW_MODES       := func shift bist
MODE_SDC_DIR     ?= constraints

HANDOFF_VIEWS    := $(addprefix $(HANDOFF_DIR)/seqx.,gds lef v spef) \
                    $(foreach mode,$(VIEW_MODES),$(HANDOFF_DIR)/seqx_$(mode).sdc \
                      $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/seqx_$(mode)_$(corner).lib))

.PHONY: handoff-views
handoff-views: $(HANDOFF_VIEWS)

$(HANDOFF_DIR)/seqx.gds: $(LAYOUT_DIR)/6_final.gds scripts/gds_top.py
	mkdir -p $(dir $@)
	$(PYTHON) scripts/gds_top.py $< $@ --top seqx

$(HANDOFF_DIR)/seqx.v: $(LAYOUT_DIR)/6_final.odb
	mkdir -p $(dir $@) && cp $(LAYOUT_DIR)/6_final.v $@

$(HANDOFF_DIR)/seqx.spef: $(LAYOUT_DIR)/6_final.odb
	mkdir -p $(dir $@) && cp $(LAYOUT_DIR)/6_final.spef $@

# M1 to M6 are covered, and M7 between the bands, so the chip's router uses
# only the bands over the block.
$(HANDOFF_DIR)/seqx.lef: $(LAYOUT_DIR)/6_final.odb scripts/abstract_lef.py
	@[ -n "$(M7_BAND)" ] || { echo "M7_BAND is not set: run from the top Makefile"; exit 1; }
	mkdir -p $(dir $@)
	$(PYTHON) scripts/abstract_lef.py $(LAYOUT_DIR)/6_final.lef $@ \
	    --band-period $(M7_BAND_PERIOD) --band $(M7_BAND) $(if $(M7_EXTRA_BAND),--extra-band $(M7_EXTRA_BAND))

$(HANDOFF_DIR)/seqx_%.sdc: $(LAYOUT_DIR)/6_final.odb $(MODE_SDC_DIR)/%.sdc scripts/mode_sdc.tcl
	mkdir -p $(dir $@)
	MODE_SDC=$(MODE_SDC_DIR)/$*.sdc MODE_SDC_OUT=$@ $(PNR) $(PNR_FLAGS) scripts/mode_sdc.tcl \
	    > $(HANDOFF_DIR)/seqx_$*_sdc.log 2>&1 || { tail -20 $(HANDOFF_DIR)/seqx_$*_sdc.log; exit 1; }

# $(call mode_view,MODE,CORNER): the timing model of one mode and corner, in
# a session and a folder of its own, since the view script writes its
# filtered constraints beside the layout that it reads.
define mode_view
$(HANDOFF_DIR)/seqx_$(1)_$(2).lib: $(LAYOUT_DIR)/6_final.odb $(call stage_script,views) $(MODE_SDC_DIR)/$(1).sdc
	rm -rf $(HANDOFF_DIR)/views/$(1)_$(2) && mkdir -p $(HANDOFF_DIR)/views/$(1)_$(2)
	ln -s $$(realpath $(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/6_final.spef) $(HANDOFF_DIR)/views/$(1)_$(2)/
	VIEW_CORNER=$(2) FLOW_SDC=$(MODE_SDC_DIR)/$(1).sdc LAYOUT_DIR=$(HANDOFF_DIR)/views/$(1)_$(2) \
	    $(PNR) $(PNR_FLAGS) $(call stage_script,views) > $(HANDOFF_DIR)/views/$(1)_$(2)/views.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/views/$(1)_$(2)/views.log; exit 1; }
	cp $(HANDOFF_DIR)/views/$(1)_$(2)/6_final_$(2).lib $$@
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call mode_view,$(mode),$(corner)))))
