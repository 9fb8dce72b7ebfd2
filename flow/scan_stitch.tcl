source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place_unstitched.odb 3_place.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chains 16

# FLOP ORDER
# The flops are walked column by column in a serpentine, up one column and
# down the next, and the walk is cut into 16 runs of equal length, so each
# chain covers one vertical slab of the die and neighbours sit next to
# each other.
set core [$block getCoreArea]
set column_width [expr {round(4.32 * $dbu)}]
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set column [expr {($x - [$core xMin]) / $column_width}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend flops [list $column $key $x $inst]
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]
if {$total < $chains} {
    error "scan stitch: only $total scan flops"
}

# PORT BUFFERS
# Each scan port gets a buffer of its own beside its pin, so the port net
# stays short and legalisation puts the buffer in a free site.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

# A scan output is tied low in the RTL. Once the chain drives its port, the
# tie cell drives nothing, and it goes with its net, which would otherwise
# keep the port's name and read as a second driver of the port.
proc release_tie {net} {
    if {[llength [$net getBTerms]] != 0} {
        return
    }
    set ties {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] || ![string match TIE* [[$inst getMaster] getName]]} {
            return
        }
        lappend ties $inst
    }
    foreach inst $ties {
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
}

proc port_buffer {port_name inst_name} {
    upvar block block buffer_master buffer_master
    set bterm [$block findBTerm $port_name]
    set old [$bterm getNet]
    if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 1} {
        set port_net $old
    } else {
        if {$old ne "NULL"} {
            $bterm disconnect
            release_tie $old
        }
        set port_net [odb::dbNet_create $block $port_name]
        if {$port_net eq "NULL"} {
            set port_net [odb::dbNet_create $block "${inst_name}_port"]
        }
        $bterm connect $port_net
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set buffer [odb::dbInst_create $block $buffer_master $inst_name]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], ([$box xMin] + [$box xMax]) / 2)}]
    set y [expr {max([$core yMin], [$box yMin])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return [list $buffer $port_net]
}

# STITCH
# chain c takes flops [first, first + length). The scan input feeds the
# first flop's SI, every later SI reads the QN before it, and the last QN
# drives the scan output. ASAP7's scan flop has only QN, so every stage
# inverts.
set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
    set members [lrange $flops $first [expr {$first + $length - 1}]]
    incr first $length

    lassign [port_buffer "scan_in\[$chain\]" "scan_in_buffer_$chain"] buffer port_net
    [$buffer findITerm A] connect $port_net
    set previous [odb::dbNet_create $block "scan_chain_${chain}_head"]
    [$buffer findITerm Y] connect $previous

    foreach member $members {
        set inst [lindex $member 3]
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${chain}_[$inst getName]"]
            [$inst findITerm QN] connect $previous
        }
    }

    lassign [port_buffer "scan_out\[$chain\]" "scan_out_buffer_$chain"] buffer port_net
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    puts "Scan: chain $chain has $length flops"
}

# SUPPLIES AND LEGALISATION
global_connect
detailed_placement
check_placement

# CHECK
# Every scan flop must sit in exactly one chain, reading a net that some
# cell drives.
set open 0
foreach member $flops {
    set net [[[lindex $member 3] findITerm SI] getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL" && [llength [$net getBTerms]] == 0} {
        incr open
    }
}
puts "Scan: $total flops in $chains chains, $open scan inputs left open"
if {$open} {
    error "scan stitch left $open scan inputs open"
}

orfs_write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(STAGE_OUT).def
write_db $::env(STAGE_OUT).odb
