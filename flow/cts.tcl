source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder puts every RAM on a macro tree of its own, clocked well
# ahead of the flops, which costs hold buffers on every RAM input. The RAM
# clock pins are taken off their nets here and hung on the register tree
# once it stands. A RAM behind a clock gate of its wrapper stays on the
# gate, and the gate's clock input is set aside instead.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            set gate_clock [[$driver getInst] findITerm CLK]
            lappend macro_clocks [list $iterm [$gate_clock getNet] $gate_clock]
            $gate_clock disconnect
            continue
        }
        lappend macro_clocks [list $iterm $net ""]
        $iterm disconnect
    }
}
puts "Clock tree: [llength $macro_clocks] macro clock pins set aside"

# TREE
# Clock wires are estimated on M5 (19 ohm/um), not the platform's 51. The
# tree is built from LVT buffers, and the skew limit comes from the tool
# settings.
set_wire_rc -clock -layer M5
repair_clock_inverters
clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable \
    -repair_clock_nets \
    {*}$::env(CTS_TREE_ARGS)

# MACROS ON THE REGISTER TREE
# Each macro clock pin is clocked beside the nearest leaf net that descends
# from its old net through buffers alone (an even number of inverters).
proc clock_root {net} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set master [[[$driver getInst] getMaster] getName]
        if {[string match INV* $master]} {
            incr inversions
        } elseif {![string match BUF* $master]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} break
    }
    return [list $net $inversions]
}

set leaves [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $leaves $net]} continue
    lassign [clock_root $net] root inversions
    if {$inversions % 2 == 0} {
        dict set leaves $net $root
    }
}

set macro_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set macro_index 0
foreach entry $macro_clocks {
    lassign $entry iterm old gate_clock
    set box [[$iterm getInst] getBBox]
    set pin_x [$box xMin]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best $old
    set best_distance inf
    dict for {leaf root} $leaves {
        if {$root ne $old || $leaf eq $old} continue
        set driver [$leaf getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq $old} {
        if {$gate_clock eq ""} {
            $iterm connect $old
        } else {
            $gate_clock connect $old
        }
        puts "Clock tree: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] back on [$old getName]"
        continue
    }

    # A RAM's clock pin loads a net like some 50 flops, which made the leaf
    # it joined 40 ps late for its own flops. The pin gets a buffer of its
    # own instead, fed by the leaf's parent beside the leaf buffer, so that
    # it is clocked at the leaf level.
    set leaf_buffer [[$best getFirstOutput] getInst]
    set parent [[$leaf_buffer findITerm A] getNet]
    lassign [$leaf_buffer getLocation] x y
    incr macro_index
    set buffer [odb::dbInst_create $block $macro_buffer_master clkbuf_macro_$macro_index]
    set net [odb::dbNet_create $block clknet_macro_$macro_index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    if {$gate_clock eq ""} {
        [$buffer findITerm A] connect $parent
        $iterm connect $net
    } else {
        # A gated RAM keeps the buffer as its pin's driver, since the gate
        # alone gave 330 to 420 ps of slew at the pin. The gate goes ahead
        # of the buffer and takes the clock one level above the leaf's
        # parent, so that its delay stands in for that level's and the
        # pin is still clocked near the leaf level.
        set gate [$gate_clock getInst]
        set gated_net [[$gate findITerm GCLK] getNet]
        set feed $parent
        set upper [$parent getFirstOutput]
        if {$upper ne "NULL" && [string match BUF* [[[$upper getInst] getMaster] getName]]} {
            set feed [[[$upper getInst] findITerm A] getNet]
        }
        $iterm disconnect
        $iterm connect $net
        [$buffer findITerm A] connect $gated_net
        $gate_clock connect $feed
        $gated_net setSigType CLOCK
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "Clock tree: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$buffer getName] beside [$leaf_buffer getName]"
}
global_connect

# PROPAGATED CONSTRAINTS
# With the tree built, the constraints are read again so the clock is
# propagated and the port budgets count from the mean register arrival.
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(FUNC_SDC)
report_clock_skew -setup -corner slow
report_clock_skew -hold -corner fast

# SCAN ORDER
source [file join [file dirname [info script]] scan_order.tcl]

# TIMING REPAIR
# Setup in functional mode. Hold with scan_en left free, so the shift paths
# from each QN to the next SI are repaired too; scan_en has no budget in
# this file, so releasing it adds no timed path of its own.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose

# Hold repair alone may take the kit's delay cells, which the don't-use
# list bars from every other step.
if {$::env(HOLD_CELLS) ne ""} {
    unset_dont_use $::env(HOLD_CELLS)
}
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) {*}$::env(HOLD_REPAIR_ARGS) -verbose
set_case_analysis 0 [get_ports scan_en]
set_dont_use $::env(DONT_USE_CELLS)

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# RESULTS
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def

set summary [format "wns_ps %.1f\ntns_ps %.1f\nhold_ps %.1f" \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] [worst_slack -min -corner fast]]
unset_case_analysis [get_ports scan_en]
append summary [format "\nhold_scan_free_ps %.1f" [worst_slack -min -corner fast]]
set_case_analysis 0 [get_ports scan_en]
puts $summary
set out [open $::env(STAGE_OUT).summary w]
puts $out $summary
close $out

set report $::env(STAGE_OUT).timing.rpt
report_clock_skew -setup -corner slow > $report
report_clock_skew -hold -corner fast >> $report
report_checks -path_delay max -corner slow -group_path_count 20 -format end >> $report
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 20 -format end >> $report
report_checks -path_delay min -corner fast -fields {fanout cap slew} -digits 1 >> $report
