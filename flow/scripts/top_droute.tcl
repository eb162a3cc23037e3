# Top detailed routing on the global route's guides

source [file dirname [info script]]/top_corners.tcl

# Route the global route's database, or the ECO's when ROUTE_STEP is eco
set step [expr {[info exists ::env(ROUTE_STEP)] ? $::env(ROUTE_STEP) : "route"}]
set input [dict get {route 5_1_grt eco 5_2_eco eco2 5_4_eco2 eco3 5_6_eco3 eco4 5_8_eco4} $step]
set output [dict get {route 5_route eco 5_3_eco eco2 5_5_eco2 eco3 5_7_eco3 eco4 5_9_eco4} $step]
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

# Guide each DMA bus net straight down on M7 (top_dma_guides.tcl), but for
# those that the third ECO round guided alone in a column with a spacing
# rule (top_eco.tcl)
source [file dirname [info script]]/top_dma_guides.tcl
set dma_nets {}
set spaced 0
foreach net [dma_bus_nets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "eco_m7_spaced"} {
    incr spaced
    continue
  }
  lappend dma_nets $net
}
puts "top_droute: $spaced DMA bus nets keep the ECO's guides"
set straight [guide_dma_straight $dma_nets]
puts "top_droute: $straight DMA bus nets guided straight down on M7"
set_routing_layers -signal M2-M7 -clock M4-M7

# ECO_NO_ACCESS: pins that a previous start of this route stopped on with no
# access point (DRT-1231), as the router printed them. Destroy the wires of
# every net on their cells and on the cells within 2 um, so that the router
# reaches those pins afresh. The ninth pass's ECO route stopped in its pass
# 2 on a scan-enable pin of a miss-arbiter register that the ECO had not
# touched (DRT-1231).
if {$step in {eco eco2 eco3 eco4} && [info exists ::env(ECO_NO_ACCESS)] && $::env(ECO_NO_ACCESS) ne ""} {
  set block [ord::get_db_block]
  set reach [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
  set cleared 0
  set pins [regexp -all -inline {\S+} $::env(ECO_NO_ACCESS)]
  foreach pin $pins {
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ ""} $name]] }
    if {$inst eq "NULL"} { error "top_droute: no cell $name for pin $pin" }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    foreach other [$block getInsts] {
      set b [$other getBBox]
      if {[[$other getMaster] isBlock] || [$b xMax] < $x0 || [$b xMin] > $x1 || [$b yMax] < $y0 || [$b yMin] > $y1} continue
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
  }
  puts "top_droute: wires of $cleared nets destroyed around [llength $pins] pins without access"
}
# Stop every route after the pass numbered 6 and report what is left. Once
# fewer than 100 violations remain the router turns to guide-tile and then
# stubborn-tile passes, and at ten threads a stubborn-tile pass grows past
# 48 GB on this 47 GB machine (pass 7 of the route, pass 8 of the first ECO
# round's route, both killed for memory). The next round and the final
# stage's trim of grid vias take what is left.
set last_pass 6
detailed_route -output_drc $results/reports/${output}_drc.rpt -droute_end_iter $last_pass -verbose 1
check_antennas
write_db $results/$output.odb
