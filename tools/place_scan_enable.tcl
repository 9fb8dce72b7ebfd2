# SCAN ENABLE TREE
# scan_en is held by case analysis in functional mode, and the tool's repair
# leaves the nets of such ports alone unless -case_ports (its own option)
# asks for them, so scan_en gets its buffer tree here, before the flow's own
# repair.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design -case_ports
