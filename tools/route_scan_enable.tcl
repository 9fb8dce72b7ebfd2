# SCAN ENABLE TREE AFTER GLOBAL ROUTE
# The tree that placement built for scan_en is checked again with the
# global routes' parasitics. The tool's repair leaves case-held ports alone
# unless -case_ports (its own option) asks for them, so the flow's repair in
# this stage skipped them. A 20% slew margin covers the step from global
# to detailed routes.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -case_ports -slew_margin 20
detailed_placement
global_route -end_incremental
