# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RAILS AND M9 STRAPS
# M1 and M2 rails on the rows, M9 straps above, and via stacks between them,
# so M3 to M7 carry no supply wires of their own. The stacks are two cuts
# wide with metal of least width on the layers between, to keep the signal
# tracks open. Cut pitches of 0.114 um keep the V6 and V8 cuts at the rule's
# spacing, which the default pitch (34 nm) breaks. The bump feed points lie
# on these M9 straps, so their width and places stay.
define_pdn_grid -name rails -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid rails -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid rails -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid rails -layer M9 -width 0.8 -pitch 5.4 -offset 1.35
add_pdn_connect -grid rails -layers {M1 M2}
add_pdn_connect -grid rails -layers {M2 M9} -max_columns 2 -cut_pitch 0.114 \
    -min_width_layers {M3 M4 M5 M6 M7 M8}

# MACROS
# Every macro has its supplies as M4 stripes across its width. The M9 straps
# that cross a macro drop a via stack onto each stripe of their net.
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo 2
add_pdn_connect -grid macros -layers {M4 M9} -max_rows 1 -max_columns 2 -cut_pitch 0.114 \
    -min_width_layers {M5 M6 M7 M8}

# The payload RAM draws 10 mA through only 19 stacks on VSS (one strap
# crosses it), so its stacks get four cuts. More cuts widen the M7 pads past
# the deck's 640 nm (M7.W.2); V5 stays at one cut by its via rule.
define_pdn_grid -name payload -macro -cells fakeregfile_64x64 -voltage_domains CORE -halo 2
add_pdn_connect -grid payload -layers {M4 M9} -max_rows 1 -max_columns 4 -cut_pitch 0.114
pdngen

# M8 STRAPS
# The generator keeps its own M8 straps off the macros, and a second pass
# cuts them at the stacks of the first, so they are drawn here instead. One
# strap, 0.15 um wide, sits in the middle of each gap between two rails,
# VSS and VDD in turn, which keeps the M8 spacing (0.04 um) to the stack
# pads on the rails. Over the macros the stacks stand on the M4 stripes,
# off the row grid: a strap breaks at any pad within the spacing, unless
# the pad is of its own net and wholly inside it, and a gap whose strap
# would break goes to the other net if that one runs through. Each piece
# ends on M9 straps of its net and takes a row of cuts at every one it
# crosses, except where one of its own stacks already lands in it.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set row [expr {round(0.27 * $dbu)}]
set gaps [expr {([$core yMax] - [$core yMin]) / $row}]
set half [expr {round(0.15 * $dbu / 2)}]
set space [expr {round(0.04 * $dbu)}]

# M8 pads by gap, M9 straps by net
array unset m8_pads
foreach net_name {VDD VSS} {
    set m9_straps($net_name) {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            set shapes {}
            if {[$box isVia]} {
                foreach shape [$box getViaBoxes] {
                    if {[$shape getTechLayer] eq $m8} {
                        lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                    }
                }
            } elseif {[$box getTechLayer] eq $m8} {
                lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            } elseif {[$box getTechLayer] eq $m9 && [$box getDY] > [$box getDX]} {
                lappend m9_straps($net_name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            foreach shape $shapes {
                set first [expr {max(0, ([lindex $shape 1] - [$core yMin]) / $row - 1)}]
                set last [expr {min($gaps - 1, ([lindex $shape 3] - [$core yMin]) / $row + 1)}]
                for {set gap $first} {$gap <= $last} {incr gap} {
                    lappend m8_pads($gap) [list $net_name {*}$shape]
                }
            }
        }
    }
    set m9_straps($net_name) [lsort -integer -index 0 $m9_straps($net_name)]
}

# Pieces of one net's strap in one gap: {low high {{x0 x1 joints} ...}},
# each joint {x0 x1 landed} on an M9 strap.
proc m8_pieces {gap net_name} {
    global m8_pads m9_straps core row half space
    set centre [expr {[$core yMin] + $gap * $row + $row / 2}]
    set low [expr {$centre - $half}]
    set high [expr {$centre + $half}]
    set blocked {}
    set inside {}
    if {[info exists m8_pads($gap)]} {
        foreach pad $m8_pads($gap) {
            lassign $pad owner x0 y0 x1 y1
            if {$y1 + $space <= $low || $y0 - $space >= $high} { continue }
            if {$owner eq $net_name && $y0 >= $low && $y1 <= $high} {
                lappend inside [list $x0 $x1]
            } else {
                lappend blocked [list [expr {$x0 - $space}] [expr {$x1 + $space}]]
            }
        }
    }

    set free {}
    set left [$core xMin]
    foreach span [lsort -integer -index 0 $blocked] {
        if {[lindex $span 0] > $left} { lappend free [list $left [lindex $span 0]] }
        set left [expr {max($left, [lindex $span 1])}]
    }
    if {$left < [$core xMax]} { lappend free [list $left [$core xMax]] }

    set pieces {}
    foreach span $free {
        lassign $span x0 x1
        set joints {}
        foreach strap $m9_straps($net_name) {
            lassign $strap s0 t0 s1 t1
            if {$s0 < $x0 || $s1 > $x1 || $t0 > $low || $t1 < $high} { continue }
            set landed 0
            foreach pad $inside {
                if {[lindex $pad 1] > $s0 && [lindex $pad 0] < $s1} { set landed 1 }
            }
            lappend joints [list $s0 $s1 $landed]
        }
        if {[llength $joints] >= 2} {
            lappend pieces [list [lindex $joints 0 0] [lindex $joints end 1] $joints]
        }
    }
    return [list $low $high $pieces]
}

proc m8_length {strap} {
    set total 0
    foreach piece [lindex $strap 2] { incr total [expr {[lindex $piece 1] - [lindex $piece 0]}] }
    return $total
}

# One row of cuts at the 0.114 um pitch of the generated arrays, 20 nm or
# more inside the M9 edges.
proc m8_via {width} {
    global block tech dbu half m8_vias
    if {[info exists m8_vias($width)]} { return $m8_vias($width) }
    set cut [expr {round(0.04 * $dbu)}]
    set pitch [expr {round(0.114 * $dbu)}]
    set count [expr {($width - 2 * round(0.02 * $dbu) - $cut) / $pitch + 1}]
    set start [expr {-(($count - 1) * $pitch + $cut) / 2}]
    set via [odb::dbVia_create $block m8_m9_strap_$width]
    foreach layer {M8 M9} {
        odb::dbBox_create $via [$tech findLayer $layer] [expr {-$width / 2}] [expr {-$half}] [expr {$width - $width / 2}] $half
    }
    for {set i 0} {$i < $count} {incr i} {
        set x [expr {$start + $i * $pitch}]
        odb::dbBox_create $via [$tech findLayer V8] $x [expr {-$cut / 2}] [expr {$x + $cut}] [expr {$cut / 2}]
    }
    set m8_vias($width) $via
    return $via
}

# Draw
foreach net_name {VDD VSS} {
    set m8_wire($net_name) [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    set m8_drawn($net_name) 0
    set m8_whole($net_name) 0
}
set swapped 0
set joined 0
for {set gap 0} {$gap < $gaps} {incr gap} {
    set net_name [expr {$gap % 2 ? "VDD" : "VSS"}]
    set strap [m8_pieces $gap $net_name]
    if {[llength [lindex $strap 2]] > 1} {
        set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
        set instead [m8_pieces $gap $other]
        if {[llength [lindex $instead 2]] == 1 && [m8_length $instead] >= [m8_length $strap]} {
            set strap $instead
            set net_name $other
            incr swapped
        }
    }
    lassign $strap low high pieces
    if {[llength $pieces] == 1} { incr m8_whole($net_name) }
    foreach piece $pieces {
        lassign $piece x0 x1 joints
        odb::dbSBox_create $m8_wire($net_name) $m8 $x0 $low $x1 $high STRIPE
        incr m8_drawn($net_name) [expr {$x1 - $x0}]
        foreach joint $joints {
            lassign $joint s0 s1 landed
            if {$landed} { continue }
            odb::dbSBox_create $m8_wire($net_name) [m8_via [expr {$s1 - $s0}]] [expr {($s0 + $s1) / 2}] [expr {($low + $high) / 2}] STRIPE
            incr joined
        }
    }
}
foreach net_name {VDD VSS} {
    puts [format "M8 straps %s: %.0f um, %d gaps crossed unbroken" $net_name [expr {$m8_drawn($net_name) / double($dbu)}] $m8_whole($net_name)]
}
puts "M8 straps: $swapped gaps taken by the other net, $joined via arrays onto M9"

# The flow calls the generator once more after this script. A grid made of
# the wires already there gives it nothing to build.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -existing
