# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Once the tree is built the file is read again with clock_tree_built set, so
# the clock turns propagated and the port budgets below follow the registers.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# MODE
# Shift mode holds scan_en high, so every scan flop takes its chain input and
# the SRAM wrappers hold their chip enables off.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The three macro models have a typical view only, so their own delays get
# 10% either way instead of 5%, and their setup and hold checks grow by 10%.
# A check reads only check derates, and a hold check takes the early one.
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only
set_timing_derate -early 1.10 -cell_check $typical_only
set_timing_derate -late 1.10 -cell_check $typical_only

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# The tester drives and samples every port 3 ns from the mean clock arrival.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set tester_inputs [get_ports -filter "direction == input" {p* ahb_* tick rst_n scan_in[*]}]
set tester_outputs [all_outputs]
set_input_delay {*}$outside -max 3000 $tester_inputs
set_input_delay {*}$outside -min 0 $tester_inputs
set_output_delay {*}$outside -max 3000 $tester_outputs
set_output_delay {*}$outside -min 0 $tester_outputs
