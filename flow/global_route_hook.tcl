source $::env(SCAN_ENABLE_SPLIT_TCL)
source $::env(SCAN_ENABLE_ROUTE_TCL)
source $::env(SAVE_HOOK_TCL)
