# ============================================================================
# g1000.mk : 1 GHz grade sources, build and checks
# ============================================================================

G1000_OUT  ?= build/conilon_dbt_g1000
G1000_SRC  := $(G1000_OUT)/src
G1000_DIR  := grade/g1000
G1000_TOML := signoff/conilon_dbt_g1000.toml

G1000_RTL_FILES := $(addprefix $(G1000_SRC)/,$(RTL_FILES))

.PHONY: g1000_rtl g1000_src g1000_synth g1000_place g1000_route g1000_final g1000_views g1000_equiv \
        g1000_checks g1000_instances g1000_compare_views g1000_flow_checks g1000_fault_floorplan g1000_picture g1000_watch \
        g1000_watch_case rebuild_releases

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

# The grade's patch goes on a copy of release 1.2's patched RTL, under the
# build folder. The bench and model stay release 1.2's copies.
g1000_rtl: $(G1000_SRC)/rtl/patched
g1000_src: $(G1000_OUT)/design.json

$(G1000_OUT)/stamps/rtl.sha256: $(ECO_RTL_FILES) $(G1000_DIR)/rtl.patch FORCE
	$(hash_inputs)

$(G1000_SRC)/rtl/patched: $(G1000_OUT)/stamps/rtl.sha256
	test -s $(G1000_DIR)/rtl.patch
	rm -rf $(G1000_SRC)/rtl && mkdir -p $(G1000_SRC)
	cp -r $(ECO_SRC)/rtl $(G1000_SRC)/
	rm -f $(G1000_SRC)/rtl/patched
	patch -p1 -s -d $(G1000_SRC) < $(G1000_DIR)/rtl.patch
	touch $@

$(G1000_RTL_FILES): $(G1000_SRC)/rtl/patched ;

$(G1000_OUT)/design.json: $(ECO_OUT)/design.json $(G1000_SRC)/rtl/patched $(G1000_DIR)/design_json.py
	python3 $(G1000_DIR)/design_json.py --design $(ECO_OUT)/design.json --eco-src $(ECO_SRC) \
	  --src $(G1000_SRC) --clock clk=1.000 --sdc constraints/g1000/func.sdc --out $@

# Release 1.1's pins, from its floorplan, which the grade's floorplan copies.
# The release's build folder is passed down, so that a run in the grade's
# folder reads the same table.
G1000_RELEASE_OUT ?= $(OUT)
G1000_PIN_TABLE   := $(G1000_OUT)/release_pins.tsv

$(G1000_PIN_TABLE): $(G1000_RELEASE_OUT)/2_floorplan.odb scripts/pin_table.py
	@mkdir -p $(@D)
	python3 scripts/pin_table.py --def $(G1000_RELEASE_OUT)/2_floorplan.def --out $@

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The release flow runs in the grade's build folder on the patched copy, with
# the grade's constraints and stage settings
G1000_MAKE = $(MAKE) OUT=$(G1000_OUT) THREADS=$(THREADS) FLOW_GRADE=g1000 SYNTH_FILES="$(G1000_RTL_FILES)" \
  G1000_RELEASE_OUT=$(G1000_RELEASE_OUT) PIN_TABLE=$(G1000_PIN_TABLE)

g1000_synth g1000_route g1000_final g1000_views g1000_equiv: g1000_src $(G1000_PIN_TABLE)
	+$(G1000_MAKE) $(patsubst g1000_%,%,$@)

# Every placement reports its instances by class, where each unit stands and
# the watched paths
g1000_place: g1000_src $(G1000_PIN_TABLE)
	+$(G1000_MAKE) place
	+$(MAKE) g1000_watch OUT=$(OUT) THREADS=$(THREADS)
	python3 scripts/instance_breakdown.py $(G1000_OUT) --def $(G1000_OUT)/7_place.def \
	  | tee $(G1000_OUT)/reports/instance_breakdown_7_place.txt
	python3 scripts/unit_positions.py --def $(G1000_OUT)/7_place.def | tee $(G1000_OUT)/reports/unit_positions_7_place.txt

# Setup slack of the watched paths, at placement unless WATCH_DB names a later
# database. A row that finds no path fails, which the case shows on a copy of
# the list with one register renamed.
WATCH_DB    ?= $(G1000_OUT)/7_place.odb
WATCH_LIST  ?= $(G1000_DIR)/watch_list.tcl
WATCH_STAGE  = $(basename $(notdir $(WATCH_DB)))

# $(call watch_run,LIST,REPORT)
define watch_run
IN_DB=$(WATCH_DB) WATCH_LIST=$(1) WATCH_REPORT=$(2) FLOW_GRADE=g1000 \
  $(let OUT,$(G1000_OUT),$(call LAYOUT_RUN,scripts/watch_list.tcl))
endef

g1000_watch: scripts/watch_list.tcl $(WATCH_LIST)
	@mkdir -p $(G1000_OUT)/reports $(G1000_OUT)/logs
	$(call watch_run,$(WATCH_LIST),$(G1000_OUT)/reports/watch_list_$(WATCH_STAGE).txt) \
	  > $(G1000_OUT)/logs/watch_list_$(WATCH_STAGE).log 2>&1
	head -n 11 $(G1000_OUT)/reports/watch_list_$(WATCH_STAGE).txt

g1000_watch_case: scripts/watch_list.tcl $(WATCH_LIST)
	@mkdir -p $(G1000_OUT)/watch_case
	sed 's/u_ack.issue_ok\*/u_ack.issue_ok_renamed*/' $(WATCH_LIST) > $(G1000_OUT)/watch_case/renamed.tcl
	! cmp -s $(WATCH_LIST) $(G1000_OUT)/watch_case/renamed.tcl
	$(call expect_fail,$(call watch_run,$(G1000_OUT)/watch_case/renamed.tcl,$(G1000_OUT)/watch_case/renamed.txt) \
	  > $(G1000_OUT)/watch_case/renamed.log 2>&1)
	grep '^acknowledgment total to issue_ok  *none  no timed path' $(G1000_OUT)/watch_case/renamed.txt

# Picture of the grade's routed block
g1000_picture: g1000_views
	+$(G1000_MAKE) picture

# Fault build of the crossings check: the floorplan of the resynthesized
# patched netlist stands in for the final layout
g1000_fault_floorplan: g1000_src $(G1000_PIN_TABLE)
	+$(G1000_MAKE) floorplan THREADS=1
	cp $(G1000_OUT)/2_floorplan.def $(G1000_OUT)/11_final.def

# ----------------------------------------------------------------------------
# Project checks of the grade
# ----------------------------------------------------------------------------

# The release flow's checks in the grade's build folder, the instance count
# against the plan's ceiling, and the abstract and timing views against
# release 1.1's. Each runs, also after another failed (make -k).
g1000_checks: g1000_instances g1000_compare_views g1000_flow_checks g1000_watch_case

# The plan's ceiling on placed instances without fill: 48,000 plus 15%. The
# count must also fail a ceiling of one.
G1000_CEILING := 55200

g1000_instances: g1000_views
	@mkdir -p $(G1000_OUT)/reports
	python3 scripts/instance_breakdown.py $(G1000_OUT) --max-placed $(G1000_CEILING) \
	  | tee $(G1000_OUT)/reports/instance_breakdown.txt
	$(call expect_fail,python3 scripts/instance_breakdown.py $(G1000_OUT) --max-placed 1 > /dev/null)
	python3 scripts/unit_positions.py --def $(G1000_OUT)/11_final.def | tee $(G1000_OUT)/reports/unit_positions.txt

G1000_VIEW_CORNERS := slow fast typ
G1000_VIEWS_REPORT := $(G1000_OUT)/reports/compare_views.txt

g1000_compare_views: g1000_views
	+$(MAKE) views OUT=$(OUT) THREADS=$(THREADS)
	python3 scripts/compare_views.py --lef-old $(OUT)/11_final.lef --lef-new $(G1000_OUT)/11_final.lef \
	  $(foreach corner,$(G1000_VIEW_CORNERS),--lib-old $(OUT)/11_final_$(corner).lib \
	  --lib-new $(G1000_OUT)/11_final_$(corner).lib) | tee $(G1000_VIEWS_REPORT)

# The equivalence check reads the routed database ahead of the final stage,
# since it writes the netlist beside the database that it reads. The views'
# read-back takes the grade's clocks from its design description.
g1000_flow_checks: g1000_views
	+DESIGN_JSON=$(G1000_OUT)/design.json $(G1000_MAKE) -k layout_checks check_cases scan_shift xcheck equiv \
	  check_views check_views_cases check_abstract check_abstract_cases XCHECK_FILES="$(G1000_RTL_FILES)" \
	  XCHECK_NETLIST=$(G1000_OUT)/11_final.v EQUIV_DB=$(G1000_OUT)/10_eco.odb

# ----------------------------------------------------------------------------
# Earlier releases after a change of a shared flow script
# ----------------------------------------------------------------------------

# Each release's routed DEF is rebuilt and must equal that of its run byte
# for byte: R11 (release 1.1), R13 (release 1.2) and R19 (release 1.3).
# Releases 1.4 and 1.5 add their DEF and GDS (spares/spares.mk).
RELEASE_1_1_DEF_SHA256 := ded1956d077efcc8695b23855a51b9e6646eefac0fb240e7c029af4bab898f64
RELEASE_1_2_DEF_SHA256 := 7889c16f929d1af5521b711dcd3a6cc4a7b2a895b4f0c2e49363d591d2b490c5
RELEASE_1_3_DEF_SHA256 := e946531a5ee6e8c93f54c617cdb656ebb7379b58767006b93d77985d79006172
REBUILD_REPORT         ?= $(G1000_OUT)/reports/rebuild_releases.txt
REBUILD_PAIRS           = "release 1.1:$(OUT)/11_final.def:$(RELEASE_1_1_DEF_SHA256)" \
                          "release 1.2:$(ECO_OUT)/11_final.def:$(RELEASE_1_2_DEF_SHA256)" \
                          "release 1.3:$(G1000_OUT)/11_final.def:$(RELEASE_1_3_DEF_SHA256)"

rebuild_releases:
	+$(MAKE) final OUT=$(OUT) THREADS=$(THREADS)
	+$(MAKE) eco1_src eco1 eco1_views OUT=$(OUT) THREADS=$(THREADS)
	+$(MAKE) g1000_final OUT=$(OUT) THREADS=$(THREADS)
	+$(MAKE) spares_views OUT=$(OUT) THREADS=$(THREADS) SPARES_OUT=$(SPARES_1_4_OUT) SPARES_MEND=
	+$(MAKE) spares_views OUT=$(OUT) THREADS=$(THREADS)
	@mkdir -p $(dir $(REBUILD_REPORT))
	@for pair in $(REBUILD_PAIRS); do \
	  IFS=: read -r release file expected <<< "$$pair"; \
	  actual=$$(sha256sum $$file | cut -d' ' -f1); \
	  if [ "$$actual" = "$$expected" ]; then echo "$$release: $$file sha256 $$actual, identical"; \
	  else echo "$$release: $$file sha256 $$actual, expected $$expected: DIFFERENT"; status=1; fi; \
	done | tee $(REBUILD_REPORT); \
	! grep -q DIFFERENT $(REBUILD_REPORT)
