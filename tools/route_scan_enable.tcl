# SCAN ENABLE TREE AFTER GLOBAL ROUTE
# The tree that placement built for scan_en is checked again with the
# global routes' parasitics. The tool's repair leaves case-held ports alone
# unless -case_ports (its own option) asks for them, so the flow's repair in
# this stage skipped them. A 20% slew margin covers the step from global
# to detailed routes.
global_route -start_incremental

# Timing repair rebuffered parts of the tree with small buffers and
# inverters, one of which drove 26 scan enable pins at 0.40 ns against the
# 0.32 ns limit after extraction. Every buffer and inverter of the tree gets
# at least the drive of BUFx4 or INVx4 first, and repair_design then works
# from there.
proc scan_enable_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        lappend found $inst
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found {*}[scan_enable_buffers [$output getNet]]
            }
        }
    }
    return $found
}
set upsized 0
foreach inst [scan_enable_buffers [[[ord::get_db_block] findBTerm scan_en] getNet]] {
    if {[regexp {^(BUF)x[23]_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> kind vt] ||
        [regexp {^(INV)x[12]_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> kind vt]} {
        $inst swapMaster [[ord::get_db] findMaster ${kind}x4_ASAP7_75t_$vt]
        incr upsized
    }
}
puts "Scan enable: $upsized buffers and inverters raised to a drive of 4"

estimate_parasitics -global_routing
repair_design -case_ports -slew_margin 20
detailed_placement
global_route -end_incremental
