# Partition global route and repair

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/report.tcl
read_db $results/4_cts.odb
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Route signals on M2 to M6 and the clock on M4 to M6, where its wires were estimated
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_report_file $results/reports/congestion.rpt -congestion_iterations 50
estimate_parasitics -global_routing
report_stage 5_1_grt_before_repair
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $results/reports/grt_before_setup.rpt

# Repair at both corners on global-route parasitics
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 15 -max_buffer_percent 40
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $results/reports/congestion_repair.rpt

# Check antennas; ASAP7's technology LEF has no antenna rules
check_antennas -report_file $results/reports/grt_antennas.rpt
estimate_parasitics -global_routing
report_stage 5_1_grt
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $results/reports/grt_setup.rpt
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1 > $results/reports/grt_path.rpt
report_clock_skew
write_guides $results/route.guide
write_db $results/5_1_grt.odb
