# ============================================================================
# tools.mk : synthesis, layout, equivalence and simulation commands
# ============================================================================

SYNTH_TOOL  := gatesyn
LAYOUT_TOOL := laypnr

# Versions go into every stage's input hash
TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version 2>/dev/null; $(LAYOUT_TOOL) --version 2>/dev/null)

# Synthesis: tools/synth.tcl reads the RTL files given after it
SYNTH_RUN = OUT=$(OUT) THREADS=$(THREADS) $(SYNTH_TOOL) tools/synth.tcl

# ECO 1: the same script on the patched RTL $(1), in the ECO's build folder
ECO_SYNTH_RUN = OUT=$(ECO_OUT) THREADS=$(THREADS) $(SYNTH_TOOL) tools/synth.tcl $(1)

# Layout: one session per stage, $(1) is the stage script
LAYOUT_RUN = OUT=$(OUT) THREADS=$(THREADS) $(LAYOUT_TOOL) -exit -no_init -no_splash -threads $(THREADS) $(1)

# Equivalence: tools/equiv.tcl writes the reference and job, then runs eqcheck
EQUIV_RUN = OUT=$(OUT) THREADS=$(THREADS) tclsh tools/equiv.tcl

# Simulation: $(1) is a file list and $(2) the top module
SIM_TOOL := poppy
SIM_RUN = $(SIM_TOOL) sim --threads $(THREADS) --seed 1 --timescale 1ns/1ps -f $(1) --top $(2)

# Netlists run on the kit's cell models with their timing off
SIM_NETLIST_RUN = $(SIM_TOOL) sim --threads $(THREADS) --seed 1 --timescale 1ns/1ps -nospecify -f $(1) --top $(2)

# Mutant proofs: tools/mutant_proofs/prove.tcl proves each mutant of
# tools/mutant_proofs/mutants.txt equal to the RTL with eqcheck. Its search
# keeps about two cores busy beyond its thread count, so it is given 2.
MUTANT_PROOFS        ?= survivor_26 survivor_28 survivor_30
MUTANT_PROOF_DIR      = $(OUT)/mutant_proofs
MUTANT_PROOF_THREADS ?= 2
MUTANT_PROOF_BUDGET  ?= 900
MUTANT_PROOF_RUN = OUT=$(OUT) THREADS=$(MUTANT_PROOF_THREADS) PROOF_BUDGET=$(MUTANT_PROOF_BUDGET) \
  PROOF_DIR=$$(readlink -f $(MUTANT_PROOF_DIR)) tclsh tools/mutant_proofs/prove.tcl

.PHONY: mutant_proofs mutant_proof_cases

# Every mutant runs; the target fails if any is different or undecided
mutant_proofs:
	@mkdir -p $(MUTANT_PROOF_DIR)
	@status=0; for mutant in $(MUTANT_PROOFS); do \
	  $(MUTANT_PROOF_RUN) $$mutant $(RTL_FILES) 2>&1 | tee $(MUTANT_PROOF_DIR)/$$mutant.log || status=1; \
	done; exit $$status

# The proof must find the difference of a mutant that is not equivalent
mutant_proof_cases:
	@mkdir -p $(MUTANT_PROOF_DIR)
	$(call expect_fail,$(MUTANT_PROOF_RUN) stuck_low_30 $(RTL_FILES) > $(MUTANT_PROOF_DIR)/stuck_low_30.log 2>&1)
	$(call expect_fail,$(MUTANT_PROOF_RUN) margin_26 $(RTL_FILES) > $(MUTANT_PROOF_DIR)/margin_26.log 2>&1)
