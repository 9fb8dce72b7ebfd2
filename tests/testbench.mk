# PATCHED TESTBENCH
# The released testbench in tb/ is locked, so the tests added since stand as
# patches in tb_patch/, applied in order to a copy under build/testbench.
# design.json names that copy. rtl/ and model/ are copied beside it, so the
# folder is a whole source tree for the simulator and for mutated copies.
TESTBENCH_DIR = $(BUILD_DIR)/testbench
TB_PATCHES = $(PROJECT_DIR)/tb_patch/logs.patch $(PROJECT_DIR)/tb_patch/trackers.patch \
	$(PROJECT_DIR)/tb_patch/flush_window.patch $(PROJECT_DIR)/tb_patch/late_snoop.patch

.PHONY: testbench hand-mutants hand-mutants-bad
testbench: $(TESTBENCH_DIR)/applied

$(eval $(call content_stamp,testbench,$(RTL_FILES) $(TB_PATCHES) $(wildcard $(PROJECT_DIR)/tb/*.sv \
	$(PROJECT_DIR)/tb/*.f $(PROJECT_DIR)/tb/macros/* $(PROJECT_DIR)/tb/gate/* $(PROJECT_DIR)/model/*.sv)))
$(TESTBENCH_DIR)/applied: $(STAMPS)/testbench.sha
	rm -rf $(TESTBENCH_DIR)
	mkdir -p $(TESTBENCH_DIR)
	cp -r $(PROJECT_DIR)/rtl $(PROJECT_DIR)/tb $(PROJECT_DIR)/model $(TESTBENCH_DIR)/
	chmod -R u+w $(TESTBENCH_DIR)
	for patch in $(TB_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(TESTBENCH_DIR) < $$patch || exit 1; done
	touch $@

# HAND-WRITTEN MUTANTS
# Mutants of the log logic and of the tracker and snoop-flush logic, each
# run through the patched testbench's test that must catch it. The bad twin
# runs a mutant that changes only a comment, which must survive and fail
# the check.
hand-mutants: $(TESTBENCH_DIR)/applied
	bash $(PROJECT_DIR)/tests/hand_mutants.sh $(TESTBENCH_DIR) $(PROJECT_DIR)/tests/hand_mutants.txt $(BUILD_DIR)/hand_mutants

hand-mutants-bad: $(TESTBENCH_DIR)/applied
	if bash $(PROJECT_DIR)/tests/hand_mutants.sh $(TESTBENCH_DIR) $(PROJECT_DIR)/tests/cases/hand_mutant_null.txt \
	    $(BUILD_DIR)/hand_mutants_bad > $(BUILD_DIR)/hand_mutants_bad.log 2>&1; then \
	    echo "hand_mutants.sh passed a mutant that changes nothing"; exit 1; fi
	grep -E '^FAIL .* survived$$' $(BUILD_DIR)/hand_mutants_bad.log
