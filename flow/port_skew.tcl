source [file join [file dirname [info script]] check_load.tcl]

set block [ord::get_db_block]
set limit $::env(SKEW_LIMIT_PS)

# PORT REGISTERS
source [file join [file dirname [info script]] port_registers.tcl]
set inputs [get_ports -filter "direction == input" {p* ahb_*}]
set outputs [get_ports -filter "direction == output" {p* ahb_*}]
lassign [port_registers $inputs $outputs clock_pins reached output_count] registers other_cells input_count

# BROKEN COPY
# With SKEW_BREAK set, the first port register by name is taken off the tree
# and hung on the clock port's own net, which the check must report.
if {[info exists ::env(SKEW_BREAK)]} {
    set broken [lindex [lsort [dict keys $registers]] 0]
    set iterm [[$block findInst $broken] findITerm CLK]
    $iterm disconnect
    $iterm connect [[$block findBTerm clk] getNet]
    estimate_parasitics -placement
    puts "Broken copy: $broken clocked from the clk port"
}

# INSERTION DELAY
# Late arrival of the rising clock at each register, derates included.
proc edge_of {instance} {
    if {[regexp {^g_port\[(\d+)\]} $instance -> port]} {
        return [expr {$port < 8 ? "west" : "east"}]
    }
    return south
}

set groups [dict create]
dict for {instance kind} $registers {
    set arrival [get_property [dict get $clock_pins $instance] arrival_max_rise]
    dict lappend groups all [list $arrival $instance]
    dict lappend groups [edge_of $instance] [list $arrival $instance]
}

set lines [list [format "Port registers of %s at the %s corner with %s" \
    [file tail $::env(CHECK_DEF)] $corner $parasitics]]
lappend lines [format "Inputs %d, outputs %d (%d constant), flops behind inputs %d, before outputs %d" \
    [llength $inputs] [llength $outputs] [expr {[llength $outputs] - [llength $reached]}] $input_count $output_count]
lappend lines "Other cells at the ends of port paths, not counted: [llength $other_cells] (such as [lindex $other_cells 0])"
lappend lines "Late clock arrival, rising edge, derates included (ps):" ""
lappend lines [format "%-6s %9s %8s %8s %8s %8s" edge registers min mean max skew]
foreach group {west east south all} {
    if {![dict exists $groups $group]} {
        error "port_skew: no port registers on the $group edge"
    }
    set sorted [lsort -real -index 0 [dict get $groups $group]]
    set sum 0.0
    foreach entry $sorted {
        set sum [expr {$sum + [lindex $entry 0]}]
    }
    lappend lines [format "%-6s %9d %8.1f %8.1f %8.1f %8.1f" $group [llength $sorted] [lindex $sorted 0 0] \
        [expr {$sum / [llength $sorted]}] [lindex $sorted end 0] [expr {[lindex $sorted end 0] - [lindex $sorted 0 0]}]]
}
lappend lines "" "Earliest: [lindex $sorted 0 1]" "Latest:   [lindex $sorted end 1]"

set skew [expr {[lindex $sorted end 0] - [lindex $sorted 0 0]}]
set verdict [expr {$skew > $limit ? "FAIL" : "PASS"}]
lappend lines [format "%s port register skew at the %s corner %.1f ps, limit %s ps" $verdict $corner $skew $limit]
set out [open $::env(SKEW_REPORT) w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
if {$verdict eq "FAIL"} {
    error "port_skew: skew over the limit"
}
