# FUNCTIONAL ECO
# Release 1.3 changes the logs (first event kept, cleared with their count)
# on release 1.2's routed database. The frozen RTL, testbench and flow stay
# as they are: the patches in eco/ go to copies under build/eco/src, the
# patched RTL is synthesized on its own, and flow/eco_diff.py lists the
# logic that the routed netlist lacks. flow/eco_function.tcl then brings it
# into a copy of the routed database, sweeps what is left dead, places the
# new cells with every other cell locked and routes the changed nets.
ECO_DIR      = $(BUILD_DIR)/eco
ECO_SRC      = $(ECO_DIR)/src
ECO_FLOW     = $(ECO_DIR)/flow
ECO_RTL      = $(patsubst $(PROJECT_DIR)/%,$(ECO_SRC)/%,$(RTL_FILES))
ECO_PATCHES  = $(PROJECT_DIR)/eco/rtl.patch $(wildcard $(PROJECT_DIR)/eco/tb.patch)
ECO_REPAIR_TCL = $(PROJECT_DIR)/tools/eco_repair.tcl
ORFS_ECO = $(ORFS) RESULTS_DIR=$(ECO_FLOW) LOG_DIR=$(ECO_FLOW)/logs \
	REPORTS_DIR=$(ECO_FLOW)/reports OBJECTS_DIR=$(ECO_FLOW)/objects \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/config_late.mk HOLD_REPAIR_ARGS="$(HOLD_REPAIR_ARGS)"

.PHONY: eco eco-src eco-synth eco-diff

# SOURCES
# The RTL, the testbench and the model are copied whole, so that the
# patches apply to exactly the released files. The bench's run list is at
# its limit of twelve runs, so the log test runs after the errors test, in
# that test's entry.
eco-src: $(ECO_SRC)/applied

$(eval $(call content_stamp,eco_src,$(RTL_FILES) $(ECO_PATCHES) $(PROJECT_DIR)/design.json $(wildcard $(PROJECT_DIR)/tb/*.sv \
	$(PROJECT_DIR)/tb/*.f $(PROJECT_DIR)/tb/macros/* $(PROJECT_DIR)/tb/gate/* $(PROJECT_DIR)/model/*.sv)))
$(ECO_SRC)/applied: $(STAMPS)/eco_src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(PROJECT_DIR)/rtl $(PROJECT_DIR)/tb $(PROJECT_DIR)/model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	sed -e 's|"rtl/|"build/eco/src/rtl/|; s|"tb/|"build/eco/src/tb/|; s|"model/|"build/eco/src/model/|' \
	    -e 's|"+test=errors"|"+test=errors,logs"|' \
	    $(PROJECT_DIR)/design.json > $(ECO_DIR)/design.json
	touch $@

# SYNTHESIS OF THE PATCHED RTL
eco-synth: $(ECO_DIR)/synth/$(DESIGN).v

$(eval $(call content_stamp,eco_synth,$(FUNC_SDC) $(PROJECT_DIR)/tools/synth.tcl $(PROJECT_DIR)/tools/tools.mk))
$(ECO_DIR)/synth/$(DESIGN).v: $(ECO_SRC)/applied $(STAMPS)/eco_synth.sha
	mkdir -p $(@D)
	cd $(PROJECT_DIR) && PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SYNTH_TOP=$(DESIGN) \
	    SYNTH_SOURCES="$(ECO_RTL)" SYNTH_SDC=$(FUNC_SDC) SYNTH_NETLIST=$@.tmp \
	    SYNTH_STAGES=$(@D)/stages SYNTH_VT="R L" SYNTH_PRIMARY_VT=R SYNTH_CLOCK_GATING=1 \
	    SYNTH_THREADS=$(THREADS) $(SYNTH_RUN) > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }
	mv $@.tmp $@
	$(SYNTH_SUMMARY) $(@D)/synth.log

# DIFFERENCE
# Typical-corner Liberty gives the cell functions, which are the same at
# every corner.
ECO_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBS = $(foreach vt,R L SL,$(wildcard $(ECO_LIB_DIR)/asap7sc7p5t_*_$(vt)VT_TT_nldm_*.lib*))
eco-diff: $(ECO_DIR)/patch.tcl

$(eval $(call content_stamp,eco_diff,$(PROJECT_DIR)/flow/eco_diff.py $(PROJECT_DIR)/eco/changed_registers.txt))
$(ECO_DIR)/patch.tcl: $(ECO_DIR)/synth/$(DESIGN).v $(LATE_DIR)/6_final.gds $(STAMPS)/eco_diff.sha
	python3 $(PROJECT_DIR)/flow/eco_diff.py --lib $(ECO_LIBS) \
	    --macro-outputs fakeram_256x64:rd_out fakeram7_256x34:rd_out fakeregfile_64x64:rdata_out \
	    --routed $(LATE_DIR)/6_final.v --new $< --def $(LATE_DIR)/6_final.def \
	    --changed $(PROJECT_DIR)/eco/changed_registers.txt --patch $@.tmp --report $(ECO_DIR)/diff.rpt
	mv $@.tmp $@

# LAYOUT
eco: $(ECO_FLOW)/6_final.gds

$(eval $(call content_stamp,eco_layout,$(PROJECT_DIR)/flow/eco_function.tcl $(PROJECT_DIR)/flow/eco_nets.py $(ECO_REPAIR_TCL) $(LATE_SCRIPTS) \
	$(PROJECT_DIR)/flow/final_summary.tcl $(FUNC_SDC)))
$(ECO_FLOW)/6_final.gds: $(ECO_DIR)/patch.tcl $(STAMPS)/eco_layout.sha
	rm -rf $(ECO_FLOW)
	mkdir -p $(ECO_FLOW)/logs
	cp $(LATE_DIR)/6_final.odb $(ECO_FLOW)/eco_start.odb
	cp $(LATE_DIR)/6_final.sdc $(ECO_FLOW)/eco_start.sdc
	start=$$(date +%s); \
	$(ORFS_ECO) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_function.tcl RUN_LOG_NAME_STEM=5_eco \
	    ECO_PATCH=$< ECO_SDC=$(FUNC_SDC) ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=5 ECO_REPAIR_ROUNDS=3 ECO_SETUP_LOSS=2 ECO_REPAIR_TCL=$(ECO_REPAIR_TCL) > $(ECO_DIR)/eco.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/eco.log; exit 1; }; \
	echo "eco_stage_s $$(( $$(date +%s) - start ))" >> $(ECO_FLOW)/eco.summary
	$(ORFS_ECO) do-finish > $(ECO_DIR)/finish.log 2>&1 || { tail -20 $(ECO_DIR)/finish.log; exit 1; }
	$(ORFS_ECO) do-gds > $(ECO_DIR)/gds.log 2>&1 || { tail -20 $(ECO_DIR)/gds.log; exit 1; }
	python3 $(PROJECT_DIR)/flow/eco_nets.py $(LATE_DIR)/6_final.def $(ECO_FLOW)/6_final.def \
	    $(ECO_FLOW)/eco_nets.txt $(ECO_FLOW)/eco_nets_changed.txt
	cat $(ECO_FLOW)/eco.summary $(ECO_FLOW)/6_final.summary

# CHECKS ON THE ECO DATABASE
# The project's own checks of make signoff, run on the ECO's layout and
# netlist, each in a folder of its own under build/eco. The routed layout
# is taken as it stands (-o), and the stamps are the ECO's own, so that
# nothing of the frozen build is redone. The equivalence of the routed
# netlist is proved against the patched RTL, with the stages of its own
# synthesis, with scan_en held low as for the frozen layout.
ECO_CHECKS = check-route check-route-bad scan-shift scan-shift-bad reset-x reset-x-bad \
	check-vt check-vt-bad port-skew port-skew-bad bank-slack bank-slack-bad latency-gates latency-gates-bad
ECO_CHECK_VARS = -o $(ECO_FLOW)/6_final.gds LATE_DIR=$(ECO_FLOW) STAMPS=$(ECO_DIR)/stamps \
	CHECK_DIR=$(ECO_DIR)/checks GATESIM_DIR=$(ECO_DIR)/gatesim REPORT_DIR=$(ECO_DIR)/reports \
	HANDOFF_DIR=$(ECO_DIR)/handoff LATENCY_DIR=$(ECO_DIR)/latency \
	SCAN_NETLIST=$(ECO_FLOW)/6_final.v RESET_NETLIST=$(ECO_FLOW)/6_final.v LATENCY_NETLIST=$(ECO_FLOW)/6_final.v \
	SIGNOFF_SPEF=$(BUILD_DIR)/signoff/eco/parasitics/SS.spef

.PHONY: eco-checks eco-handoff eco-equivalence
eco-checks: $(ECO_FLOW)/6_final.gds
	status=0; \
	$(MAKE) -k $(ECO_CHECK_VARS) $(ECO_CHECKS) || status=1; \
	$(MAKE) eco-equivalence -o $(ECO_FLOW)/6_final.gds || status=1; \
	$(MAKE) eco-log-mutants eco-log-mutants-bad || status=1; \
	exit $$status

eco-equivalence: $(ECO_FLOW)/6_final.gds
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 EQUIV_TOP=$(DESIGN) EQUIV_RTL="$(ECO_RTL)" \
	    EQUIV_STAGES=$(ECO_DIR)/synth/stages EQUIV_THREADS=$(THREADS) EQUIV_WALL_S=2400 \
	    $(EQUIV_RUN) $(ECO_FLOW)/6_final.v $(ECO_DIR)/equivalence scan

eco-handoff: $(ECO_FLOW)/6_final.gds
	$(MAKE) $(ECO_CHECK_VARS) handoff

# LAYOUT PICTURE
# The README's picture of the ECO's layout, with the cells that the ECO
# added ringed. PICTURE_RUN names the run that made the layout.
.PHONY: eco-picture
eco-picture: $(ECO_FLOW)/6_final.gds $(PROJECT_DIR)/flow/unit_picture.py
	@test -n "$(PICTURE_RUN)" || { echo "eco-picture: set PICTURE_RUN to the run of the ECO layout"; exit 1; }
	$(UNIT_PICTURE) --start $(LATE_DIR)/6_final.def $(ECO_FLOW)/6_final.def $(PROJECT_DIR)/doc/layout.png

# LOG MUTANTS
# Hand-written mutants of the log logic, each run through the patched
# testbench's errors and logs tests; the bad twin runs a mutant that
# changes only a comment, which must survive and fail the check.
.PHONY: eco-log-mutants eco-log-mutants-bad
eco-log-mutants: $(ECO_SRC)/applied
	bash $(PROJECT_DIR)/tests/eco_log_mutants.sh $(ECO_SRC) $(PROJECT_DIR)/tests/eco_log_mutants.txt $(ECO_DIR)/log_mutants

eco-log-mutants-bad: $(ECO_SRC)/applied
	if bash $(PROJECT_DIR)/tests/eco_log_mutants.sh $(ECO_SRC) $(PROJECT_DIR)/tests/cases/log_mutant_null.txt \
	    $(ECO_DIR)/log_mutants_bad > $(ECO_DIR)/log_mutants_bad.log 2>&1; then \
	    echo "eco_log_mutants.sh passed a mutant that changes nothing"; exit 1; fi
	grep -E '^FAIL .* survived$$' $(ECO_DIR)/log_mutants_bad.log
