set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE
set scan_port [$block findBTerm scan_en]
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_port connect $scan_enable
}

# FLOPS
# ASAP7's SDFHx* is DFFHQNx* with a scan mux: the same CLK, D and QN. Each
# flop keeps its name, place and placement group. Until the chains are
# stitched, a flop's scan input reads its own output, so shift mode has a
# defined value.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $name -> drive vt]} continue
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $inst_name]
    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_enable
    if {$group ne "NULL"} {
        $group addInst $scan
    }
    if {[dict get $nets QN] ne "NULL"} {
        [$scan findITerm SI] connect [dict get $nets QN]
    }
    incr swapped
}

# CLOCK GATES
# Synthesis ties the gates' test enable low. Shift mode must clock every
# register, so the test enable follows scan_en.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    set old [$test_enable getNet]
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates
    if {$old ne "NULL" && [llength [$old getITerms]] == 1} {
        set tie [[lindex [$old getITerms] 0] getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $old
        }
    }
}

# CHECK
set plain 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|ASYNC)} $master]} {
        incr plain
        puts "Scan: no scan twin for [$inst getName] ($master)"
    }
}
puts "Scan: $swapped flops swapped, $gates clock gates on scan_en, $plain flops without scan"
if {$plain > 0} {
    error "scan swap left $plain flops without a scan twin"
}
