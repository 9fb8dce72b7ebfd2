# Mackenzie-BIR build: function checks, synthesis, layout and sign-off.
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR ?= $(PROJECT_DIR)/build
THREADS ?= 8
CONFIG = signoff/mackenzie_bir.toml

.DEFAULT_GOAL := all
.PHONY: all function mutants early signoff ci model

include $(PROJECT_DIR)/flow/flow.mk
include $(PROJECT_DIR)/flow/gatesim.mk
include $(PROJECT_DIR)/flow/checks.mk
include $(PROJECT_DIR)/tests/latency.mk
-include $(PROJECT_DIR)/model/model.mk

all: place picture

# FUNCTION
# The testbench on the RTL, through the sign-off command's own bench check.
function:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD_DIR)/signoff/function -j $(THREADS)

# COVERAGE AND MUTANTS
mutants:
	signoff run $(CONFIG) --only coverage,mutants --out $(BUILD_DIR)/signoff/mutants -j $(THREADS)

# EARLY SIGN-OFF
# Constraints and taps on the placed DEF.
early: $(BUILD_DIR)/place/$(DESIGN).def
	signoff run $(CONFIG) --early $< --out $(BUILD_DIR)/signoff/early -j $(THREADS)

# SIGN-OFF
# The project's own checks on the routed design, then the whole sign-off run
# in both modes. Every check runs even where an earlier one fails, and the
# target fails if any did. SIGNOFF_ARGS=--record renews runs/signoff.csv,
# which is then committed. Four jobs keep the run within the machine's
# memory.
SIGNOFF_THREADS ?= 4
ROUTED_NETLIST = $(BUILD_DIR)/flow/6_final.v
OWN_CHECKS = check-route check-route-bad equivalence-route scan-shift scan-shift-bad reset-x reset-x-bad \
	check-vt check-vt-bad port-skew port-skew-bad bank-slack bank-slack-bad handoff handoff-bad handoff-timing-bad \
	latency-rtl latency-gates latency-gates-bad

signoff: $(BUILD_DIR)/flow/6_final.gds
	status=0; \
	$(MAKE) -k SCAN_NETLIST=$(ROUTED_NETLIST) RESET_NETLIST=$(ROUTED_NETLIST) $(OWN_CHECKS) || status=1; \
	signoff run $(CONFIG) --out $(BUILD_DIR)/signoff/full -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
ci:
	bash tests/ci.sh
