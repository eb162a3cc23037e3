# khamsin_tbu functional mode

# Main clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register ring clock, asynchronous to clk
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Test controls held off
set_case_analysis 0 [get_ports scan_enable]
set_case_analysis 0 [get_ports test_mode]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Library slew limit, which the partitions' view does not carry on its pins
set_max_transition 320 [current_design]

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
set ring_outside [at_mean_arrival ring_clk]

# DMA ports
set_input_delay {*}$outside -max 425 [get_ports {p*_req_valid p*_req_data[*] p*_rsp_ready}]
set_input_delay {*}$outside -min 0 [get_ports {p*_req_valid p*_req_data[*] p*_rsp_ready}]
set_output_delay {*}$outside -max 425 [get_ports {p*_req_ready p*_rsp_valid p*_rsp_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {p*_req_ready p*_rsp_valid p*_rsp_data[*]}]

# Walker port
set_input_delay {*}$outside -max 470 [get_ports {walk_req_ready walk_fill_valid walk_fill_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {walk_req_ready walk_fill_valid walk_fill_data[*]}]
set_output_delay {*}$outside -max 470 [get_ports {walk_req_valid walk_req_data[*] walk_fill_ready}]
set_output_delay {*}$outside -min 0 [get_ports {walk_req_valid walk_req_data[*] walk_fill_ready}]

# Register ring
set_input_delay {*}$ring_outside -max 1600 [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set_output_delay {*}$ring_outside -max 1600 [get_ports {ring_out_valid ring_out_data[*] ring_in_ready}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data[*] ring_in_ready}]

# Scan ports; chain 35 holds the ring_clk registers
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend clk_scan_in "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$outside -max 425 [get_ports [concat $clk_scan_in scan_enable test_mode]]
set_input_delay {*}$outside -min 0 [get_ports [concat $clk_scan_in scan_enable test_mode]]
set_output_delay {*}$outside -max 425 [get_ports $clk_scan_out]
set_output_delay {*}$outside -min 0 [get_ports $clk_scan_out]
set_input_delay {*}$ring_outside -max 425 [get_ports {scan_in[35]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$ring_outside -max 425 [get_ports {scan_out[35]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[35]}]

# Scan data is not timed for setup here. With scan_enable held at 0 the scan
# inputs reach only scan-data pins, which every flop ignores in this mode;
# scripts/scan_paths.py checks that fanout on the final netlists. The shift
# mode times these paths, and their hold stays checked.
set_false_path -setup -from [get_ports {scan_in[*]}]

# The scan outputs carry functional data in this mode, and the interface
# specification (Top-level ports) times them in scan shift alone
set_false_path -setup -to [get_ports {scan_out[*]}]

# Asynchronous resets. Each enters a reset synchronizer, so only its delay
# to the synchronizer is bounded, to one clk period, and hold is not checked.
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Reset gates of the DMA handshakes. The synchronizer output falls through
# the flop's asynchronous clear, timed from rst_n above. It rises while
# every partition still holds req_ready and rsp_valid at 0 (two more reset
# registers lie behind it), so its rise never reaches a DMA port. The top
# testbench's reset runs check at every edge that req_ready and rsp_valid
# stay 0 until the fifth edge after rst_n rises, three edges after the
# synchronizer opens the gates.
set_false_path -from [get_cells {u_clk_reset_sync.reset_stage2*}] \
  -to [get_ports {p*_req_ready p*_rsp_valid}]

# Ring crossings. Commands and results cross as held data qualified by a
# synchronized request, so every path between the two clocks is bounded to one
# clk period in each direction instead of being timed as synchronous.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
