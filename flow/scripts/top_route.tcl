# Top global and detailed routing

source [file dirname [info script]]/top_corners.tcl
read_db $results/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_case_analysis [get_ports scan_enable]
set_false_path -from [get_ports scan_enable]
set_propagated_clock [all_clocks]

# Route signals on M2 to M7, clocks from M4; M8 and M9 carry power alone
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -guide_file $results/route.guide -congestion_iterations 30 \
  -congestion_report_file $results/reports/congestion.rpt -verbose

# Repair on global-route parasitics at both corners
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
detailed_placement -max_displacement {600 200}
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -guide_file $results/route.guide
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $results/5_1_grt.odb

# Route the wires
detailed_route -output_drc $results/reports/route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas
write_db $results/5_route.odb
