# Top timing, slew and routing ECO on the routed database

source [file dirname [info script]]/top_corners.tcl
read_db $results/5_route.odb

# Extract the routed database in a session of its own (ECO_EXTRACT). After an
# extraction in the editing session, the partition's detailed router read the
# untouched routes as violations.
if {[info exists ::env(ECO_EXTRACT)]} {
  source $platform_dir/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $results/5_3_eco_before.spef
  exit
}

# Time both corners on the extracted parasitics, the shift enable free, with
# the resets' removal timed as in the shift mode
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set ::clock_tree_built 1
foreach corner $corners {
  read_spef -corner $corner $results/5_3_eco_before.spef
}
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_enable]
set_false_path -from [get_ports scan_enable]
set_false_path -from [get_ports {rst_n ring_rst_n}] -to [all_outputs]
set_propagated_clock [all_clocks]
source [file dirname [info script]]/top_reset_removal.tcl
puts "top_eco: before"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -violators -format end

# Keep the global routes, so that only the edited nets are routed again
set_routing_layers -signal M2-M8 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M6 0.15
set_global_routing_layer_adjustment M7 0.05
set_global_routing_layer_adjustment M8 1.0
global_route -start_incremental

# Each cell's master, place and connections
proc connections {inst} {
  lmap iterm [$inst getITerms] {
    set net [$iterm getNet]
    list [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [connections $inst]]
}

# Worst slew on the loads of a net
proc load_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Upsize the driver of every net with a load over the slew limit, one drive
# step at a time within the same Vt, until its loads are a margin under it.
# As in the partition's ECO: resizing alone keeps each net's loads.
proc upsize_slew_drivers {margin} {
  set limit [sta::max_slew_check_limit]
  set drivers {}
  foreach pin [get_pins -hierarchical -filter "direction==input" *] {
    if {[get_property $pin slew_max] <= $limit} continue
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1 || [$driver is_top_level_port]} continue
    if {[[sta::sta_to_db_inst [get_cells -of_objects $driver]] isBlock]} continue
    dict set drivers [get_full_name $driver] 1
  }
  set resized 0
  foreach name [dict keys $drivers] {
    set driver [get_pins $name]
    set inst [get_cells -of_objects $driver]
    set net [get_nets -of_objects $driver]
    set master [get_property $inst ref_name]
    set start [load_slew $net]
    if {![regexp {^(.*?)x[0-9a-z]+_ASAP7_75t_(L|R|SL)$} $master -> function vt]} continue
    set area [get_property [lindex [get_lib_cells */$master] 0] area]
    set sizes [dict create]
    foreach cell [get_lib_cells */${function}x*_ASAP7_75t_$vt] {
      set candidate [get_property $cell name]
      if {[string match *xp* $candidate] || [string match *x1p* $candidate]} continue
      if {[get_property $cell area] > $area} { dict set sizes $candidate [get_property $cell area] }
    }
    foreach {candidate size} [lsort -stride 2 -index 1 -real $sizes] {
      replace_cell $inst $candidate
      if {[load_slew $net] <= $limit - $margin} break
    }
    incr resized
    puts [format "top_eco: %s %s -> %s, load slew %.1f -> %.1f ps" [get_full_name $inst] $master \
      [get_property $inst ref_name] $start [load_slew $net]]
  }
  puts "top_eco: $resized slew drivers resized"
}

# Keep the DMA bus nets as they are routed, straight down on M7: a buffer
# on one would leave it to the global router, which sent such nets down the
# vertical channels on M3. Their drivers may still be resized.
source [file dirname [info script]]/top_dma_guides.tcl
set dma_nets [dma_bus_nets]
foreach net $dma_nets {
  set_dont_touch [get_nets [$net getName]]
}
puts "top_eco: [llength $dma_nets] DMA bus nets kept from buffering"

# Slew first, by resizing and then by the resizer's buffering where a
# resized driver is not enough; then setup; then hold, with a margin for
# the new routes and for flat timing, where hold inside a block reads a few
# picoseconds worse than alone
upsize_slew_drivers 20
repair_design -slew_margin 10
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source [file dirname [info script]]/top_clock_fix.tcl
fix_clock_slew 55.0
fix_port_skew 20e-12 18.5e-12
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 12 -max_buffer_percent 5
upsize_slew_drivers 20
puts "top_eco: repaired, before routing"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -violators -format end

# Find the new, resized and reconnected cells. A Vt swap keeps the
# footprint and the pins, so its nets keep their routes.
set edited {}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend edited $inst
    continue
  }
  lassign [dict get $before $name] master - pins
  set now [[$inst getMaster] getName]
  if {$now eq $master && [connections $inst] eq $pins} continue
  regsub {_(L|R|SL)$} $now {} footprint
  regsub {_(L|R|SL)$} $master {} old_footprint
  if {$footprint eq $old_footprint && [connections $inst] eq $pins} {
    incr swapped
  } else {
    lappend edited $inst
  }
}
puts "top_eco: [llength $edited] cells new, resized or reconnected, $swapped Vt swaps in place"

# Legalize the edited cells alone, with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $edited $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Destroy the wires of every signal net on an edited or moved cell, and of
# every net that the detailed router left in a violation
set touched [dict create]
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set moved [expr {![dict exists $before $name] || [lindex [dict get $before $name] 1] ne [$inst getLocation]}]
  if {!$moved && [lsearch -exact $edited $inst] < 0} continue
  lappend changed $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched $net 1 }
  }
}

# And of every net on a cell beside an edited or moved one, in its row or
# the next. The first run of this stage stopped in the router's second pass
# on a pin with no access point (DRT-1231), a register's D pin whose net was
# untouched but whose neighbour was new.
set bucket [expr {2 * [$block getDbUnitsPerMicron]}]
set buckets [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
  set box [$inst getBBox]
  dict lappend buckets "[expr {[$box xMin] / $bucket}],[expr {[$box yMin] / $bucket}]" $inst
}
set dx [expr {round(0.6 * [$block getDbUnitsPerMicron])}]
set dy [expr {round(0.3 * [$block getDbUnitsPerMicron])}]
set neighbours [dict create]
foreach inst $changed {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $dx}]
  set x1 [expr {[$box xMax] + $dx}]
  set y0 [expr {[$box yMin] - $dy}]
  set y1 [expr {[$box yMax] + $dy}]
  for {set bx [expr {$x0 / $bucket - 1}]} {$bx <= $x1 / $bucket} {incr bx} {
    for {set by [expr {$y0 / $bucket - 1}]} {$by <= $y1 / $bucket} {incr by} {
      if {![dict exists $buckets "$bx,$by"]} continue
      foreach other [dict get $buckets "$bx,$by"] {
        set obox [$other getBBox]
        if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} continue
        dict set neighbours $other 1
      }
    }
  }
}
set beside 0
foreach inst [dict keys $neighbours] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $touched $net]} continue
    dict set touched $net 1
    incr beside
  }
}
puts "top_eco: [llength $changed] cells edited or moved, [dict size $neighbours] cells beside them, $beside nets of those to route again"
set stream [open $results/reports/route_drc.rpt]
set report [read $stream]
close $stream
set violating 0
foreach {- name} [regexp -all -inline {net:(\S+)} $report] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  if {![dict exists $touched $net]} { incr violating }
  dict set touched $net 1
}
foreach net [dict keys $touched] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "top_eco: [dict size $touched] nets to route again, $violating of them only from routing violations"

# Route the touched nets
global_route -end_incremental -allow_congestion -congestion_report_file $results/reports/congestion_eco.rpt
set rerouted_dma {}
foreach net $dma_nets {
  if {[dict exists $touched $net]} { lappend rerouted_dma $net }
}
if {[llength $rerouted_dma]} {
  puts "top_eco: [guide_dma_straight $rerouted_dma] DMA bus nets guided straight down on M7 again"
}
set_routing_layers -signal M2-M7 -clock M4-M7
# Eight passes: the first route held 36 GB by its pass 11, and this
# session keeps the timer and its parasitics beside the router
# A pin with no access point (DRT-1231) stops the router: its net's wires
# are then destroyed too and the route runs again, at most three times
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $results/reports/eco_drc.rpt -droute_end_iter 8 -verbose 1} message]} break
  if {$message ne "DRT-1231" || $attempt >= 3} { error "top_eco: detailed route failed: $message" }
  flush stdout
  set stream [open $results/logs/top_eco.log]
  set pins [dict create]
  foreach {- pin} [regexp -all -inline {Pin (\S+) does not have access point} [read $stream]] {
    dict set pins $pin 1
  }
  close $stream
  set cleared 0
  foreach pin [dict keys $pins] {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  if {!$cleared} { error "top_eco: DRT-1231 on no net that could be cleared" }
  puts "top_eco: detailed route attempt $attempt stopped on a pin with no access point; $cleared nets cleared, routing again"
}
check_antennas
write_db $results/5_3_eco.odb
