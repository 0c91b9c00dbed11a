# ============================================================================
# Makefile : build of conilon_dbt, from RTL to placed layout
# ============================================================================

OUT     ?= build/conilon_dbt
THREADS ?= 8

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk
include model/model.mk

.DEFAULT_GOAL := all

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# A grade builds its own patched copy of the RTL in this flow
SYNTH_FILES ?= $(RTL_FILES)
CLOCK_PORTS := $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("design.json"))["clocks"]))')

# ----------------------------------------------------------------------------
# Stage interface
# ----------------------------------------------------------------------------
#
# Each layout stage runs flow/<stage>.tcl from the project root, which sources
# flow/settings.tcl, reads IN_NETLIST (floorplan) or IN_DB (later stages) and
# writes OUT_DB, then OUT_DEF. Databases are the layout tool's own. A stage is
# redone when the content of its inputs changes: its stamp holds a hash of
# them and is rewritten only when that hash changes.

# A grade's build names its constraints and stage settings (flow/settings.tcl)
FLOW_GRADE   ?=
PIN_TABLE    ?=
GRADE_INPUTS := $(if $(FLOW_GRADE),$(sort $(wildcard constraints/$(FLOW_GRADE)/*.sdc flow/$(FLOW_GRADE)/*.tcl)) $(PIN_TABLE))
export FLOW_GRADE PIN_TABLE

TECH_FILES := $(addprefix $(OUT)/tech/,asap7_tech_m7.lef setRC.tcl rcx_patterns.rules make_tracks.tcl fastroute.tcl)
LAYOUT_INPUTS := flow/settings.tcl constraints/func.sdc constraints/shift.sdc $(TECH_FILES) $(GRADE_INPUTS)
KIT := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7

# $(call hash_inputs): hash of every prerequisite but FORCE, and tool versions
define hash_inputs
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^); echo '$(TOOL_VERSIONS)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE all tech synth floorplan pdn scan_swap global_place scan_stitch place \
        cts route eco final views check_views check_views_cases picture layout_checks check_cases check_layout equiv signoff \
        signoff_release_1_1 signoff_release_1_2 signoff_release_1_3 ci ci_releases clean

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

$(OUT)/stamps/synth.sha256: design.json $(SYNTH_FILES) tools/synth.tcl $(LAYOUT_INPUTS) FORCE
	$(hash_inputs)

$(OUT)/1_synth.v: $(OUT)/stamps/synth.sha256
	@mkdir -p $(OUT)/logs
	$(SYNTH_RUN) $(SYNTH_FILES) 2>&1 | tee $(OUT)/logs/1_synth.log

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

# A build with spare cells (FLOW_SPARES) places them after global placement,
# ahead of the stitch
FLOW_SPARES  ?=
STITCH_INPUT := $(if $(FLOW_SPARES),$(OUT)/5_spares.odb,$(OUT)/5_global_place.odb)

$(eval $(call layout_stage,spares,5,IN_DB,$(OUT)/5_global_place.odb))
$(eval $(call layout_stage,scan_stitch,6,IN_DB,$(STITCH_INPUT)))

# Detailed placement and repair
place: $(OUT)/7_place.odb

$(OUT)/stamps/place.sha256: $(OUT)/6_scan_stitch.odb flow/detail_place.tcl $(LAYOUT_INPUTS) FORCE
	$(hash_inputs)

$(OUT)/7_place.odb: $(OUT)/stamps/place.sha256
	@mkdir -p $(OUT)/logs $(OUT)/reports
	IN_DB=$(OUT)/6_scan_stitch.odb OUT_DB=$@ OUT_DEF=$(OUT)/7_place.def \
	  $(call LAYOUT_RUN,flow/detail_place.tcl) 2>&1 | tee $(OUT)/logs/7_place.log

# Clock tree, routing and the ECO stage
$(eval $(call layout_stage,cts,8,IN_DB,$(OUT)/7_place.odb))
$(eval $(call layout_stage,route,9,IN_DB,$(OUT)/8_cts.odb))
$(eval $(call layout_stage,eco,10,IN_DB,$(OUT)/9_route.odb))

# Final layout and hand-off views: the main session writes the database,
# DEF, netlists, LEF, GDS and SPEF, one session a corner writes Liberty and
# one session a mode writes its constraints
FINAL       := $(OUT)/11_final
FINAL_SPEF  := $(addprefix $(FINAL)_,slow.spef fast.spef typ.spef)
FINAL_VIEWS := $(FINAL).def $(FINAL).v $(FINAL).pg.v $(FINAL).lef $(FINAL).gds $(FINAL_SPEF)
FINAL_LIBS  := $(addprefix $(FINAL)_,slow.lib fast.lib typ.lib)
FINAL_SDC   := $(addprefix $(FINAL)_,func.sdc shift.sdc)

# A base serves the 850 MHz bin too, whose mode constraints are written from
# release 1.1's sources under names of their own
FINAL_SDC_850 := $(if $(FLOW_SPARES),$(addprefix $(FINAL)_,func_850.sdc shift_850.sdc))

final: $(FINAL).odb
views: $(FINAL).odb $(FINAL_LIBS) $(FINAL_SDC) $(FINAL_SDC_850)

$(OUT)/stamps/final.sha256: $(OUT)/10_eco.odb flow/final.tcl scripts/merge_gds.py scripts/cut_abstract_obs.py $(LAYOUT_INPUTS) FORCE
	$(hash_inputs)

$(FINAL).odb: $(OUT)/stamps/final.sha256
	@mkdir -p $(OUT)/logs $(OUT)/reports
	IN_DB=$(OUT)/10_eco.odb OUT_DB=$@ OUT_DEF=$(FINAL).def \
	  $(call LAYOUT_RUN,flow/final.tcl) 2>&1 | tee $(OUT)/logs/11_final.log

$(FINAL_VIEWS): $(FINAL).odb ;

$(FINAL)_%.lib: $(FINAL).odb $(FINAL)_%.spef
	VIEW_CORNER=$* IN_DB=$(FINAL).odb $(call LAYOUT_RUN,flow/final.tcl) 2>&1 | tee $(OUT)/logs/11_final_$*.log

$(FINAL_SDC): $(FINAL)_%.sdc: $(FINAL).odb $(FINAL_SPEF)
	VIEW_MODE=$* IN_DB=$(FINAL).odb $(call LAYOUT_RUN,flow/final.tcl) 2>&1 | tee $(OUT)/logs/11_final_$*.log

$(FINAL)_%_850.sdc: $(FINAL).odb $(FINAL_SPEF) constraints/%.sdc
	VIEW_MODE=$* VIEW_SDC=constraints/$*.sdc VIEW_OUT=$@ IN_DB=$(FINAL).odb $(call LAYOUT_RUN,flow/final.tcl) 2>&1 \
	  | tee $(OUT)/logs/11_final_$*_850.log

# ----------------------------------------------------------------------------
# Read-back of the hand-off views
# ----------------------------------------------------------------------------

# Each case reads the views in a fresh session: the abstract with one
# corner's Liberty through a generated wrapper, the netlist with one mode's
# constraints and one corner's parasitics, the netlist and then the DEF over
# the cell abstracts, the netlist with supplies, and the GDS. A case that
# fails, or leaves no result in the report, fails the target. FUNC_SDC,
# SHIFT_SDC, DEF_VIEW, PG_NETLIST and GDS_VIEW can name other files, and
# SPEF_VIEW a SPEF for every corner, to see the check fail on them
# (check_views_cases).
FUNC_SDC     ?= $(FINAL)_func.sdc
SHIFT_SDC    ?= $(FINAL)_shift.sdc
DEF_VIEW     ?= $(FINAL).def
PG_NETLIST   ?= $(FINAL).pg.v
GDS_VIEW     ?= $(FINAL).gds
SPEF_VIEW    ?=
VIEW_PYTHON  ?= $(or $(PYTHON_EXE),python3)
VIEW_CASES   := $(addprefix abstract/,slow fast typ) \
                $(foreach mode,func shift,$(addprefix netlist/$(mode)/,slow fast typ)) \
                def/netlist def/layout pg_netlist gds
VIEWS_REPORT := $(OUT)/reports/check_views.txt

check_views: scripts/read_views.tcl scripts/read_gds.py $(FINAL).lef $(FINAL).v $(FINAL_LIBS) $(FINAL_SPEF) \
             $(FUNC_SDC) $(SHIFT_SDC) $(DEF_VIEW) $(PG_NETLIST) $(GDS_VIEW)
	@mkdir -p $(OUT)/reports $(OUT)/logs
	@rm -f $(VIEWS_REPORT).tmp $(VIEWS_REPORT).tmp.netlist; status=0; \
	for case in $(VIEW_CASES); do \
	  log=$(OUT)/logs/check_views_$${case//\//_}.log; \
	  echo "== $$case" >> $(VIEWS_REPORT).tmp; \
	  if [ $$case = gds ]; then \
	    $(VIEW_PYTHON) scripts/read_gds.py --gds $(GDS_VIEW) --def $(FINAL).def --top conilon_dbt \
	      --sram-lef $(KIT)/lef/fakeram_256x128.lef --layer-map $(KIT)/KLayout/asap7.lyt --top-layer M7 \
	      --report $(VIEWS_REPORT).tmp > $$log 2>&1 || status=1; \
	  else \
	    VIEW_CASE=$$case VIEW_STEM=$(FINAL) VIEW_REPORT=$(VIEWS_REPORT).tmp FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) \
	    DEF_VIEW=$(DEF_VIEW) PG_NETLIST=$(PG_NETLIST) SPEF_VIEW=$(SPEF_VIEW) \
	    $(call LAYOUT_RUN,scripts/read_views.tcl) > $$log 2>&1 || status=1; \
	  fi; \
	  grep -q "^read_views $$case: " $(VIEWS_REPORT).tmp || { status=1; \
	    echo "read_views $$case: FAIL (no result, see $$log)" >> $(VIEWS_REPORT).tmp; }; \
	done; \
	rm -f $(VIEWS_REPORT).tmp.netlist; \
	echo "check_views: $$(grep -c ': PASS$$' $(VIEWS_REPORT).tmp) of $(words $(VIEW_CASES)) cases passed" \
	  >> $(VIEWS_REPORT).tmp; \
	mv $(VIEWS_REPORT).tmp $(VIEWS_REPORT); cat $(VIEWS_REPORT); exit $$status

# The 850 MHz bin's mode constraints are read back as the grade's are, and
# each must keep the core clock period of its source. The grade's view of
# func in place of the bin's must fail the period check.
# $(call view_period,VIEW,SOURCE)
define view_period
want=$$(sed -nE 's/^create_clock -name clk +-period ([0-9.]+) .*/\1/p' $(2)); \
got=$$(sed -nE 's/^create_clock -name clk +-period ([0-9.]+) .*/\1/p' $(1)); \
echo "view period $(notdir $(1)): clk $${got:-missing} ps, $(2) $${want:-missing} ps"; \
awk -v want="$$want" -v got="$$got" 'BEGIN { exit !(want != "" && got != "" && want + 0 == got + 0) }'
endef

.PHONY: check_views_850

check_views_850: $(FINAL_SDC_850)
	+$(MAKE) check_views OUT=$(OUT) THREADS=$(THREADS) -o $(FINAL).odb FUNC_SDC=$(FINAL)_func_850.sdc \
	  SHIFT_SDC=$(FINAL)_shift_850.sdc VIEWS_REPORT=$(OUT)/reports/check_views_850.txt \
	  VIEW_CASES="$(foreach mode,func shift,$(addprefix netlist/$(mode)/,slow fast typ))"
	$(call view_period,$(FINAL)_func_850.sdc,constraints/func.sdc)
	$(call view_period,$(FINAL)_shift_850.sdc,constraints/shift.sdc)
	$(call expect_fail,$(call view_period,$(FINAL)_func.sdc,constraints/func.sdc))

# Each read-back must fail on a copy of its view with one fault, made here:
# the DEF without one logic instance, the netlist with supplies with one SRAM
# VDD pin left open, the GDS with one SRAM placed as a cell of another name,
# and the fast SPEF without the parasitics of one loaded net. The copies are read in a check_views of their own, held off the
# final database, and the named check must fail in its report.
VIEW_FAULTS := $(OUT)/view_faults

# $(call view_fault,NAME,CASES,VIEW=FILE,CHECK)
define view_fault
status=0; $(MAKE) check_views OUT=$(OUT) THREADS=$(THREADS) -o $(FINAL).odb VIEWS_REPORT=$(VIEW_FAULTS)/$(1).txt \
  VIEW_CASES="$(2)" $(3) > $(VIEW_FAULTS)/$(1).log 2>&1 || status=$$?; \
test $$status -ne 0 && grep "^FAIL  $(4) " $(VIEW_FAULTS)/$(1).txt
endef

check_views_cases: scripts/make_view_faults.py $(FINAL).def $(FINAL).pg.v $(FINAL).gds $(FINAL)_fast.spef
	@mkdir -p $(VIEW_FAULTS)
	$(VIEW_PYTHON) scripts/make_view_faults.py --def $(FINAL).def --pg-netlist $(FINAL).pg.v --gds $(FINAL).gds \
	  --spef $(FINAL)_fast.spef --sram fakeram_256x128 --out $(VIEW_FAULTS)
	$(call view_fault,def,def/netlist def/layout,DEF_VIEW=$(VIEW_FAULTS)/missing_instance.def,instances)
	$(call view_fault,pg_netlist,pg_netlist,PG_NETLIST=$(VIEW_FAULTS)/open_sram_vdd.pg.v,supply pins)
	$(call view_fault,gds,gds,GDS_VIEW=$(VIEW_FAULTS)/renamed_sram.gds,sram instances)
	$(call view_fault,spef,netlist/func/fast,SPEF_VIEW=$(VIEW_FAULTS)/missing_net_fast.spef,parasitics/fast)

# Picture of the routed block for the README: cells, SRAMs, the supply grid
# from M3 up and the clock tree, with signal wiring hidden. PICTURE_MARKED
# marks groups of instances (see scripts/layout_picture.tcl).
PICTURE        ?= $(OUT)/routed.png
PICTURE_MARKED ?=

picture: $(FINAL).def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FINAL).def PICTURE=$(PICTURE) OUT=$(OUT) \
	  HIDDEN_LAYERS="M1 M2 V1" HIDDEN_NETS="Signal Reset" MARKED='$(PICTURE_MARKED)' \
	  openroad -no_init -exit -threads $(THREADS) scripts/layout_picture.tcl > $(OUT)/logs/picture.log 2>&1
	@test -s $(PICTURE)

# The abstract placed in a trial top: chip stripes drawn on the M7 supply
# pins and one net routed to a pin of each edge and layer. A session that
# stops early leaves no verdict, which fails. ABSTRACT_LEF and STRIPE_SHIFT
# (um) can name another abstract or move the stripes, to see the check fail.
ABSTRACT_LEF    ?= $(FINAL).lef
STRIPE_SHIFT    ?= 0
ABSTRACT_REPORT := $(OUT)/reports/check_abstract.txt

# $(call trial_top,REPORT,SHIFT)
define trial_top
@mkdir -p $(OUT)/reports $(OUT)/logs
@status=0; \
TRIAL_LEF=$(ABSTRACT_LEF) TRIAL_DIR=$(OUT)/trial_top TRIAL_REPORT=$(1).tmp TRIAL_STRIPE_SHIFT=$(2) \
  $(call LAYOUT_RUN,scripts/trial_top.tcl) > $(OUT)/logs/$(notdir $(basename $(1))).log 2>&1 || status=1; \
test -s $(1).tmp || echo "trial_top: no report" > $(1).tmp; \
tail -n 1 $(1).tmp | grep -q '^check_abstract: PASS$$' || { status=1; \
  tail -n 1 $(1).tmp | grep -q '^check_abstract: FAIL' || \
  echo "check_abstract: FAIL (no verdict, see $(OUT)/logs/$(notdir $(basename $(1))).log)" >> $(1).tmp; }; \
mv $(1).tmp $(1); cat $(1); exit $$status
endef

.PHONY: check_abstract check_abstract_cases

check_abstract: scripts/trial_top.tcl $(ABSTRACT_LEF) $(TECH_FILES)
	$(call trial_top,$(ABSTRACT_REPORT),$(STRIPE_SHIFT))

# Stripes half a pitch off the pins must fail
check_abstract_cases: scripts/trial_top.tcl $(ABSTRACT_LEF) $(TECH_FILES)
	@mkdir -p $(OUT)/reports $(OUT)/logs
	$(call expect_fail,TRIAL_LEF=$(ABSTRACT_LEF) TRIAL_DIR=$(OUT)/trial_top_shifted TRIAL_STRIPE_SHIFT=5.376 \
	  TRIAL_REPORT=$(OUT)/reports/check_abstract_shifted.txt \
	  $(call LAYOUT_RUN,scripts/trial_top.tcl) > $(OUT)/logs/check_abstract_shifted.log 2>&1)
	tail -n 1 $(OUT)/reports/check_abstract_shifted.txt | grep '^check_abstract: FAIL'

# ----------------------------------------------------------------------------
# Checks of the placed design
# ----------------------------------------------------------------------------

# Constraints in both modes, macro placement and supply connections
CHECK_DB ?= $(OUT)/7_place.odb

check_layout: $(CHECK_DB)
	@mkdir -p $(OUT)/logs
	@status=0; for mode in func shift; do \
	  IN_DB=$(CHECK_DB) CHECK_MODE=$$mode $(call LAYOUT_RUN,scripts/check_layout.tcl) 2>&1 \
	    | tee $(OUT)/logs/check_layout_$$mode.log || status=1; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Equivalence with the RTL
# ----------------------------------------------------------------------------

# The scan outputs carry the chains, which the RTL ties low, so they are left
# out of the reference and of a copy of the netlist. The scan enable is held
# low and the scan inputs stay free.
EQUIV_DB     ?= $(OUT)/7_place.odb
EQUIV_DIR    ?= $(OUT)/equiv
EQUIV_BUDGET ?= 600
SCAN_HOLD    := scan_en=0
SCAN_OUTPUTS := scan_out

equiv: $(EQUIV_DIR)/passed

$(EQUIV_DIR)/in/netlist.v: $(EQUIV_DB) scripts/write_netlist.tcl
	@mkdir -p $(@D) $(OUT)/logs
	IN_DB=$< OUT_NETLIST=$(<:.odb=.v) CHECK_NETLIST=$@ REMOVED_PORTS="$(SCAN_OUTPUTS)" \
	  $(call LAYOUT_RUN,scripts/write_netlist.tcl) 2>&1 | tee $(OUT)/logs/$(notdir $(<:.odb=))_netlist.log

# The check refuses paths through a symbolic link, and build/ is one
$(EQUIV_DIR)/passed: $(EQUIV_DIR)/in/netlist.v $(OUT)/1_synth.v design.json $(SYNTH_FILES) \
                     tools/equiv.tcl tools/equiv.yaml
	@rm -f $@
	EQUIV_DIR=$$(readlink -f $(EQUIV_DIR)) EQUIV_STAGES=$$(readlink -f $(OUT)/1_synth_stages) \
	EQUIV_CLOCKS="$(CLOCK_PORTS)" EQUIV_CONSTANTS="$(SCAN_HOLD)" REMOVED_PORTS="$(SCAN_OUTPUTS)" \
	EQUIV_BUDGET=$(EQUIV_BUDGET) $(EQUIV_RUN) $(SYNTH_FILES) 2>&1 | tee $(EQUIV_DIR)/equiv.log
	@touch $@

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Every step runs and writes its log to CI_DIR. A step whose input an earlier
# step failed to make fails too, and is not rebuilt.
CI_DIR     = $(OUT)/ci
PLACED_DEF = $(OUT)/7_place.def
SIGNOFF    = signoff run signoff/conilon_dbt.toml -j $(THREADS)
ECO_SIGNOFF = signoff run signoff/conilon_dbt_eco1.toml -j $(THREADS)
comma     := ,

# $(call ci_step,NAME,COMMAND): runs the step and writes its result line
define ci_step
start=$$(date +%s); \
if ( $(2) ) > $(CI_DIR)/$(1).log 2>&1; then result=pass; else result=FAIL; fi; \
printf '%-20s %-4s %5d s\n' $(1) $$result $$(($$(date +%s) - start)) > $(CI_DIR)/$(1).result;
endef

# Every result line in step order, then the count; fails if a step failed
# or left no result. $(call ci_verdict,STEPS) names the number of steps.
define ci_verdict
cat $(CI_DIR)/*.result; \
passed=$$(cat $(CI_DIR)/*.result | awk '$$2 == "pass"' | wc -l); \
failed=$$(cat $(CI_DIR)/*.result | awk '$$2 != "pass"' | wc -l); \
echo "$$passed passed, $$failed failed"; \
test $$failed -eq 0 && test $$passed -eq $(1)
endef

# The RTL sign-off of the base, the longest step, runs beside the layout
# steps once the sources are made
ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@$(MAKE) spares_src OUT=$(OUT) THREADS=$(THREADS) > $(CI_DIR)/0_spares_src.log 2>&1 || \
	  printf '%-20s %-4s %5d s\n' 0_spares_src FAIL 0 > $(CI_DIR)/0_spares_src.result; \
	{ $(call ci_step,1_spares_rtl,$(SPARES_SIGNOFF) --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants \
	  --out $(CI_DIR)/spares_rtl) } & \
	$(call ci_step,2_spares_layout,$(MAKE) spares_place OUT=$(OUT) THREADS=$(THREADS) && \
	  $(SPARES_MAKE) check_layout) \
	$(call ci_step,3_spares_equiv,$(SPARES_MAKE) equiv -o $(SPARES_OUT)/7_place.odb) \
	$(call ci_step,4_spares_early,$(SPARES_SIGNOFF) --early $(SPARES_OUT)/7_place.def --out $(CI_DIR)/spares_early) \
	$(call ci_step,5_spares_floorplan,START_DEF=$(SPARES_OUT)/4_scan_swap.def PLACED_DEF=$(SPARES_OUT)/7_place.def \
	  OUT=$(SPARES_OUT) FLOW_GRADE=g1000 FLOW_SPARES=1 openroad -no_init -exit scripts/check_floorplan.tcl) \
	$(call ci_step,6_g1000_rtl_proof,$(MAKE) g1000_rtl_proof OUT=$(OUT) THREADS=$(THREADS)) \
	$(call ci_step,7_eco1_bench_cases,$(MAKE) eco1_bench_cases OUT=$(OUT) THREADS=$(THREADS)) \
	$(call ci_step,8_spares_bench_cases,$(MAKE) spares_bench_cases OUT=$(OUT) THREADS=$(THREADS)) \
	wait; \
	$(call ci_verdict,8)

# Release 1.1's and ECO 1's steps, which CI ran until the grade took its time
ci_releases: CI_DIR = $(OUT)/ci_releases
ci_releases:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@$(call ci_step,1_rtl_signoff,$(SIGNOFF) --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants \
	  --out $(CI_DIR)/rtl_signoff) \
	$(call ci_step,2_layout,$(MAKE) place check_layout OUT=$(OUT) THREADS=$(THREADS)) \
	$(call ci_step,3_equiv,$(MAKE) equiv OUT=$(OUT) THREADS=$(THREADS) -o $(EQUIV_DB)) \
	$(call ci_step,4_early_signoff,$(SIGNOFF) --early $(PLACED_DEF) --out $(CI_DIR)/early_signoff) \
	$(call ci_step,5_floorplan,START_DEF=$(OUT)/4_scan_swap.def PLACED_DEF=$(PLACED_DEF) OUT=$(OUT) \
	  openroad -no_init -exit scripts/check_floorplan.tcl) \
	$(call ci_step,6_eco1_signoff,$(MAKE) eco1_src OUT=$(OUT) THREADS=$(THREADS) && \
	  $(ECO_SIGNOFF) --only lock$(comma)design$(comma)bench --out $(CI_DIR)/eco1_signoff) \
	$(call ci_verdict,6)

# ----------------------------------------------------------------------------
# Project checks of the final layout
# ----------------------------------------------------------------------------

KIT_GDS := $(addprefix $(KIT)/gds/asap7sc7p5t_28_,R_220121a.gds L_220121a.gds SL_220121a.gds)
LAYOUT_CHECKS := $(addprefix $(OUT)/reports/,check_layers.txt check_vt_share.txt check_grid_share.txt check_clock.txt \
                   check_floorplan.txt)

layout_checks: $(LAYOUT_CHECKS)

# The floorplan check of CI, kept with the other reports of the build
$(OUT)/reports/check_floorplan.txt: scripts/check_floorplan.tcl $(OUT)/4_scan_swap.def $(OUT)/7_place.def
	@mkdir -p $(@D)
	START_DEF=$(OUT)/4_scan_swap.def PLACED_DEF=$(OUT)/7_place.def OUT=$(OUT) \
	  openroad -no_init -exit scripts/check_floorplan.tcl | tee $@.tmp
	grep -q "^floorplan check: all passed" $@.tmp
	mv $@.tmp $@

$(OUT)/reports/check_layers.txt: scripts/check_layers.py $(FINAL).def $(FINAL).gds $(OUT)/tech/asap7_tech_m7.lef
	@mkdir -p $(@D)
	python3 scripts/check_layers.py --lef $(OUT)/tech/asap7_tech_m7.lef --top-layer M7 \
	  --def $(FINAL).def --gds $(FINAL).gds --gds-top conilon_dbt \
	  --layer-map $(KIT)/KLayout/asap7.lyt --cell-gds $(KIT_GDS) | tee $@.tmp
	mv $@.tmp $@

$(OUT)/reports/check_vt_share.txt: scripts/check_vt_share.py $(FINAL).def
	@mkdir -p $(@D)
	python3 scripts/check_vt_share.py --def $(FINAL).def | tee $@.tmp
	mv $@.tmp $@

$(OUT)/reports/check_grid_share.txt: scripts/check_grid_share.py $(FINAL).def $(OUT)/tech/asap7_tech_m7.lef
	@mkdir -p $(@D)
	python3 scripts/check_grid_share.py --def $(FINAL).def --lef $(OUT)/tech/asap7_tech_m7.lef | tee $@.tmp
	mv $@.tmp $@

$(OUT)/reports/check_clock.txt: scripts/check_clock.tcl $(FINAL).odb $(FINAL_SPEF) $(LAYOUT_INPUTS)
	@mkdir -p $(@D)
	IN_DB=$(FINAL).odb SPEF_PREFIX=$(FINAL) $(call LAYOUT_RUN,scripts/check_clock.tcl) | tee $@.tmp
	mv $@.tmp $@

# Each check must fail (status 1) on its bad input
expect_fail = status=0; $(1) || status=$$?; test $$status -eq 1

check_cases: $(OUT)/tech/asap7_tech_m7.lef
	$(call expect_fail,python3 scripts/check_layers.py --lef $(OUT)/tech/asap7_tech_m7.lef --def tests/cases/layers_above_m7.def)
	$(call expect_fail,python3 scripts/check_layers.py --lef $(OUT)/tech/asap7_tech_m7.lef --gds tests/cases/layers_above_m7.gds --gds-top layers_above_m7 --layer-map $(KIT)/KLayout/asap7.lyt)
	$(call expect_fail,python3 scripts/check_vt_share.py --def tests/cases/vt_share_over.def)
	$(call expect_fail,python3 scripts/check_grid_share.py --def tests/cases/grid_share_over.def --lef $(OUT)/tech/asap7_tech_m7.lef)
	$(call expect_fail,cd tests/cases/clock_skew && IN_DB=design.def $(call LAYOUT_RUN,../../../scripts/check_clock.tcl) > /dev/null)

# ----------------------------------------------------------------------------
# Scan shift and unknown states in simulation
# ----------------------------------------------------------------------------

CELL_MODELS := $(KIT)/verilog/stdcell

# Every chain of the netlist shifts a pattern from scan_in to scan_out in
# exactly the length that the stitch report gives it
SCAN_NETLIST ?= $(FINAL).v
SCAN_CHAINS  ?= $(OUT)/6_scan_chains.tsv
SCAN_DIR      = $(OUT)/scan_shift

# Control outputs stay known after both resets from an unknown start, in the
# RTL and, where XCHECK_NETLIST names one, in a netlist
XCHECK_FILES   ?= $(RTL_FILES)
XCHECK_NETLIST ?=
XCHECK_DIR      = $(OUT)/xcheck
XCHECK_SOURCES  = model/fakeram_256x128.v model/icg_cells.v $(XCHECK_FILES) tests/xcheck/xcheck_tb.sv

.PHONY: scan_shift xcheck

scan_shift: $(SCAN_NETLIST) $(SCAN_CHAINS) scripts/netlist_sim_setup.py tests/scan/scan_shift_tb.sv
	@mkdir -p $(SCAN_DIR)
	python3 scripts/netlist_sim_setup.py --netlist $(SCAN_NETLIST) --kit-models $(CELL_MODELS) \
	  --chains $(SCAN_CHAINS) --out $(SCAN_DIR) model/fakeram_256x128.v tests/scan/scan_shift_tb.sv
	$(call SIM_NETLIST_RUN,$(SCAN_DIR)/files.f,scan_shift_tb) 2>&1 | tee $(SCAN_DIR)/scan_shift.log
	@grep -q '^scan shift: [0-9]* chains passed' $(SCAN_DIR)/scan_shift.log

xcheck: $(XCHECK_SOURCES) $(XCHECK_NETLIST) scripts/netlist_sim_setup.py
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' $(XCHECK_SOURCES) > $(XCHECK_DIR)/rtl.f
	@status=0; \
	$(call SIM_RUN,$(XCHECK_DIR)/rtl.f,xcheck_tb) 2>&1 | tee $(XCHECK_DIR)/rtl.log || status=1; \
	grep -q '^xcheck: passed' $(XCHECK_DIR)/rtl.log || status=1; \
	if [ -n "$(XCHECK_NETLIST)" ]; then \
	  python3 scripts/netlist_sim_setup.py --netlist $(XCHECK_NETLIST) --kit-models $(CELL_MODELS) \
	    --out $(XCHECK_DIR)/netlist model/fakeram_256x128.v tests/xcheck/xcheck_tb.sv || status=1; \
	  $(call SIM_NETLIST_RUN,$(XCHECK_DIR)/netlist/files.f,xcheck_tb) 2>&1 | tee $(XCHECK_DIR)/netlist.log || status=1; \
	  grep -q '^xcheck: passed' $(XCHECK_DIR)/netlist.log || status=1; \
	fi; \
	exit $$status

# Netlist of the placed design, for the checks above ahead of the final stage
$(OUT)/7_place.v: $(OUT)/7_place.odb scripts/write_netlist.tcl
	@mkdir -p $(SCAN_DIR)
	IN_DB=$< OUT_NETLIST=$@ CHECK_NETLIST=$(SCAN_DIR)/7_place_check.v REMOVED_PORTS="$(SCAN_OUTPUTS)" \
	  $(call LAYOUT_RUN,scripts/write_netlist.tcl)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Rebuilds the level to GDS and views, then runs the sign-off command and the
# project's own checks. Every step runs; the target fails if any failed.
# SIGNOFF_ARGS passes options to the sign-off command (--record, --release).
# The sub-makes stand on lines of their own, marked '+', so that a dry
# run (make -n signoff) passes -n to them and runs nothing itself: the line
# that calls the sign-off command is only printed, and the logs and the
# failure mark of a dry run go to /dev/null.
SIGNOFF_DIR  = $(OUT)/signoff_run
SIGNOFF_ARGS ?=
DRY_RUN     := $(findstring n,$(firstword -$(MAKEFLAGS)))
signoff_log  = $(if $(DRY_RUN),/dev/null,$(1)/$(2))

# Release 1.4, the tape-out base: its build and views, then the project's
# checks on them with the rebuild of the earlier releases, beside the
# sign-off of the one routed database at 1 GHz and at 850 MHz. The checks
# and the 850 MHz sign-off write nothing that the 1 GHz sign-off reads, so
# they run in the background, and the last step waits for their exit status.
# Each sign-off takes SIGNOFF_JOBS threads.
SIGNOFF_JOBS        ?= 6
SPARES_SIGNOFF       = signoff run $(SPARES_TOML) -j $(SIGNOFF_JOBS)
SPARES_850_SIGNOFF   = signoff run $(SPARES_850_TOML) -j $(SIGNOFF_JOBS)
SPARES_SIGNOFF_DIR   = $(SPARES_OUT)/signoff_run

signoff:
	@mkdir -p $(SPARES_SIGNOFF_DIR) && rm -f $(SPARES_SIGNOFF_DIR)/failed $(SPARES_SIGNOFF_DIR)/*.status
	+$(MAKE) spares_views OUT=$(OUT) THREADS=$(THREADS) 2>&1 | tee $(call signoff_log,$(SPARES_SIGNOFF_DIR),build.log) \
	  || echo views >> $(call signoff_log,$(SPARES_SIGNOFF_DIR),failed)
	+{ status=0; $(MAKE) -k spares_checks g1000_mutant_proofs g1000_rtl_proof g1000_rtl_proof_case rebuild_releases \
	  OUT=$(OUT) THREADS=$(THREADS) REBUILD_REPORT=$(SPARES_OUT)/reports/rebuild_releases.txt || status=$$?; \
	  echo $$status > $(call signoff_log,$(SPARES_SIGNOFF_DIR),checks.status); } \
	  > $(call signoff_log,$(SPARES_SIGNOFF_DIR),checks.log) 2>&1 &
	{ status=0; $(SPARES_850_SIGNOFF) $(SIGNOFF_ARGS) || status=$$?; \
	  echo $$status > $(call signoff_log,$(SPARES_SIGNOFF_DIR),signoff_850.status); } \
	  > $(call signoff_log,$(SPARES_SIGNOFF_DIR),signoff_850.log) 2>&1 &
	$(SPARES_SIGNOFF) $(SIGNOFF_ARGS) 2>&1 | tee $(call signoff_log,$(SPARES_SIGNOFF_DIR),signoff.log) \
	  || echo signoff >> $(call signoff_log,$(SPARES_SIGNOFF_DIR),failed)
	@for step in signoff_850 checks; do \
	  while ! test -s $(SPARES_SIGNOFF_DIR)/$$step.status; do sleep 10; done; \
	  tail -n 3 $(SPARES_SIGNOFF_DIR)/$$step.log; \
	  test "$$(cat $(SPARES_SIGNOFF_DIR)/$$step.status)" = 0 || echo $$step >> $(SPARES_SIGNOFF_DIR)/failed; \
	done
	@if test -e $(SPARES_SIGNOFF_DIR)/failed; then echo "make signoff: failed steps: $$(cat $(SPARES_SIGNOFF_DIR)/failed | tr '\n' ' ')"; exit 1; fi

# Release 1.3, the 1 GHz grade, as it was signed off
G1000_SIGNOFF     = signoff run $(G1000_TOML) -j $(THREADS)
G1000_SIGNOFF_DIR = $(G1000_OUT)/signoff_run

signoff_release_1_3:
	@mkdir -p $(G1000_SIGNOFF_DIR) && rm -f $(G1000_SIGNOFF_DIR)/failed $(G1000_SIGNOFF_DIR)/checks.status
	+$(MAKE) g1000_views OUT=$(OUT) THREADS=$(THREADS) 2>&1 | tee $(call signoff_log,$(G1000_SIGNOFF_DIR),build.log) \
	  || echo views >> $(call signoff_log,$(G1000_SIGNOFF_DIR),failed)
	+{ status=0; $(MAKE) -k g1000_checks g1000_mutant_proofs g1000_rtl_proof g1000_rtl_proof_case rebuild_releases \
	  OUT=$(OUT) THREADS=$(THREADS) || status=$$?; echo $$status > $(call signoff_log,$(G1000_SIGNOFF_DIR),checks.status); } \
	  > $(call signoff_log,$(G1000_SIGNOFF_DIR),checks.log) 2>&1 &
	$(G1000_SIGNOFF) $(SIGNOFF_ARGS) 2>&1 | tee $(call signoff_log,$(G1000_SIGNOFF_DIR),signoff.log) \
	  || echo signoff >> $(call signoff_log,$(G1000_SIGNOFF_DIR),failed)
	@while ! test -s $(G1000_SIGNOFF_DIR)/checks.status; do sleep 10; done; \
	tail -n 3 $(G1000_SIGNOFF_DIR)/checks.log; \
	test "$$(cat $(G1000_SIGNOFF_DIR)/checks.status)" = 0 || echo checks >> $(G1000_SIGNOFF_DIR)/failed
	@if test -e $(G1000_SIGNOFF_DIR)/failed; then echo "make signoff_release_1_3: failed steps: $$(cat $(G1000_SIGNOFF_DIR)/failed | tr '\n' ' ')"; exit 1; fi

# Release 1.2 (ECO 1): release 1.1's database, the ECO on it, the ECO'd
# block's views and the project's checks on them, then the ECO's sign-off
ECO_SIGNOFF_DIR = $(ECO_OUT)/signoff_run

signoff_release_1_2:
	@mkdir -p $(ECO_SIGNOFF_DIR) && rm -f $(ECO_SIGNOFF_DIR)/failed
	+$(MAKE) views OUT=$(OUT) THREADS=$(THREADS) 2>&1 | tee $(call signoff_log,$(ECO_SIGNOFF_DIR),build.log) \
	  || echo views >> $(call signoff_log,$(ECO_SIGNOFF_DIR),failed)
	+$(MAKE) eco1_src eco1 eco1_views OUT=$(OUT) THREADS=$(THREADS) 2>&1 \
	  | tee $(call signoff_log,$(ECO_SIGNOFF_DIR),eco.log) || echo eco >> $(call signoff_log,$(ECO_SIGNOFF_DIR),failed)
	+$(MAKE) -k eco1_checks OUT=$(OUT) THREADS=$(THREADS) 2>&1 | tee $(call signoff_log,$(ECO_SIGNOFF_DIR),checks.log) \
	  || echo checks >> $(call signoff_log,$(ECO_SIGNOFF_DIR),failed)
	$(ECO_SIGNOFF) $(SIGNOFF_ARGS) 2>&1 | tee $(call signoff_log,$(ECO_SIGNOFF_DIR),signoff.log) \
	  || echo signoff >> $(call signoff_log,$(ECO_SIGNOFF_DIR),failed)
	@if test -e $(ECO_SIGNOFF_DIR)/failed; then echo "make signoff_release_1_2: failed steps: $$(cat $(ECO_SIGNOFF_DIR)/failed | tr '\n' ' ')"; exit 1; fi

# Release 1.1 alone, as it was signed off
signoff_release_1_1:
	@mkdir -p $(SIGNOFF_DIR) && rm -f $(SIGNOFF_DIR)/failed
	+$(MAKE) views OUT=$(OUT) THREADS=$(THREADS) 2>&1 | tee $(call signoff_log,$(SIGNOFF_DIR),build.log) \
	  || echo views >> $(call signoff_log,$(SIGNOFF_DIR),failed)
	+$(MAKE) -k layout_checks check_cases scan_shift xcheck check_views check_views_cases check_abstract check_abstract_cases \
	  OUT=$(OUT) THREADS=$(THREADS) \
	  XCHECK_NETLIST=$(FINAL).v 2>&1 | tee $(call signoff_log,$(SIGNOFF_DIR),checks.log) \
	  || echo checks >> $(call signoff_log,$(SIGNOFF_DIR),failed)
	$(SIGNOFF) $(SIGNOFF_ARGS) 2>&1 | tee $(call signoff_log,$(SIGNOFF_DIR),signoff.log) \
	  || echo signoff >> $(call signoff_log,$(SIGNOFF_DIR),failed)
	@if test -e $(SIGNOFF_DIR)/failed; then echo "make signoff_release_1_1: failed steps: $$(cat $(SIGNOFF_DIR)/failed | tr '\n' ' ')"; exit 1; fi

# ----------------------------------------------------------------------------
# Housekeeping
# ----------------------------------------------------------------------------

clean:
	rm -rf $(OUT)

# ----------------------------------------------------------------------------
# ECO 1
# ----------------------------------------------------------------------------

include eco/eco1/eco1.mk
include grade/g1000/g1000.mk
include tools/g1000_proof.mk
include spares/spares.mk
