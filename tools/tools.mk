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
# The tree builder trades skew for data slack unless a limit is given. At
# -max_skew 30 it left the clock-gate branches 25 to 30 ps behind the plain
# leaves, and the port registers 36 ps apart after routing. Any limit below
# 30 gives the same tree here (24 ps at the tree stage), which routing
# widens to about 28 ps at the port registers.
CTS_TREE_ARGS = -max_skew 20

# HOLD REPAIR
# With a positive -hold_margin, laypnr's repair_timing also pads ends that
# meet the margin narrowly, and on the routed layout of run route_07c that
# took 2,195 cells for 10 ends under the margin. -hold_missed_only gives
# cells to the ends under the margin alone (705 cells against 2,200 for the
# same 15 ps on one global route).
HOLD_REPAIR_ARGS = -hold_missed_only

# Equivalence job writer and runner, called by flow/flow.mk.
EQUIV_RUN = $(PROJECT_DIR)/tools/eqcheck.sh

# Mutated RTL against the original RTL, called from the Makefile.
MUTANT_EQUIV_RUN = $(PROJECT_DIR)/tools/mutant_eqcheck.sh
