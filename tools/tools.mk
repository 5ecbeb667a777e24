# Tool commands

THREADS ?= 8

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# Synthesis: $(SYNTHESIZE) TOP OUT SDC THREADS RTL...
SYNTHESIZE = $(GATESYN) tools/synth.tcl

# Top synthesis, partitions as hardened blocks: $(SYNTHESIZE_TOP) TOP OUT SDC THREADS BLOCKS RTL...
SYNTHESIZE_TOP = $(GATESYN) tools/synth_top.tcl

# One layout stage: $(LAYOUT) -log LOG SCRIPT
LAYOUT = $(LAYPNR) -threads $(THREADS) -no_splash -exit

# One layout stage of the top at the level's own thread count: $(TOP_LAYOUT) -log LOG SCRIPT
TOP_LAYOUT = $(LAYPNR) -threads $(TOP_LAYOUT_THREADS) -no_splash -exit

# One layout stage of the partition at the level's own thread count: $(ANODE_LAYOUT) -log LOG SCRIPT
ANODE_LAYOUT = $(LAYPNR) -threads $(ANODE_LAYOUT_THREADS) -no_splash -exit

# The router's own settings, which layout scripts source by step
export LAYOUT_HOOKS := $(CURDIR)/tools/hooks

# Equivalence of a layout netlist with the RTL: $(EQUIVALENCE) --top TOP --netlist NET --out DIR RTL...
EQUIVALENCE = python3 tools/eqcheck_run.py --threads $(THREADS)

# Versions, for the run records
tool-versions:
	@$(GATESYN) --version
	@$(LAYPNR) --version
	@$(POPPY) --version
	@$(EQCHECK) --version

.PHONY: tool-versions

# Elaboration against the kit's Liberty alone: $(KIT_ELABORATE) --top TOP FILES...
KIT_ELABORATE = $(GATESYN) elab --lib build/kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach lib,$(sort $(wildcard build/kit/lib/RM_IHPSG13_*_slow_1p08V_125C.lib)),--lib $(lib)) -o /dev/null
