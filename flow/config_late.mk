include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# HOLD MARGINS
# Each stage repairs hold to the routing loss that it cannot see, in ps at
# the fast corner (plan, Clocking and reset). The global route stage's own
# repair takes setup alone (a negative margin skips hold), and its hook
# repairs hold. Hold repair alone may use the kit's delay cells.
export CTS_HOLD_MARGIN   = 10
export GRT_HOLD_MARGIN   = 9
export HOLD_SLACK_MARGIN = -1000
export HOLD_CELLS        = HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*

# GLOBAL ROUTE
# Overflow stops the stage, so congestion is judged here before any
# detailed routing.
export GLOBAL_ROUTE_ARGS            = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
# After global routing the scan enable tree's leaf nets are cut into local
# groups, the tree is repaired again (its nets are held by case analysis,
# so the stage's own repair skips them), and the stage is saved.
export POST_GLOBAL_ROUTE_TCL        = $(PROJECT_DIR)/flow/global_route_hook.tcl
export SAVE_HOOK_TCL                = $(PROJECT_DIR)/flow/save_hook.tcl
export SCAN_ENABLE_SPLIT_TCL        = $(PROJECT_DIR)/flow/scan_enable_split.tcl
export SCAN_ENABLE_ROUTE_TCL        = $(PROJECT_DIR)/tools/route_scan_enable.tcl

# DETAILED ROUTE
# After detailed routing, hold is repaired once more on the extracted
# layout, to a margin of ECO_HOLD_MARGIN ps at the fast corner, and only the
# changed nets are routed again (flow/eco_hold.tcl); then the stage is saved.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export POST_DETAIL_ROUTE_TCL        = $(PROJECT_DIR)/flow/detail_route_hook.tcl
export ECO_HOLD_TCL                 = $(PROJECT_DIR)/flow/eco_hold.tcl
export ECO_HOLD_MARGIN              = 5
export ECO_SLEW_MARGIN              = 5
export ECO_SDC                      = $(PROJECT_DIR)/constraints/func.sdc
# Ahead of that repair, the clock leaves of port registers that lie far
# from the mean arrival take a faster or slower threshold-voltage twin of
# their cell until the port registers spread over ECO_SKEW_TARGET_PS at
# most (flow/eco_port_skew.tcl); the bound that the plan sets is 30 ps.
export ECO_SKEW_TCL                 = $(PROJECT_DIR)/flow/eco_port_skew.tcl
export ECO_SKEW_TARGET_PS           = 25
export ECO_SKEW_ROUNDS              = 3

# FINISHING
# The flow's own drop analysis is left out: the platform gives M8 and M9 no
# resistance, and the sign-off run measures the drop from the feed points.
export SKIP_REPORT_METRICS   = 1
export PWR_NETS_VOLTAGES     =
export GND_NETS_VOLTAGES     =
export POST_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_summary.tcl
