# ============================================================================
# tools.mk : synthesis, layout, equivalence and simulation commands
# ============================================================================

SYNTH_TOOL  := gatesyn
LAYOUT_TOOL := laypnr

# Versions go into every stage's input hash
TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version 2>/dev/null; $(LAYOUT_TOOL) --version 2>/dev/null)

# Synthesis: tools/synth.tcl reads the RTL files given after it
SYNTH_RUN = OUT=$(OUT) THREADS=$(THREADS) $(SYNTH_TOOL) tools/synth.tcl

# Layout: one session per stage, $(1) is the stage script
LAYOUT_RUN = OUT=$(OUT) THREADS=$(THREADS) $(LAYOUT_TOOL) -exit -no_init -no_splash -threads $(THREADS) $(1)

# Equivalence: tools/equiv.tcl writes the reference and job, then runs eqcheck
EQUIV_RUN = OUT=$(OUT) THREADS=$(THREADS) tclsh tools/equiv.tcl

# Simulation: $(1) is a file list and $(2) the top module
SIM_TOOL := poppy
SIM_RUN = $(SIM_TOOL) sim --threads $(THREADS) --seed 1 --timescale 1ns/1ps -f $(1) --top $(2)

# Netlists run on the kit's cell models with their timing off
SIM_NETLIST_RUN = $(SIM_TOOL) sim --threads $(THREADS) --seed 1 --timescale 1ns/1ps -nospecify -f $(1) --top $(2)
