# Every threshold flavour's cell LEF is read, whatever the flow used, so a
# DEF that holds SLVT cells still loads.
set lefs [concat $::env(SC_LEF) [lsort [glob $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef]] $::env(ADDITIONAL_LEFS)]
read_lef $::env(TECH_LEF)
foreach lef [lsort -unique $lefs] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set limit $::env(SLVT_LIMIT_PCT)

# COUNT
# Fill, decap and tap cells are physical only and are left out of the
# share. They are counted apart and shown.
array set count {R 0 L 0 SL 0 SRAM 0 other 0}
set physical 0
set physical_slvt 0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    regexp {_ASAP7_75t_(SL|SRAM|R|L)$} [$master getName] -> flavour
    if {![info exists flavour]} {
        set flavour other
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
        incr physical
        if {$flavour eq "SL"} {
            incr physical_slvt
        }
    } else {
        incr count($flavour)
    }
    unset flavour
}

set cells [expr {$count(R) + $count(L) + $count(SL) + $count(SRAM) + $count(other)}]
puts [format "Standard cells %d (fill, decap and tap cells left out: %d), macros %d" $cells $physical $macros]
foreach flavour {R L SL SRAM other} {
    set share [expr {$cells ? 100.0 * $count($flavour) / $cells : 0}]
    puts [format "  %-5s %7d  %5.1f%%" $flavour $count($flavour) $share]
}
set with_physical [expr {100.0 * ($count(SL) + $physical_slvt) / max(1, $cells + $physical)}]
puts [format "SLVT share with fill, decap and tap cells counted: %.1f%%" $with_physical]

if {$cells == 0 || $count(other)} {
    error "check_vt: $count(other) cells of unknown flavour among $cells"
}
set share [expr {100.0 * $count(SL) / $cells}]
if {$share > $limit} {
    puts [format "FAIL SLVT share %.1f%% of standard cells, limit %s%%" $share $limit]
    error "check_vt: SLVT share over the limit"
}
puts [format "PASS SLVT share %.1f%% of standard cells, limit %s%%" $share $limit]
