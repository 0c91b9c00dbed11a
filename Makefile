# ============================================================================
# Makefile : build of conilon_dbt, from RTL to placed layout
# ============================================================================

OUT     ?= build/conilon_dbt
THREADS ?= 8

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# ----------------------------------------------------------------------------
# Stage interface
# ----------------------------------------------------------------------------
#
# Each layout stage runs flow/<stage>.tcl from the project root, which sources
# flow/settings.tcl, reads IN_NETLIST (floorplan) or IN_DB (later stages) and
# writes OUT_DB, then OUT_DEF. Databases are the layout tool's own. A stage is
# redone when the content of its inputs changes: its stamp holds a hash of
# them and is rewritten only when that hash changes.

TECH_FILES := $(addprefix $(OUT)/tech/,asap7_tech_m7.lef setRC.tcl rcx_patterns.rules make_tracks.tcl fastroute.tcl)
LAYOUT_INPUTS := flow/settings.tcl constraints/func.sdc constraints/shift.sdc $(TECH_FILES)
KIT := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7

# $(call hash_inputs): hash of every prerequisite but FORCE, and tool versions
define hash_inputs
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^); echo '$(TOOL_VERSIONS)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE all tech synth floorplan pdn scan_swap global_place scan_stitch place \
        cts route final views clean

all: place

# ----------------------------------------------------------------------------
# Technology set-up
# ----------------------------------------------------------------------------

tech: $(OUT)/tech/derive_tech.log

$(OUT)/stamps/tech.sha256: scripts/derive_tech.py $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/setRC.tcl \
                           $(KIT)/rcx_patterns.rules $(KIT)/openRoad/make_tracks.tcl $(KIT)/fastroute.tcl \
                           $(KIT)/config.mk FORCE
	$(hash_inputs)

$(OUT)/tech/derive_tech.log: $(OUT)/stamps/tech.sha256
	python3 scripts/derive_tech.py --platform $(KIT) --out $(OUT)/tech

$(TECH_FILES): $(OUT)/tech/derive_tech.log ;

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(OUT)/1_synth.v

$(OUT)/stamps/synth.sha256: design.json $(RTL_FILES) tools/synth.tcl $(LAYOUT_INPUTS) FORCE
	$(hash_inputs)

$(OUT)/1_synth.v: $(OUT)/stamps/synth.sha256
	@mkdir -p $(OUT)/logs
	$(SYNTH_RUN) $(RTL_FILES) 2>&1 | tee $(OUT)/logs/1_synth.log

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# $(call layout_stage,NAME,NUMBER,INPUT_VARIABLE,INPUT_FILE)
define layout_stage
$(1): $(OUT)/$(2)_$(1).odb

$(OUT)/stamps/$(1).sha256: $(4) flow/$(1).tcl $(LAYOUT_INPUTS) FORCE
	$$(hash_inputs)

$(OUT)/$(2)_$(1).odb: $(OUT)/stamps/$(1).sha256
	@mkdir -p $(OUT)/logs $(OUT)/reports
	$(3)=$(4) OUT_DB=$$@ OUT_DEF=$(OUT)/$(2)_$(1).def \
	  $$(call LAYOUT_RUN,flow/$(1).tcl) 2>&1 | tee $(OUT)/logs/$(2)_$(1).log
endef

$(eval $(call layout_stage,floorplan,2,IN_NETLIST,$(OUT)/1_synth.v))
$(eval $(call layout_stage,pdn,3,IN_DB,$(OUT)/2_floorplan.odb))
$(eval $(call layout_stage,scan_swap,4,IN_DB,$(OUT)/3_pdn.odb))
$(eval $(call layout_stage,global_place,5,IN_DB,$(OUT)/4_scan_swap.odb))
$(eval $(call layout_stage,scan_stitch,6,IN_DB,$(OUT)/5_global_place.odb))

# Detailed placement and repair
place: $(OUT)/7_place.odb

$(OUT)/stamps/place.sha256: $(OUT)/6_scan_stitch.odb flow/detail_place.tcl $(LAYOUT_INPUTS) FORCE
	$(hash_inputs)

$(OUT)/7_place.odb: $(OUT)/stamps/place.sha256
	@mkdir -p $(OUT)/logs $(OUT)/reports
	IN_DB=$(OUT)/6_scan_stitch.odb OUT_DB=$@ OUT_DEF=$(OUT)/7_place.def \
	  $(call LAYOUT_RUN,flow/detail_place.tcl) 2>&1 | tee $(OUT)/logs/7_place.log

# Clock tree, routing and hand-off views
$(eval $(call layout_stage,cts,8,IN_DB,$(OUT)/7_place.odb))
$(eval $(call layout_stage,route,9,IN_DB,$(OUT)/8_cts.odb))
$(eval $(call layout_stage,final,10,IN_DB,$(OUT)/9_route.odb))

# Timing views, one session a corner
VIEW_CORNERS := slow typ fast

views: $(VIEW_CORNERS:%=$(OUT)/10_final_%.lib)

.PRECIOUS: $(OUT)/stamps/view_%.sha256

$(OUT)/stamps/view_%.sha256: $(OUT)/10_final.odb flow/final.tcl $(LAYOUT_INPUTS) FORCE
	$(hash_inputs)

$(OUT)/10_final_%.lib: $(OUT)/stamps/view_%.sha256
	VIEW_CORNER=$* IN_DB=$(OUT)/10_final.odb \
	  $(call LAYOUT_RUN,flow/final.tcl) 2>&1 | tee $(OUT)/logs/10_final_$*.log

# ----------------------------------------------------------------------------
# Housekeeping
# ----------------------------------------------------------------------------

clean:
	rm -rf $(OUT)
