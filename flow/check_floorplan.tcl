source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0
set misses 0

proc result {ok name detail} {
    upvar failures failures
    upvar listed listed
    if {$ok} {
        puts "PASS $name: $detail"
    } elseif {$name in $listed} {
        puts "MISS $name (listed): $detail"
        uplevel #0 {incr misses}
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

# LISTED MISSES
# A check named in the misses file is reported as MISS and does not fail
# the run. The broken copy below ignores the file.
set listed {}
if {![info exists ::env(CHECK_BREAK)]} {
    set stream [open $::env(FLOORPLAN_MISSES)]
    foreach line [split [read $stream] \n] {
        if {[regexp {^\s*([a-z_]+)\s} $line -> name]} {
            lappend listed $name
        }
    }
    close $stream
}

proc um {value} {
    upvar dbu dbu
    expr {$value / double($dbu)}
}

# BROKEN COPY
# With CHECK_BREAK set, one left-column way loses its mirror and a register
# of port 00's completion queue moves to the east edge before the checks
# run, which they must report.
if {[info exists ::env(CHECK_BREAK)]} {
    set broken [$block findInst {g_bank[0].u_bank.g_way[0].u_way.u_macro}]
    $broken setPlacementStatus PLACED
    $broken setOrient R0
    $broken setPlacementStatus FIRM
    foreach inst [$block getInsts] {
        if {[regexp {^g_port\\?\[0\\?\]\.u_cpl_queue\.} [$inst getName]]} {
            $inst setLocation [expr {[[$block getCoreArea] xMax] - 10 * $dbu}] [[$inst getBBox] yMin]
            break
        }
    }
}

# OUTLINE AND UTILIZATION
set width [um [$core dx]]
set height [um [$core dy]]
set aspect [expr {max($width, $height) / min($width, $height)}]
result [expr {$aspect >= 1.0 && $aspect <= 1.25}] outline [format "core %.2f x %.2f um, aspect %.3f" $width $height $aspect]

set cell_area 0.0
set macro_area 0.0
set macros {}
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    if {[regexp {^(DFF|DHL|DLL|ASYNC|SDF)} $name]} {
        incr flops
        if {[string match SDF* $name]} {
            incr scan_flops
        }
    }
}
set utilization [expr {($cell_area + $macro_area) / ($width * $height)}]
result [expr {$utilization >= 0.64 && $utilization <= 0.80}] utilization \
    [format "%.3f of the core (cells %.0f um2, macros %.0f um2)" $utilization $cell_area $macro_area]

# MACROS
# Every way of a bank on its row edge (the first half of the banks north, the
# rest south), the left column mirrored, all fixed inside the core with a
# 2 um halo and apart from each other.
set way_count [llength [lsearch -all [lmap inst $macros {[$inst getMaster] getName}] fakeram_256x64]]
set per_row [expr {$way_count / 8}]
result [expr {$way_count % 8 == 0 && [llength $macros] == $way_count + 2}] macro_count \
    "[llength $macros] macros, $way_count of them sharer-table ways"
set ways 0
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                      [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set fixed [$inst isFixed]
    set halo [$inst getHalo]
    set halo_ok [expr {$halo ne "NULL" && [$halo xMin] == 2 * $dbu && [$halo yMin] == 2 * $dbu &&
                       [$halo xMax] == 2 * $dbu && [$halo yMax] == 2 * $dbu}]
    set ok [expr {$inside && $fixed && $halo_ok}]
    set detail "[$inst getOrient] at [format {%.3f %.3f} [um [$box xMin]] [um [$box yMin]]]"
    if {[regexp {^g_bank\\?\[(\d)\\?\]\.u_bank\.g_way\\?\[(\d)\\?\]} $name -> bank way]} {
        incr ways
        set orient [expr {$way < 2 ? "MY" : "R0"}]
        if {$bank < $per_row} {
            set flush [expr {($way % 2 == 0) ? [$box yMax] == [$core yMax] : [$box yMax] < [$core yMax]}]
        } else {
            set flush [expr {($way % 2 == 1) ? [$box yMin] == [$core yMin] : [$box yMin] > [$core yMin]}]
        }
        set ok [expr {$ok && [$inst getOrient] eq $orient && $flush}]
    }
    result $ok "macro $name" $detail
}
result [expr {$ways == $way_count}] bank_ways "$ways sharer-table ways found by name"
set overlaps 0
foreach a $macros {
    foreach b $macros {
        if {$a eq $b} continue
        set p [$a getBBox]
        set q [$b getBBox]
        if {[$p xMax] > [$q xMin] && [$q xMax] > [$p xMin] && [$p yMax] > [$q yMin] && [$q yMax] > [$p yMin]} {
            incr overlaps
        }
    }
}
result [expr {$overlaps == 0}] macro_overlap "$overlaps overlapping pairs"

# KEEP-OUTS
# No standard cell inside a macro's halo or a placement blockage.
set keepouts {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - 2 * $dbu}] [expr {[$box yMin] - 2 * $dbu}] \
        [expr {[$box xMax] + 2 * $dbu}] [expr {[$box yMax] + 2 * $dbu}]]
}
set blockages 0
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set south_gap 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    incr blockages
    if {[$box yMin] == [$core yMin] && [$box dx] == 6 * $dbu &&
        abs(([$box xMin] + [$box xMax]) / 2 - $centre_x) <= $dbu / 10} {
        set south_gap 1
    }
}
result $south_gap south_gap "6 um placement blockage at the centre of the south row"
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach area $keepouts {
        lassign $area x1 y1 x2 y2
        if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
            incr intruders
            if {$intruders <= 5} {
                puts "  [$inst getName] lies in a keep-out"
            }
            break
        }
    }
}
result [expr {$intruders == 0}] keepouts "$intruders cells inside [llength $keepouts] halos and blockages"

# PINS
# Ports 00 to 07 on the west edge and 08 to 15 on the east edge, in
# ascending order from north to south; the rest on the south edge; all on M4
# or M6.
set wrong_side 0
set wrong_layer 0
array set top {}
array set bottom {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {$layer ni {M4 M6}} {
        incr wrong_layer
    }
    if {[regexp {^p(\d\d)_} $name -> number]} {
        set number [scan $number %d]
        set side [expr {$number < 8 ? "west" : "east"}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {![info exists top($number)] || $y > $top($number)} { set top($number) $y }
        if {![info exists bottom($number)] || $y < $bottom($number)} { set bottom($number) $y }
    } else {
        set side south
    }
    switch $side {
        west { set ok [expr {[$box xMin] == [$die xMin]}] }
        east { set ok [expr {[$box xMax] == [$die xMax]}] }
        south { set ok [expr {[$box yMin] == [$die yMin]}] }
    }
    if {!$ok} {
        incr wrong_side
        if {$wrong_side <= 5} {
            puts "  $name is not on the $side edge"
        }
    }
}
result [expr {$wrong_side == 0}] pin_sides "$wrong_side pins off their edge"
result [expr {$wrong_layer == 0}] pin_layers "$wrong_layer pins off M4 and M6"
set order_ok 1
foreach first {0 8} {
    for {set number $first} {$number < $first + 7} {incr number} {
        if {$bottom($number) <= $top([expr {$number + 1}])} {
            set order_ok 0
        }
    }
}
result $order_ok pin_order "each edge's ports in ascending order from north to south, channels together"

# COMPLETION QUEUES
# Every register of a port's completion queue in its port's half of the core
# (ports 00 to 07 west of the centre line, 08 to 15 east of it).
set queue_registers 0
set queue_strays 0
set stray_ports {}
foreach inst [$block getInsts] {
    if {![regexp {^g_port\\?\[(\d+)\\?\]\.u_cpl_queue\.} [$inst getName] -> port]} continue
    incr queue_registers
    set box [$inst getBBox]
    if {$port < 8} {
        set ok [expr {[$box xMax] <= $centre_x}]
    } else {
        set ok [expr {[$box xMin] >= $centre_x}]
    }
    if {!$ok} {
        incr queue_strays
        dict incr stray_ports $port
        if {$queue_strays <= 5} {
            puts "  [$inst getName] lies in the other half"
        }
    }
}
set stray_ports [lsort -integer [dict keys $stray_ports]]
result [expr {$queue_registers > 0 && $queue_strays == 0}] completion_queues \
    "$queue_strays of $queue_registers completion queue cells outside their port's half (ports: [join $stray_ports {, }])"

# ROUTING LAYERS
set low $::env(MIN_ROUTING_LAYER)
set high $::env(MAX_ROUTING_LAYER)
result [expr {$low in {M1 M2} && $high eq "M7"}] routing_layers "signals on $low to $high"

# SCAN
set share [expr {$flops ? double($scan_flops) / $flops : 0}]
result [expr {$flops > 0 && $scan_flops == $flops}] scan_flops \
    [format "%d of %d flops are scan flops (%.1f%%)" $scan_flops $flops [expr {100 * $share}]]
set scan_enable [[$block findBTerm scan_en] getNet]
set unlinked 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master] && ![string match ICG* $master]} continue
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        incr unlinked
        continue
    }
    # The enable reaches the flops through repair's tree of buffers and
    # inverter pairs. Timing repair also uses the kit's clock inverters
    # (CKINVDC) there.
    set inversions 0
    set depth 0
    set driver [$net getFirstOutput]
    while {$net ne $scan_enable && $driver ne "NULL" && [incr depth] < 64} {
        set master [[[$driver getInst] getMaster] getName]
        if {[string match INV* $master] || [string match CKINVDC* $master]} {
            incr inversions
        } elseif {![string match BUF* $master]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
        set driver [$net getFirstOutput]
    }
    if {$net ne $scan_enable || $inversions % 2} {
        incr unlinked
    }
}
result [expr {$unlinked == 0}] scan_enable "$unlinked scan flops and clock gates whose SE does not follow scan_en"

if {$failures} {
    error "check_floorplan: $failures checks failed"
}
puts "check_floorplan: all checks passed, listed misses: $misses"
