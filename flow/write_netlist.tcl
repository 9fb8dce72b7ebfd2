read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(NETLIST_DEF)

# Tap cells stay in the netlist. They have no pins, and the simulation
# gives them empty models.
write_verilog $::env(NETLIST_OUT)
