read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

# An unrouted layout would give a SPEF without wires, which the timer
# would take for ideal nets.
set wired 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
        incr wired
    }
}
if {!$wired} {
    error "extract: [file tail $::env(CHECK_DEF)] holds no routed signal wires"
}
puts "Extracting $wired routed nets"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_OUT)
