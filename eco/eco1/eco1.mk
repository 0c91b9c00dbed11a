# ============================================================================
# eco1.mk : ECO 1 sources, synthesis and layout stages
# ============================================================================

ECO_OUT   ?= build/conilon_dbt_eco1
ECO_SRC   := $(ECO_OUT)/src
ECO_DIR   := eco/eco1

ECO_RTL_FILES   := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_BENCH_FILES := $(ECO_SRC)/model/dbt_ref.sv $(ECO_SRC)/tb/conilon_dbt_tb.sv

.PHONY: eco1_rtl eco1_src eco1_synth

# ----------------------------------------------------------------------------
# Patched copies
# ----------------------------------------------------------------------------

# The patches are applied to copies under the build folder, never to the
# checkout, so release 1.1 still builds from the same files. An empty patch
# fails, because it would leave the copy as release 1.1.
eco1_rtl: $(ECO_SRC)/rtl/patched
eco1_src: $(ECO_OUT)/design.json

$(ECO_OUT)/stamps/rtl.sha256: $(RTL_FILES) $(ECO_DIR)/rtl.patch FORCE
	$(hash_inputs)

$(ECO_SRC)/rtl/patched: $(ECO_OUT)/stamps/rtl.sha256
	test -s $(ECO_DIR)/rtl.patch
	rm -rf $(ECO_SRC)/rtl && mkdir -p $(ECO_SRC)
	cp -r rtl $(ECO_SRC)/
	patch -p1 -s -d $(ECO_SRC) < $(ECO_DIR)/rtl.patch
	touch $@

$(ECO_RTL_FILES): $(ECO_SRC)/rtl/patched ;

$(ECO_OUT)/stamps/src.sha256: design.json model/dbt_ref.sv tb/conilon_dbt_tb.sv $(ECO_DIR)/model.patch \
                              $(ECO_DIR)/bench.patch $(ECO_DIR)/runs.txt $(ECO_DIR)/design_json.py FORCE
	$(hash_inputs)

$(ECO_OUT)/design.json: $(ECO_OUT)/stamps/src.sha256 $(ECO_SRC)/rtl/patched
	test -s $(ECO_DIR)/model.patch && test -s $(ECO_DIR)/bench.patch
	rm -rf $(ECO_SRC)/model $(ECO_SRC)/tb
	cp -r model tb $(ECO_SRC)/
	patch -p1 -s -d $(ECO_SRC) < $(ECO_DIR)/model.patch
	patch -p1 -s -d $(ECO_SRC) < $(ECO_DIR)/bench.patch
	python3 $(ECO_DIR)/design_json.py --design design.json --src $(ECO_SRC) \
	  --runs $(ECO_DIR)/runs.txt --out $@

$(ECO_BENCH_FILES): $(ECO_OUT)/design.json ;

# The rules below name files of the ECO's build folder, which the release
# flow's own rules name too when it runs there (OUT=$(ECO_OUT), as eco1_views
# does). They are left out of such a run, so that those rules stand alone.
ifneq ($(abspath $(OUT)),$(abspath $(ECO_OUT)))

# ----------------------------------------------------------------------------
# Cover points of the drop
# ----------------------------------------------------------------------------

# The cover points peek into the instance, which the sign-off bench may not,
# so they are built here with DBT_COVER. The run eco_lines must pass and see
# a drop meet an acknowledgment, an acknowledgment and a reserve, and an
# acceptance. With skip_empty tied low no drop happens, and the run must fail.
ECO_COVER_DIR := $(ECO_OUT)/cover
ECO_COVER_HIT := ^COVER drop [1-9][0-9]*, with an acknowledgment [1-9][0-9]*, with an acknowledgment and a reserve [1-9][0-9]*, with an acceptance [1-9][0-9]*$$

# $(call eco_cover,NAME,RTL_FILES)
define eco_cover
mkdir -p $(ECO_COVER_DIR) && printf '%s\n' +define+DBT_COVER model/fakeram_256x128.v model/icg_cells.v $(2) \
  $(ECO_BENCH_FILES) +test=eco_lines +seed=11 +period_ns=1.176 > $(ECO_COVER_DIR)/$(1).f && \
  $(call SIM_RUN,$(ECO_COVER_DIR)/$(1).f,conilon_dbt_tb) > $(ECO_COVER_DIR)/$(1).log 2>&1
endef

.PHONY: eco1_cover eco1_cover_case

eco1_cover: $(ECO_OUT)/design.json
	$(call eco_cover,eco_lines,$(ECO_RTL_FILES))
	grep -E '$(ECO_COVER_HIT)' $(ECO_COVER_DIR)/eco_lines.log
	tail -n 1 $(ECO_COVER_DIR)/eco_lines.log | grep -q '^BENCH PASS'

eco1_cover_case: $(ECO_OUT)/design.json
	rm -rf $(ECO_COVER_DIR)/tied && mkdir -p $(ECO_COVER_DIR)/tied
	cp -r $(ECO_SRC)/rtl $(ECO_COVER_DIR)/tied/
	patch -p1 -s -d $(ECO_COVER_DIR)/tied < $(ECO_DIR)/tie_skip_empty.patch
	$(call expect_fail,$(call eco_cover,tied,$(addprefix $(ECO_COVER_DIR)/tied/,$(RTL_FILES))))
	grep -q 'no drop met an acknowledgment' $(ECO_COVER_DIR)/tied.log
	@echo "eco1_cover_case: the cover points failed with no drop, as required"

# ----------------------------------------------------------------------------
# Bench checks on faulty RTL
# ----------------------------------------------------------------------------

# Each fault of faults/ goes into its own copy of the patched RTL, and the
# one test that holds the check runs on that copy. The run must fail, and the
# check's own failure line must be in its log, so a run that passes or fails
# on other checks alone fails the case. Every case runs and prints one line.
ECO_BENCH_DIR   := $(ECO_OUT)/bench_cases
ECO_BENCH_CASES := drop_holds_issue control_read_loses_skip core_reset_clears_skip zero_test_nand

ECO_BENCH_TEST_drop_holds_issue        := eco_latency
ECO_BENCH_TEST_control_read_loses_skip := eco_empty
ECO_BENCH_TEST_core_reset_clears_skip  := eco_control
ECO_BENCH_TEST_zero_test_nand          := eco_control

# Failure lines, after the model's "CHECK FAILED at TIME: "
ECO_BENCH_LINE_drop_holds_issue        := [0-9]+ leading empty lines( far apart)?: first writeback sampled [0-9]+ cycles after the request(, above [0-9]+)?
ECO_BENCH_LINE_control_read_loses_skip := control reads [0-9a-f]{8} after writing skip_empty alone
ECO_BENCH_LINE_core_reset_clears_skip  := control reads [0-9a-f]{8} after a core reset alone
ECO_BENCH_LINE_zero_test_nand          := [^:]*mid-release[^:]*: [0-9]+ writebacks of [0-9]+ lines, [0-9]+ of them non-empty

# $(call eco_bench_copy,NAME): the patched RTL with the fault, which must
# differ from it
define eco_bench_copy
rm -rf $(ECO_BENCH_DIR)/$(1) && mkdir -p $(ECO_BENCH_DIR)/$(1) && \
cp -r $(ECO_SRC)/rtl $(ECO_BENCH_DIR)/$(1)/ && \
patch -p1 -s -d $(ECO_BENCH_DIR)/$(1) < $(ECO_DIR)/faults/$(1).patch && \
! diff -rq $(ECO_SRC)/rtl $(ECO_BENCH_DIR)/$(1)/rtl > /dev/null
endef

# $(call eco_bench_run,NAME): succeeds when the run fails on its check
define eco_bench_run
printf '%s\n' model/fakeram_256x128.v model/icg_cells.v $(addprefix $(ECO_BENCH_DIR)/$(1)/,$(RTL_FILES)) \
  $(ECO_BENCH_FILES) +test=$(ECO_BENCH_TEST_$(1)) +seed=11 +period_ns=1.176 > $(ECO_BENCH_DIR)/$(1)/bench.f && \
{ $(call expect_fail,$(call SIM_RUN,$(ECO_BENCH_DIR)/$(1)/bench.f,conilon_dbt_tb) > $(ECO_BENCH_DIR)/$(1)/bench.log 2>&1); } && \
grep -qE '^.*CHECK FAILED at [0-9]+: $(ECO_BENCH_LINE_$(1))$$' $(ECO_BENCH_DIR)/$(1)/bench.log
endef

.PHONY: eco1_bench_cases

eco1_bench_cases: $(ECO_OUT)/design.json
	@mkdir -p $(ECO_BENCH_DIR)
	@status=0; $(foreach case,$(ECO_BENCH_CASES), \
	  start=$$(date +%s%N); \
	  if ! ( $(call eco_bench_copy,$(case)) ); then result="FAIL, the fault left the RTL unchanged or did not apply"; status=1; \
	  elif ( $(call eco_bench_run,$(case)) ); then result="PASS, the check failed as required"; \
	  else result="FAIL, see $(ECO_BENCH_DIR)/$(case)/bench.log"; status=1; fi; \
	  tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	  echo "eco1_bench_cases $(case) ($(ECO_BENCH_TEST_$(case))): $$result, $$((tenths / 10)).$$((tenths % 10)) s";) \
	exit $$status

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

# The synthesis script reads the derived technology from its build folder
eco1_synth: $(ECO_OUT)/1_synth.v

$(ECO_OUT)/stamps/synth.sha256: $(ECO_RTL_FILES) tools/synth.tcl $(LAYOUT_INPUTS) FORCE
	$(hash_inputs)

$(ECO_OUT)/1_synth.v: $(ECO_OUT)/stamps/synth.sha256
	@mkdir -p $(ECO_OUT)/logs
	rm -rf $(ECO_OUT)/tech && cp -r $(OUT)/tech $(ECO_OUT)/tech
	$(call ECO_SYNTH_RUN,$(ECO_RTL_FILES)) 2>&1 | tee $(ECO_OUT)/logs/1_synth.log

# ----------------------------------------------------------------------------
# Layout ECO
# ----------------------------------------------------------------------------

# Release 1.1's files are read, never rebuilt from here: they are hashed into
# each stamp but are no prerequisites, so that no rule of the release flow
# runs. The layout stages read the technology copied beside the synthesis.
ECO_START_DB     := $(OUT)/11_final.odb
ECO_START_NET    := $(OUT)/11_final.v
ECO_START_SYNTH  := $(OUT)/1_synth.v
ECO_START_CHAINS := $(OUT)/6_scan_chains.tsv
ECO_START_FILES  := $(ECO_START_DB) $(ECO_START_DB:.odb=.def) $(ECO_START_NET) $(ECO_START_SYNTH) $(ECO_START_CHAINS)

ECO_TECH_FILES    := $(addprefix $(ECO_OUT)/tech/,asap7_tech_m7.lef setRC.tcl rcx_patterns.rules make_tracks.tcl fastroute.tcl)
ECO_LAYOUT_INPUTS := flow/settings.tcl flow/eco1_common.tcl constraints/func.sdc constraints/shift.sdc $(ECO_TECH_FILES)

$(ECO_TECH_FILES): $(ECO_OUT)/1_synth.v ;

ECO_LAYOUT_RUN = $(let OUT,$(ECO_OUT),$(call LAYOUT_RUN,$(1)))

# $(call eco_hash): the stamp's prerequisites and release 1.1's files
define eco_hash
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^) $(ECO_START_FILES); echo '$(TOOL_VERSIONS)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# The restored registers, the clock sibling of each, and the register that
# holds skip_empty on the core side
ECO_SKIP_REGISTER := u_control_cdc.dst_data[12]
ECO_SIBLINGS      := u_control_cdc.hold[12]=u_control_cdc.hold[11] u_control_cdc.dst_data[12]=u_control_cdc.dst_data[11]
ECO_LIBERTY       := $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,RVT LVT SLVT, \
                       $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
                     $(KIT)/lib/NLDM/fakeram_256x128.lib

.PHONY: eco1 eco1_views eco1_plan eco1_cones eco1_place eco1_scan eco1_global_route eco1_detail_route eco1_repair eco1_fill

# ----------------------------------------------------------------------------
# 1 Plan
# ----------------------------------------------------------------------------

ECO_PLAN := $(ECO_OUT)/eco_1_plan.tcl

eco1_plan: $(ECO_PLAN)

$(ECO_OUT)/stamps/eco_plan.sha256: $(ECO_OUT)/1_synth.v scripts/eco1_plan.py FORCE
	$(eco_hash)

$(ECO_PLAN): $(ECO_OUT)/stamps/eco_plan.sha256
	@mkdir -p $(ECO_OUT)/logs $(ECO_OUT)/plan
	python3 scripts/eco1_plan.py --old $(ECO_START_SYNTH) --new $(ECO_OUT)/1_synth.v --routed $(ECO_START_NET) \
	  --liberty $(ECO_LIBERTY) --skip-register '$(ECO_SKIP_REGISTER)' \
	  --siblings $(foreach pair,$(ECO_SIBLINGS),'$(pair)') \
	  --work $(ECO_OUT)/plan --json $(ECO_OUT)/eco_1_plan.json --tcl $@.tmp --summary $(ECO_OUT)/eco_1_plan.txt \
	  2>&1 | tee $(ECO_OUT)/logs/eco_1_plan.log
	mv $@.tmp $@

# ----------------------------------------------------------------------------
# 2 to 8 Layout stages
# ----------------------------------------------------------------------------

# A stage that changes the logic writes its netlist beside the database, and
# every register input, clock-gate enable, SRAM input and output of it must
# then have the function it has in the ECO synthesis
ECO_CHECK = python3 scripts/eco1_check.py --reference $(ECO_OUT)/1_synth.v --liberty $(ECO_LIBERTY) \
  --ignore-ports 'scan_out*' --work $(ECO_OUT)/check/$(basename $(notdir $(1))) --netlist $(1) \
  2>&1 | tee $(ECO_OUT)/logs/$(basename $(notdir $(1)))_check.log

# $(call eco_stage,NAME,NUMBER,INPUT_DB,PREREQUISITES,ENVIRONMENT,CHECK)
define eco_stage
eco1_$(1): $(ECO_OUT)/eco_$(2)_$(1).odb

$(ECO_OUT)/stamps/eco_$(1).sha256: $(4) $(ECO_PLAN) flow/eco1_$(1).tcl $(ECO_LAYOUT_INPUTS) $(if $(6),scripts/eco1_check.py scripts/eco1_plan.py) FORCE
	$$(eco_hash)

$(ECO_OUT)/eco_$(2)_$(1).odb: $(ECO_OUT)/stamps/eco_$(1).sha256
	@mkdir -p $(ECO_OUT)/logs $(ECO_OUT)/reports
	IN_DB=$(3) OUT_DB=$$@ OUT_DEF=$(ECO_OUT)/eco_$(2)_$(1).def ECO_PLAN=$(ECO_PLAN) $(5) \
	  $$(call ECO_LAYOUT_RUN,flow/eco1_$(1).tcl) 2>&1 | tee $(ECO_OUT)/logs/eco_$(2)_$(1).log
	$(if $(6),$$(call ECO_CHECK,$(ECO_OUT)/eco_$(2)_$(1).v))
endef

$(eval $(call eco_stage,cones,2,$(ECO_START_DB),,,check))
$(eval $(call eco_stage,place,3,$(ECO_OUT)/eco_2_cones.odb,$(ECO_OUT)/eco_2_cones.odb,))
$(eval $(call eco_stage,scan,4,$(ECO_OUT)/eco_3_place.odb,$(ECO_OUT)/eco_3_place.odb,\
  ECO_START_CHAINS=$(ECO_START_CHAINS) ECO_CHAINS=$(ECO_OUT)/eco_scan_chains.tsv))
$(eval $(call eco_stage,global_route,5,$(ECO_OUT)/eco_4_scan.odb,$(ECO_OUT)/eco_4_scan.odb,))
$(eval $(call eco_stage,detail_route,6,$(ECO_OUT)/eco_5_global_route.odb,$(ECO_OUT)/eco_5_global_route.odb,))
$(eval $(call eco_stage,repair,7,$(ECO_OUT)/eco_6_detail_route.odb,$(ECO_OUT)/eco_6_detail_route.odb,))
$(eval $(call eco_stage,fill,8,$(ECO_OUT)/eco_7_repair.odb,$(ECO_OUT)/eco_7_repair.odb,,check))

$(ECO_OUT)/eco_scan_chains.tsv: $(ECO_OUT)/eco_4_scan.odb ;

# ----------------------------------------------------------------------------
# Routed ECO database and its views
# ----------------------------------------------------------------------------

# The last stage's database goes in as the release flow's ECO database, from
# which the views are written by the release flow's final stage
eco1: $(ECO_OUT)/10_eco.odb

$(ECO_OUT)/10_eco.odb: $(ECO_OUT)/eco_8_fill.odb scripts/eco1_compare.py
	cp $(ECO_OUT)/eco_8_fill.def $(ECO_OUT)/10_eco.def
	cp $< $@
	python3 scripts/eco1_compare.py --start $(ECO_START_DB:.odb=.def) --eco $(ECO_OUT)/10_eco.def \
	  --names $(ECO_OUT)/reports/eco_changes.txt | tee $(ECO_OUT)/reports/eco_changes.rpt

eco1_views: $(ECO_OUT)/10_eco.odb
	+$(MAKE) views OUT=$(ECO_OUT) THREADS=$(THREADS) -o $(ECO_OUT)/10_eco.odb

# ----------------------------------------------------------------------------
# Checks on bad inputs
# ----------------------------------------------------------------------------

# The functional check must fail on the final netlist with one new AND gate
# made an OR, and the plan on an ECO netlist whose inputs notice0_valid and
# notice1_valid trade places, a fault outside the change that skip_empty at 0
# does not hide
ECO_CASES := $(ECO_OUT)/check_cases

.PHONY: eco1_check_cases

eco1_check_cases: $(ECO_OUT)/eco_8_fill.v $(ECO_OUT)/1_synth.v scripts/eco1_check.py scripts/eco1_plan.py
	@mkdir -p $(ECO_CASES)
	sed '0,/AND2x2_ASAP7_75t_R eco1_/s//OR2x2_ASAP7_75t_R eco1_/' $< > $(ECO_CASES)/gate_fault.v
	! cmp -s $< $(ECO_CASES)/gate_fault.v
	$(call expect_fail,$(call ECO_CHECK,$(ECO_CASES)/gate_fault.v))
	grep -q ' differ, ' $(ECO_OUT)/logs/gate_fault_check.log
	sed 's/notice0_valid/notice_swapped/g; s/notice1_valid/notice0_valid/g; s/notice_swapped/notice1_valid/g' \
	  $(ECO_OUT)/1_synth.v > $(ECO_CASES)/synth_fault.v
	! cmp -s $(ECO_OUT)/1_synth.v $(ECO_CASES)/synth_fault.v
	$(call expect_fail,python3 scripts/eco1_plan.py --old $(ECO_START_SYNTH) --new $(ECO_CASES)/synth_fault.v \
	  --routed $(ECO_START_NET) --liberty $(ECO_LIBERTY) --skip-register '$(ECO_SKIP_REGISTER)' \
	  --siblings $(foreach pair,$(ECO_SIBLINGS),'$(pair)') --work $(ECO_CASES)/plan \
	  --json $(ECO_CASES)/plan.json --tcl $(ECO_CASES)/plan.tcl --summary $(ECO_CASES)/plan.txt \
	  > $(ECO_CASES)/synth_fault.log 2>&1)
	grep -q 'differ from release 1.1' $(ECO_CASES)/synth_fault.log

# ----------------------------------------------------------------------------
# Project checks of the ECO'd block
# ----------------------------------------------------------------------------

# The release flow's checks run in the ECO's build folder on its final views,
# with the ECO's chains and the patched RTL. The floorplan check compares the
# ECO layout with release 1.1's start of global placement, so it has a rule
# of its own here and the release flow's layout_checks is not called.
ECO_MAKE := $(MAKE) OUT=$(ECO_OUT) THREADS=$(THREADS) -o $(ECO_OUT)/10_eco.odb

ECO_VIEW_CORNERS := slow fast typ
ECO_VIEWS_REPORT := $(ECO_OUT)/reports/compare_views.txt

.PHONY: eco1_checks eco1_compare_cases eco1_fault_floorplan

eco1_checks: $(ECO_OUT)/reports/check_floorplan.txt $(ECO_VIEWS_REPORT) eco1_compare_cases eco1_check_cases eco1_cover eco1_cover_case eco1_tie_proof eco1_tie_proof_case \
              eco1_bench_cases eco1_mutant_proofs
	+$(ECO_MAKE) -k $(addprefix $(ECO_OUT)/reports/,check_layers.txt check_vt_share.txt check_grid_share.txt \
	  check_clock.txt) check_cases scan_shift xcheck check_views check_views_cases \
	  check_abstract check_abstract_cases SCAN_CHAINS=$(ECO_OUT)/eco_scan_chains.tsv \
	  XCHECK_FILES="$(ECO_RTL_FILES)" XCHECK_NETLIST=$(ECO_OUT)/11_final.v

$(ECO_OUT)/reports/check_floorplan.txt: scripts/check_floorplan.tcl $(OUT)/4_scan_swap.def $(ECO_OUT)/10_eco.odb
	@mkdir -p $(@D)
	START_DEF=$(OUT)/4_scan_swap.def PLACED_DEF=$(ECO_OUT)/11_final.def OUT=$(OUT) \
	  openroad -no_init -exit scripts/check_floorplan.tcl | tee $@.tmp
	grep -q "^floorplan check: all passed" $@.tmp
	mv $@.tmp $@

# The abstract must equal release 1.1's in size and pins; the Liberty arcs'
# movement is reported
$(ECO_VIEWS_REPORT): scripts/compare_views.py $(ECO_OUT)/10_eco.odb
	@mkdir -p $(@D)
	python3 scripts/compare_views.py --lef-old $(OUT)/11_final.lef --lef-new $(ECO_OUT)/11_final.lef \
	  $(foreach corner,$(ECO_VIEW_CORNERS),--lib-old $(OUT)/11_final_$(corner).lib \
	  --lib-new $(ECO_OUT)/11_final_$(corner).lib) | tee $@.tmp
	mv $@.tmp $@

# The comparison must fail on a pin moved by a track, a larger outline and a
# missing arc, and stop on a cut Liberty file and a missing abstract
eco1_compare_cases: scripts/compare_views.py tests/cases/compare_views/run_cases.py $(ECO_OUT)/10_eco.odb
	python3 tests/cases/compare_views/run_cases.py

# Fault build of the crossings check: the floorplan of the patched netlist
# stands in for the final layout
eco1_fault_floorplan: $(ECO_OUT)/1_synth.v
	rm -rf $(ECO_OUT)/fault_floorplan && mkdir -p $(ECO_OUT)/fault_floorplan
	cp $(ECO_OUT)/1_synth.v $(ECO_OUT)/fault_floorplan/
	+$(MAKE) floorplan OUT=$(ECO_OUT)/fault_floorplan THREADS=$(THREADS) -o $(ECO_OUT)/fault_floorplan/1_synth.v
	cp $(ECO_OUT)/fault_floorplan/2_floorplan.def $(ECO_OUT)/11_final.def

else

# In the ECO's build folder the synthesized netlist and the routed database
# come from the ECO's own rules, run from the release folder. A run of the
# release flow there (OUT=$(ECO_OUT) without -o $(ECO_OUT)/10_eco.odb) stops
# here rather than remake them from release 1.1's RTL.
$(ECO_OUT)/1_synth.v $(ECO_OUT)/10_eco.odb:
	@echo "$@ is made by make eco1 from the release build folder"; exit 1

endif
