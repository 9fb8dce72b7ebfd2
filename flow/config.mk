export DESIGN_NAME     = mackenzie_bir
export DESIGN_NICKNAME = mackenzie_bir
export PLATFORM        = asap7

FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
MACROS = fakeram_256x64 fakeram7_256x34 fakeregfile_64x64

# SYNTHESIS
# The netlist comes from the project's own synthesis step, so the flow only
# copies it. The synthesis flags the slow corner.
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/synth/$(DESIGN_NAME).v
export SDC_FILE            = $(PROJECT_DIR)/constraints/func.sdc
export CORNER              = WC
# Timing repair may also take SLVT cells. The requirements allow them up to
# a quarter of the cells.
export ASAP7_USE_VT        = RVT LVT SLVT

# LIBRARIES AND CORNERS
export ADDITIONAL_LEFS = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN
# The floorplan script turns these into the exact core before the rows are
# made, counting every flop at the size of its scan twin. The core of the
# RTL freeze is kept as it is (CORE_SIZE, width and height in um), so that a
# later netlist only changes the utilization.
export CORE_UTILIZATION    = 66
export CORE_SIZE           = 177.552 220.32
# Taller than wide (height 1.24 times the width), so that the west and east
# edges carry their 1,344 pins each with room, and the central band between
# the bank rows holds both central RAMs standing, pins to the side.
export CORE_WIDTH_OVER_HEIGHT = 0.81
export CORE_MARGIN         = 2.16
export PRE_FLOORPLAN_TCL   = $(PROJECT_DIR)/flow/floorplan.tcl
export FOOTPRINT_TCL       = $(PROJECT_DIR)/flow/pins.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/scan_swap.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export TAPCELL_TCL         = $(PROJECT_DIR)/flow/taps.tcl
export PDN_TCL             = $(PROJECT_DIR)/flow/pdn.tcl

# LAYERS
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# PLACEMENT
export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
# The timing-driven placer repairs the netlist on its way; of those passes
# only the ones made below 20% overflow are kept, since the first ones
# buffer a placement that is still rough (run place_11; 591 fewer cells
# after routing on release 1.2's netlist, run cells_02a). The port-register
# spread that this placement left is closed after routing
# (ECO_SKEW_TCL in the later stages' settings).
export GPL_KEEP_OVERFLOW      = 0.2
export PRE_RESIZE_TCL         = $(PROJECT_DIR)/tools/place_scan_enable.tcl
export POST_DETAIL_PLACE_TCL  = $(PROJECT_DIR)/flow/place_repair.tcl

# REPAIR
# Hold margins are set by stage in the later stages' settings.
export SETUP_SLACK_MARGIN = 10
