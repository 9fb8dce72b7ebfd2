set platform $::env(PLATFORM_DIR)
set out_dir [file dirname $::env(SYNTH_NETLIST)]

# LIBRARIES
# Slow corner only. The first Vt named gives the flops and the time unit,
# and the macros come last.
foreach vt $::env(SYNTH_VT) {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*]
    }
}
foreach macro {fakeram_256x64 fakeram7_256x34 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(SYNTH_VT) {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x34 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}

# CELLS
# Fractional drives crowd the pins, and every flop must have a scan twin
# (DFFHQNx* becomes SDFHx* after the floorplan). Scan flops and all clock
# gates but ICGx1 are kept for the later steps.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF*
    ICGx2_* ICGx2p67DC_* ICGx3_* ICGx4_* ICGx4DC_* ICGx5_* ICGx5p33DC_* ICGx6p67DC_* ICGx8DC_*
}
set_thread_count $::env(SYNTH_THREADS)

# Each constant output (the zero and opcode bits of the snoop and completion
# words, ahb_hresp) gets a tie cell of its own, which placement puts beside
# its pin. One shared tie net ran across the whole die to 177 pins.
set_tie_cells -per_port

# DESIGN
read_rtl -top $::env(SYNTH_TOP) -language 1364-2005 {*}$::env(SYNTH_SOURCES)

# REGISTERS
# Registers stay as written, also where they are constant or equal from reset
# on, so that sign-off's register checks find every one of them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

# Up to 32 registers share a gate, as many as one leaf buffer of the tree
# drives. Left to the gate's own drive, synthesis stopped at about six, and
# the tree then put a BUFx12 behind nearly every one of 2,514 gates.
if {$::env(SYNTH_CLOCK_GATING)} {
    set_clock_gating -cells ICGx1_ASAP7_75t_$::env(SYNTH_PRIMARY_VT) -max_bits 32
}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
file mkdir $out_dir
set stage_args {}
if {$::env(SYNTH_STAGES) ne ""} {
    file delete -force $::env(SYNTH_STAGES)
    set stage_args [list -stages $::env(SYNTH_STAGES)]
}
synthesize -effort medium {*}$stage_args

# REPORTS
report_results > $out_dir/synth_results.txt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt

# RESULTS
write_netlist $::env(SYNTH_NETLIST)
write_register_record [file rootname $::env(SYNTH_NETLIST)].registers.tsv
if {$::env(SYNTH_STAGES) ne ""} {
    write_hints $::env(SYNTH_STAGES)
}
