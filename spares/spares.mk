# ============================================================================
# spares.mk : release 1.4, the tape-out base with spare cells
# ============================================================================

SPARES_OUT      ?= build/conilon_dbt_spares
SPARES_TOML     := signoff/conilon_dbt_spares.toml
SPARES_850_TOML := signoff/conilon_dbt_spares_850.toml
SPARES_CEILING  := 55200

.PHONY: spares_src spares_place spares_cts spares_views spares_checks spares_instances spares_compare_views \
        spares_flow_checks spares_check spares_check_cases spares_timing spares_picture spares_fault_floorplan

# The tape-out base's routed DEF and GDS, which every rebuild must equal
# (runs R21 to R23)
RELEASE_1_4_DEF_SHA256 := 5b2eca72a38b5943ea9d09dd2e8e940984cbf8df7619be733d19e545dd33a52a
RELEASE_1_4_GDS_SHA256 := 63727b10728b6cb21d60b302a82b1fd6c26759686f59992a4cf2ffe0c6f9dc4f
REBUILD_PAIRS          += "release 1.4 DEF:$(SPARES_OUT)/11_final.def:$(RELEASE_1_4_DEF_SHA256)" \
                          "release 1.4 GDS:$(SPARES_OUT)/11_final.gds:$(RELEASE_1_4_GDS_SHA256)"

# ----------------------------------------------------------------------------
# Instance gate
# ----------------------------------------------------------------------------

# Release 1.3 (run R19) grew by these counts from placement and from the
# clock tree to its final layout. Each stage's count plus its growth
# projects the final count, and a projection above the ceiling stops the
# build before the next stage.
SPARES_GROWTH_7_place := 4633
SPARES_GROWTH_8_cts   := 1852

ifneq ($(FLOW_SPARES),)

$(OUT)/reports/instance_projection_%.txt: $(OUT)/%.odb scripts/instance_breakdown.py
	@mkdir -p $(@D)
	python3 scripts/instance_breakdown.py $(OUT) --def $(OUT)/$*.def --growth $(SPARES_GROWTH_$*) \
	  --max-placed $(SPARES_CEILING) > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	tail -n 2 $@

$(OUT)/stamps/cts.sha256: $(OUT)/reports/instance_projection_7_place.txt
$(OUT)/stamps/route.sha256: $(OUT)/reports/instance_projection_8_cts.txt

endif

# ----------------------------------------------------------------------------
# Design descriptions
# ----------------------------------------------------------------------------

# The base carries the grade's RTL. At 1 GHz it takes the grade's clocks and
# constraints, at 850 MHz release 1.2's.
spares_src: $(SPARES_OUT)/design.json $(SPARES_OUT)/design_850.json

$(SPARES_OUT)/design.json: $(G1000_OUT)/design.json
	@mkdir -p $(@D)
	cp $< $@

$(SPARES_OUT)/design_850.json: $(ECO_OUT)/design.json $(G1000_SRC)/rtl/patched $(G1000_DIR)/design_json.py
	@mkdir -p $(@D)
	python3 $(G1000_DIR)/design_json.py --design $(ECO_OUT)/design.json --eco-src $(ECO_SRC) \
	  --src $(G1000_SRC) --sdc constraints/func.sdc --out $@

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The grade's flow with the spare stage after global placement
SPARES_MAKE = $(MAKE) OUT=$(SPARES_OUT) THREADS=$(THREADS) FLOW_GRADE=g1000 FLOW_SPARES=1 \
  SYNTH_FILES="$(G1000_RTL_FILES)" G1000_RELEASE_OUT=$(G1000_RELEASE_OUT) PIN_TABLE=$(G1000_PIN_TABLE)

spares_place: spares_src $(G1000_PIN_TABLE)
	+$(SPARES_MAKE) place $(SPARES_OUT)/reports/instance_projection_7_place.txt
	python3 scripts/unit_positions.py --def $(SPARES_OUT)/7_place.def \
	  | tee $(SPARES_OUT)/reports/unit_positions_7_place.txt

spares_cts: spares_place
	+$(SPARES_MAKE) cts $(SPARES_OUT)/reports/instance_projection_8_cts.txt

spares_views: spares_cts
	+$(SPARES_MAKE) views

spares_picture: spares_views
	+$(SPARES_MAKE) picture PICTURE=$(SPARES_OUT)/routed.png PICTURE_MARKED='^(spare_[a-z0-9]+)_'

# Fault build of the crossings check: the floorplan of the resynthesized
# netlist stands in for the final layout
spares_fault_floorplan: spares_src $(G1000_PIN_TABLE)
	+$(SPARES_MAKE) floorplan THREADS=1
	cp $(SPARES_OUT)/2_floorplan.def $(SPARES_OUT)/11_final.def

# ----------------------------------------------------------------------------
# Project checks
# ----------------------------------------------------------------------------

spares_checks: spares_instances spares_compare_views spares_flow_checks spares_check spares_check_cases spares_timing

spares_instances: spares_views
	@mkdir -p $(SPARES_OUT)/reports
	python3 scripts/instance_breakdown.py $(SPARES_OUT) --max-placed $(SPARES_CEILING) \
	  | tee $(SPARES_OUT)/reports/instance_breakdown.txt
	$(call expect_fail,python3 scripts/instance_breakdown.py $(SPARES_OUT) --max-placed 1 > /dev/null)
	python3 scripts/unit_positions.py --def $(SPARES_OUT)/11_final.def | tee $(SPARES_OUT)/reports/unit_positions.txt

spares_compare_views: spares_views
	+$(MAKE) views OUT=$(OUT) THREADS=$(THREADS)
	python3 scripts/compare_views.py --lef-old $(OUT)/11_final.lef --lef-new $(SPARES_OUT)/11_final.lef \
	  $(foreach corner,$(G1000_VIEW_CORNERS),--lib-old $(OUT)/11_final_$(corner).lib \
	  --lib-new $(SPARES_OUT)/11_final_$(corner).lib) | tee $(SPARES_OUT)/reports/compare_views.txt

# The release flow's checks on the base, as for the grade
spares_flow_checks: spares_views
	+DESIGN_JSON=$(SPARES_OUT)/design.json $(SPARES_MAKE) -k layout_checks check_cases scan_shift xcheck equiv \
	  check_views check_views_cases check_abstract check_abstract_cases XCHECK_FILES="$(G1000_RTL_FILES)" \
	  XCHECK_NETLIST=$(SPARES_OUT)/11_final.v EQUIV_DB=$(SPARES_OUT)/10_eco.odb

# Worst setup paths at SS and hold at FF on the spare flops' scan links, with
# each clock's constraints
spares_timing: spares_views
	@mkdir -p $(SPARES_OUT)/reports $(SPARES_OUT)/logs
	@status=0; for clock in 1000:constraints/g1000 850:constraints; do \
	  IFS=: read -r name folder <<< "$$clock"; \
	  IN_DB=$(SPARES_OUT)/11_final.odb SPARE_SDC_DIR=$$folder SPEF_PREFIX=$(SPARES_OUT)/11_final \
	  TIMING_REPORT=$(SPARES_OUT)/reports/spare_timing_$$name.txt \
	  $(let OUT,$(SPARES_OUT),$(call LAYOUT_RUN,scripts/spare_timing.tcl)) \
	    > $(SPARES_OUT)/logs/spare_timing_$$name.log 2>&1 || status=1; \
	  test -s $(SPARES_OUT)/reports/spare_timing_$$name.txt && \
	    tail -n 1 $(SPARES_OUT)/reports/spare_timing_$$name.txt | grep -q '^Spare flops: ' || \
	    { status=1; echo "spare_timing $$name: no result, see $(SPARES_OUT)/logs/spare_timing_$$name.log"; }; \
	done; exit $$status

# The spares of the placed and the final layout: counts by function and
# island, reach from every cell, ties, clocks, chains and places
SPARE_LEFS    := $(addprefix --lef $(KIT)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
                   asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef)
SPARE_CHECK    = python3 scripts/check_spares.py --placed $(SPARES_OUT)/7_place.def \
                   --chains $(SPARES_OUT)/6_scan_chains.tsv $(SPARE_LEFS) --limit 40
SPARE_FAULTS  := $(SPARES_OUT)/spare_faults

spares_check: spares_views
	@mkdir -p $(SPARES_OUT)/reports
	$(SPARE_CHECK) --final $(SPARES_OUT)/11_final.def --report $(SPARES_OUT)/reports/check_spares.txt.tmp
	mv $(SPARES_OUT)/reports/check_spares.txt.tmp $(SPARES_OUT)/reports/check_spares.txt

# $(call spare_fault,CASE,REASON): the check fails on the case for that reason
define spare_fault
status=0; $(SPARE_CHECK) --final $(SPARE_FAULTS)/$(1).def --report $(SPARE_FAULTS)/$(1).txt \
  > $(SPARE_FAULTS)/$(1).log 2>&1 || status=$$?; \
test $$status -eq 1 && grep "^FAIL $(2): " $(SPARE_FAULTS)/$(1).txt
endef

# A final layout without island s00, one with a spare input left open and
# one with island s07's ring flops moved onto island w02's flops must fail
# the spare check, and the first the floorplan check too
spares_check_cases: spares_views
	@mkdir -p $(SPARE_FAULTS)
	python3 scripts/make_spare_faults.py --def $(SPARES_OUT)/11_final.def --out $(SPARE_FAULTS) \
	  --island s00 --input "spare_s00_nand2_0 A" --ring-to w02
	$(call spare_fault,missing_island,count differs from the plan)
	$(call spare_fault,floating_input,input not on a tie net of its island)
	$(call spare_fault,far_ring_flops,ring flops not by the nearest islands)
	$(call expect_fail,START_DEF=$(SPARES_OUT)/4_scan_swap.def PLACED_DEF=$(SPARE_FAULTS)/missing_island.def \
	  OUT=$(SPARES_OUT) FLOW_GRADE=g1000 FLOW_SPARES=1 openroad -no_init -exit scripts/check_floorplan.tcl \
	  > $(SPARE_FAULTS)/missing_island_floorplan.txt 2>&1)
	grep '^FAIL  spare islands  *island s00 is missing' $(SPARE_FAULTS)/missing_island_floorplan.txt
