# FINAL FIGURES
# Runs after the flow's final report, with the extracted parasitics read.
# Slack per corner, cell counts by threshold voltage, the router's
# remaining DRC markers and the slew and capacitance violations go into one
# summary that CI and the README read.
set block [ord::get_db_block]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    incr cells
    if {[string match *_SL $master]} {
        incr slvt
    }
}

set drc 0
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
if {[file exists $drc_report]} {
    set stream [open $drc_report]
    foreach line [split [read $stream] \n] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr drc
        }
    }
    close $stream
} else {
    set drc unknown
}

# Sign-off judges the slew and capacitance limits with scan_en free too.
unset_case_analysis [get_ports scan_en]
set slew_violations [sta::max_slew_violation_count]
set cap_violations [sta::max_capacitance_violation_count]
set_case_analysis 0 [get_ports scan_en]

set summary [format "cells %d\nslvt_cells %d\nwns_ps %.1f\ntns_ps %.1f\nhold_ps %.1f\nhold_tns_ps %.1f\nroute_drc %s\nslew_violations %d\ncap_violations %d" \
    $cells $slvt [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner fast] [total_negative_slack -min -corner fast] $drc $slew_violations $cap_violations]
puts $summary
set stream [open $::env(RESULTS_DIR)/6_final.summary w]
puts $stream $summary
close $stream

set report $::env(RESULTS_DIR)/6_final.timing.rpt
report_clock_skew -setup -corner slow > $report
report_clock_skew -hold -corner fast >> $report
report_checks -path_delay max -corner slow -group_path_count 40 -format end >> $report
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 40 -format end >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report
