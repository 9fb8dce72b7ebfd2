# Mackenzie-BIR build: function checks, synthesis, layout and sign-off.
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR ?= $(PROJECT_DIR)/build
THREADS ?= 8
CONFIG = signoff/mackenzie_bir.toml

.DEFAULT_GOAL := all
.PHONY: all function mutants early ci model

include $(PROJECT_DIR)/flow/flow.mk
include $(PROJECT_DIR)/flow/gatesim.mk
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

# CONTINUOUS INTEGRATION
ci:
	bash tests/ci.sh
