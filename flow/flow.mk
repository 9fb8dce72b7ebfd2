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

.PHONY: synth floorplan place picture check-floorplan check-floorplan-bad
.DELETE_ON_ERROR:

# SYNTHESIS
synth: $(BUILD_DIR)/synth/$(DESIGN).v

$(BUILD_DIR)/synth/$(DESIGN).v: $(RTL_FILES) $(FUNC_SDC) $(PROJECT_DIR)/tools/synth.tcl $(PROJECT_DIR)/tools/tools.mk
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

$(BUILD_DIR)/floorplan/$(DESIGN).def: $(BUILD_DIR)/synth/$(DESIGN).v $(FUNC_SDC) $(FLOORPLAN_SCRIPTS)
	mkdir -p $(@D)
	$(ORFS) do-yosys do-1_synth do-floorplan
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/save_stage.tcl RUN_LOG_NAME_STEM=2_save \
	    STAGE_DB=2_floorplan.odb STAGE_SDC=2_floorplan.sdc STAGE_OUT=$(@D)/$(DESIGN)

# PLACEMENT
place: $(BUILD_DIR)/place/$(DESIGN).def

$(BUILD_DIR)/place/$(DESIGN).def: $(BUILD_DIR)/floorplan/$(DESIGN).def $(PLACE_SCRIPTS)
	mkdir -p $(@D)
	$(ORFS) do-place
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/save_stage.tcl RUN_LOG_NAME_STEM=3_save \
	    STAGE_DB=3_place.odb STAGE_SDC=3_place.sdc STAGE_OUT=$(@D)/$(DESIGN) STAGE_REPORT=1

# PICTURE
picture: $(BUILD_DIR)/picture/$(DESIGN).png

$(BUILD_DIR)/picture/$(DESIGN).png: $(BUILD_DIR)/place/$(DESIGN).def $(PROJECT_DIR)/flow/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen $(ORFS) run OPENROAD_EXE=$(shell command -v openroad) \
	    RUN_SCRIPT=$(PROJECT_DIR)/flow/picture.tcl RUN_LOG_NAME_STEM=picture \
	    PICTURE_DEF=$< PICTURE_PNG=$@

# FLOORPLAN CHECK
# The second target breaks a copy of the placed design and must see the
# check fail on it.
check-floorplan: $(BUILD_DIR)/place/$(DESIGN).def
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

check-floorplan-bad: $(BUILD_DIR)/place/$(DESIGN).def
	if $(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_bad \
	    CHECK_BREAK=1 > $(BUILD_DIR)/place/check_floorplan_bad.log 2>&1; then \
	    echo "check_floorplan passed a broken floorplan"; exit 1; fi
	grep 'FAIL' $(BUILD_DIR)/place/check_floorplan_bad.log
