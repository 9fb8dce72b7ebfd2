source [file join [file dirname [info script]] check_load.tcl]

# The port budgets are written against the register whose clock arrival
# lies nearest the mean, as this session's extracted layout gives it.
write_sdc $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$::env(HANDOFF_MODE).sdc
