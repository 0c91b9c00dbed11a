# ============================================================================
# spares.mk : the tape-out base with spare cells
# ============================================================================

SPARES_OUT      ?= build/conilon_dbt_spares
SPARES_TOML     := signoff/conilon_dbt_spares.toml
SPARES_850_TOML := signoff/conilon_dbt_spares_850.toml
SPARES_CEILING  := 55200

.PHONY: spares_src spares_place spares_cts spares_views spares_checks spares_instances spares_compare_views \
        spares_flow_checks spares_check spares_check_cases spares_timing spares_picture spares_fault_floorplan

# Release 1.4's routed DEF and GDS, which every rebuild must equal (runs R21
# to R24). It is rebuilt without the mend in a folder of its own.
SPARES_1_4_OUT         := build/conilon_dbt_spares_1_4
RELEASE_1_4_DEF_SHA256 := 5b2eca72a38b5943ea9d09dd2e8e940984cbf8df7619be733d19e545dd33a52a
RELEASE_1_4_GDS_SHA256 := 63727b10728b6cb21d60b302a82b1fd6c26759686f59992a4cf2ffe0c6f9dc4f
REBUILD_PAIRS          += "release 1.4 DEF:$(SPARES_1_4_OUT)/11_final.def:$(RELEASE_1_4_DEF_SHA256)" \
                          "release 1.4 GDS:$(SPARES_1_4_OUT)/11_final.gds:$(RELEASE_1_4_GDS_SHA256)"

# Release 1.5's, the mended base of run R25
RELEASE_1_5_DEF_SHA256 := 729f4ec3370a25c4ef719d0a8cc520dacd91c7dbf4571b273b81e61897533545
RELEASE_1_5_GDS_SHA256 := d54fd8d5077b30373ef93208475e0c40ce85a00104148edb2e064868d670fdbc
REBUILD_PAIRS          += "release 1.5 DEF:$(SPARES_OUT)/11_final.def:$(RELEASE_1_5_DEF_SHA256)" \
                          "release 1.5 GDS:$(SPARES_OUT)/11_final.gds:$(RELEASE_1_5_GDS_SHA256)"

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

# The base carries the grade's RTL with the mend of spares/rtl.patch, and
# ECO 1's bench and model with the base's own patches, which add the mend's
# tests to the runs directed and random. At 1 GHz it takes the grade's
# clocks and constraints, at 850 MHz release 1.2's. Release 1.4 is rebuilt
# without the mend (SPARES_MEND empty), in a folder of its own, from the
# grade's copy as it was signed off.
SPARES_DIR  := spares
SPARES_SRC  := $(SPARES_OUT)/src
SPARES_MEND ?= 1

SPARES_RTL_FILES   := $(if $(SPARES_MEND),$(addprefix $(SPARES_SRC)/,$(RTL_FILES)),$(G1000_RTL_FILES))
SPARES_BENCH_FILES := $(SPARES_SRC)/model/dbt_ref.sv $(SPARES_SRC)/tb/conilon_dbt_tb.sv

spares_src: $(SPARES_OUT)/design.json $(SPARES_OUT)/design_850.json

ifneq ($(SPARES_MEND),)

$(SPARES_OUT)/stamps/rtl.sha256: $(G1000_RTL_FILES) $(SPARES_DIR)/rtl.patch FORCE
	$(hash_inputs)

$(SPARES_SRC)/rtl/patched: $(SPARES_OUT)/stamps/rtl.sha256
	test -s $(SPARES_DIR)/rtl.patch
	rm -rf $(SPARES_SRC)/rtl && mkdir -p $(SPARES_SRC)
	cp -r $(G1000_SRC)/rtl $(SPARES_SRC)/
	rm -f $(SPARES_SRC)/rtl/patched
	patch -p1 -s -d $(SPARES_SRC) < $(SPARES_DIR)/rtl.patch
	touch $@

$(addprefix $(SPARES_SRC)/,$(RTL_FILES)): $(SPARES_SRC)/rtl/patched ;

$(SPARES_OUT)/stamps/src.sha256: $(ECO_BENCH_FILES) $(SPARES_DIR)/model.patch $(SPARES_DIR)/bench.patch \
                                 $(SPARES_DIR)/design_json.py FORCE
	$(hash_inputs)

$(SPARES_SRC)/bench/patched: $(SPARES_OUT)/stamps/src.sha256
	test -s $(SPARES_DIR)/model.patch && test -s $(SPARES_DIR)/bench.patch
	rm -rf $(SPARES_SRC)/model $(SPARES_SRC)/tb && mkdir -p $(SPARES_SRC)/bench
	cp -r $(ECO_SRC)/model $(ECO_SRC)/tb $(SPARES_SRC)/
	patch -p1 -s -d $(SPARES_SRC) < $(SPARES_DIR)/model.patch
	patch -p1 -s -d $(SPARES_SRC) < $(SPARES_DIR)/bench.patch
	touch $@

$(SPARES_BENCH_FILES): $(SPARES_SRC)/bench/patched ;

SPARES_JSON = python3 $(SPARES_DIR)/design_json.py --design $(G1000_OUT)/design.json --from $(G1000_SRC) \
  --from $(ECO_SRC) --src $(SPARES_SRC)

$(SPARES_OUT)/design.json: $(G1000_OUT)/design.json $(SPARES_SRC)/rtl/patched $(SPARES_SRC)/bench/patched
	@mkdir -p $(@D)
	$(SPARES_JSON) --out $@

$(SPARES_OUT)/design_850.json: $(G1000_OUT)/design.json $(SPARES_SRC)/rtl/patched $(SPARES_SRC)/bench/patched
	@mkdir -p $(@D)
	$(SPARES_JSON) --clock clk=1.176 --sdc constraints/func.sdc --out $@

else

$(SPARES_OUT)/design.json: $(G1000_OUT)/design.json
	@mkdir -p $(@D)
	cp $< $@

$(SPARES_OUT)/design_850.json: $(ECO_OUT)/design.json $(G1000_SRC)/rtl/patched $(G1000_DIR)/design_json.py
	@mkdir -p $(@D)
	python3 $(G1000_DIR)/design_json.py --design $(ECO_OUT)/design.json --eco-src $(ECO_SRC) \
	  --src $(G1000_SRC) --sdc constraints/func.sdc --out $@

endif

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The grade's flow with the spare stage after global placement
SPARES_MAKE = $(MAKE) OUT=$(SPARES_OUT) THREADS=$(THREADS) FLOW_GRADE=g1000 FLOW_SPARES=1 \
  SYNTH_FILES="$(SPARES_RTL_FILES)" G1000_RELEASE_OUT=$(G1000_RELEASE_OUT) PIN_TABLE=$(G1000_PIN_TABLE)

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

spares_checks: spares_instances spares_compare_views spares_flow_checks spares_check spares_check_cases spares_timing \
               spares_bench_cases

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
	  check_views check_views_cases check_views_850 check_abstract check_abstract_cases XCHECK_FILES="$(SPARES_RTL_FILES)" \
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

# ----------------------------------------------------------------------------
# Bench checks on the unmended RTL
# ----------------------------------------------------------------------------

# Each fault of spares/faults/ is planted in its own copy of the base's RTL,
# and the test that holds its check runs on that copy. The first two take
# back one half of the mend each. The run must fail with the check's own
# failure line, and pass on the base's RTL.
SPARES_BENCH_DIR   := $(SPARES_OUT)/bench_cases
SPARES_BENCH_CASES := ack_before_accept xbar_load_in_reset issue_after_notice_take

SPARES_BENCH_RUN_ack_before_accept       := +test=ack_accept +seed=21
SPARES_BENCH_RUN_xbar_load_in_reset      := +test=xbar_hold +seed=22
SPARES_BENCH_RUN_issue_after_notice_take := +test=waiting_take +seed=23

# Failure lines, after the model's "CHECK FAILED at TIME: "
SPARES_BENCH_LINE_ack_before_accept       := limit 0, held 1 edges by wb_ready, acknowledged at that edge: status reads 0001001d, expected 00000000 under mask 0fff0013
SPARES_BENCH_LINE_xbar_load_in_reset      := xbar_out_data changed after edge [0-9]+ while xbar_out_valid is low: it shows the word sampled at edge [0-9]+, not the one sampled at edge [0-9]+ that passed last
SPARES_BENCH_LINE_issue_after_notice_take := writeback of bank 7 line 7 \(position 1799\) \(release from edge [0-9]+, visible after edge [0-9]+\) has mask [0-9a-f]{32}; it must hold 0{32} and may add only 0{32}; missing 0{32}, extra [0-9a-f]{32}

# $(call spares_bench_copy,NAME): the base's RTL with the fault, which must
# differ from it
define spares_bench_copy
rm -rf $(SPARES_BENCH_DIR)/$(1) && mkdir -p $(SPARES_BENCH_DIR)/$(1) && \
cp -r $(SPARES_SRC)/rtl $(SPARES_BENCH_DIR)/$(1)/ && \
patch -p1 -s -d $(SPARES_BENCH_DIR)/$(1) < $(SPARES_DIR)/faults/$(1).patch && \
! diff -rq $(SPARES_SRC)/rtl $(SPARES_BENCH_DIR)/$(1)/rtl > /dev/null
endef

# $(call spares_bench_list,NAME,RTL_FOLDER,LIST): the run's sources
define spares_bench_list
printf '%s\n' model/fakeram_256x128.v model/icg_cells.v $(addprefix $(2)/,$(RTL_FILES)) \
  $(SPARES_BENCH_FILES) $(SPARES_BENCH_RUN_$(1)) +period_ns=1.000 > $(3)
endef

# $(call spares_bench_run,NAME): succeeds when the run passes on the base's
# RTL and fails on its check with the fault
define spares_bench_run
$(call spares_bench_list,$(1),$(SPARES_SRC),$(SPARES_BENCH_DIR)/$(1)/clean.f) && \
$(call SIM_RUN,$(SPARES_BENCH_DIR)/$(1)/clean.f,conilon_dbt_tb) > $(SPARES_BENCH_DIR)/$(1)/clean.log 2>&1 && \
tail -n 1 $(SPARES_BENCH_DIR)/$(1)/clean.log | grep -q '^BENCH PASS' && \
$(call spares_bench_list,$(1),$(SPARES_BENCH_DIR)/$(1),$(SPARES_BENCH_DIR)/$(1)/bench.f) && \
{ $(call expect_fail,$(call SIM_RUN,$(SPARES_BENCH_DIR)/$(1)/bench.f,conilon_dbt_tb) > $(SPARES_BENCH_DIR)/$(1)/bench.log 2>&1); } && \
grep -qE '^.*CHECK FAILED at [0-9]+: $(SPARES_BENCH_LINE_$(1))$$' $(SPARES_BENCH_DIR)/$(1)/bench.log
endef

.PHONY: spares_bench_cases

spares_bench_cases: $(SPARES_OUT)/design.json
	@mkdir -p $(SPARES_BENCH_DIR)
	@status=0; $(foreach case,$(SPARES_BENCH_CASES), \
	  start=$$(date +%s%N); \
	  if ! ( $(call spares_bench_copy,$(case)) ); then result="FAIL, the fault left the RTL unchanged or did not apply"; status=1; \
	  elif ( $(call spares_bench_run,$(case)) ); then result="PASS, the run passed on the base and its check failed"; \
	  else result="FAIL, see $(SPARES_BENCH_DIR)/$(case)/clean.log and bench.log"; status=1; fi; \
	  tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	  echo "spares_bench_cases $(case) ($(SPARES_BENCH_RUN_$(case))): $$result, $$((tenths / 10)).$$((tenths % 10)) s";) \
	exit $$status
