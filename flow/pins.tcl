set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# HOST PORTS
# Ports 00 to 07 run down the west edge and 08 to 15 down the east edge, one
# slot of the core height each. Inside a slot the four channels follow one
# another, and the pins alternate between M4 and M6 so that each layer gets
# every other one. Pins sit on their layer's tracks (M4 0.012 + 0.048 n,
# M6 0.016 + 0.064 n).
set pin_length 0.4
set slot [expr {($core_top - $core_bottom) / 8}]

proc port_pins {number} {
    set name [format p%02d $number]
    set pins {}
    foreach {port width} {
        req_valid 1 req_data 64 req_ready 1
        snp_valid 1 snp_data 64 snp_ready 1
        ack_valid 1 ack_data 16 ack_credit 1
        cpl_valid 1 cpl_data 16 cpl_ready 1
    } {
        if {$width == 1} {
            lappend pins ${name}_$port
        } else {
            for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
                lappend pins "${name}_$port\[$bit\]"
            }
        }
    }
    return $pins
}

proc on_track {value offset pitch} {
    expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}

for {set number 0} {$number < 16} {incr number} {
    set pins [port_pins $number]
    set slot_top [expr {$core_top - ($number % 8) * $slot}]
    set step [expr {$slot / [llength $pins]}]
    if {$number < 8} {
        set x [expr {$pin_length / 2}]
    } else {
        set x [expr {$die_width - $pin_length / 2}]
    }
    set index 0
    foreach pin $pins {
        set y [expr {$slot_top - ($index + 0.5) * $step}]
        if {$index % 2 == 0} {
            place_pin -pin_name $pin -layer M4 -location [list $x [on_track $y 0.012 0.048]] \
                -pin_size [list $pin_length 0.024]
        } else {
            place_pin -pin_name $pin -layer M6 -location [list $x [on_track $y 0.016 0.064]] \
                -pin_size [list $pin_length 0.032]
        }
        incr index
    }
}

# SOUTH EDGE
# The AHB-Lite slave, tick, reset, clock and scan ports sit in one row about
# the centre of the south edge, around the gap between the banks. The clock
# takes the middle place, where its tree starts. M4 and M6 run along this
# edge, and the router reaches each pin by a via from the vertical layer
# above. A pin is 0.2 um along the edge and as deep as the layer's second
# width in its width table (0.12 um on M4, 0.16 um on M6), so that the via
# stands on a track clear of the die edge. Upright pins broke the width
# tables and right-way rules, and pins of least width left the vias'
# enclosures outside the die.
set south_pins {}
for {set bit 15} {$bit >= 0} {incr bit -1} { lappend south_pins "scan_in\[$bit\]" }
lappend south_pins scan_en ahb_hsel ahb_hwrite ahb_hready
for {set bit 1} {$bit >= 0} {incr bit -1} { lappend south_pins "ahb_htrans\[$bit\]" }
for {set bit 2} {$bit >= 0} {incr bit -1} { lappend south_pins "ahb_hsize\[$bit\]" }
for {set bit 11} {$bit >= 0} {incr bit -1} { lappend south_pins "ahb_haddr\[$bit\]" }
for {set bit 31} {$bit >= 16} {incr bit -1} { lappend south_pins "ahb_hwdata\[$bit\]" }
lappend south_pins tick clk rst_n
for {set bit 15} {$bit >= 0} {incr bit -1} { lappend south_pins "ahb_hwdata\[$bit\]" }
for {set bit 31} {$bit >= 0} {incr bit -1} { lappend south_pins "ahb_hrdata\[$bit\]" }
lappend south_pins ahb_hreadyout ahb_hresp
for {set bit 15} {$bit >= 0} {incr bit -1} { lappend south_pins "scan_out\[$bit\]" }

set clock_index [lsearch $south_pins clk]
set south_step 0.192
set south_length 0.2
set centre [expr {$die_width / 2}]
set index 0
foreach pin $south_pins {
    set x [expr {$centre + ($index - $clock_index) * $south_step}]
    if {$index % 2 == 0} {
        place_pin -pin_name $pin -layer M4 -location [list [on_track $x 0.012 0.048] 0.06] \
            -pin_size [list $south_length 0.12]
    } else {
        place_pin -pin_name $pin -layer M6 -location [list [on_track $x 0.016 0.064] 0.08] \
            -pin_size [list $south_length 0.16]
    }
    incr index
}
