# PORT-REGISTER SKEW ON THE ROUTED LAYOUT
# The tree is built to a skew limit, but placement and detailed routes
# spread the port registers' clock arrivals around it; the port budgets
# count from their mean, and the plan holds them within SKEW_LIMIT_PS (30)
# at each corner. This step runs in the hold step's session (both corners
# loaded, so an arrival is the slow corner's), and where the port
# registers spread over more than ECO_SKEW_TARGET_PS it moves the clock
# leaves of the outliers: a leaf buffer whose port
# registers come late by more than half the target from the mean takes the
# SLVT twin of its cell, and one whose registers come early takes the RVT
# twin. Twins share the footprint and the pins, so no wire changes; the hold
# repair that follows sees the new arrivals. A leaf is changed once, and at
# most ECO_SKEW_ROUNDS rounds run.
source [file join [file dirname [info script]] port_registers.tcl]

# The spread is read as the port-register check reads it: with parasitics
# extracted from a written DEF in a session of its own (flow/extract.tcl).
# On the layout of run cells_02b the extraction of the open database (the
# hold step's) put the port registers 4.9 to 8.5 ps earlier than that of
# its written DEF, and their spread 3.6 ps narrower (24.7 against 28.3 ps);
# the cause was not traced. The hold step reads its own parasitics again
# afterwards.
set skew_dir [file dirname $::env(SAVE_AS)]
write_def $skew_dir/eco_skew.def
if {[catch {exec env CHECK_DEF=$skew_dir/eco_skew.def SPEF_OUT=$skew_dir/eco_skew.spef \
                $::env(OPENROAD_EXE) -exit -no_init [file join [file dirname [info script]] extract.tcl] \
                > $skew_dir/eco_skew_extract.log 2>@1} message]} {
    error "eco_port_skew: extraction of the written DEF failed ($message); see $skew_dir/eco_skew_extract.log"
}
foreach corner {slow fast} {
    read_spef -corner $corner $skew_dir/eco_skew.spef
}

proc eco_port_arrivals {registers clock_pins} {
    set arrivals {}
    foreach instance [dict keys $registers] {
        lappend arrivals [list [expr {[get_property [dict get $clock_pins $instance] arrival_max_rise]}] $instance]
    }
    return [lsort -real -index 0 $arrivals]
}

proc eco_port_spread {arrivals} {
    set sum 0.0
    foreach entry $arrivals {
        set sum [expr {$sum + [lindex $entry 0]}]
    }
    return [list [expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}] [expr {$sum / [llength $arrivals]}]]
}

set skew_target $::env(ECO_SKEW_TARGET_PS)
set skew_block [ord::get_db_block]
set skew_db [ord::get_db]
lassign [port_registers [get_ports -filter "direction == input" {p* ahb_*}] \
             [get_ports -filter "direction == output" {p* ahb_*}] skew_clock_pins skew_reached skew_outputs] \
    skew_registers
if {[dict size $skew_registers] == 0} {
    error "eco_port_skew: no port registers found"
}
set skew_arrivals [eco_port_arrivals $skew_registers $skew_clock_pins]
lassign [eco_port_spread $skew_arrivals] skew_before skew_mean
set skew_changed [dict create]
set skew_rounds 0
set skew_now $skew_before
while {$skew_now > $skew_target && $skew_rounds < $::env(ECO_SKEW_ROUNDS)} {
    incr skew_rounds
    set swaps 0
    foreach entry $skew_arrivals {
        lassign $entry arrival instance
        if {$arrival > $skew_mean + $skew_target / 2.0} {
            set from _L
            set to _SL
        } elseif {$arrival < $skew_mean - $skew_target / 2.0} {
            set from _L
            set to _R
        } else {
            continue
        }
        set net [[[$skew_block findInst $instance] findITerm CLK] getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set leaf [$driver getInst]
        set master [[$leaf getMaster] getName]
        if {[dict exists $skew_changed [$leaf getName]] || ![regexp "^(BUFx\\d+_ASAP7_75t)$from\$" $master -> stem]} continue
        set twin [$skew_db findMaster $stem$to]
        if {$twin eq "NULL"} {
            error "eco_port_skew: no cell $stem$to"
        }
        $leaf swapMaster $twin
        dict set skew_changed [$leaf getName] "$master $stem$to"
        incr swaps
    }
    if {$swaps == 0} break
    set skew_arrivals [eco_port_arrivals $skew_registers $skew_clock_pins]
    lassign [eco_port_spread $skew_arrivals] skew_now skew_mean
    puts [format "ECO port skew: round %d, %d leaves changed, port registers spread over %.1f ps" $skew_rounds $swaps $skew_now]
}
set summary [format "port_registers %d\nport_skew_before_ps %.1f\nport_skew_after_ps %.1f\nleaves_changed %d\nrounds %d" \
    [dict size $skew_registers] $skew_before $skew_now [dict size $skew_changed] $skew_rounds]
puts $summary
set out [open $skew_dir/eco_port_skew.summary w]
puts $out $summary
dict for {leaf change} $skew_changed {
    puts $out "leaf $leaf $change"
}
close $out
