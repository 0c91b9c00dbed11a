# ============================================================================
# g1000_proof.mk : equivalence of the grade's RTL with release 1.2
# ============================================================================

# tools/g1000_proof.tcl synthesizes the grade's RTL and release 1.2's alike,
# proves each netlist equal to its own RTL, the two netlists equal register
# by register, and the grade's netlist equal to release 1.2's RTL. The scan
# enable is held low, as in the block's own check.
G1000_PROOF_DIR      = $(G1000_OUT)/rtl_proof
G1000_PROOF_THREADS ?= 4
G1000_PROOF_BUDGET  ?= 600
G1000_PROOF_RUN = OUT=$(G1000_OUT) THREADS=$(G1000_PROOF_THREADS) RELEASE_SRC=$(ECO_SRC) GRADE_SRC=$(G1000_SRC) \
  PROOF_CLOCKS="$(CLOCK_PORTS)" PROOF_CONSTANTS="$(SCAN_HOLD)" PROOF_BUDGET=$(G1000_PROOF_BUDGET) \
  PROOF_DIR=$$(readlink -f $(G1000_PROOF_DIR)) tclsh tools/g1000_proof.tcl

# A fault case names its own run and the patches that go on the grade's copy
G1000_PROOF_NAME    ?= grade
G1000_PROOF_PATCHES ?=
G1000_PROOF_LOG      = $(G1000_PROOF_DIR)/$(G1000_PROOF_NAME).log
G1000_PROOF_PASS    := equal to release 1.2, register by register between the netlists

.PHONY: g1000_rtl_proof g1000_rtl_proof_case

g1000_rtl_proof: g1000_rtl eco1_rtl
	@mkdir -p $(G1000_PROOF_DIR)
	@status=0; start=$$(date +%s); \
	$(G1000_PROOF_RUN) $(G1000_PROOF_NAME) $(G1000_PROOF_PATCHES) -- $(RTL_FILES) 2>&1 \
	  | tee $(G1000_PROOF_LOG) || status=$$?; \
	verdict=$$(grep '^$(G1000_PROOF_NAME): ' $(G1000_PROOF_LOG) | tail -n 1); \
	seconds=$$(($$(date +%s) - start)); \
	if [ $$status -eq 0 ] && [ "$$verdict" = "$(G1000_PROOF_NAME): $(G1000_PROOF_PASS)" ]; then \
	  echo "g1000_rtl_proof: PASS, $$verdict, $$seconds s"; \
	else \
	  echo "g1000_rtl_proof: FAIL, $${verdict:-no verdict} (exit $$status), $$seconds s, see $(G1000_PROOF_LOG)"; exit 1; \
	fi

# A count that takes wb_ready alone as an acceptance must fail the target,
# with a difference in the paired check and in the proof against release
# 1.2's RTL
G1000_FAULT_LOG := $(G1000_PROOF_DIR)/accept_without_valid_make.log

g1000_rtl_proof_case: g1000_rtl eco1_rtl
	@mkdir -p $(G1000_PROOF_DIR)
	status=0; $(MAKE) g1000_rtl_proof G1000_PROOF_NAME=accept_without_valid \
	  G1000_PROOF_PATCHES=$(G1000_DIR)/faults/accept_without_valid.patch > $(G1000_FAULT_LOG) 2>&1 \
	  || status=$$?; test $$status -ne 0
	grep '^accept_without_valid paired: different ' $(G1000_FAULT_LOG)
	grep '^accept_without_valid proof: different ' $(G1000_FAULT_LOG)
	grep '^g1000_rtl_proof: FAIL, accept_without_valid: different from release 1.2 (exit 1)' $(G1000_FAULT_LOG)
	@echo "g1000_rtl_proof_case: PASS, the proof found accept_without_valid different from release 1.2, as required"
