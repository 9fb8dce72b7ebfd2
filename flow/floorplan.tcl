set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# CORE SIZE
# Every plain flop is counted at the area of its scan twin, since the scan
# swap comes right after the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    }
    set cell_area [expr {$cell_area + $area}]
}

set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_WIDTH_OVER_HEIGHT)
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# Width on 0.432 um (8 sites, 9 M4 tracks), height on 2.16 um (8 rows,
# 45 M4 tracks), so that macros flush with an edge keep their pins on track.
set width [expr {ceil(sqrt($core_area * $aspect) / 0.432) * 0.432}]
set height [expr {ceil($width / $aspect / 2.16) * 2.16}]
if {[info exists ::env(CORE_SIZE)] && $::env(CORE_SIZE) ne ""} {
    puts [format "Floorplan: the utilization target asks for a core of %.2f x %.2f um" $width $height]
    lassign $::env(CORE_SIZE) width height
}
set margin $::env(CORE_MARGIN)
set core_right [expr {$margin + $width}]
set core_top [expr {$margin + $height}]

set ::env(DIE_AREA) [list 0 0 [expr {$core_right + $margin}] [expr {$core_top + $margin}]]
set ::env(CORE_AREA) [list $margin $margin $core_right $core_top]
unset ::env(CORE_UTILIZATION)
puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.3f" \
    $cell_area $macro_area $width $height [expr {($cell_area + $macro_area) / ($width * $height)}]]

# BANK ARRANGEMENT
# The first half of the banks stands along the north edge and the second
# half along the south edge, each bank as two columns of two ways around a
# 20 um logic channel. The left column is mirrored so that both columns face
# the channel. Neighbouring banks stand one halo pair apart, and the centre
# of each row keeps a 10 um gap.
set banks [expr {[llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] fakeram_256x64]] / 4}]
set per_row [expr {$banks / 2}]
set way_width 16.72
set way_height 42.0
set channel 20.0
set halo 2.0
# The two ways of a column stand 0.576 um apart (12 M4 and 9 M6 tracks, so
# that the pins stay on track). Abutting, the top pin of the lower way could
# only be reached by a wire touching the upper way.
set way_gap 0.576
set bank_gap [expr {2 * $halo}]
set centre_gap 10.0
set bank_width [expr {2 * $way_width + $channel}]
set row_width [expr {$per_row * $bank_width + ($per_row - 2) * $bank_gap + $centre_gap}]
set strip [expr {($width - $row_width) / 2}]
if {$strip - $halo < 14.0} {
    error "edge strips of [format %.2f $strip] um leave rows under 14 um beside the banks"
}

proc grid {value pitch} {
    expr {round($value / $pitch) * $pitch}
}

proc place_fixed {name x y orient} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    set halo [expr {round(2.0 * $dbu)}]
    odb::dbBox_create $inst $halo $halo $halo $halo
}

for {set bank 0} {$bank < $banks} {incr bank} {
    set column [expr {$bank % $per_row}]
    set x [expr {$margin + $strip + $column * ($bank_width + $bank_gap)}]
    if {$column >= $per_row / 2} {
        set x [expr {$x - $bank_gap + $centre_gap}]
    }
    set left [grid $x 0.048]
    set right [grid [expr {$x + $way_width + $channel}] 0.048]
    if {$bank < $per_row} {
        set upper [expr {$core_top - $way_height}]
        set lower [expr {$upper - $way_height - $way_gap}]
    } else {
        set lower $margin
        set upper [expr {$margin + $way_height + $way_gap}]
    }
    set prefix "g_bank\[$bank\].u_bank.g_way"
    place_fixed "$prefix\[0\].u_way.u_macro" $left $upper MY
    place_fixed "$prefix\[1\].u_way.u_macro" $left $lower MY
    place_fixed "$prefix\[2\].u_way.u_macro" $right $upper R0
    place_fixed "$prefix\[3\].u_way.u_macro" $right $lower R0
}

# CENTRAL BAND
# The ownership RAM sits west of the centre and the payload RAM east of it,
# with the egress logic between them. Both stand, because turned by 90
# degrees their M4 pins face down and lose router access.
set centre_x [expr {$margin + $width / 2}]
set centre_y [expr {$margin + $height / 2}]
set band [expr {$height - 4 * $way_height - 2 * $way_gap - 2 * $halo}]
if {$band < $way_height + 2 * $halo} {
    error "central band of [format %.2f $band] um is too low for the ownership RAM standing"
}
place_fixed u_owner.u_table.u_macro [grid [expr {$centre_x - 8.93 - 12}] 0.048] \
    [grid [expr {$centre_y - 21}] 0.048] MY
place_fixed u_payload.u_macro [grid [expr {$centre_x + 12}] 0.048] \
    [grid [expr {$centre_y - 14}] 0.048] R0

# KEEP-OUTS
# The south pins reach the central band through the gap at the centre of
# the south row, so no cell may stand there. The north gap is blocked alike, because its
# rows are too short to get taps.
set gap_low [expr {round(($centre_x - $centre_gap / 2 + $halo) * $dbu)}]
set gap_high [expr {round(($centre_x + $centre_gap / 2 - $halo) * $dbu)}]
set row_depth [expr {round((2 * $way_height + $way_gap + $halo) * $dbu)}]
set south [odb::dbBlockage_create $block $gap_low [expr {round($margin * $dbu)}] \
    $gap_high [expr {round($margin * $dbu) + $row_depth}]]
set north [odb::dbBlockage_create $block $gap_low [expr {round($core_top * $dbu) - $row_depth}] \
    $gap_high [expr {round($core_top * $dbu)}]]

# The ownership and payload RAMs face each other across the egress logic,
# and their pin edges take about 80 wires each. A further 2 um beside each
# pin edge stays free of cells, so that the wires can leave on M4 and M6.
set owner_box [[$block findInst u_owner.u_table.u_macro] getBBox]
odb::dbBlockage_create $block [expr {[$owner_box xMax] + round($halo * $dbu)}] [$owner_box yMin] \
    [expr {[$owner_box xMax] + round(2 * $halo * $dbu)}] [$owner_box yMax]
set payload_box [[$block findInst u_payload.u_macro] getBBox]
odb::dbBlockage_create $block [expr {[$payload_box xMin] - round(2 * $halo * $dbu)}] [$payload_box yMin] \
    [expr {[$payload_box xMin] - round($halo * $dbu)}] [$payload_box yMax]
