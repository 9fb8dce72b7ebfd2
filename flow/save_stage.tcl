source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_DB) $::env(STAGE_SDC)

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def

# PLACED TIMING
# Wires by placement, clocks ideal, slow corner for setup and fast for hold.
if {[info exists ::env(STAGE_REPORT)]} {
    estimate_parasitics -placement
    set report $::env(STAGE_OUT).timing.rpt
    set block [ord::get_db_block]
    set cells 0
    set area 0.0
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

    set summary [format "cells %d\ncell_area_um2 %.1f\ncore_area_um2 %.1f\nwns_ps %.1f\ntns_ps %.1f\nhold_ps %.1f" \
        $cells $area $core_area [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
        [worst_slack -min -corner fast]]
    puts $summary
    set out [open $::env(STAGE_OUT).summary w]
    puts $out $summary
    close $out

    report_checks -path_delay max -corner slow -group_path_count 40 -format end > $report
    report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout cap slew} -digits 1 >> $report
    report_checks -path_delay min -corner fast -group_path_count 10 -format end >> $report
}
