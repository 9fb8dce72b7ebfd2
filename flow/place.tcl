# SCAN ENABLE TREE
# scan_en is held by case analysis in functional mode, and repair leaves the
# nets of such ports alone, so it gets its buffer tree here, before the
# flow's own repair.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design -case_ports
