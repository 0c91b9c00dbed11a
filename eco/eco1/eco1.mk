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
