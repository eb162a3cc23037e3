# tbu_port functional mode

# Main clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test controls held off
set_case_analysis 0 [get_ports scan_enable]
set_case_analysis 0 [get_ports test_mode]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Macros with a typical view alone
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Request and response, 425 ps at the top plus up to 150 ps of top wire
set_input_delay {*}$outside -max 575 [get_ports {req_valid req_data[*] rsp_ready}]
set_input_delay {*}$outside -min 0 [get_ports {req_valid req_data[*] rsp_ready}]
set_output_delay {*}$outside -max 575 [get_ports {req_ready rsp_valid rsp_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {req_ready rsp_valid rsp_data[*]}]

# Column node channels, reset and BIST
set_input_delay {*}$outside -max 470 [get_ports {rst_n miss_ready fault_ready dn_valid dn_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n miss_ready fault_ready dn_valid dn_data[*]}]
set_output_delay {*}$outside -max 470 [get_ports {miss_valid miss_data[*] fault_valid fault_data[*] dn_ready update_done invalidate_done bist_done bist_fail[*]}]
set_output_delay {*}$outside -min 0 [get_ports {miss_valid miss_data[*] fault_valid fault_data[*] dn_ready update_done invalidate_done bist_done bist_fail[*]}]

# Scan ports
set_input_delay {*}$outside -max 470 [get_ports {scan_in[*] scan_enable test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*] scan_enable test_mode}]
set_output_delay {*}$outside -max 470 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
