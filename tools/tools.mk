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

# CLOCK TREE
# The tree builder trades skew for data slack unless a limit is given. 30 ps
# is the port-register skew that sign-off allows on this kit.
CTS_TREE_ARGS = -max_skew 30

# Equivalence job writer and runner, called by flow/flow.mk.
EQUIV_RUN = $(PROJECT_DIR)/tools/eqcheck.sh
