# SETUP REPAIR
# Timing repair on the placed netlist under ideal clocks, then legalisation.
# Hold waits for the clock tree. The cell bars live in the session only, so
# they are set again here.
set_dont_use $::env(DONT_USE_CELLS)

# PORT BUFFERS
# Every signal port keeps the buffer that the flow gave it. Repair removed
# the one of p00_cpl_ready to win a few picoseconds, which left the port
# driving logic directly.
set block [ord::get_db_block]
set kept 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set inst [[lindex $iterms 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        incr kept
    }
}
puts "Place repair: $kept port buffers kept"

estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
estimate_parasitics -placement

# PORT DRIVERS AND LOADS AFTER REPAIR
# The placer's and this stage's repairs may leave a port on an inverter of
# their own instead of its buffer. Each port's single buffer or inverter
# is kept from here on, so that later repairs cannot take it out and leave
# the port on logic: in one layout the global-route repair rebuilt the
# inverter at p06_cpl_ready into the logic behind it (run cells_02c).
set kept_after 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set inst [[lindex $iterms 0] getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        incr kept_after
    }
}
puts "Place repair: $kept_after more port buffers and inverters kept after repair"
