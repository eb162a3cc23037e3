# Top detailed routing on the global route's guides

source [file dirname [info script]]/top_corners.tcl

# Route the global route's database, or the ECO's when ROUTE_STEP is eco
set step [expr {[info exists ::env(ROUTE_STEP)] ? $::env(ROUTE_STEP) : "route"}]
set input [dict get {route 5_1_grt eco 5_2_eco} $step]
set output [dict get {route 5_route eco 5_3_eco} $step]
read_db $results/$input.odb

# M8 has no signal tracks in global routing, yet pin access at the north
# edge left a guide or two on it (p6_req_data[44], p0_rsp_data[26]): move
# them to M7, where the pins are, so the wires stop at M7
set m7 [[ord::get_db_tech] findLayer M7]
set m8 [[ord::get_db_tech] findLayer M8]
set moved 0
foreach net [[ord::get_db_block] getNets] {
  foreach guide [$net getGuides] {
    if {[$guide getLayer] ne $m8} continue
    set box [$guide getBox]
    set via [$guide getViaLayer]
    odb::dbGuide_destroy $guide
    odb::dbGuide_create $net $m7 $via $box 0
    incr moved
  }
}
puts "top_droute: $moved guides moved from M8 to M7"

# Guide each DMA bus net straight down on M7 (top_dma_guides.tcl)
source [file dirname [info script]]/top_dma_guides.tcl
set straight [guide_dma_straight]
puts "top_droute: $straight DMA bus nets guided straight down on M7"
set_routing_layers -signal M2-M7 -clock M4-M7
# Stop after the pass numbered 11 and report what is left. The passes after
# it changed little (58 to 56 violations), and the next one grew to 49 GB
# and was killed for memory on this 47 GB machine. The ECO's route stops a
# pass earlier: its pass 11 ran as a stubborn-tiles pass and was killed at
# 49 GB.
set last_pass [dict get {route 11 eco 10} $step]
detailed_route -output_drc $results/reports/${output}_drc.rpt -droute_end_iter $last_pass -verbose 1
check_antennas
write_db $results/$output.odb
