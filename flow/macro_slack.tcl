source [file join [file dirname [info script]] check_load.tcl]

# MACRO INPUTS
# The data, address and enable pins of the three RAM models, whose setup and
# hold checks carry the SDC's check derates. A model with no such pin stops
# the report, because its row would read as met.
set models {fakeram_256x64 fakeram7_256x34 fakeregfile_64x64}
set clock_pins {clk rclk wclk}
set limit_ps [expr {[info exists ::env(MACRO_SLACK_LIMIT_PS)] ? $::env(MACRO_SLACK_LIMIT_PS) : 0}]

set rows {}
set status 0
foreach model $models {
    set cells [get_cells -quiet * -filter "ref_name == $model"]
    set pins {}
    foreach pin [get_pins -quiet -of_objects $cells -filter "direction == input"] {
        if {[lsearch -exact $clock_pins [get_property $pin lib_pin_name]] < 0} {
            lappend pins $pin
        }
    }
    if {![llength $pins]} {
        error "macro_slack: no input pin of $model"
    }
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -to $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
        if {![llength $paths]} {
            error "macro_slack: no timed $check path into $model"
        }
        set path [lindex $paths 0]
        set slack_ps [get_property $path slack]
        lappend rows [list $model $check [llength $cells] $slack_ps [get_full_name [get_property $path endpoint]]]
        if {$slack_ps < $limit_ps} {
            set status 1
        }
        puts "Worst $check path into $model at the $corner corner:"
        report_checks -to [get_property $path endpoint] -path_delay $delay -format full -digits 1
    }
}

# TABLE
# Slack in the libraries' unit (ps)
puts [format "%-18s %-6s %6s %10s  %s" Model Check Macros "Slack (ps)" "Worst end"]
foreach row $rows {
    lassign $row model check count slack end
    puts [format "%-18s %-6s %6d %10.1f  %s" $model $check $count $slack $end]
}
if {$status} {
    puts "FAIL macro input slack at the $corner corner below $limit_ps ps"
    exit 1
}
puts "PASS macro input slack at the $corner corner at least $limit_ps ps"
