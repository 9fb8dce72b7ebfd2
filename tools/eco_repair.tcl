# The ECO's repair sizes and buffers only its own few cells, whose area
# counts for little against the period, so it may spend more area for each
# picosecond than the repair's default trade.
set_opt_config -area_per_period 30
