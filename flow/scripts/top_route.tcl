# Top global routing

source [file dirname [info script]]/top_corners.tcl
read_db $results/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
source [file dirname [info script]]/top_rc.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_case_analysis [get_ports scan_enable]
set_false_path -from [get_ports scan_enable]

# Keep the reset inputs' test bypass off the outputs. Once repair buffers
# the constant test_mode net, the timer no longer sees the bypass held off
# and reports ring_rst_n to ring_in_ready against the ring output budget.
set_false_path -from [get_ports {rst_n ring_rst_n}] -to [all_outputs]
set_propagated_clock [all_clocks]

# Buffer the partitions' outputs at their pins and upsize the input port
# buffers of the DMA bus nets (top_dma_buffers.tcl), then legalize
source [file dirname [info script]]/top_dma_guides.tcl
source [file dirname [info script]]/top_dma_buffers.tcl
buffer_dma_nets BUFx6f_ASAP7_75t_R
detailed_placement
check_placement -verbose

# Route signals on M2 to M7, clocks from M4; M8 and M9 carry power alone.
# The global router treats a layer as unreachable where the layers below it
# are blocked and the one above it lies outside the routing range: with M7
# as the top routing layer it gave M7 no tracks over the partitions (GRT-0053
# counted 1,152,709 M7 resources, against 2,346,109 with M8 in the range),
# and every net that crosses a partition went on M3 or M5 through it. M8 is
# therefore in the range with all of its tracks taken away, and detailed
# routing stops at M7.
set_routing_layers -signal M2-M8 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M6 0.15
set_global_routing_layer_adjustment M7 0.05
set_global_routing_layer_adjustment M8 1.0

# Halve M3 and M5 in the vertical channels beside the partitions. The
# router sent 800 of the 1,048 DMA bus nets down those channels on M3 and
# M5 and along the middle channel, instead of straight over the partitions
# on M7; with this it takes about half of them over the partitions, and
# overflow on M2, M4 and M6 fell from 740 to 102. The middle channel's
# south part keeps its layers for the clock trunk and the ring node.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc partition_box {index} {
  global block dbu
  set box [[$block findInst u_port$index] getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set edges [list 0.0]
foreach index {0 2 4 6} {
  lassign [partition_box $index] x0 - x1
  lappend edges [expr {$x0 - 0.5}] [expr {$x1 + 0.5}]
}
lappend edges $die_width
lassign [partition_box 0] - south_y0 - south_y1
lassign [partition_box 1] - north_y0 - north_y1
foreach {x0 x1} $edges gap {0 1 2 3 4} {
  foreach {y0 y1} [list $south_y0 $south_y1 $north_y0 $north_y1] {
    if {$gap == 2 && $y0 == $south_y0} continue
    foreach layer {M3 M5} {
      set_global_routing_region_adjustment [list $x0 $y0 $x1 $y1] -layer $layer -adjustment 0.5
    }
  }
}

# Keep M6 off the partitions' edge strips that their abstract leaves
# open: 0.54 um at the east and west edges and 0.517 um at the edge away
# from the pins, beside the ends of the partition's M6 supply rails. The
# seventh pass's router put signal vias there and left four M6 shorts
# against u_port3's and u_port5's VSS.
set m6 [[ord::get_db_tech] findLayer M6]
set strips 0
foreach index {0 1 2 3 4 5 6 7} {
  set inst [$block findInst u_port$index]
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set side [expr {round(0.54 * $dbu)}]
  set edge [expr {round(0.517 * $dbu)}]
  odb::dbObstruction_create $block $m6 $x0 $y0 [expr {$x0 + $side}] $y1
  odb::dbObstruction_create $block $m6 [expr {$x1 - $side}] $y0 $x1 $y1
  switch [$inst getOrient] {
    R0 - MY { odb::dbObstruction_create $block $m6 $x0 $y0 $x1 [expr {$y0 + $edge}] }
    R180 - MX { odb::dbObstruction_create $block $m6 $x0 [expr {$y1 - $edge}] $x1 $y1 }
    default { error "top_route: u_port$index has orientation [$inst getOrient]" }
  }
  incr strips 3
}
puts "top_route: $strips M6 obstructions on the partitions' open edge strips"

# Keep M7 off a band 1.2 um wide inside each partition's east and west
# edges (beside the M7 straps that cross it). In the eighth pass the router
# took six nets up the vertical channel under the hub over the edge of
# u_port3 or u_port5 on M7 and came down through the partition's M6 there:
# 25 of sign-off's 43 router markers, the DRC markers and the LVS shorts to
# VDD and VSS.
set m7 [[ord::get_db_tech] findLayer M7]
set m7_straps {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m7} continue
      lappend m7_straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
}
set band [expr {round(1.2 * $dbu)}]
set clearance [expr {[$m7 getSpacing]}]
set bands 0
foreach index {0 1 2 3 4 5 6 7} {
  set box [[$block findInst u_port$index] getBBox]
  foreach {x0 x1} [list [$box xMin] [expr {[$box xMin] + $band}] [expr {[$box xMax] - $band}] [$box xMax]] {
    # Cut the band around the straps that cross it
    set pieces [list [list $x0 $x1]]
    foreach strap $m7_straps {
      lassign $strap sx0 sx1 sy0 sy1
      if {$sy1 < [$box yMin] || $sy0 > [$box yMax]} continue
      set cut {}
      foreach piece $pieces {
        lassign $piece a b
        if {$sx1 + $clearance <= $a || $sx0 - $clearance >= $b} { lappend cut $piece; continue }
        if {$sx0 - $clearance > $a} { lappend cut [list $a [expr {$sx0 - $clearance}]] }
        if {$sx1 + $clearance < $b} { lappend cut [list [expr {$sx1 + $clearance}] $b] }
      }
      set pieces $cut
    }
    foreach piece $pieces {
      odb::dbObstruction_create $block $m7 [lindex $piece 0] [$box yMin] [lindex $piece 1] [$box yMax]
      incr bands
    }
  }
}
puts "top_route: $bands M7 obstructions on the partitions' east and west edge bands"

# Keep the double-spacing rule on the trunk and H-tree only; on the leaf
# nets the router took it off a few at a time, each time routing again
set ndr_cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  if {[regexp {^clk_(trunk|root|branch|tap|partitions)} [$net getName]]} continue
  $net setNonDefaultRule NULL
  incr ndr_cleared
}
puts "top_route: double-spacing rule taken off $ndr_cleared leaf clock nets"

global_route -guide_file $results/route.guide -congestion_iterations 8 -allow_congestion \
  -congestion_report_file $results/reports/congestion.rpt -verbose
write_db $results/5_0_grt_unrepaired.odb

# Repair on global-route parasitics at both corners
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair slew and capacitance; the margins stand at the tree stage
# (top_cts.tcl), since here each net that the repair buffers is routed
# again, and with them this repair had not ended after 15 minutes
repair_design

# Route the repair's new nets and repair slew again on their global routes.
# The repair places its long-wire buffers along each net's Steiner tree,
# which crosses the partitions, and times the new nets on that estimate;
# the incremental route then takes some of them round a partition on M2 and
# M3. In the ninth pass, wire10777's net ran 79 um on M2 and 139 um on M3
# down the west channel, and its load read 575 ps of slew at sign-off
# (limit 320 ps): 63 of the 126 pins over the limit were such buffers' inputs.
# The second repair times the nets on those routes and estimates its own new
# nets; run inside an incremental route, which routes each buffered net
# again as it goes, it had not ended after 11 minutes.
global_route -start_incremental
detailed_placement -max_displacement {600 200}
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
puts "top_route: slew and capacitance on the repaired nets' global routes"
report_check_types -max_slew -max_capacitance -violators -format end
repair_design -slew_margin 10
global_route -start_incremental
detailed_placement -max_displacement {600 200}
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
puts "top_route: after the second slew repair"
report_check_types -max_slew -max_capacitance -violators -format end

# Upsize the clock drivers whose clock pins read over 45 ps at the slow
# corner on the global route (three fault-log registers read 67.4 ps at TT
# in the seventh pass, against sign-off's 60 ps)
set db [ord::get_db]
source [file dirname [info script]]/top_clock_fix.tcl
fix_clock_slew 45.0

# Split the leaf nets that upsizing left over 45 ps in two (their driver
# copied onto the far group), and upsize again. The fault log's g_offer[4]
# leaf read 79.7 ps here with a BUFx24 in the eighth pass and 69.4 ps at TT
# at sign-off: three of its registers stand 45 um from the other six.
set slow_leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  if {[clock_load_slew $net] > 45.0} { lappend slow_leaves $net }
}
puts "top_route: [llength $slow_leaves] clock nets over 45 ps after upsizing: [lmap net $slow_leaves {$net getName}]"
if {[llength $slow_leaves]} {
  # Route the new halves globally here: the later incremental route sees
  # only the resizer's own edits, and in this pass's first run the four
  # split nets reached the detailed route without guides and were left open
  global_route -start_incremental
  split_clock_leaves 0.0 $slow_leaves
  global_route -end_incremental -allow_congestion
  fix_clock_slew 45.0
}

# Repair setup, then hold, with margins for the detailed route. The fifth
# pass read -99.1 and -37.8 ps here with no timing repair, and -125.5 and
# -45.6 ps once extracted. Its worst path was a chain of BUFx2 at fanout
# ten that the clock-tree stage's placement estimate had not seen. The
# clock drivers resized above leave their nets' parasitics out of date, and
# the resizer refuses to start on them (EST-0104, inconsistent parasitics
# state, once the second slew repair had run). An estimate from the global
# route alone does not clear that state (tried on the ninth pass's route);
# one from placement does, and the global route's then replaces it.
estimate_parasitics -placement
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 30 -repair_tns 100
repair_timing -hold -hold_margin 12 -max_buffer_percent 5
detailed_placement -max_displacement {600 200}
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -allow_congestion -guide_file $results/route.guide
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
puts "top_route: slew and capacitance at the end of the stage"
report_check_types -max_slew -max_capacitance -violators -format end
write_db $results/5_1_grt.odb
