set design $::env(DESIGN_NAME)
set source $::env(TIMING_SOURCE)
if {$source ni {layout model}} {
    error "handoff_timing: TIMING_SOURCE is '$source', not layout or model"
}

# ROUTED LAYOUT
# The flat block with the constraints that its Liberty was written from.
if {$source eq "layout"} {
    source [file join [file dirname [info script]] check_load.tcl]
}

# TOP WITH ONE INSTANCE
# The abstract and one corner's Liberty stand in for the block, whose
# netlist gives only the port list of a top that passes every port through.
if {$source eq "model"} {
    set corner $::env(CHECK_CORNER)
    set views $::env(HANDOFF_DIR)/$design
    foreach view [list $views.lef $views.v $views.pins.csv ${views}_$corner.lib] {
        if {![file exists $view] || [file size $view] == 0} {
            error "handoff_timing: $view is missing or empty"
        }
    }
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    read_lef $views.lef

    # The corner's cell libraries give the top the driving cell of the ports.
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty $lib
    }
    read_liberty ${views}_$corner.lib

    set channel [open $views.v]
    set netlist [read $channel]
    close $channel
    set names {}
    set declarations {}
    set connections {}
    foreach {line direction range name} [regexp -all -inline -line \
            {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^\s;]+)\s*;} $netlist] {
        lappend names $name
        lappend declarations "  $direction $range$name;"
        lappend connections "    .$name\($name\)"
    }
    if {![llength $names]} {
        error "handoff_timing: no port declarations in $views.v"
    }
    file mkdir $::env(TOP_DIR)
    set top_netlist $::env(TOP_DIR)/handoff_top_$corner.v
    set channel [open $top_netlist w]
    puts $channel "module handoff_top ([join $names {, }]);"
    puts $channel [join $declarations \n]
    puts $channel "  $design u_block (\n[join $connections ,\n]\n  );"
    puts $channel "endmodule"
    close $channel
    read_verilog $top_netlist
    link_design handoff_top

    # PLACEMENT
    # A die with 10.8 um of margin round the block, which is placed FIRM at
    # the corner of the core.
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $design]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set margin 10.8
    initialize_floorplan -site $::env(PLACE_SITE) \
        -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
        -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
    place_inst -name u_block -location [list $margin $margin] -status FIRM
    set instance [[ord::get_db_block] findInst u_block]
    if {![$instance isPlaced]} {
        error "handoff_timing: u_block was not placed"
    }
    puts [format "Top: %s %.3f x %.3f um, class %s, placed %s at %s" $design $width $height \
        [$master getType] [$instance getPlacementStatus] [$instance getLocation]]

    # ABSTRACT
    # Signal pins on M4 and M6, supply pins on M9, and the outline blocked
    # from M1 to M8.
    set problems {}
    set supplies {}
    set pin_boxes [dict create]
    foreach mterm [$master getMTerms] {
        set layers {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend layers [[$box getTechLayer] getName]
                if {![dict exists $pin_boxes [$mterm getName]]} {
                    dict set pin_boxes [$mterm getName] $box
                }
            }
        }
        set layers [lsort -unique $layers]
        if {[$mterm getSigType] in {POWER GROUND}} {
            lappend supplies "[$mterm getName] [$mterm getSigType] $layers"
            if {$layers ne "M9"} {
                lappend problems "supply pin [$mterm getName] on $layers"
            }
        } elseif {![llength $layers] || [llength [lsearch -all -inline -not -regexp $layers {^M[46]$}]]} {
            lappend problems "pin [$mterm getName] on {$layers}"
        }
    }
    if {[lsort [lmap supply $supplies {lindex $supply 0}]] ne {VDD VSS}} {
        lappend problems "supply pins: {$supplies}"
    }
    set blocked {}
    foreach box [$master getObstructions] {
        if {[$box xMin] == 0 && [$box yMin] == 0 && [$box xMax] == [$master getWidth] && [$box yMax] == [$master getHeight]} {
            lappend blocked [[$box getTechLayer] getName]
        }
    }
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
        if {$layer ni $blocked} {
            lappend problems "no obstruction over the outline on $layer"
        }
    }
    if {"M9" in $blocked} {
        lappend problems "M9 is blocked over the supply pins"
    }

    # PIN ORDER AGAINST THE ABSTRACT
    set channel [open $views.pins.csv]
    set rows [lrange [split [string trim [read $channel]] \n] 1 end]
    close $channel
    foreach row $rows {
        lassign [split $row ,] name side order layer x y
        if {![dict exists $pin_boxes $name]} {
            lappend problems "pin order names $name, which the abstract lacks"
            continue
        }
        set box [dict get $pin_boxes $name]
        set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {abs($centre_x - $x) > 0.001 || abs($centre_y - $y) > 0.001 || [[$box getTechLayer] getName] ne $layer} {
            lappend problems "pin order puts $name at $layer $x $y, the abstract at [[$box getTechLayer] getName] $centre_x $centre_y"
        }
    }
    if {[llength $rows] != [dict size $pin_boxes] - [llength $supplies]} {
        lappend problems "pin order has [llength $rows] rows for [expr {[dict size $pin_boxes] - [llength $supplies]}] signal pins"
    }
    puts "Abstract: [dict size $pin_boxes] pins, supplies {$supplies}, blocked {$blocked}"
    foreach problem [lrange $problems 0 9] {
        puts "FAIL abstract: $problem"
    }
    if {[llength $problems]} {
        error "handoff_timing: [llength $problems] faults in the abstract"
    }

    # TOP CONSTRAINTS
    # The clock is propagated, so the model's arcs count from its clock pin.
    # As an ideal clock the timer takes the model's own tree off every arc.
    create_clock -name clk -period 952 [get_ports clk]
    set_propagated_clock [get_clocks clk]
    set_load 5 [all_outputs]

    # The model's clock-to-output arcs hold no on-chip variation, and its
    # setup and hold arcs hold the block's own. The top therefore takes the
    # block's cell derates, which reach delay arcs only, not checks.
    set channel [open $::env(CHECK_SDC)]
    set derates [regexp -all -inline -line {^set_timing_derate -(?:early|late) [0-9.]+ -cell_delay$} [read $channel]]
    close $channel
    if {[llength $derates] != 2} {
        error "handoff_timing: $::env(CHECK_SDC) gives [llength $derates] plain cell derates, not an early and a late one"
    }
    foreach derate $derates {
        eval $derate
    }
}

# PORT DRIVE
# Every input, the clock among them, is driven as the functional constraints
# drive it, in flat timing and in the top alike. The models are written
# without port drivers, so the drive comes from that SDC here.
set channel [open $::env(DRIVE_SDC)]
set drives [regexp -all -inline -line {^\s*(?:set_driving_cell|set_input_transition)\s.*$} [read $channel]]
close $channel
if {![llength $drives]} {
    error "handoff_timing: $::env(DRIVE_SDC) drives no input"
}
foreach drive $drives {
    eval $drive
}
set drive [join [lmap line $drives {string trim $line}] "; "]

# PORT DELAYS
# Every port is timed against the clock port's own edge with no uncertainty,
# so that a slack reads as the port's setup, hold or clock-to-output time.
set clock [get_clocks clk]
set period [get_property $clock period]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
if {$source eq "layout"} {
    unset_input_delay -clock $clock $inputs
    unset_output_delay -clock $clock $outputs
}
set_clock_uncertainty 0 $clock
set_input_delay 0 -clock $clock $inputs
set_output_delay 0 -clock $clock $outputs

# REPORT
# One line a port: inputs give setup and hold, outputs the late and early
# clock-to-output. Ports that no path reaches are untimed.
proc figure {slack offset sign} {
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
        return [format %.3f [expr {$sign * ($offset - $slack)}]]
    }
    if {$slack eq "" || [string match -nocase *INF $slack] || [string is double -strict $slack]} {
        return untimed
    }
    error "handoff_timing: slack '$slack' is no number"
}

set lines {}
foreach port [concat $inputs $outputs] {
    set late [get_property $port slack_max]
    set early [get_property $port slack_min]
    if {[get_property $port direction] eq "input"} {
        lappend lines "[get_full_name $port] input setup [figure $late $period 1] hold [figure $early 0 1]"
    } else {
        lappend lines "[get_full_name $port] output late [figure $late $period 1] early [figure $early 0 -1]"
    }
}
set out [open $::env(TIMING_REPORT) w]
puts $out "source $source corner $::env(CHECK_CORNER) drive $drive"
puts $out [join [lsort $lines] \n]
puts $out "end [llength $lines] ports"
close $out
puts "Port timing: [llength $lines] ports from the $source at the $::env(CHECK_CORNER) corner"
