# PORT TIMING OF THE VIEWS AGAINST FLAT TIMING
# A model figure may err on the optimistic side (less setup or hold asked,
# an earlier late clock-to-output, a later early one: the side that
# hides a miss at the top) by at most LATE_PS for setup and the late
# clock-to-output and EARLY_PS for hold and the early clock-to-output. On
# the pessimistic side it may err by at most LATE_PESSIMISM_PS and
# EARLY_PESSIMISM_PS, which waste margin at the top but hide nothing.
lassign $argv late_tolerance early_tolerance late_pessimism early_pessimism misses_path
set failures 0
if {![string is double -strict $late_tolerance] || ![string is double -strict $early_tolerance]
        || ![string is double -strict $late_pessimism] || ![string is double -strict $early_pessimism]
        || [llength $argv] < 7 || [llength $argv] % 2 != 1} {
    puts "FAIL usage: handoff_compare.tcl LATE_PS EARLY_PS LATE_PESSIMISM_PS EARLY_PESSIMISM_PS MISSES LAYOUT_REPORT MODEL_REPORT ..."
    exit 1
}

# LISTED MISSES
# A port over its tolerance that a line of the misses file names, with a
# difference no larger than that line gives, is reported as a listed miss
# and does not fail the check. Any other port over its tolerance fails it.
# A line may name a group of ports with * (p*_req_data[*]). Brackets match
# themselves, and the first line that names a port is the one that counts.
set misses {}
set channel [open $misses_path]
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {![regexp {^(\S+) (input|output) (setup|hold|late|early) (\S+) (\d+\.\d+) ps\s+\S} $line -> corner direction label port bound]} {
        puts "FAIL $misses_path: unparsed line '$line'"
        exit 1
    }
    lappend misses [list "$corner $direction $label" [string map {\[ \\[ \] \\]} $port] $bound]
}
close $channel
set listed_total 0

proc listed_bound {figure port} {
    foreach miss $::misses {
        lassign $miss key pattern bound
        if {$key eq $figure && [string match $pattern $port]} {
            return $bound
        }
    }
    return ""
}

proc result {ok text} {
    upvar #0 failures failures
    puts "[expr {$ok ? "PASS" : "FAIL"}] $text"
    if {!$ok} {
        incr failures
    }
}

# A report that is missing, cut short or holds a line of another form counts
# as a failure of its own, never as a port without paths.
proc read_report {path} {
    if {![file exists $path] || [file size $path] == 0} {
        result 0 "$path: missing or empty"
        return {}
    }
    set channel [open $path]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    if {![regexp {^source (layout|model) corner (\S+) drive (\S.*)$} [lindex $lines 0] -> source corner drive]} {
        result 0 "$path: no header line with the corner and the port drive"
        return {}
    }
    if {![regexp {^end (\d+) ports$} [lindex $lines end] -> count] || $count != [llength $lines] - 2} {
        result 0 "$path: cut short"
        return {}
    }
    set ports [dict create]
    set number {(-?\d+\.\d+|untimed)}
    foreach line [lrange $lines 1 end-1] {
        if {[regexp "^(\\S+) input setup $number hold $number\$" $line -> port late early]} {
            dict set ports $port [list input $late $early]
        } elseif {[regexp "^(\\S+) output late $number early $number\$" $line -> port late early]} {
            dict set ports $port [list output $late $early]
        } else {
            result 0 "$path: unparsed line '$line'"
            return {}
        }
    }
    return [list $corner $drive $ports]
}

# COMPARISON
# Reports come in pairs, flat layout first, for one corner each.
foreach {layout_path model_path} [lrange $argv 5 end] {
    set layout [read_report $layout_path]
    set model [read_report $model_path]
    if {![llength $layout] || ![llength $model]} {
        continue
    }
    lassign $layout corner layout_drive layout_ports
    lassign $model model_corner model_drive model_ports
    if {$corner ne $model_corner} {
        result 0 "$model_path: corner $model_corner against $corner"
        continue
    }
    if {$layout_drive ne $model_drive} {
        result 0 "$corner: the ports are driven by '$layout_drive' in flat timing and by '$model_drive' in the top"
        continue
    }
    set names [lsort [dict keys $layout_ports]]
    if {$names ne [lsort [dict keys $model_ports]]} {
        result 0 "$corner: the two reports name different ports"
        continue
    }

    # Setup and the late clock-to-output meet the setup check, hold and the
    # early clock-to-output the hold check. The sign turns the model's
    # difference from flat timing into its optimism: a smaller setup, hold
    # or late figure is optimistic, and a larger early figure.
    foreach figure {{input 1 setup -1} {input 2 hold -1} {output 1 late -1} {output 2 early 1}} {
        lassign $figure direction index label sign
        set tolerance [expr {$index == 1 ? $late_tolerance : $early_tolerance}]
        set pessimism [expr {$index == 1 ? $late_pessimism : $early_pessimism}]
        set timed 0
        set untimed 0
        set worst 0.0
        set worst_port ""
        set over 0
        set over_pessimistic 0
        set worst_pessimism 0.0
        set single {}
        set listed {}
        set values {}
        foreach port $names {
            set entry [dict get $layout_ports $port]
            if {[lindex $entry 0] ne $direction} continue
            set flat [lindex $entry $index]
            set abstract [lindex [dict get $model_ports $port] $index]
            if {$flat eq "untimed" && $abstract eq "untimed"} {
                incr untimed
                continue
            }
            if {$flat eq "untimed" || $abstract eq "untimed"} {
                lappend single "$port ($flat, $abstract)"
                continue
            }
            incr timed
            lappend values $flat
            set difference [expr {abs($abstract - $flat)}]
            set optimism [expr {$sign * ($abstract - $flat)}]
            if {-$optimism > $worst_pessimism} {
                set worst_pessimism [expr {-$optimism}]
            }
            if {-$optimism > $pessimism} {
                incr over_pessimistic
            }
            if {$optimism > $tolerance} {
                set bound [listed_bound "$corner $direction $label" $port]
                if {$bound ne "" && $optimism <= $bound} {
                    lappend listed [list $optimism $port]
                } else {
                    incr over
                }
            }
            if {$worst_port eq "" || $difference > $worst} {
                set worst $difference
                set worst_port [format "%s (layout %.3f, model %.3f)" $port $flat $abstract]
            }
        }
        set text [format "%s %s %s: %d ports timed, %d untimed in both" $corner $direction $label $timed $untimed]
        if {$timed} {
            set values [lsort -real $values]
            append text [format ", layout %.1f to %.1f ps, largest difference %.3f ps at %s" \
                [lindex $values 0] [lindex $values end] $worst $worst_port]
        }
        append text [format ", most pessimistic by %.3f ps" $worst_pessimism]
        if {$over} {
            append text ", $over optimistic by over $tolerance ps"
        }
        if {$over_pessimistic} {
            append text ", $over_pessimistic pessimistic by over $pessimism ps"
        }
        if {[llength $listed]} {
            set listed [lsort -real -decreasing -index 0 $listed]
            append text [format ", listed misses over %s ps: %d, the largest %.3f ps at %s" \
                $tolerance [llength $listed] {*}[lindex $listed 0]]
            incr listed_total [llength $listed]
        }
        if {[llength $single]} {
            append text ", timed in one report only: [llength $single] ([lrange $single 0 2])"
        }
        set ok [expr {$timed > 0 && !$over && !$over_pessimistic && ![llength $single]}]
        if {$ok && [llength $listed]} {
            puts "MISS $text"
        } else {
            result $ok $text
        }
    }
}

if {$failures} {
    puts "port timing: $failures failures, optimism at most $late_tolerance ps late and $early_tolerance ps early"
    exit 1
}
if {$listed_total} {
    puts "port timing: every port within $late_tolerance ps late and $early_tolerance ps early of optimism, $late_pessimism and $early_pessimism ps of pessimism, but $listed_total listed misses"
} else {
    puts "port timing: every port within $late_tolerance ps late and $early_tolerance ps early of optimism, $late_pessimism and $early_pessimism ps of pessimism"
}
