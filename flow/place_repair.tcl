# SETUP REPAIR
# Timing repair on the placed netlist under ideal clocks, then legalisation.
# Hold waits for the clock tree. The cell bars live in the session only, so
# they are set again here.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
estimate_parasitics -placement
