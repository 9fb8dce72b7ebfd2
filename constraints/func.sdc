# CLOCK
create_clock -name clk -period 952 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Once the tree is built the file is read again with clock_tree_built set, so
# the clock turns propagated and the port budgets below follow the registers.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# MODE
# Functional mode runs with scan shift off, so every scan flop takes its
# functional data input and every SRAM wrapper passes its chip enable.
set_case_analysis 0 [get_ports scan_en]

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
# Budgets count from the mean clock arrival at the registers once the tree
# is built, and from the clock source before that.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# HOST PORTS 00 TO 15
set host_inputs [get_ports {p*_req_valid p*_req_data[*] p*_snp_ready p*_ack_valid p*_ack_data[*] p*_cpl_ready}]
set host_outputs [get_ports {p*_req_ready p*_snp_valid p*_snp_data[*] p*_ack_credit p*_cpl_valid p*_cpl_data[*]}]
set_input_delay {*}$outside -max 500 $host_inputs
set_input_delay {*}$outside -min 0 $host_inputs
set_output_delay {*}$outside -max 480 $host_outputs
set_output_delay {*}$outside -min 0 $host_outputs

# AHB-LITE, TICK AND RESET
set south_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready tick rst_n}]
set south_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$outside -max 350 $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set_output_delay {*}$outside -max 350 $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs

# SCAN
# The chain ports share the south edge with the AHB-Lite pins and get their
# budget in functional mode, where the last flop of a chain still drives
# its scan output.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 350 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 350 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
