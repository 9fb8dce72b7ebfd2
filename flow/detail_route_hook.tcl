source $::env(ECO_HOLD_TCL)
source $::env(SAVE_HOOK_TCL)
