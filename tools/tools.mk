# ==========================================================================
# tools.mk    Tool commands of the flow
# ==========================================================================

GATESYN ?= gatesyn
LAYPNR  ?= laypnr
EQCHECK ?= eqcheck

# Synthesis: $(1) is the log
SYNTHESIS = $(GATESYN) tools/synth.tcl $(RTL_FILES) > $(1) 2>&1

# One layout stage: $(1) is the script, $(2) the log
LAYOUT = $(LAYPNR) -exit $(1) > $(2) 2>&1

# Equivalence of the placed netlist with the RTL: $(1) is the log
EQUIVALENCE_FILES := tools/eqcheck.tcl
EQUIVALENCE        = tclsh tools/eqcheck.tcl $(BUILD)/place/$(DESIGN).v $(BUILD)/synth/stages $(RTL_FILES) > $(1) 2>&1
TOOL_OUTPUTS      := $(BUILD)/eqcheck

# The equivalence target under the tool's name
.PHONY: eqcheck
eqcheck: equivalence

# Versions, for the stage stamps
TOOL_VERSIONS := $(shell $(GATESYN) --version 2>&1; $(LAYPNR) -version 2>&1; $(EQCHECK) --version 2>&1)

# Four-state simulation of one bench run: $(1) the plusargs, $(2) the log
POPPY      ?= poppy
FOUR_STATE  = $(POPPY) sim -f tb/files.f --top ouzel_dsch_tb $(1) +period_ns=1.111 > $(2) 2>&1
