# Removal of the asynchronous resets at their synchronizers, timed in the
# flow as the shift mode times it at sign-off: a reset input changes no
# earlier than the mean clock arrival at the registers. The functional
# constraints leave the resets' hold out, since they are asynchronous there,
# so without this no repair saw the shift mode's removal check, which the
# fourth pass missed by 56.4 ps (rst_n into u_clk_reset_sync). Sourced after
# the functional SDC by each stage that repairs.
source /opt/signoff/sdc.tcl
unset_path_exceptions -hold -from [get_ports {rst_n ring_rst_n}]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival ring_clk] -min 0 [get_ports ring_rst_n]
