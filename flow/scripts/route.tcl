# Partition detailed route

source [file dirname [info script]]/corners.tcl
read_db $results/5_1_grt.odb
read_guides $results/route.guide
set_routing_layers -signal M2-M6 -clock M4-M6

# Route on M1 to M6 only: M1 for pin access, signals from M2
detailed_route -output_drc $results/reports/route_drc.rpt -output_maze $results/maze.log \
  -droute_end_iter 64 -verbose 1
check_antennas -report_file $results/reports/route_antennas.rpt
write_db $results/5_route.odb
