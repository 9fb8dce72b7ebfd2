source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set eco_dir $::env(RESULTS_DIR)
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc eco_report {name text} {
    puts $text
    set out [open $::eco_dir/$name w]
    puts $out $text
    close $out
}

# TIMING
# The routed layout is extracted and timed at both corners, with scan held
# off for setup and free for hold, as the flow's hold step does. The
# constraints take the port budgets from the mean arrival of the built
# tree.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
proc eco_time {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    source $::env(ECO_SDC)
    set setup [worst_slack -max -corner slow]
    set hold [worst_slack -min -corner fast]
    unset_case_analysis [get_ports scan_en]
    set hold_free [worst_slack -min -corner fast]
    set_case_analysis 0 [get_ports scan_en]
    return [list $setup $hold $hold_free]
}
# The slack at the changed ends is taken on the start too, for the record.
source $::env(ECO_PATCH)
proc eco_changed_pins {} {
    set pins {}
    foreach entry $::eco_reconnect {
        lappend pins [get_pins "[lindex $entry 0]/[lindex $entry 1]"]
    }
    return $pins
}
proc eco_changed_slack {} {
    set setup 1e9
    set hold 1e9
    foreach pin [eco_changed_pins] {
        set setup [expr {min($setup, [get_property $pin slack_max])}]
        set hold [expr {min($hold, [get_property $pin slack_min])}]
    }
    return [list $setup $hold]
}
lassign [eco_time $eco_dir/eco_start.spef] setup_start_ps hold_start_ps hold_free_start_ps
lassign [eco_changed_slack] setup_changed_start_ps hold_changed_start_ps
puts "ECO timing of the start: setup $setup_start_ps ps, hold $hold_start_ps ps, with scan free $hold_free_start_ps ps"
puts "ECO changed ends on the start: setup $setup_changed_start_ps ps, hold $hold_changed_start_ps ps"
report_checks -path_delay max -corner slow -to [eco_changed_pins] -group_path_count 5 -format full_clock_expanded \
    > $eco_dir/eco_setup_start.rpt

# START
# Cells and places before the change, for the move check at the end.
set before [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER" || [string match FILLER* [$inst getName]]} continue
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set start_cells [dict size $before]

# The fill comes out so that the new cells find free sites. It is placed
# again at the end, where the same gaps give the same fill cells.
remove_fillers
global_route -start_incremental

# PATCH

set touched [dict create]
proc eco_touch {net} {
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set ::touched [$net getName] 1
    }
}

foreach name $eco_new_nets {
    odb::dbNet_create $block $name
}

set added {}
foreach entry $eco_new_cells {
    lassign $entry name master_name pins anchor
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "ECO: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net_name} $pins {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            error "ECO: no net $net_name for $name/$pin"
        }
        [$inst findITerm $pin] connect $net
        eco_touch $net
    }
    lassign $anchor x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend added $inst
}

foreach entry $eco_reconnect {
    lassign $entry inst_name pin new_name old_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "ECO: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {[[$iterm getNet] getName] ne $old_name} {
        error "ECO: $inst_name/$pin is on [[$iterm getNet] getName], not $old_name"
    }
    eco_touch [$iterm getNet]
    $iterm disconnect
    set net [$block findNet $new_name]
    $iterm connect $net
    eco_touch $net
}

# SWEEP
# The cells that the patch left without loads, and then their nets if
# nothing else is on them.
set removed {}
set orphan_nets {}
foreach inst_name $eco_removed {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "ECO: no instance $inst_name to remove"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            eco_touch $net
            lappend orphan_nets $net
        }
    }
    lappend removed $inst_name
    odb::dbInst_destroy $inst
}
set nets_removed 0
foreach net [lsort -unique $orphan_nets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
        incr nets_removed
    }
}
global_connect

# PLACEMENT
# Each new cell starts at the mean place of the old cells on its nets, and
# only the new cells move through the legalisation.
foreach inst $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {[dict exists $before [$other_inst getName]]} {
                lassign [$other_inst getLocation] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
    }
    if {$count} {
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
        lappend locked $inst
    }
}
proc eco_moved {} {
    set moved {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::before $name] && [lindex [dict get $::before $name] 1] ne [$inst getLocation]} {
            lappend moved $name
        }
    }
    return $moved
}
proc eco_legalize {} {
    foreach inst $::locked {
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $::locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    puts "ECO start cells moved: [eco_moved]"
}
eco_legalize

# ROUTING
# Every net whose pins changed loses its wires and is routed again.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
proc eco_route {} {
    dict for {name _} $::touched {
        set net [$::block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route {*}$::route_args
    if {[repair_antennas]} {
        detailed_route {*}$::route_args
    }
}
eco_route

# TIMING AFTER THE PATCH
lassign [eco_time $eco_dir/eco_patch.spef] setup_patch_ps hold_patch_ps hold_free_patch_ps
puts "ECO timing after the patch: setup $setup_patch_ps ps, hold $hold_patch_ps ps, with scan free $hold_free_patch_ps ps"
report_checks -path_delay max -corner slow -to [eco_changed_pins] -group_path_count 5 -format full_clock_expanded \
    > $eco_dir/eco_setup_patch.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -format end > $eco_dir/eco_worst_patch.rpt

# REPAIR
# Synthesis leaves sizing and buffering to the layout. Only the new cells
# and the nets they drive may change: every start cell is dont_touch, and
# the repair works from the extracted wires of this route.
set start_insts {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
        lappend start_insts $inst
    }
}
set start_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![dict exists $touched [$net getName]]} {
        lappend start_nets $net
    }
}
lassign [eco_changed_slack] setup_changed_ps hold_changed_ps
set setup_changed_patch_ps $setup_changed_ps
set hold_changed_patch_ps $hold_changed_ps
puts "ECO changed ends after the patch: setup $setup_changed_ps ps, hold $hold_changed_ps ps"
# The clearing write's address phase reaches the logs from the AHB-Lite
# pins through the release's own address decode, whose cells stay as
# they are, so the new cells carry the whole repair. ECO_REPAIR_TCL sets
# the repair's trade of area against slack for them.
source $::env(ECO_REPAIR_TCL)
# New loads on the release's nets slow its own paths too (the read data
# shares the address decode with the clear), so the repair aims at the
# start's setup slack wherever that is above the margin, and a round
# also runs when the whole layout lost more than ECO_SETUP_LOSS ps.
set setup_target [expr {max($::env(ECO_SETUP_MARGIN), floor($setup_start_ps))}]
set setup_now $setup_patch_ps
set repairs 0
while {$repairs < $::env(ECO_REPAIR_ROUNDS) && \
        ($setup_changed_ps < $::env(ECO_SETUP_MARGIN) || $hold_changed_ps < $::env(ECO_HOLD_MARGIN) || \
         $setup_now < $setup_start_ps - $::env(ECO_SETUP_LOSS))} {
    set_dont_touch $start_insts
    set_dont_touch $start_nets
    set_dont_use $::env(DONT_USE_CELLS)
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_target -verbose

    # The repair can shift a neighbour by a site to make room for a larger
    # new cell, dont_touch or not. Such cells go back to their places, and
    # the legalisation moves the new cells instead.
    foreach name [eco_moved] {
        set inst [$block findInst $name]
        puts "ECO: $name moved by the repair, put back"
        $inst setLocation {*}[lindex [dict get $before $name] 1]
    }
    unset_dont_use $::env(HOLD_CELLS)
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(HOLD_REPAIR_ARGS) -verbose
    set_case_analysis 0 [get_ports scan_en]
    set_dont_use $::env(DONT_USE_CELLS)
    unset_dont_touch $start_insts
    unset_dont_touch $start_nets
    set added {}
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            lappend added $inst
            foreach iterm [$inst getITerms] {
                eco_touch [$iterm getNet]
            }
        }
    }
    eco_legalize
    eco_route
    incr repairs
    set setup_now [lindex [eco_time $eco_dir/eco_repair_$repairs.spef] 0]
    lassign [eco_changed_slack] setup_changed_ps hold_changed_ps
    puts "ECO changed ends after repair $repairs: setup $setup_changed_ps ps, hold $hold_changed_ps ps"
}
lassign [eco_time $eco_dir/eco.spef] setup_ps hold_ps hold_free_ps
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
set changed_pins {}
foreach entry $eco_reconnect {
    lappend changed_pins [get_pins -quiet "[lindex $entry 0]/[lindex $entry 1]"]
}
report_checks -path_delay max -corner slow -to $changed_pins -group_path_count 5 -format full_clock_expanded \
    > $eco_dir/eco_setup.rpt
report_checks -path_delay min -corner fast -to $changed_pins -group_path_count 5 -format full_clock_expanded \
    > $eco_dir/eco_hold.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -format end > $eco_dir/eco_worst.rpt

# FILL AND SAVE
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $eco_dir/5_route.odb
file copy -force $eco_dir/eco_start.sdc $eco_dir/5_route.sdc

# FIGURES
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    lassign [dict get $before $name] master location
    if {$location ne [$inst getLocation]} {
        incr moved
    }
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    }
}
eco_report eco.summary [format "eco_cells_added %d\neco_cells_removed %d\neco_cells_moved %d\neco_cells_resized %d\neco_nets_removed %d\neco_nets_routed %d\neco_repair_rounds %d\nsetup_start_ps %.1f\nhold_start_ps %.1f\nhold_scan_free_start_ps %.1f\nsetup_patch_ps %.1f\nhold_patch_ps %.1f\nsetup_changed_start_ps %.1f\nhold_changed_start_ps %.1f\nsetup_changed_patch_ps %.1f\nhold_changed_patch_ps %.1f\nsetup_changed_ps %.1f\nhold_changed_ps %.1f\nsetup_ps %.1f\nhold_ps %.1f\nhold_scan_free_ps %.1f" \
    [llength $added] [llength $removed] $moved $resized $nets_removed [dict size $touched] $repairs \
    $setup_start_ps $hold_start_ps $hold_free_start_ps $setup_patch_ps $hold_patch_ps \
    $setup_changed_start_ps $hold_changed_start_ps $setup_changed_patch_ps $hold_changed_patch_ps \
    $setup_changed_ps $hold_changed_ps $setup_ps $hold_ps $hold_free_ps]
set out [open $eco_dir/eco_nets.txt w]
puts $out [join [lsort [dict keys $touched]] \n]
close $out
