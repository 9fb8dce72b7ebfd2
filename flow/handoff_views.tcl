source [file join [file dirname [info script]] check_load.tcl]

set out $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# ABSTRACT
# The writer blocks every layer in use over the whole outline, the Vt
# implants and M9 among them. Its obstructions are replaced by the outline on
# M1 to M8 alone: M9 carries only the supply pins, where the top's straps
# land, and M8 holds the block's own straps.
write_abstract_lef -bloat_occupied_layers $out.lef.tmp
set channel [open $out.lef.tmp]
set text [read $channel]
close $channel
file delete $out.lef.tmp

set die [$block getDieArea]
set outline [format "%g %g %g %g" 0 0 [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
set obstructions "  OBS\n"
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
    append obstructions "    LAYER $layer ;\n     RECT  $outline ;\n"
}
append obstructions "  END\n"
if {![regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstructions" text]} {
    error "handoff: the abstract has no obstruction section"
}
set channel [open $out.lef w]
puts -nonewline $channel $text
close $channel

# NETLIST
# Fill, decap and tap cells carry no logic and stay out of it.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    set type [[[ord::get_db] findMaster $master] getType]
    if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
        lappend physical $master
    }
}
write_verilog -remove_cells $physical $out.v

# PIN ORDER
# Each signal pin's side, layer and centre. The order counts along its edge
# from the north end on the west and east edges and from the west end on
# the south and north edges.
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[$box xMin] <= [$die xMin]} {
        set side west
        set key [expr {-$y}]
    } elseif {[$box xMax] >= [$die xMax]} {
        set side east
        set key [expr {-$y}]
    } elseif {[$box yMin] <= [$die yMin]} {
        set side south
        set key $x
    } elseif {[$box yMax] >= [$die yMax]} {
        set side north
        set key $x
    } else {
        error "handoff: pin [$bterm getName] is on no edge of the die"
    }
    lappend pins [list $side $key [$bterm getName] [[$box getTechLayer] getName] $x $y]
}

set csv [open $out.pins.csv w]
puts $csv "pin,side,order,layer,x_um,y_um"
foreach side {west east south north} {
    set order 0
    foreach pin [lsort -real -index 1 [lsearch -all -inline -index 0 $pins $side]] {
        lassign $pin side key name layer x y
        puts $csv [format "%s,%s,%d,%s,%.3f,%.3f" $name $side [incr order] $layer $x $y]
    }
}
close $csv
puts "Hand-off views written: [llength $pins] signal pins, [llength $physical] physical-only masters left out of the netlist"
