# Mackenzie-BIR build: function checks, synthesis, layout and sign-off.
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR ?= $(PROJECT_DIR)/build
THREADS ?= 8
CONFIG = signoff/mackenzie_bir.toml

.DEFAULT_GOAL := all
.PHONY: all function rtl-equivalence rtl-equivalence-bad mutants mutant-equivalence mutant-proofs mutant-proofs-bad candidate-proof candidate-proof-bad early signoff ci model

include $(PROJECT_DIR)/flow/flow.mk
include $(PROJECT_DIR)/tests/testbench.mk
include $(PROJECT_DIR)/flow/gatesim.mk
include $(PROJECT_DIR)/flow/checks.mk
include $(PROJECT_DIR)/tests/latency.mk
-include $(PROJECT_DIR)/model/model.mk

all: place picture

# FUNCTION
# The patched testbench on the RTL, through the sign-off command's own bench check.
function: $(TESTBENCH_DIR)/applied
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD_DIR)/signoff/function -j $(THREADS)

# RTL EQUIVALENCE
# The RTL against the release 1.1 RTL, for a change meant to keep every cycle.
# The sides' port registers were those of u_cpl_path. The bad input gives the
# east side the west ports' bank heads, and the proof must fail on it.
RTL_REFERENCE ?= f5aa375
RTL_MOVED = u_cpl_path.g_port=u_cpl_west.g_port u_cpl_path.g_port=u_cpl_east.g_port

rtl-equivalence:
	nice bash tests/rtl_equivalence.sh $(RTL_REFERENCE) $(BUILD_DIR)/rtl_equivalence - $(RTL_MOVED)

rtl-equivalence-bad:
	nice bash tests/rtl_equivalence.sh $(RTL_REFERENCE) $(BUILD_DIR)/rtl_equivalence_bad \
	    tests/rtl_equivalence_bad.patch $(RTL_MOVED); \
	[ $$? -eq 1 ] || { echo "RTL equivalence passed a broken copy"; exit 1; }

# COVERAGE AND MUTANTS
mutants: $(TESTBENCH_DIR)/applied
	signoff run $(CONFIG) --only coverage,mutants --out $(BUILD_DIR)/signoff/mutants -j $(THREADS)

# MUTANT PROOFS
# Survivors of the mutant check that no test can catch. mutant-equivalence gives
# each mutated RTL to the equivalence checker against the original RTL. It
# finds no answer for either (run record mutants_02), so the property checker
# stands in. Survivor 107 (106 in runs mutants_01 and mutants_02, whose
# draw came before the ingress change) is harmless while a launch result
# always names a tracker at the egress, which is proved on a copy of the RTL
# with that assertion added. Survivor 23 is proved on a miter of bank 2 with and without
# it, in which every register outside the slice is shared and must take the
# same next value in both, and with the candidate fields compared only under
# cand_valid.
#
# Each bad twin runs its proof on a broken copy and must see it fail. The
# invariant's broken copy also starts both table walks at their last set,
# because a counterexample after the full 256-cycle walk is out of the
# property checker's reach.
MUTANT_DIR = $(BUILD_DIR)/mutants
SURVIVORS = 23 107
MUTANT_EQUIV_THREADS ?= 1
MUTANT_EQUIV_WALL_S ?= 4200

mutant-equivalence:
	status=0; for number in $(SURVIVORS); do \
	    $(EQUIV_ENV) EQUIV_THREADS=$(MUTANT_EQUIV_THREADS) EQUIV_WALL_S=$(MUTANT_EQUIV_WALL_S) \
	    SYNTH_SDC=$(FUNC_SDC) $(MUTANT_EQUIV_RUN) tests/mutants/mutant_$$number.patch \
	        $(MUTANT_DIR)/equivalence_$$number || status=1; \
	done; exit $$status

mutant-proofs:
	status=0; \
	bash tests/mutants/prove.sh $(MUTANT_DIR)/invariant_107 invariant_107.patch || status=1; \
	bash tests/mutants/prove_shared.sh $(MUTANT_DIR)/shared_23 mutant_23.patch slice_23.txt || status=1; \
	exit $$status

mutant-proofs-bad:
	status=0; \
	bash tests/mutants/prove.sh $(MUTANT_DIR)/invariant_107_bad invariant_107.patch short_init.patch broken_launch.patch; \
	grep -q 'DONE (FAIL' $(MUTANT_DIR)/invariant_107_bad/sby.log || { echo "invariant proof passed a broken copy"; status=1; }; \
	bash tests/mutants/prove_shared.sh $(MUTANT_DIR)/shared_bad broken_forward.patch slice_23.txt; \
	[ $$? -eq 1 ] || { echo "shared-register proof passed a broken copy"; status=1; }; \
	exit $$status

# CANDIDATE FIELDS AT THE EGRESS
# The proof of survivor 23 compares a bank's candidate fields only under
# cand_valid. Two egress copies whose candidate fields differ wherever
# cand_valid is low must give the same outputs in every cycle. The bad twin
# lets the ownership read address follow bank 0's field while nothing is
# granted and must see the proof fail.
candidate-proof:
	bash tests/mutants/prove_candidate.sh $(MUTANT_DIR)/candidate

candidate-proof-bad:
	bash tests/mutants/prove_candidate.sh $(MUTANT_DIR)/candidate_bad broken_candidate_read.patch; \
	[ $$? -eq 1 ] || { echo "candidate-field proof passed a broken copy"; exit 1; }

# EARLY SIGN-OFF
# Constraints and taps on the placed DEF.
early: $(BUILD_DIR)/place/$(DESIGN).def $(TESTBENCH_DIR)/applied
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
	power-breakdown-bad check-vt check-vt-bad port-skew port-skew-bad bank-slack bank-slack-bad macro-slack macro-slack-bad handoff handoff-bad handoff-timing-bad \
	latency-rtl latency-gates latency-gates-bad hand-mutants hand-mutants-bad

signoff: $(BUILD_DIR)/flow/6_final.gds $(TESTBENCH_DIR)/applied
	status=0; \
	$(MAKE) -k SCAN_NETLIST=$(ROUTED_NETLIST) RESET_NETLIST=$(ROUTED_NETLIST) $(OWN_CHECKS) || status=1; \
	mkdir -p $(BUILD_DIR)/signoff; \
	signoff run $(CONFIG) --out $(BUILD_DIR)/signoff/full -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) power-breakdown POWER_TABLE=$(BUILD_DIR)/signoff/full/power/instances.tsv || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
ci:
	bash tests/ci.sh
