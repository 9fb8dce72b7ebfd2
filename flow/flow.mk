PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(PROJECT_DIR)/tools/tools.mk

FLOW_HOME  ?= /opt/orfs/flow
BUILD_DIR  ?= $(PROJECT_DIR)/build
THREADS    ?= 8
DESIGN      = mackenzie_bir

RTL_FILES   = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
FUNC_SDC    = $(PROJECT_DIR)/constraints/func.sdc
ORFS_WORK   = $(BUILD_DIR)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/$(DESIGN)/base

# The platform's own list replaces DONT_USE_CELLS from a design's settings,
# so the list goes on the command line. Flops without a scan twin stay out.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) BUILD_DIR=$(BUILD_DIR) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)"

FLOORPLAN_SCRIPTS = $(addprefix $(PROJECT_DIR)/flow/,config.mk floorplan.tcl pins.tcl scan_swap.tcl taps.tcl pdn.tcl)
PLACE_SCRIPTS     = $(PROJECT_DIR)/flow/place_repair.tcl $(PROJECT_DIR)/tools/place_scan_enable.tcl

.PHONY: synth floorplan place picture check-floorplan check-floorplan-bad FORCE
.DELETE_ON_ERROR:

# CONTENT STAMPS
# A stage depends on a stamp that holds the hash of its committed inputs.
# The stamp is rewritten only when that hash changes, so a fresh checkout or
# a touched file with the same content redoes nothing.
STAMPS = $(BUILD_DIR)/stamps
define content_stamp
$(STAMPS)/$(1).sha: FORCE
	@mkdir -p $$(@D); cd $(PROJECT_DIR) && sha256sum $$(patsubst $(PROJECT_DIR)/%,%,$(2)) > $$@.new; \
	    if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# SYNTHESIS
synth: $(BUILD_DIR)/synth/$(DESIGN).v

$(eval $(call content_stamp,synth,$(RTL_FILES) $(FUNC_SDC) $(PROJECT_DIR)/tools/synth.tcl $(PROJECT_DIR)/tools/tools.mk))
$(BUILD_DIR)/synth/$(DESIGN).v: $(STAMPS)/synth.sha
	mkdir -p $(@D)
	cd $(PROJECT_DIR) && PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SYNTH_TOP=$(DESIGN) \
	    SYNTH_SOURCES="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) SYNTH_NETLIST=$@.tmp \
	    SYNTH_STAGES=$(@D)/stages SYNTH_VT="R L" SYNTH_PRIMARY_VT=R SYNTH_CLOCK_GATING=1 \
	    SYNTH_THREADS=$(THREADS) $(SYNTH_RUN) > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }
	mv $@.tmp $@
	$(SYNTH_SUMMARY) $(@D)/synth.log

# FLOORPLAN
# The flow's own stages run unconditionally here; this file decides what
# is out of date.
floorplan: $(BUILD_DIR)/floorplan/$(DESIGN).def

$(eval $(call content_stamp,floorplan,$(FUNC_SDC) $(FLOORPLAN_SCRIPTS)))
$(BUILD_DIR)/floorplan/$(DESIGN).def: $(BUILD_DIR)/synth/$(DESIGN).v $(STAMPS)/floorplan.sha
	mkdir -p $(@D)
	$(ORFS) do-yosys do-1_synth do-floorplan
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/save_stage.tcl RUN_LOG_NAME_STEM=2_save \
	    STAGE_DB=2_floorplan.odb STAGE_SDC=2_floorplan.sdc STAGE_OUT=$(@D)/$(DESIGN)

# PLACEMENT
place: $(BUILD_DIR)/place/$(DESIGN).def

$(eval $(call content_stamp,place,$(PLACE_SCRIPTS)))
$(BUILD_DIR)/place/$(DESIGN).def: $(BUILD_DIR)/floorplan/$(DESIGN).def $(STAMPS)/place.sha
	mkdir -p $(@D)
	$(ORFS) do-place
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/save_stage.tcl RUN_LOG_NAME_STEM=3_save \
	    STAGE_DB=3_place.odb STAGE_SDC=3_place.sdc STAGE_OUT=$(@D)/$(DESIGN) STAGE_REPORT=1

# PICTURE
picture: $(BUILD_DIR)/picture/$(DESIGN).png

$(eval $(call content_stamp,picture,$(PROJECT_DIR)/flow/picture.tcl))
$(BUILD_DIR)/picture/$(DESIGN).png: $(BUILD_DIR)/place/$(DESIGN).def $(STAMPS)/picture.sha
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen $(ORFS) run OPENROAD_EXE=$(shell command -v openroad) \
	    RUN_SCRIPT=$(PROJECT_DIR)/flow/picture.tcl RUN_LOG_NAME_STEM=picture \
	    PICTURE_DEF=$< PICTURE_PNG=$@

# FLOORPLAN CHECK
# The second target breaks a copy of the placed design and must see the
# check fail on it.
check-floorplan: $(BUILD_DIR)/place/$(DESIGN).def
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	    FLOORPLAN_MISSES=$(PROJECT_DIR)/flow/floorplan_misses.txt

check-floorplan-bad: $(BUILD_DIR)/place/$(DESIGN).def
	if $(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_bad \
	    FLOORPLAN_MISSES=$(PROJECT_DIR)/flow/floorplan_misses.txt CHECK_BREAK=1 > $(BUILD_DIR)/place/check_floorplan_bad.log 2>&1; then \
	    echo "check_floorplan passed a broken floorplan"; exit 1; fi
	grep 'FAIL macro' $(BUILD_DIR)/place/check_floorplan_bad.log
	grep 'FAIL completion_queues' $(BUILD_DIR)/place/check_floorplan_bad.log

# LATER STAGES
# Scan stitching, clock tree, routing and finishing run in a flow folder of
# their own, so the placement above stays as it is.
LATE_DIR  = $(BUILD_DIR)/flow
ORFS_LATE = $(ORFS) RESULTS_DIR=$(LATE_DIR) LOG_DIR=$(LATE_DIR)/logs \
	REPORTS_DIR=$(LATE_DIR)/reports OBJECTS_DIR=$(LATE_DIR)/objects \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/config_late.mk HOLD_REPAIR_ARGS="$(HOLD_REPAIR_ARGS)"
LATE_SCRIPTS = $(PROJECT_DIR)/flow/config_late.mk $(PROJECT_DIR)/flow/save_hook.tcl \
	$(PROJECT_DIR)/flow/global_route_hook.tcl $(PROJECT_DIR)/flow/scan_enable_split.tcl \
	$(PROJECT_DIR)/tools/route_scan_enable.tcl $(PROJECT_DIR)/tools/tools.mk

.PHONY: scan cts global-route route equivalence equivalence-route

# SCAN CHAINS
scan: $(BUILD_DIR)/scan/$(DESIGN).def

$(eval $(call content_stamp,scan,$(PROJECT_DIR)/flow/scan_stitch.tcl))
$(BUILD_DIR)/scan/$(DESIGN).def: $(BUILD_DIR)/place/$(DESIGN).def $(STAMPS)/scan.sha
	mkdir -p $(@D) $(LATE_DIR)/logs
	cp $(ORFS_RESULTS)/3_place.odb $(LATE_DIR)/3_place_unstitched.odb
	cp $(ORFS_RESULTS)/3_place.sdc $(LATE_DIR)/3_place.sdc
	$(ORFS_LATE) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scan_stitch.tcl RUN_LOG_NAME_STEM=3_6_scan \
	    STAGE_OUT=$(@D)/$(DESIGN) > $(@D)/scan.log 2>&1 || { tail -20 $(@D)/scan.log; exit 1; }
	grep '^Scan:' $(@D)/scan.log | tail -2

# CLOCK TREE
cts: $(BUILD_DIR)/cts/$(DESIGN).def

$(eval $(call content_stamp,cts,$(PROJECT_DIR)/flow/cts.tcl $(PROJECT_DIR)/flow/scan_order.tcl \
	$(PROJECT_DIR)/flow/config_late.mk $(FUNC_SDC) $(PROJECT_DIR)/tools/tools.mk))
$(BUILD_DIR)/cts/$(DESIGN).def: $(BUILD_DIR)/scan/$(DESIGN).def $(STAMPS)/cts.sha
	mkdir -p $(@D)
	$(ORFS_LATE) run RUN_SCRIPT=$(PROJECT_DIR)/flow/cts.tcl RUN_LOG_NAME_STEM=4_1_cts \
	    STAGE_OUT=$(@D)/$(DESIGN) FUNC_SDC=$(FUNC_SDC) CTS_TREE_ARGS="$(CTS_TREE_ARGS)" \
	    > $(@D)/cts.log 2>&1 || { tail -20 $(@D)/cts.log; exit 1; }
	cat $(@D)/$(DESIGN).summary

# GLOBAL ROUTE
# The stage stops on overflow. Its congestion report is kept beside the
# saved design.
global-route: $(BUILD_DIR)/route/global.def

$(eval $(call content_stamp,global_route,$(LATE_SCRIPTS)))
$(BUILD_DIR)/route/global.def: $(BUILD_DIR)/cts/$(DESIGN).def $(STAMPS)/global_route.sha
	mkdir -p $(@D)
	$(ORFS_LATE) do-5_1_grt SAVE_AS=$(@D)/global > $(@D)/global.log 2>&1 \
	    || { grep -E 'GRT-|overflow' $(@D)/global.log | tail -20; exit 1; }
	cp $(LATE_DIR)/reports/congestion.rpt $(@D)/congestion.rpt
	grep -E 'Total|GRT-0096|overflow' $(@D)/global.log | tail -8

# DETAILED ROUTE AND FINISHING
# Detailed routing with antenna repair, filler cells, the final report and
# the GDS merge. The final DEF and GDS stay at the paths that sign-off
# reads (build/flow/6_final.*).
route: $(LATE_DIR)/6_final.gds

$(eval $(call content_stamp,route,$(LATE_SCRIPTS) $(PROJECT_DIR)/flow/final_summary.tcl \
	$(PROJECT_DIR)/flow/detail_route_hook.tcl $(PROJECT_DIR)/flow/eco_hold.tcl $(FUNC_SDC) \
	$(PROJECT_DIR)/flow/eco_port_skew.tcl $(PROJECT_DIR)/flow/port_registers.tcl))
$(LATE_DIR)/6_final.gds: $(BUILD_DIR)/route/global.def $(STAMPS)/route.sha
	$(ORFS_LATE) do-5_2_route SAVE_AS=$(BUILD_DIR)/route/$(DESIGN) > $(BUILD_DIR)/route/detailed.log 2>&1 \
	    || { tail -20 $(BUILD_DIR)/route/detailed.log; exit 1; }
	cat $(BUILD_DIR)/route/eco_hold.summary
	$(ORFS_LATE) do-5_3_fillcell do-5_route do-5_route.sdc > $(BUILD_DIR)/route/fill.log 2>&1 \
	    || { tail -20 $(BUILD_DIR)/route/fill.log; exit 1; }
	$(ORFS_LATE) do-finish > $(BUILD_DIR)/route/finish.log 2>&1 \
	    || { tail -20 $(BUILD_DIR)/route/finish.log; exit 1; }
	$(ORFS_LATE) do-gds > $(BUILD_DIR)/route/gds.log 2>&1 \
	    || { tail -20 $(BUILD_DIR)/route/gds.log; exit 1; }
	cat $(LATE_DIR)/6_final.summary

# ROUTE CHECK
# Router DRC markers, negative slack and slew or capacitance violations
# fail unless signoff/pending lists them. The second target feeds the check
# a summary with all of them and one with slew violations alone, each with
# an empty list, and must see both fail.
.PHONY: check-route check-route-bad
check-route: $(LATE_DIR)/6_final.gds
	python3 $(PROJECT_DIR)/flow/check_route.py $(LATE_DIR)/6_final.summary $(PROJECT_DIR)/signoff/pending $(DESIGN)

check-route-bad:
	for summary in route_summary_bad.txt route_summary_slew_bad.txt; do \
	    if python3 $(PROJECT_DIR)/flow/check_route.py $(PROJECT_DIR)/tests/cases/$$summary \
	        $(PROJECT_DIR)/tests/cases/pending_empty.txt $(DESIGN); then \
	        echo "check_route passed the failing summary $$summary"; exit 1; fi; \
	done

# EQUIVALENCE
# The synthesized netlist and the routed netlist against the RTL. The routed
# one carries the scan chains, so scan_en is held low and the scan outputs
# are left out of both sides.
EQUIV_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 EQUIV_TOP=$(DESIGN) EQUIV_RTL="$(RTL_FILES)" \
	EQUIV_STAGES=$(BUILD_DIR)/synth/stages EQUIV_THREADS=$(THREADS) EQUIV_WALL_S=2400

equivalence: $(BUILD_DIR)/equivalence/synth/status.txt

$(eval $(call content_stamp,equivalence,$(RTL_FILES) $(EQUIV_RUN)))
$(BUILD_DIR)/equivalence/synth/status.txt: $(BUILD_DIR)/synth/$(DESIGN).v $(STAMPS)/equivalence.sha
	$(EQUIV_ENV) $(EQUIV_RUN) $< $(@D)

equivalence-route: $(BUILD_DIR)/equivalence/route/status.txt

$(BUILD_DIR)/equivalence/route/status.txt: $(LATE_DIR)/6_final.gds $(STAMPS)/equivalence.sha
	$(EQUIV_ENV) $(EQUIV_RUN) $(LATE_DIR)/6_final.v $(@D) scan

# EQUIVALENCE CHECK ON A BROKEN NETLIST
# The tie cell that holds ahb_hresp low turns into one that holds it high,
# and the check must report the difference (exit 1; no answer does not
# count). A broken gate in the logic, such as a NAND2 turned AND2 or an
# inverted host output, left the checker without an answer on some
# netlists, since it found no relation between the registers of the two.
equivalence-bad: $(BUILD_DIR)/synth/$(DESIGN).v
	mkdir -p $(BUILD_DIR)/equivalence/bad_input
	awk 'BEGIN {RS = ";"; ORS = ";"} !done && /TIELOx1_ASAP7_75t_[A-Z]+ / && /\.L\(ahb_hresp\)/ \
	    {sub(/TIELOx1/, "TIEHIx1"); sub(/\.L\(ahb_hresp\)/, ".H(ahb_hresp)"); done = 1} {print}' \
	    $< | head -c -1 > $(BUILD_DIR)/equivalence/bad_input/$(DESIGN).v
	cmp -s $< $(BUILD_DIR)/equivalence/bad_input/$(DESIGN).v \
	    && { echo "equivalence-bad: no tie cell on ahb_hresp to break"; exit 1; }; \
	$(EQUIV_ENV) $(EQUIV_RUN) $(BUILD_DIR)/equivalence/bad_input/$(DESIGN).v $(BUILD_DIR)/equivalence/bad; \
	    status=$$?; cat $(BUILD_DIR)/equivalence/bad/status.txt; \
	    if [ $$status -ne 1 ]; then echo "the broken netlist was not found different"; exit 1; fi

# UNIT PICTURE
# The routed layout with its standard cells coloured by unit and its macros
# named. PICTURE_DEF names another layout, PICTURE_RUN the run it comes from.
# The second target redraws the README's picture, which must name its run.
.PHONY: unit-picture layout-picture
PYTHON_EXE  ?= python3
PICTURE_DEF ?= $(LATE_DIR)/6_final.def
PICTURE_RUN ?=
UNIT_PICTURE = $(PYTHON_EXE) $(PROJECT_DIR)/flow/unit_picture.py \
	--lef $(wildcard $(FLOW_HOME)/platforms/asap7/lef/*.lef) --run "$(PICTURE_RUN)"

unit-picture: $(BUILD_DIR)/picture/$(DESIGN)_units.png

$(BUILD_DIR)/picture/$(DESIGN)_units.png: $(PICTURE_DEF) $(PROJECT_DIR)/flow/unit_picture.py
	mkdir -p $(@D)
	$(UNIT_PICTURE) $(PICTURE_DEF) $@

layout-picture: $(PICTURE_DEF) $(PROJECT_DIR)/flow/unit_picture.py
	@test -n "$(PICTURE_RUN)" || { echo "layout-picture: set PICTURE_RUN to the run of $(PICTURE_DEF)"; exit 1; }
	$(UNIT_PICTURE) $(PICTURE_DEF) $(PROJECT_DIR)/doc/layout.png
