# SCAN ENABLE LEAF NETS AFTER GLOBAL ROUTE
# Timing repair may rebuffer the scan enable tree for the flow's own view of
# scan_en (free in the flow's SDC). In run signoff_03 one such buffer drove
# 32 scan enable pins spread over x = 3.8 to 158.6 um; the slew repair after
# global route saw the net within its margin, and after detailed routing it
# reached 0.356 ns against the 0.32 ns limit at the slow corner.
#
# This step keeps every net of the tree local, whatever the parasitic
# estimate says: a net whose sinks span more than SE_SPLIT_SPAN_UM (half
# perimeter) or number more than SE_SPLIT_FANOUT is cut by recursive
# bisection at the median of its longer side into groups that meet both
# bounds, and each group of two or more sinks gets its own buffer at its
# centre. The slew repair that follows then sees a short trunk to a few
# buffers. scan_en is held by case analysis in both sign-off modes, so the
# added delay is timed nowhere but in the flow's own view.
set se_span_um [expr {[info exists ::env(SE_SPLIT_SPAN_UM)] ? $::env(SE_SPLIT_SPAN_UM) : 50}]
set se_fanout  [expr {[info exists ::env(SE_SPLIT_FANOUT)] ? $::env(SE_SPLIT_FANOUT) : 40}]
set se_master_name BUFx4_ASAP7_75t_R

proc se_tree_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets {*}[se_tree_nets [$output getNet]]
            }
        }
    }
    return $nets
}

# A sink is {iterm x y}, at the centre of its instance.
proc se_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set box [[$iterm getInst] getBBox]
        lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $sinks
}

proc se_bounds {sinks} {
    set xs [lmap s $sinks {lindex $s 1}]
    set ys [lmap s $sinks {lindex $s 2}]
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                 [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc se_groups {sinks span_dbu fanout} {
    lassign [se_bounds $sinks] x0 y0 x1 y1
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    if {[llength $sinks] <= $fanout && $width + $height <= $span_dbu} {
        return [list $sinks]
    }
    set key [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $key $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [se_groups [lrange $sorted 0 [expr {$half - 1}]] $span_dbu $fanout] \
                   [se_groups [lrange $sorted $half end] $span_dbu $fanout]]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set span_dbu [expr {round($se_span_um * $dbu)}]
set master [[ord::get_db] findMaster $se_master_name]
if {$master eq "NULL"} { error "scan enable split: no master $se_master_name" }

global_route -start_incremental
set split_nets 0
set added 0
set worst_before 0
foreach net [se_tree_nets [[$block findBTerm scan_en] getNet]] {
    set sinks [se_sinks $net]
    if {[llength $sinks] < 2} continue
    lassign [se_bounds $sinks] x0 y0 x1 y1
    set span [expr {($x1 - $x0 + $y1 - $y0) / double($dbu)}]
    if {$span > $worst_before} { set worst_before $span }
    set groups [se_groups $sinks $span_dbu $se_fanout]
    if {[llength $groups] < 2} continue
    incr split_nets
    foreach group $groups {
        if {[llength $group] < 2} continue
        set name "se_split_[incr added]"
        set inst [odb::dbInst_create $block $master $name]
        set leaf [odb::dbNet_create $block ${name}_net]
        lassign [se_bounds $group] gx0 gy0 gx1 gy1
        $inst setLocation [expr {($gx0 + $gx1) / 2}] [expr {($gy0 + $gy1) / 2}]
        $inst setPlacementStatus PLACED
        foreach sink $group {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $leaf
        }
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $leaf
    }
}
global_connect
detailed_placement
global_route -end_incremental

set worst_after 0
foreach net [se_tree_nets [[$block findBTerm scan_en] getNet]] {
    set sinks [se_sinks $net]
    if {[llength $sinks] < 2} continue
    lassign [se_bounds $sinks] x0 y0 x1 y1
    set span [expr {($x1 - $x0 + $y1 - $y0) / double($dbu)}]
    if {$span > $worst_after} { set worst_after $span }
}
puts [format "Scan enable split: %d nets cut, %d buffers added; widest tree net %.1f um before, %.1f um after, trunks included (bound %s um, fanout %s)" \
    $split_nets $added $worst_before $worst_after $se_span_um $se_fanout]
