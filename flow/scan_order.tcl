set block [ord::get_db_block]
set chains 16

# CHAIN ENDS
proc port_buffer {port_name pin_name} {
    upvar block block
    set net [[$block findBTerm $port_name] getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            return [$inst findITerm $pin_name]
        }
    }
    error "scan order: no buffer on $port_name"
}

set heads {}
set tails {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend heads [[port_buffer "scan_in\[$chain\]" A] getInst]
    lappend tails [port_buffer "scan_out\[$chain\]" Y]
}

# SHIFT LINK FIGURES
# A link is counted as shared when the flop and the one that feeds its
# scan input hang on the same leaf net.
proc shared_links {} {
    upvar block block
    set shared 0
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set driver [[[$inst findITerm SI] getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        set source [$driver getInst]
        if {[string match SDFH* [[$source getMaster] getName]] &&
            [[$source findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
            incr shared
        }
    }
    return $shared
}

proc hold_links {margin} {
    set pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SI"]
    set under 0
    set worst inf
    foreach pin $pins {
        set slack [get_property $pin slack_min]
        if {$slack < $margin} {
            incr under
        }
        set worst [expr {min($worst, $slack)}]
    }
    return [list $under $worst]
}

set margin $::env(CTS_HOLD_MARGIN)
lassign [hold_links $margin] under_before worst_before
set shared_before [shared_links]

# LEAF GROUPS
set leaves [dict create]
set total 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_min_rise]
    dict lappend leaves [[$inst findITerm CLK] getNet] [list $inst $x $y $arrival]
    incr total
}
if {$total < $chains} {
    error "scan order: only $total scan flops"
}

# WALK
# Shift links between flops on different leaves carried most of the tree
# stage's hold buffers (run cts_01), so the flops are walked again leaf by
# leaf: columns of 8.64 um, up one and down the next, each cut into
# windows of 8.64 um. Each leaf goes to the window of its centre, and its
# flops follow the direction of their column. Inside a window the leaves
# follow one another from the latest clock arrival to the earliest, so a
# link between two leaves launches no earlier than it captures, and only
# the first link into a window can see the reverse skew.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set column_width [expr {round(8.64 * $dbu)}]
set window_height [expr {round(8.64 * $dbu)}]
set groups {}
dict for {net flops} $leaves {
    set sum_x 0
    set sum_y 0
    set sum_arrival 0.0
    foreach flop $flops {
        lassign $flop inst x y arrival
        incr sum_x $x
        incr sum_y $y
        set sum_arrival [expr {$sum_arrival + $arrival}]
    }
    set count [llength $flops]
    set column [expr {($sum_x / $count - [$core xMin]) / $column_width}]
    set window [expr {($sum_y / $count - [$core yMin]) / $window_height}]
    set up [expr {$column % 2 == 0}]
    if {!$up} {
        set window [expr {-$window}]
    }
    set order [lsort -integer -index 2 -[expr {$up ? "increasing" : "decreasing"}] $flops]
    lappend groups [list $column $window [expr {$sum_arrival / $count}] $order]
}
set groups [lsort -real -decreasing -index 2 $groups]
set groups [lsort -integer -index 1 $groups]
set groups [lsort -integer -index 0 $groups]

set walk {}
foreach group $groups {
    foreach flop [lindex $group 3] {
        lappend walk [lindex $flop 0]
    }
}

# RESTITCH
# Chain c keeps its ports and its length, 1,275 or 1,276 flops as the
# first stitch cut them. The scan input buffer feeds the first flop, each
# later SI reads the QN before it, and the last QN drives the scan output
# buffer.
set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
    set members [lrange $walk $first [expr {$first + $length - 1}]]
    incr first $length

    set previous [[[lindex $heads $chain] findITerm Y] getNet]
    foreach inst $members {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${chain}_[$inst getName]"]
            [$inst findITerm QN] connect $previous
        }
    }
    set tail [lindex $tails $chain]
    set scan_output [[$tail getInst] findITerm A]
    $scan_output disconnect
    $scan_output connect $previous
}

# CHECK
# Every scan input must be driven, and every chain must reach its scan
# output through exactly its own flops.
set open 0
set seen 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[[[lindex $tails $chain] getInst] findITerm A] getNet]
    set steps 0
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            incr open
            break
        }
        set inst [$driver getInst]
        if {$inst eq [lindex $heads $chain]} break
        if {![string match SDFH* [[$inst getMaster] getName]] || [incr steps] > $total} {
            incr open
            break
        }
        set net [[$inst findITerm SI] getNet]
    }
    incr seen $steps
}
if {$open || $seen != $total} {
    error "scan order: $open chains broken, $seen of $total flops reached"
}

estimate_parasitics -placement
lassign [hold_links $margin] under_after worst_after
puts [format "Scan order: %d of %d links on a shared leaf before, %d after" \
    $shared_before [expr {$total - $chains}] [shared_links]]
puts [format "Scan order: %d shift links under %s ps of hold before (worst %.1f), %d after (worst %.1f)" \
    $under_before $margin $worst_before $under_after $worst_after]
