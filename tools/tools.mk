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

# A mutant of the write-back queue, which the wrapper does not hold, must be
# refused (exit 5, with the reason in the log), since its proof would pass
# whatever the mutant does
# $(call wrapper_refusal,RUN,NAME,FILES,DIR)
define wrapper_refusal
status=0; $(1) $(2) $(3) > $(4)/$(2).log 2>&1 || status=$$?; test $$status -eq 5
grep "mutant in .*/dbt_wb_queue.sv, which the proof's wrapper does not contain" $(4)/$(2).log
endef

# The proof must find the difference of a mutant that is not equivalent, the
# induction must refuse a copy in which a clock-gate latch is read elsewhere
# (exit 5, with the reason in the log), and the proof must refuse a mutant
# outside its wrapper
mutant_proof_cases:
	@mkdir -p $(MUTANT_PROOF_DIR)
	$(call expect_fail,$(MUTANT_PROOF_RUN) stuck_low_30 $(RTL_FILES) > $(MUTANT_PROOF_DIR)/stuck_low_30.log 2>&1)
	$(call expect_fail,$(MUTANT_PROOF_RUN) margin_26 $(RTL_FILES) > $(MUTANT_PROOF_DIR)/margin_26.log 2>&1)
	status=0; $(MUTANT_PROOF_RUN) latch_read $(RTL_FILES) > $(MUTANT_PROOF_DIR)/latch_read.log 2>&1 \
	  || status=$$?; test $$status -eq 5
	grep 'flat copy mutant: a clock-gate latch drives more than its gate' $(MUTANT_PROOF_DIR)/latch_read.log
	$(call wrapper_refusal,$(MUTANT_PROOF_RUN),accept_on_ready,$(RTL_FILES),$(MUTANT_PROOF_DIR))

# ECO 1: the same proofs on the patched copy of the RTL, in the ECO's build
# folder. The bitmap and scanner are proved with free ports, so the proofs
# stand for every design around them, and must pass here too.
ECO1_MUTANT_PROOF_DIR = $(ECO_OUT)/mutant_proofs
ECO1_MUTANT_PROOF_RUN = OUT=$(OUT) THREADS=$(MUTANT_PROOF_THREADS) PROOF_BUDGET=$(MUTANT_PROOF_BUDGET) \
  PROOF_DIR=$$(readlink -f $(ECO1_MUTANT_PROOF_DIR)) tclsh tools/mutant_proofs/prove.tcl

.PHONY: eco1_mutant_proofs

eco1_mutant_proofs: eco1_rtl
	@mkdir -p $(ECO1_MUTANT_PROOF_DIR)
	@status=0; for mutant in $(MUTANT_PROOFS); do \
	  $(ECO1_MUTANT_PROOF_RUN) $$mutant $(ECO_RTL_FILES) 2>&1 | tee $(ECO1_MUTANT_PROOF_DIR)/$$mutant.log || status=1; \
	done; exit $$status

# 1 GHz grade: the same proofs on the grade's copy, whose bitmap and scanner
# are release 1.2's. The grade's fault of the queue count must be refused
# first, which takes a few seconds.
G1000_MUTANT_PROOF_DIR = $(G1000_OUT)/mutant_proofs
G1000_MUTANT_PROOF_RUN = OUT=$(OUT) THREADS=$(MUTANT_PROOF_THREADS) PROOF_BUDGET=$(MUTANT_PROOF_BUDGET) \
  PROOF_DIR=$$(readlink -f $(G1000_MUTANT_PROOF_DIR)) tclsh tools/mutant_proofs/prove.tcl

.PHONY: g1000_mutant_proofs

g1000_mutant_proofs: g1000_rtl
	@mkdir -p $(G1000_MUTANT_PROOF_DIR)
	$(call wrapper_refusal,$(G1000_MUTANT_PROOF_RUN),accept_without_valid,$(G1000_RTL_FILES),$(G1000_MUTANT_PROOF_DIR))
	@status=0; for mutant in $(MUTANT_PROOFS); do \
	  $(G1000_MUTANT_PROOF_RUN) $$mutant $(G1000_RTL_FILES) 2>&1 | tee $(G1000_MUTANT_PROOF_DIR)/$$mutant.log || status=1; \
	done; exit $$status

# ECO 1 tie-off proof: tools/eco1_proof.tcl ties skip_empty low in a copy of
# the patched RTL, synthesizes it and release 1.1's RTL alike, proves each
# netlist equal to its RTL, the two netlists equal register by register, and
# the tied netlist equal to release 1.1's RTL
ECO1_PROOF_DIR      = $(ECO_OUT)/tie_proof
ECO1_PROOF_THREADS ?= 4
ECO1_PROOF_BUDGET  ?= 600
ECO1_PROOF_RUN = OUT=$(ECO_OUT) THREADS=$(ECO1_PROOF_THREADS) ECO_SRC=$(ECO_SRC) PROOF_BUDGET=$(ECO1_PROOF_BUDGET) \
  PROOF_CLOCKS="$(CLOCK_PORTS)" PROOF_DIR=$$(readlink -f $(ECO1_PROOF_DIR)) tclsh tools/eco1_proof.tcl

.PHONY: eco1_tie_proof eco1_tie_proof_case

eco1_tie_proof: eco1_rtl
	@mkdir -p $(ECO1_PROOF_DIR)
	$(ECO1_PROOF_RUN) tie $(ECO_DIR)/tie_skip_empty.patch -- $(RTL_FILES) 2>&1 | tee $(ECO1_PROOF_DIR)/tie.log

# A drop that ignores skip_empty must fail both proofs. The paired one names
# the differing points, but may end without a trace (exit 2).
eco1_tie_proof_case: eco1_rtl
	@mkdir -p $(ECO1_PROOF_DIR)
	$(call expect_fail,$(ECO1_PROOF_RUN) drop_ignores_skip $(ECO_DIR)/tie_skip_empty.patch \
	  $(ECO_DIR)/faults/drop_ignores_skip.patch -- $(RTL_FILES) > $(ECO1_PROOF_DIR)/drop_ignores_skip.log 2>&1)
	grep -E '^drop_ignores_skip paired: (different|undecided) ' $(ECO1_PROOF_DIR)/drop_ignores_skip.log
	grep '^drop_ignores_skip proof: different' $(ECO1_PROOF_DIR)/drop_ignores_skip.log
	@echo "eco1_tie_proof_case: both proofs failed on drop_ignores_skip, as required"
