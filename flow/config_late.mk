include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# GLOBAL ROUTE
# Overflow stops the stage, so congestion is judged here before any
# detailed routing.
export GLOBAL_ROUTE_ARGS            = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
# After global routing the scan enable tree is repaired again (its nets are
# held by case analysis, so the stage's own repair skips them), and the
# stage is saved.
export POST_GLOBAL_ROUTE_TCL        = $(PROJECT_DIR)/flow/global_route_hook.tcl
export SAVE_HOOK_TCL                = $(PROJECT_DIR)/flow/save_hook.tcl
export SCAN_ENABLE_ROUTE_TCL        = $(PROJECT_DIR)/tools/route_scan_enable.tcl

# DETAILED ROUTE
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export POST_DETAIL_ROUTE_TCL        = $(PROJECT_DIR)/flow/save_hook.tcl

# FINISHING
# The flow's own drop analysis is left out: the platform gives M8 and M9 no
# resistance, and the sign-off run measures the drop from the feed points.
export SKIP_REPORT_METRICS   = 1
export PWR_NETS_VOLTAGES     =
export GND_NETS_VOLTAGES     =
export POST_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_summary.tcl
