# HOLD REPAIR
# The stage's own repair is given a negative hold margin, so it repairs
# setup alone. Hold is repaired here on the global routes, with the delay
# cells free, scan_en released and the repair kept to the ends under the
# margin (HOLD_REPAIR_ARGS), which the stage's own call cannot be given.
global_route -start_incremental
estimate_parasitics -global_routing
if {$::env(HOLD_CELLS) ne ""} {
    unset_dont_use $::env(HOLD_CELLS)
}
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) {*}$::env(HOLD_REPAIR_ARGS) -verbose
set_case_analysis 0 [get_ports scan_en]
set_dont_use $::env(DONT_USE_CELLS)
detailed_placement
global_route -end_incremental

source $::env(SCAN_ENABLE_SPLIT_TCL)
source $::env(SCAN_ENABLE_ROUTE_TCL)
source $::env(SAVE_HOOK_TCL)
