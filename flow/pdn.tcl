# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RAILS AND M9 STRAPS
# M1 and M2 rails on the rows, M9 straps above, and via stacks between them,
# so M3 to M7 carry no supply wires of their own. The stacks are two cuts
# wide with metal of least width on the layers between, to keep the signal
# tracks open. Cut pitches of 0.114 um keep the V6 and V8 cuts at the rule's
# spacing, which the default pitch (34 nm) breaks.
define_pdn_grid -name rails -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid rails -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid rails -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid rails -layer M9 -width 0.8 -pitch 5.4 -offset 1.35
add_pdn_connect -grid rails -layers {M1 M2}
add_pdn_connect -grid rails -layers {M2 M9} -max_columns 2 -cut_pitch 0.114 \
    -min_width_layers {M3 M4 M5 M6 M7 M8}

# Every macro has its supplies as M4 stripes across its width. The M9 straps
# that cross a macro drop a via stack onto each stripe of their net.
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo 2
add_pdn_connect -grid macros -layers {M4 M9} -max_rows 1 -max_columns 2 -cut_pitch 0.114 \
    -min_width_layers {M5 M6 M7 M8}
pdngen

# M8 STRAPS
# The M8 straps run along the rails, so they must come after the stacks: a
# strap over a rail of the other net would cut every stack of that rail. Each
# strap is 0.16 um wide and centred on a rail of its own net (VSS on even,
# VDD on odd multiples of 0.27 um above the core edge), and the set repeats
# every 22 rows. The offset is to the strap's centre: at 0.46 um every strap
# overlapped the other net's stacks, was cut into floating pieces and
# removed, and VDD fell apart into a west and an east half, joined by no
# rail across the central RAMs.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name straps -voltage_domains CORE
add_pdn_stripe -grid straps -layer M8 -width 0.16 -spacing 2.81 -pitch 5.94 -offset 0.54 -starts_with GROUND
add_pdn_stripe -grid straps -layer M9 -width 0.8 -pitch 5.4 -offset 1.35
add_pdn_connect -grid straps -layers {M8 M9} -cut_pitch 0.114
