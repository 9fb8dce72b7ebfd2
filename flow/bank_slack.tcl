source [file join [file dirname [info script]] check_load.tcl]

# REGISTER GROUPS
# Groups are found by instance name among the flops. A pattern that matches
# no flop stops the report, because its row would read as met.
set flops [dict create]
foreach cell [all_registers -edge_triggered -cells] {
    dict set flops [get_full_name $cell] $cell
}

proc group {label args} {
    upvar flops flops
    set cells {}
    foreach pattern $args {
        foreach name [dict keys $flops $pattern] {
            lappend cells [dict get $flops $name]
        }
    }
    if {![llength $cells]} {
        error "bank_slack: no register matches $label ($args)"
    }
    return $cells
}

# The bank count comes from the sharer-table ways, four to a bank, so a bank
# whose registers were renamed cannot drop out of the table unseen.
set ways [llength [lsearch -all -exact [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}] fakeram_256x64]]
if {$ways == 0 || $ways % 4} {
    error "bank_slack: $ways sharer-table ways, not four to a bank"
}
set banks {}
for {set bank 0} {$bank < $ways / 4} {incr bank} {
    lappend banks $bank
}

# The crossbar has no data register of its own: the granted queue head
# travels from the ingress registers through the crossbar mux into the bank.
set crossbar [group crossbar {g_port\[*\].u_ingress.*} {u_xbar_west.*} {u_xbar_east.*}]
set egress [group egress {u_egress.*} {g_port\[*\].u_snoop_queue.*}]

# WORST PATHS
# Setup is read at the slow corner and hold at the fast one, each in a
# session of its own (BANK_CHECK).
set check $::env(BANK_CHECK)
set delay [dict get {setup max hold min} $check]

# Paths end at the flops' data pins. The scan inputs are left to shift
# mode, since their hold paths are not the banks' data paths.
proc worst {from cells} {
    upvar delay delay
    set to [get_pins -of_objects $cells -filter "name == D"]
    set ends [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        error "bank_slack: no timed path between the groups"
    }
    set end [lindex $ends 0]
    set failing [llength [find_timing_paths -from $from -to $to -path_delay $delay -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1]]
    list [get_property $end slack] $failing [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]
}

set rows {}
foreach bank $banks {
    set fifo [group "bank $bank side FIFOs" "g_bank\\\[$bank\\\].u_bank.west_fifo_*" "g_bank\\\[$bank\\\].u_bank.east_fifo_*"]
    set registers [group "bank $bank" "g_bank\\\[$bank\\\].u_bank.*"]
    lappend rows [list $bank "crossbar to bank" {*}[worst $crossbar $fifo]]
    lappend rows [list $bank "bank to egress" {*}[worst $registers $egress]]
}

# TABLE
# Slack in the libraries' unit (ps)
set header [list Bank Paths "Slack (ps)" "Failing" "Worst start" "Worst end"]
set table [list $header]
foreach row $rows {
    lassign $row bank paths slack failing start end
    lappend table [list $bank $paths [format %.1f $slack] $failing $start $end]
}
set widths {}
for {set column 0} {$column < [llength $header]} {incr column} {
    set width 0
    foreach line $table {
        set width [expr {max($width, [string length [lindex $line $column]])}]
    }
    lappend widths $width
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
set title "Per-bank $check slack"
set lines [list $title [string repeat = [string length $title]] ""]
lappend lines "Worst $check slack of the paths into and out of each bank of"
lappend lines "[file tail $::env(CHECK_DEF)], at the $corner corner with $parasitics."
lappend lines "Crossbar to bank: ingress queue and crossbar registers to the bank's side"
lappend lines "FIFOs. Bank to egress: the bank's registers to the egress and snoop queues."
lappend lines "" $rule
foreach line $table {
    set cells {}
    foreach value $line width $widths {
        lappend cells [format "%-*s" $width $value]
    }
    lappend lines [string trimright [join $cells "  "]]
    if {$line eq $header} {
        lappend lines $rule
    }
}
lappend lines $rule

set out [open $::env(BANK_REPORT) w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
