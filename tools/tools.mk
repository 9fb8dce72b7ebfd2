# SYNTHESIS
SYNTH_EXE ?= gatesyn
SYNTH_RUN  = $(SYNTH_EXE) $(PROJECT_DIR)/tools/synth.tcl
SYNTH_SUMMARY = grep -h 'FLOW-040'

# PLACE AND ROUTE
# The stock flow takes this program in place of openroad. Its databases are
# its own, so only DEF passes to other tools.
PNR_EXE ?= $(shell command -v laypnr)

# SIMULATION AND EQUIVALENCE
SIM_EXE   ?= poppy
EQUIV_EXE ?= eqcheck
