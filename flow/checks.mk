# LAYOUT CHECKS
# Each check reads a DEF with the flow's LEF and Liberty files in a session
# of its own, by default the final layout with the parasitics extracted from
# it. CHECK_DEF names another layout; an empty CHECK_SPEF times with the
# placement estimate instead.
CHECK_DEF   ?= $(LATE_DIR)/6_final.def
CHECK_DIR   ?= $(BUILD_DIR)/checks
CHECK_SPEF  ?= $(CHECK_DIR)/$(DESIGN).spef
REPORT_DIR  ?= $(BUILD_DIR)/reports
HANDOFF_DIR ?= $(BUILD_DIR)/handoff

SLVT_LIMIT_PCT = 25
SKEW_LIMIT_PS  = 30

CHECK_RUN = $(ORFS) run RESULTS_DIR=$(CHECK_DIR) LOG_DIR=$(CHECK_DIR)/logs REPORTS_DIR=$(CHECK_DIR)/orfs \
	OBJECTS_DIR=$(CHECK_DIR)/orfs CHECK_DEF=$(CHECK_DEF) CHECK_SDC=$(FUNC_SDC) CHECK_SPEF=$(CHECK_SPEF)

# One session: script, log name, further variables. Its log stays in
# $(CHECK_DIR)/logs and only its end is shown on failure.
define check_session
$(CHECK_RUN) RUN_SCRIPT=$(PROJECT_DIR)/flow/$(1) RUN_LOG_NAME_STEM=$(2) $(3) > /dev/null 2>&1 \
	    || { tail -15 $(CHECK_DIR)/logs/$(2).log; exit 1; }
endef

# A bad-input target runs a check that must fail, and shows its verdict.
define expect_failure
if $(CHECK_RUN) RUN_SCRIPT=$(PROJECT_DIR)/flow/$(1) RUN_LOG_NAME_STEM=$(2) $(3) > /dev/null 2>&1; then \
	    echo "$(1) passed a bad input"; exit 1; fi
	grep -h -E '^(FAIL|Error)' $(CHECK_DIR)/logs/$(2).log
endef

.PHONY: parasitics power-breakdown power-breakdown-bad check-vt check-vt-bad port-skew port-skew-bad bank-slack bank-slack-bad macro-slack macro-slack-bad handoff handoff-bad handoff-timing-bad

# PARASITICS
parasitics: $(CHECK_DIR)/$(DESIGN).spef

$(CHECK_DIR)/$(DESIGN).spef: $(CHECK_DEF)
	mkdir -p $(@D)
	$(call check_session,extract.tcl,extract,SPEF_OUT=$@.tmp)
	mv $@.tmp $@

# CELLS AND POWER BY ROLE
# The routed cells grouped by role, and their power when a sign-off instance
# power table is given (POWER_TABLE, written by make signoff). The count
# leaves fill, decap, taps and macros out. Sign-off adds 34 mW of RAM power
# to the table. The bad input is a power table that lacks most instances of
# the layout, which must stop the script.
POWER_TABLE ?=
RAM_POWER_MW = 34

power-breakdown: $(CHECK_DEF)
	mkdir -p $(REPORT_DIR)
	python3 $(PROJECT_DIR)/flow/power_breakdown.py --def $< $(if $(POWER_TABLE),--power $(POWER_TABLE)) \
	    --ram-mw $(RAM_POWER_MW) --label "$(BREAKDOWN_LABEL)" > $(REPORT_DIR)/breakdown.txt
	cat $(REPORT_DIR)/breakdown.txt

power-breakdown-bad: $(CHECK_DEF)
	mkdir -p $(CHECK_DIR)/bad
	printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\nu_payload.u_macro\tfakeregfile_64x64\t0.001\t0.0\t0.0\t0.001\n' \
	    > $(CHECK_DIR)/bad/instances.tsv
	if python3 $(PROJECT_DIR)/flow/power_breakdown.py --def $< --power $(CHECK_DIR)/bad/instances.tsv \
	    > $(CHECK_DIR)/bad/breakdown.txt 2>&1; then echo "power_breakdown passed a bad table"; exit 1; fi
	cat $(CHECK_DIR)/bad/breakdown.txt

# SLVT SHARE
# SLVT cells may make up at most 25% of the standard cells, fill, decap and
# tap cells left out. The bad copy turns every RVT cell into its SLVT twin.
check-vt: $(CHECK_DEF)
	mkdir -p $(REPORT_DIR)
	$(call check_session,check_vt.tcl,check_vt,SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT))
	grep -A8 '^Standard cells' $(CHECK_DIR)/logs/check_vt.log | tee $(REPORT_DIR)/slvt.txt

check-vt-bad: $(CHECK_DEF)
	mkdir -p $(CHECK_DIR)/bad
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $< > $(CHECK_DIR)/bad/slvt.def
	$(call expect_failure,check_vt.tcl,check_vt_bad,CHECK_DEF=$(CHECK_DIR)/bad/slvt.def SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT))

# PORT REGISTER SKEW
# Insertion delay and skew of the first and last registers of the host
# channels and AHB-Lite, one session a corner. Port budgets count from the
# mean arrival at these registers, so their spread widens the window of
# every port. It is held to 30 ps, with the tree built to a tighter limit
# (CTS_TREE_ARGS) because routing widens it.
# The bad run takes one of them off the tree, and it must show up as the
# earliest register.
port-skew: $(CHECK_DEF) $(CHECK_SPEF)
	mkdir -p $(REPORT_DIR)
	status=0; for corner in slow fast; do \
	    report=$(REPORT_DIR)/port_skew_$$corner.txt; rm -f $$report; \
	    $(CHECK_RUN) RUN_SCRIPT=$(PROJECT_DIR)/flow/port_skew.tcl RUN_LOG_NAME_STEM=port_skew_$$corner \
	        CHECK_CORNER=$$corner SKEW_LIMIT_PS=$(SKEW_LIMIT_PS) SKEW_REPORT=$$report > /dev/null 2>&1 || status=1; \
	    cat $$report 2> /dev/null || tail -15 $(CHECK_DIR)/logs/port_skew_$$corner.log; echo; \
	done; exit $$status

port-skew-bad: $(CHECK_DEF)
	mkdir -p $(CHECK_DIR)/bad
	$(call expect_failure,port_skew.tcl,port_skew_bad,CHECK_CORNER=fast CHECK_SPEF= SKEW_BREAK=1 \
	    SKEW_LIMIT_PS=$(SKEW_LIMIT_PS) SKEW_REPORT=$(CHECK_DIR)/bad/port_skew.txt)
	log=$(CHECK_DIR)/logs/port_skew_bad.log; \
	    broken=$$(sed -n 's/^Broken copy: \(.*\) clocked from the clk port$$/\1/p' $$log); \
	    earliest=$$(sed -n 's/^Earliest: //p' $$log); echo "moved $$broken, earliest $$earliest"; \
	    [ -n "$$broken" ] && [ "$$broken" = "$$earliest" ]

# PER-BANK SLACK
# Not a pass or fail check: the table goes to the reports. It stops only
# where a register group is missing, which the bad copy provokes by
# renaming the side FIFOs.
bank-slack: $(CHECK_DEF) $(CHECK_SPEF)
	mkdir -p $(REPORT_DIR)
	$(call check_session,bank_slack.tcl,bank_slack_setup,CHECK_CORNER=slow BANK_CHECK=setup \
	    BANK_REPORT=$(REPORT_DIR)/bank_slack_setup.rst)
	$(call check_session,bank_slack.tcl,bank_slack_hold,CHECK_CORNER=fast BANK_CHECK=hold \
	    BANK_REPORT=$(REPORT_DIR)/bank_slack_hold.rst)
	cat $(REPORT_DIR)/bank_slack_setup.rst $(REPORT_DIR)/bank_slack_hold.rst

bank-slack-bad: $(CHECK_DEF)
	mkdir -p $(CHECK_DIR)/bad
	sed 's/u_bank\.\(west\|east\)_fifo_/u_bank.\1_queue_/g' $< > $(CHECK_DIR)/bad/bank.def
	$(call expect_failure,bank_slack.tcl,bank_slack_bad,CHECK_CORNER=slow BANK_CHECK=setup \
	    CHECK_DEF=$(CHECK_DIR)/bad/bank.def CHECK_SPEF= BANK_REPORT=$(CHECK_DIR)/bad/bank_slack.rst)

# MACRO INPUT SLACK
# Worst setup and hold into the RAM models' data, address and enable pins,
# with their check derates, at each corner in a session of its own. The bad
# twin asks for 1 ns of slack, which no path has, and must see the check fail.
macro-slack: $(CHECK_DEF) $(CHECK_SPEF)
	mkdir -p $(REPORT_DIR)
	for corner in slow fast; do \
	    $(CHECK_RUN) RUN_SCRIPT=$(PROJECT_DIR)/flow/macro_slack.tcl RUN_LOG_NAME_STEM=macro_slack_$$corner \
	        CHECK_CORNER=$$corner > /dev/null 2>&1 || { tail -15 $(CHECK_DIR)/logs/macro_slack_$$corner.log; exit 1; }; \
	    sed -n '/^Model /,$$p' $(CHECK_DIR)/logs/macro_slack_$$corner.log > $(REPORT_DIR)/macro_slack_$$corner.txt; \
	    cat $(REPORT_DIR)/macro_slack_$$corner.txt; \
	done

macro-slack-bad: $(CHECK_DEF) $(CHECK_SPEF)
	$(call expect_failure,macro_slack.tcl,macro_slack_bad,CHECK_CORNER=fast MACRO_SLACK_LIMIT_PS=1000)

# HAND-OFF VIEWS
# Abstract LEF, netlist and pin order come from one session, the SDC of each
# mode and the Liberty model of each corner from sessions of their own. The
# models are written from an SDC that leaves the port drivers to the
# integrator. The SPEF is the sign-off run's where that run is newer than
# the layout, else the one extracted here.
HANDOFF_GDS  ?= $(LATE_DIR)/6_final.gds
SIGNOFF_SPEF ?= $(BUILD_DIR)/signoff/full/parasitics/SS.spef
MODEL_SDC     = $(CHECK_DIR)/model.sdc

# PORT TIMING OF THE VIEWS
# Each corner's Liberty, read with the abstract into a top that places one
# instance, must give every port the setup, hold and clock-to-output that
# flat timing of the routed block gives. On the optimistic side a model
# may take a sixth of the clock uncertainty of the check that its figure
# feeds: 5 ps of the 30 ps for setup and the late clock-to-output, 1.3 ps of
# the 8 ps for hold and the early clock-to-output. On the pessimistic side,
# which hides no miss at the top, it may take the whole uncertainty. Both
# sides drive the inputs as the functional SDC does, clk included.
LATE_TOLERANCE_PS  = 5
EARLY_TOLERANCE_PS = 1.3
LATE_PESSIMISM_PS  = 30
EARLY_PESSIMISM_PS = 8
COMPARE_BOUNDS     = $(LATE_TOLERANCE_PS) $(EARLY_TOLERANCE_PS) $(LATE_PESSIMISM_PS) $(EARLY_PESSIMISM_PS)
TIMING_MISSES      = $(PROJECT_DIR)/flow/handoff_timing_misses.txt
TIMING_DIR = $(CHECK_DIR)/port_timing

# One session: source (layout or model), corner, report, further variables.
define timing_session
$(CHECK_RUN) RUN_SCRIPT=$(PROJECT_DIR)/flow/handoff_timing.tcl RUN_LOG_NAME_STEM=port_timing_$(1)_$(2) \
	        TIMING_SOURCE=$(1) CHECK_CORNER=$(2) TIMING_REPORT=$(3) CHECK_SDC=$(MODEL_SDC) DRIVE_SDC=$(FUNC_SDC) $(4) \
	        > /dev/null 2>&1 \
	        || { tail -15 $(CHECK_DIR)/logs/port_timing_$(1)_$(2).log; exit 1; }
endef

handoff: $(CHECK_DEF) $(CHECK_SPEF)
	rm -rf $(HANDOFF_DIR) $(TIMING_DIR)
	mkdir -p $(HANDOFF_DIR) $(TIMING_DIR) $(REPORT_DIR)
	$(call check_session,handoff_views.tcl,handoff_views,CHECK_CORNER=slow CHECK_SPEF= HANDOFF_DIR=$(HANDOFF_DIR))
	echo "layout: $(CHECK_DEF)" > $(HANDOFF_DIR)/MANIFEST
	if [ -f $(SIGNOFF_SPEF) ] && [ $(SIGNOFF_SPEF) -nt $(CHECK_DEF) ]; then \
	    cp $(SIGNOFF_SPEF) $(HANDOFF_DIR)/$(DESIGN).spef; \
	    echo "spef: parasitics of the sign-off run ($(SIGNOFF_SPEF))" >> $(HANDOFF_DIR)/MANIFEST; \
	elif [ -n "$(CHECK_SPEF)" ]; then \
	    cp $(CHECK_SPEF) $(HANDOFF_DIR)/$(DESIGN).spef; \
	    echo "spef: extracted from the layout with the platform's rules" >> $(HANDOFF_DIR)/MANIFEST; \
	else \
	    echo "spef: none, no parasitics were given" >> $(HANDOFF_DIR)/MANIFEST; \
	fi
	spef=$$(ls $(HANDOFF_DIR)/$(DESIGN).spef 2> /dev/null); for mode in func shift; do \
	    $(CHECK_RUN) RUN_SCRIPT=$(PROJECT_DIR)/flow/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_$$mode \
	        CHECK_CORNER=slow CHECK_SDC=$(PROJECT_DIR)/constraints/$$mode.sdc CHECK_SPEF=$$spef \
	        HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_MODE=$$mode \
	        > /dev/null 2>&1 || { tail -15 $(CHECK_DIR)/logs/handoff_$$mode.log; exit 1; }; \
	    echo "sdc: mode $$mode, written from constraints/$$mode.sdc at the slow corner" >> $(HANDOFF_DIR)/MANIFEST; \
	done
	grep -v -E '^ *(set_driving_cell|set_input_transition) ' $(FUNC_SDC) > $(MODEL_SDC)
	spef=$$(ls $(HANDOFF_DIR)/$(DESIGN).spef 2> /dev/null); for corner in slow fast; do \
	    $(CHECK_RUN) RUN_SCRIPT=$(PROJECT_DIR)/flow/handoff_model.tcl RUN_LOG_NAME_STEM=handoff_$$corner \
	        CHECK_CORNER=$$corner CHECK_SDC=$(MODEL_SDC) CHECK_SPEF=$$spef HANDOFF_DIR=$(HANDOFF_DIR) \
	        > /dev/null 2>&1 || { tail -15 $(CHECK_DIR)/logs/handoff_$$corner.log; exit 1; }; \
	    grep -h '^Corner' $(CHECK_DIR)/logs/handoff_$$corner.log | sed 's/^Corner/liberty: corner/' >> $(HANDOFF_DIR)/MANIFEST; \
	done
	if [ -f $(HANDOFF_GDS) ]; then cp $(HANDOFF_GDS) $(HANDOFF_DIR)/$(DESIGN).gds; \
	    echo "gds: $(HANDOFF_GDS)" >> $(HANDOFF_DIR)/MANIFEST; \
	else echo "gds: none, $(HANDOFF_GDS) is missing" >> $(HANDOFF_DIR)/MANIFEST; fi
	cat $(HANDOFF_DIR)/MANIFEST
	tclsh $(PROJECT_DIR)/flow/handoff_check.tcl $(HANDOFF_DIR) $(DESIGN)
	python3 $(PROJECT_DIR)/flow/handoff_gds.py $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN).lef \
	    $(HANDOFF_DIR)/$(DESIGN).pins.csv $(DESIGN)
	spef=$$(ls $(HANDOFF_DIR)/$(DESIGN).spef 2> /dev/null); for corner in slow fast; do \
	    $(call timing_session,layout,$$corner,$(TIMING_DIR)/layout_$$corner.txt,CHECK_SPEF=$$spef); \
	    $(call timing_session,model,$$corner,$(TIMING_DIR)/model_$$corner.txt,HANDOFF_DIR=$(HANDOFF_DIR) TOP_DIR=$(TIMING_DIR)); \
	done
	tclsh $(PROJECT_DIR)/flow/handoff_compare.tcl $(COMPARE_BOUNDS) $(TIMING_MISSES) \
	    $(TIMING_DIR)/layout_slow.txt $(TIMING_DIR)/model_slow.txt $(TIMING_DIR)/layout_fast.txt $(TIMING_DIR)/model_fast.txt \
	    > $(REPORT_DIR)/port_timing.txt; status=$$?; cat $(REPORT_DIR)/port_timing.txt; exit $$status

# The bad copy of the views loses the pin p00_req_valid from its abstract,
# and its pin order moves that pin one M4 track off its GDS label.
handoff-bad: $(HANDOFF_DIR)/$(DESIGN).lef
	rm -rf $(CHECK_DIR)/bad/handoff
	mkdir -p $(CHECK_DIR)/bad/handoff
	cp $(HANDOFF_DIR)/* $(CHECK_DIR)/bad/handoff/
	awk '/^ *PIN p00_req_valid$$/ {skip = 1} !skip {print} /^ *END p00_req_valid$$/ {skip = 0}' \
	    $< > $(CHECK_DIR)/bad/handoff/$(DESIGN).lef
	if tclsh $(PROJECT_DIR)/flow/handoff_check.tcl $(CHECK_DIR)/bad/handoff $(DESIGN) > $(CHECK_DIR)/bad/handoff.log; then \
	    echo "handoff_check.tcl passed a bad input"; exit 1; fi
	grep 'FAIL abstract LEF' $(CHECK_DIR)/bad/handoff.log
	awk -F, -v OFS=, '$$1 == "p00_req_valid" {$$6 = sprintf("%.3f", $$6 - 0.048)} {print}' \
	    $(HANDOFF_DIR)/$(DESIGN).pins.csv > $(CHECK_DIR)/bad/handoff/$(DESIGN).pins.csv
	if python3 $(PROJECT_DIR)/flow/handoff_gds.py $(CHECK_DIR)/bad/handoff/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN).lef \
	    $(CHECK_DIR)/bad/handoff/$(DESIGN).pins.csv $(DESIGN) > $(CHECK_DIR)/bad/handoff_gds.log 2>&1; then \
	    echo "handoff_gds.py passed a bad input"; exit 1; fi
	grep 'FAIL GDS' $(CHECK_DIR)/bad/handoff_gds.log

# The bad fast model is written from the layout without its parasitics, as
# a view of an earlier stage would be, and the comparison must fail on it.
# It must fail on a missing report too, and on a model report whose ports
# were driven otherwise than flat timing's.
BAD_TIMING_DIR = $(CHECK_DIR)/bad/port_timing

handoff-timing-bad: $(TIMING_DIR)/layout_fast.txt
	rm -rf $(BAD_TIMING_DIR)
	mkdir -p $(BAD_TIMING_DIR)
	cp $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN).pins.csv $(BAD_TIMING_DIR)/
	$(call check_session,handoff_model.tcl,handoff_bad_fast,CHECK_CORNER=fast CHECK_SDC=$(MODEL_SDC) \
	    CHECK_SPEF= HANDOFF_DIR=$(BAD_TIMING_DIR))
	$(call timing_session,model,fast,$(BAD_TIMING_DIR)/model_fast.txt,HANDOFF_DIR=$(BAD_TIMING_DIR) TOP_DIR=$(BAD_TIMING_DIR))
	if tclsh $(PROJECT_DIR)/flow/handoff_compare.tcl $(COMPARE_BOUNDS) $(TIMING_MISSES) $< $(BAD_TIMING_DIR)/model_fast.txt \
	    > $(BAD_TIMING_DIR)/estimated.log; then echo "handoff_compare.tcl passed a model without parasitics"; exit 1; fi
	grep '^FAIL' $(BAD_TIMING_DIR)/estimated.log
	if tclsh $(PROJECT_DIR)/flow/handoff_compare.tcl $(COMPARE_BOUNDS) $(TIMING_MISSES) $< $(BAD_TIMING_DIR)/model_slow.txt \
	    > $(BAD_TIMING_DIR)/missing.log; then echo "handoff_compare.tcl passed a missing report"; exit 1; fi
	grep '^FAIL' $(BAD_TIMING_DIR)/missing.log
	sed '1s/ drive .*/ drive none/' $(TIMING_DIR)/model_fast.txt > $(BAD_TIMING_DIR)/undriven_fast.txt
	if tclsh $(PROJECT_DIR)/flow/handoff_compare.tcl $(COMPARE_BOUNDS) $(TIMING_MISSES) $< $(BAD_TIMING_DIR)/undriven_fast.txt \
	    > $(BAD_TIMING_DIR)/undriven.log; then echo "handoff_compare.tcl passed an undriven model report"; exit 1; fi
	grep '^FAIL' $(BAD_TIMING_DIR)/undriven.log
