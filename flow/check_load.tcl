# CELLS, MACROS AND LAYOUT
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}

# ONE CORNER
# Every session times a single corner, so a clock's latency never mixes the
# libraries of two corners.
set corner $::env(CHECK_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_def $::env(CHECK_DEF)

# CONSTRAINTS
# The clock is propagated and the port budgets follow the built tree.
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# The SPEF is read after the constraints, so the port loads are timed with it.
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    set parasitics "extracted parasitics ([file tail $::env(CHECK_SPEF)])"

    # A SPEF whose names miss the layout's annotates almost nothing, and
    # the timer would go on without wires.
    sta::redirect_string_begin
    report_parasitic_annotation
    set annotation [sta::redirect_string_end]
    puts $annotation
    set nets [llength [[ord::get_db_block] getNets]]
    if {![regexp {Found (\d+) unannotated} $annotation -> unannotated] || $unannotated > $nets / 10} {
        error "check_load: the SPEF leaves most drivers without parasitics"
    }
} else {
    # Clock wires as the clock tree stage estimated them (M5), not at the
    # platform's default resistance, which is nearly three times as high.
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement-estimated parasitics"
}
puts "Corner $corner with $parasitics"
