# PORT REGISTERS
# The first register behind an input is the endpoint of a path from that
# input, and the last register before an output is the start of a path to
# it. Scan ports, tick and reset are left out. The procedure returns a
# dictionary of the registers (instance name to input or output), the
# list of other cells at the ends of port paths and the count of registers
# behind inputs; the port-register skew
# check and the skew step of the routed layout share it.
proc port_registers {inputs outputs clock_pins_var reached_var output_count_var} {
    upvar $clock_pins_var clock_pins $reached_var reached $output_count_var output_count
    set clock_pins [dict create]
    foreach pin [all_registers -edge_triggered -clock_pins] {
        dict set clock_pins [file dirname [get_full_name $pin]] $pin
    }
    set registers [dict create]
    set other_cells {}
    foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
        set instance [file dirname [get_full_name [get_property $end endpoint]]]
        if {[dict exists $clock_pins $instance]} {
            dict set registers $instance input
        } else {
            lappend other_cells $instance
        }
    }
    set input_count [dict size $registers]
    set reached {}
    set output_count 0
    foreach end [find_timing_paths -to $outputs -path_delay max -group_path_count 1000000 \
                     -endpoint_path_count 64 -unique_paths_to_endpoint] {
        lappend reached [get_full_name [get_property $end endpoint]]
        set instance [file dirname [get_full_name [get_property $end startpoint]]]
        if {[dict exists $clock_pins $instance]} {
            if {![dict exists $registers $instance] || [dict get $registers $instance] eq "input"} {
                incr output_count
            }
            dict set registers $instance output
        } else {
            lappend other_cells $instance
        }
    }
    set reached [lsort -unique $reached]
    return [list $registers [lsort -unique $other_cells] $input_count]
}
