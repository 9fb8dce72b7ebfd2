source [file join [file dirname [info script]] check_load.tcl]

set name $::env(DESIGN_NAME)
write_timing_model -library_name ${name}_$corner -cell_name $name $::env(HANDOFF_DIR)/${name}_$corner.lib
