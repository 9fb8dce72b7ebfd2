# HOLD ECO ON THE ROUTED LAYOUT
# Hold is repaired at the tree stage and after global routing to margins of
# their own (CTS_HOLD_MARGIN, GRT_HOLD_MARGIN), but detailed routes move the
# clock arrivals: the ownership table's staging registers, which take the
# AHB-Lite write data through one input buffer, are clocked about 26 ps
# after the mean register arrival that the port budgets count from, and run
# route_07b lost 14 ps of hold there between global route and extraction
# (0.7 ps left at the fast corner). This step extracts the routed layout,
# reads the parasitics into each corner, repairs hold to ECO_HOLD_MARGIN
# (ps) with scan_en free, so that the shift paths count too, and routes only
# the nets that changed. Only the new buffers move: every other cell is
# locked through the legalisation.
set eco_margin $::env(ECO_HOLD_MARGIN)
set eco_dir [file dirname $::env(SAVE_AS)]

proc eco_read_parasitics {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

proc eco_hold_slack {} {
    set held [worst_slack -min -corner fast]
    unset_case_analysis [get_ports scan_en]
    set free [worst_slack -min -corner fast]
    set slew [sta::max_slew_violation_count]
    set_case_analysis 0 [get_ports scan_en]
    return [list $held $free [worst_slack -max -corner slow] $slew]
}

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
eco_read_parasitics $eco_dir/eco_before.spef
set ::clock_tree_built 1
source $::env(ECO_SDC)
source $::env(ECO_SKEW_TCL)
foreach corner {slow fast} {
    read_spef -corner $corner $eco_dir/eco_before.spef
}
lassign [eco_hold_slack] held_before free_before setup_before slew_before

# Cells before the repair, with their masters and places.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# SLEW REPAIR
# Sign-off times the slew limits with scan_en free in both modes, and the
# scan-enable leaves that timing repair buffered can end on routes over the
# SDC's limit (34 inputs at 0.33 ns in run trackers_01). Drivers are
# repaired to ECO_SLEW_MARGIN (%) under the limits with scan_en free.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
set_case_analysis 0 [get_ports scan_en]

# HOLD_REPAIR_ARGS keep the repair to the ends under the margin. Without
# them it added 2,195 cells for 10 such ends in run route_07c.
if {$::env(HOLD_CELLS) ne ""} {
    unset_dont_use $::env(HOLD_CELLS)
}
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $eco_margin {*}$::env(HOLD_REPAIR_ARGS) -verbose
set_case_analysis 0 [get_ports scan_en]
set_dont_use $::env(DONT_USE_CELLS)

set added {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend added $inst
    } elseif {[$inst getPlacementStatus] in {PLACED LOCKED}} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

# Nets whose pins changed or moved lose their wires and are routed again.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq \
            [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_connect
global_route -end_incremental
puts "ECO hold: [llength $added] cells added, [dict size $touched] nets routed again"

if {[llength $added] || [dict size $touched]} {
    detailed_route {*}$::all_args
    if {[repair_antennas]} {
        detailed_route {*}$::all_args
    }
}

eco_read_parasitics $eco_dir/eco_after.spef
source $::env(ECO_SDC)
lassign [eco_hold_slack] held_after free_after setup_after slew_after
set summary [format "eco_cells_added %d\neco_nets_rerouted %d\nhold_before_ps %.1f\nhold_scan_free_before_ps %.1f\nsetup_before_ps %.1f\nslew_violations_before %d\nhold_after_ps %.1f\nhold_scan_free_after_ps %.1f\nsetup_after_ps %.1f\nslew_violations_after %d" \
    [llength $added] [dict size $touched] $held_before $free_before $setup_before $slew_before $held_after $free_after $setup_after $slew_after]
puts $summary
set out [open $eco_dir/eco_hold.summary w]
puts $out $summary
close $out
report_checks -path_delay min -corner fast -group_path_count 10 -format end > $eco_dir/eco_hold.timing.rpt
