lassign $argv folder design
set base [file join $folder $design]
set failures 0

proc result {ok view detail} {
    upvar failures failures
    puts "[expr {$ok ? "PASS" : "FAIL"}] $view: $detail"
    if {!$ok} {
        incr failures
    }
}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# PORTS OF THE NETLIST
# Every other view must name exactly these ports, bit by bit.
set ports {}
foreach {line direction high low name} [regexp -all -inline -line \
        {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} [read_text $base.v]] {
    if {$high eq ""} {
        lappend ports $name
    } else {
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
            lappend ports "$name\[$bit\]"
        }
    }
}
set ports [lsort -unique $ports]
result [expr {[llength $ports] > 0}] netlist "[llength $ports] ports"

proc compare {view names} {
    upvar ports ports failures failures
    set names [lsort -unique $names]
    set missing {}
    foreach port $ports {
        if {[lsearch -sorted -exact $names $port] < 0} {
            lappend missing $port
        }
    }
    set extra {}
    foreach name $names {
        if {[lsearch -sorted -exact $ports $name] < 0} {
            lappend extra $name
        }
    }
    set detail "[llength $names] pins"
    if {[llength $missing]} {
        append detail ", missing [llength $missing] ([lrange $missing 0 4])"
    }
    if {[llength $extra]} {
        append detail ", extra [llength $extra] ([lrange $extra 0 4])"
    }
    result [expr {![llength $missing] && ![llength $extra]}] $view $detail
}

# VIEWS
foreach suffix {.lef _func.sdc _shift.sdc .pins.csv .spef _slow.lib _fast.lib .gds} {
    if {![file exists $base$suffix] || [file size $base$suffix] == 0} {
        result 0 $design$suffix "missing or empty"
    }
}

if {[file exists $base.lef]} {
    set names {}
    set pin ""
    foreach line [split [read_text $base.lef] \n] {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
            set use SIGNAL
        } elseif {$pin ne "" && [regexp {^\s*USE\s+(\S+)} $line -> use]} {
        } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
            if {$use ni {POWER GROUND}} {
                lappend names $pin
            }
            set pin ""
        }
    }
    compare "abstract LEF" $names
}

if {[file exists $base.pins.csv]} {
    set names {}
    foreach line [lrange [split [string trim [read_text $base.pins.csv]] \n] 1 end] {
        lappend names [lindex [split $line ,] 0]
    }
    compare "pin order" $names
}

foreach corner {slow fast} {
    if {![file exists ${base}_$corner.lib]} continue
    set text [read_text ${base}_$corner.lib]
    result [regexp "cell \\(\"?$design\"?\\)" $text] "Liberty $corner" "cell $design"
    compare "Liberty $corner" [lmap {match name} [regexp -all -inline -line {^\s*pin\("?([^")]+)"?\)} $text] {set name}]
}

# Each mode's SDC clocks clk and names no port that the netlist lacks.
foreach mode {func shift} {
    if {![file exists ${base}_$mode.sdc]} continue
    set text [read_text ${base}_$mode.sdc]
    result [regexp -line {^create_clock -name clk .*\[get_ports \{clk\}\]$} $text] "SDC $mode" "clock clk"
    set unknown {}
    foreach {match list} [regexp -all -inline {get_ports \{([^\}]*)\}} $text] {
        foreach name $list {
            if {[lsearch -sorted -exact $ports $name] < 0} {
                lappend unknown $name
            }
        }
    }
    set unknown [lsort -unique $unknown]
    result [expr {![llength $unknown]}] "SDC $mode" "ports unknown to the netlist: [llength $unknown] ([lrange $unknown 0 4])"
}

# The SPEF names its ports through the name map.
if {[file exists $base.spef]} {
    set text [read_text $base.spef]
    array set map {}
    foreach {match index name} [regexp -all -inline -line {^\*(\d+)\s+(\S+)$} $text] {
        set map($index) $name
    }
    set names {}
    set section ""
    foreach line [split $text \n] {
        if {[regexp {^\*([A-Z_]+)\M} $line -> section]} continue
        if {$section ne "PORTS" || [string trim $line] eq ""} continue
        set name [lindex $line 0]
        if {[regexp {^\*(\d+)$} $name -> index] && [info exists map($index)]} {
            set name $map($index)
        }
        lappend names $name
    }
    compare SPEF $names
    result [regexp {\*D_NET} $text] SPEF "nets with parasitics"
}

if {$failures} {
    puts "handoff: $failures views failed"
    exit 1
}
puts "handoff: every view passed"
