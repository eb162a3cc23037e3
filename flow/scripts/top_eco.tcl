# Top timing, slew and routing ECO on the routed database

source [file dirname [info script]]/top_corners.tcl

# ECO_ROUND 1 (the default) edits the detailed route's database, 2 the first
# round's routed database, 3 the second round's, 4 the third round's
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$round ni {1 2 3 4}} { error "top_eco: ECO_ROUND is 1 to 4, not $round" }
lassign [dict get {1 {5_route 5_3_eco_before 5_2_eco} 2 {5_3_eco 5_5_eco2_before 5_4_eco2} \
  3 {5_5_eco2 5_7_eco3_before 5_6_eco3} 4 {5_7_eco3 5_9_eco4_before 5_8_eco4}} $round] \
  eco_input eco_spef eco_output
read_db $results/$eco_input.odb

# The second round starts from the first round's database, rail ties and
# all: take out those over cells with M2 in their layout, as the final
# stage does (top_pdn_trim.tcl), or the placement check below fails on
# them (DPL-0010); the third round finds none left
if {$round >= 2 && ![info exists ::env(ECO_EXTRACT)]} {
  source [file dirname [info script]]/top_pdn_trim.tcl
  trim_rail_ties
}

# Extract the routed database in a session of its own (ECO_EXTRACT). After an
# extraction in the editing session, the partition's detailed router read the
# untouched routes as violations.
if {[info exists ::env(ECO_EXTRACT)]} {
  source $platform_dir/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $results/$eco_spef.spef
  exit
}

source [file dirname [info script]]/top_eco_layout.tcl

# Nets that the route brought down through a partition, found on the routes
# as they stand (guided round it below)
set through_partitions [nets_through_partitions]
puts "top_eco: [llength $through_partitions] nets run through a partition below M7"

# Time both corners on the extracted parasitics, the shift enable free, with
# the resets' removal timed as in the shift mode
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set ::clock_tree_built 1

# ECO_SCOPE=timing repairs slew (unless ECO_SLEW is 0), setup and hold,
# and keeps the routes of every net that the edits leave alone (see below);
# the full scope (the script's default; the make target's is timing) also
# repairs the clocks and routes the whole block again.
set scope [expr {[info exists ::env(ECO_SCOPE)] ? $::env(ECO_SCOPE) : "full"}]
if {$scope ni {full timing}} { error "top_eco: ECO_SCOPE is full or timing, not $scope" }
puts "top_eco: round $round, scope $scope"

# Timing scope: every net keeps the extracted parasitics read below, the
# edited ones too (a resize keeps a net's pins, and a Vt swap its wires as
# well); new hold buffers' nets have none. Estimates were tried twice and
# misled the repair. The ninth pass estimated the edited nets from
# placement: the worst path, whose only edit was a Vt swap on a fanout-ten
# buffer, read 1,238.5 ps of arrival before the route and 1,270.2 ps after
# it (+10.05 ps of setup slack became -17.07). The tenth pass routed the
# block globally in this session and estimated from that: the estimate
# printed over 1,000 pins of routed nets without a route (EST-0026), and
# the same worst path read 1,219.5 ps after the repair against 1,281.8 ps
# once routed (+20.83 ps of setup slack estimated, -30.90 ps routed). A
# scratch session on the extracted parasitics alone then repaired to
# +20.38 ps without the resizer's EST-0104 stop.
set_routing_layers -signal M2-M8 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M6 0.15
set_global_routing_layer_adjustment M7 0.05
set_global_routing_layer_adjustment M8 1.0
foreach corner $corners {
  read_spef -corner $corner $results/$eco_spef.spef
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

# Upsize the driver of every net with a load over the slew limit (or within
# a trigger margin of it), one drive step at a time within the same Vt,
# until its loads are a margin under it; with vt_step set, then the same
# sizes in SLVT. As in the partition's ECO: resizing alone keeps each
# net's loads.
proc upsize_slew_drivers {margin {trigger 0} {vt_step 0}} {
  set limit [sta::max_slew_check_limit]
  set drivers {}
  foreach pin [get_pins -hierarchical -filter "direction==input" *] {
    if {[get_property $pin slew_max] <= $limit - $trigger} continue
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
    set order [dict keys [lsort -stride 2 -index 1 -real $sizes]]
    if {$vt_step && $vt ne "SL"} {
      set fast [dict create]
      foreach cell [get_lib_cells */${function}x*_ASAP7_75t_SL] {
        set candidate [get_property $cell name]
        if {[string match *xp* $candidate] || [string match *x1p* $candidate]} continue
        if {[get_property $cell area] >= $area} { dict set fast $candidate [get_property $cell area] }
      }
      lappend order {*}[dict keys [lsort -stride 2 -index 1 -real $fast]]
    }
    foreach candidate $order {
      replace_cell $inst $candidate
      if {[load_slew $net] <= $limit - $margin} break
    }
    # A wire-limited net gains little from its driver: in the ninth pass a
    # BUFx16f to BUFx24 took a 220 um net on M2 and M3 from 575 to 568 ps.
    # Keep the old driver where the largest size stays over the limit, and
    # leave the net to the resizer's buffering.
    if {[load_slew $net] > $limit} {
      replace_cell $inst $master
      puts [format "top_eco: %s %s kept, load slew %.1f ps over the limit at every size" \
        [get_full_name $inst] $master $start]
      continue
    }
    incr resized
    puts [format "top_eco: %s %s -> %s, load slew %.1f -> %.1f ps" [get_full_name $inst] $master \
      [get_property $inst ref_name] $start [load_slew $net]]
  }
  puts "top_eco: $resized slew drivers resized"
}

# Take delay buffers out of the chains ahead of port registers that are
# more than a margin after the mean (top_clock_fix.tcl delays the early ones)
proc shorten_late_chains {margin step} {
  global block
  set mean [dict get [dict get [lindex [::clock_arrival::measure clk] 2]] slow]
  set late_groups [dict create]
  set group_nets [dict create]
  set late 0
  foreach pin [port_registers] {
    set latency [register_latency $pin]
    if {$latency eq "" || $latency <= $mean + $margin} continue
    incr late
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend late_groups [[$iterm getNet] getName] [list $iterm $latency]
    dict set group_nets [[$iterm getNet] getName] [$iterm getNet]
  }
  set shortened 0
  dict for {net_name members} $late_groups {
    set lateness [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members] - $mean}]
    set count [expr {int(round($lateness / $step))}]
    set net [dict get $group_nets $net_name]
    set removed 0
    while {$removed < $count} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "" || ![string match clk_port_delay* [$driver getName]]} break
      set input [[$driver findITerm A] getNet]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        $iterm disconnect
        $iterm connect $input
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      set net $input
      incr removed
    }
    if {!$removed} continue
    incr shortened [llength $members]
    puts [format "clock_fix: %d port registers on %s %.1f ps late, %d delay buffers taken out" [llength $members] \
      $net_name [expr {1e12 * $lateness}] $removed]
  }
  puts [format "clock_fix: mean %.1f ps, %d port registers later than %.1f ps after it, %d of them brought forward" \
    [expr {1e12 * $mean}] $late [expr {1e12 * $margin}] $shortened]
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

set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
if {$scope eq "timing" && [info exists ::env(ECO_SPLIT_CLOCKS)]} {
  # With ECO_SPLIT_CLOCKS set, split the leaf clock nets whose register
  # clock pins read over 60 ps at the slow corner, the far group on a copy
  # of the leaf driver. In the eighth pass three fault-log registers 45 um
  # from the other seven of their leaf, and from its driver, read 69.4 ps
  # at TT against 60 ps. Not yet run on a routed database.
  source [file dirname [info script]]/top_clock_fix.tcl
  set slow_leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [[$driver getMaster] isBlock] || ![string match clkbuf* [$driver getName]]} continue
    if {[clock_load_slew $net] > 60.0} { lappend slow_leaves $net }
  }
  puts "top_eco: [llength $slow_leaves] leaf clock nets over 60 ps of clock-pin slew"
  split_clock_leaves 20.0 $slow_leaves
}
if {$scope eq "timing"} {
  # Sizing, Vt and pin swaps alone for setup: on the routed database the
  # resizer's buffer removal estimated from a global route that this
  # session has not made, and crashed (signal 11 in getPinGridPositions).
  # The setup margin covers the edited nets' new routes: their extracted
  # parasitics are those of the routes before the edits, and the tenth
  # pass's route of edited nets moved its worst path by 62 ps (with
  # estimates then). 30 ps, up from 20.
  repair_timing -setup -setup_margin 30 -repair_tns 100 -skip_buffer_removal -skip_buffering \
    -skip_gate_cloning
  repair_timing -hold -hold_margin 10 -max_buffer_percent 1

  # Then slew (ECO_SLEW, on by default): upsize the drivers of the nets
  # whose loads are over the limit, where a larger driver brings them under
  # it. The ninth pass's final database had 126 pins over the limit, among
  # them the loads of column drivers (BUFx2) on the straight M7 nets down to
  # the top-row partitions' dn_data pins, which only their drivers can mend
  # (the DMA bus nets keep dont_touch). It comes last: on the routed ninth
  # pass, after these resizes both the resizer's buffering (repair_design)
  # and its setup repair stopped with EST-0104 (inconsistent parasitics
  # state), with the edited nets estimated from placement or from the
  # global route alike. Wire-limited nets are left to the global-route
  # stage's second slew repair on the routes themselves.
  # The third round also takes the drivers of loads within 25 ps of the
  # limit, to 40 ps under it, and steps to SLVT where the largest size of
  # the cell's own Vt is not enough: nine of the ten pins over the limit
  # after the second round's route had been under it before (SDFHx1
  # registers' QN driving 88 um to a gate, and an OAI22x1 driving 65 um).
  # The fourth round takes only the loads over the limit: in the third, a
  # driver upsized from 25 ps under it (wire5097, 299.8 ps) had its net
  # routed again on the global route's M2 and M3 channel guides, and its
  # load read 368.7 ps.
  if {![info exists ::env(ECO_SLEW)] || $::env(ECO_SLEW)} {
    if {$round >= 3} {
      upsize_slew_drivers 40 [expr {$round == 3 ? 25 : 0}] 1
    } else {
      upsize_slew_drivers 20
    }
  }
  puts "top_eco: after the slew upsizes"
  report_worst_slack -max
  report_worst_slack -min

  # Partition inputs whose wire brings a slow edge to a tight pin. The
  # partition's timing view holds one setup value a pin, taken at the
  # partition's own input slew, so the top's timing does not see what a
  # slow edge at the pin costs inside; flat timing of the eleventh pass
  # did: u_port2/req_valid read 242.7 ps of slew and +37.1 ps of slack at
  # the top, and -14.0 ps at u_port2's skid registers flat. The net was a
  # plain 154 um M7 wire, as its neighbours, but 36.3 of its 41.7 fF was
  # coupling to the DMA nets on the tracks beside it (3.7 of 18.9 fF on
  # u_port0's like net). The third round guides each such net (over 200 ps
  # of slew and under 60 ps of slack at the pin) on M7 in a column with no
  # other guide, with a non-default rule that keeps the tracks on either
  # side of it free (below).
  set spaced_nets {}
  if {$round >= 3} {
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {![llength $pin]} continue
        set slew [get_property $pin slew_max]
        set slack [get_property $pin slack_max]
        if {$slew <= 200 || $slack >= 60} continue
        lappend spaced_nets [$iterm getNet]
        puts [format "top_eco: %s %.1f ps of slew, %.1f ps of slack on %s" [get_full_name $pin] $slew $slack \
          [[$iterm getNet] getName]]
      }
    }
    puts "top_eco: [llength $spaced_nets] partition inputs with over 200 ps of slew and under 60 ps of slack"
  }

  # The two-pin nets whose load is still within 20 ps of the slew limit,
  # or over it, get straight M7 guides over the partition between their
  # pins where there is one (below; top_eco_layout.tcl)
  set limit [sta::max_slew_check_limit]
  set long_nets [dict create]
  foreach pin [get_pins -hierarchical -filter "direction==input" *] {
    if {[get_property $pin slew_max] <= $limit - 20} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    dict set long_nets [$iterm getNet] 1
  }
  set long_nets [dict keys $long_nets]
  puts "top_eco: [llength $long_nets] nets with a load within 20 ps of the slew limit or over it"
} else {
  # Slew first, by resizing and then by the resizer's buffering where a
  # resized driver is not enough; then setup; then hold, with a margin for
  # the new routes and for flat timing, where hold inside a block reads a
  # few picoseconds worse than alone
  upsize_slew_drivers 20
  repair_design -slew_margin 20
  source [file dirname [info script]]/top_clock_fix.tcl
  fix_clock_slew 55.0
  shorten_late_chains 20e-12 18.5e-12

  # Number new delay buffers after the tree stage's
  foreach inst [$block getInsts] {
    if {[regexp {^clk_port_delay(\d+)$} [$inst getName] -> index]} {
      set clock_delay_count [expr {max($clock_delay_count, $index)}]
    }
  }
  fix_port_skew 20e-12 18.5e-12
  repair_timing -setup -setup_margin 20 -repair_tns 100
  repair_timing -hold -hold_margin 15 -max_buffer_percent 5
  upsize_slew_drivers 20
}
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
  lassign [dict get $before $name] master location pins
  set now [[$inst getMaster] getName]
  if {$now eq $master && [connections $inst] eq $pins && [$inst getLocation] eq $location} continue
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

# Full scope: destroy the wires of every signal net and keep the global
# routes, so that the detailed router routes the whole block again on the
# updated guides. A router run on the kept wires with only the edited nets
# cleared stopped twice in its second pass on a pin with no access point
# (DRT-1231), on nets that the ECO had not touched. Timing scope: destroy
# the wires of the edited cells' nets and of every net on a cell within
# 2 um of an edited cell, whose pin access the edits may change, and keep
# the rest.
set cleared 0
if {$scope eq "full"} {
  set clear_nets [$block getNets]
} else {
  set reach [expr {round(2.0 * $dbu)}]
  set boxes {}
  foreach inst $edited {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  set near [dict create]
  foreach inst $edited { dict set near $inst 1 }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [dict exists $near $inst]} continue
    set box [$inst getBBox]
    foreach other $boxes {
      lassign $other x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        dict set near $inst 1
        break
      }
    }
  }
  # A neighbour's clock net keeps its route: routed again, a leaf clock
  # net moves its registers' arrival (the seventh pass's full-scope ECO
  # read a fault-log register clocked at 2.17 ns after its leaf driver was
  # resized and routed again)
  set edited_set [dict create]
  foreach inst $edited { dict set edited_set $inst 1 }
  set clear_nets [dict create]
  foreach inst [dict keys $near] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[$net getSigType] eq "CLOCK" && ![dict exists $edited_set $inst]} continue
      dict set clear_nets $net 1
    }
  }
  # Rail ties at the north edge (top_eco_layout.tcl), and the nets beside
  # them routed again
  foreach net [tie_north_rails 3.3] { dict set clear_nets $net 1 }
  set clear_nets [dict keys $clear_nets]
  puts "top_eco: [dict size $near] cells edited or beside an edited cell"
}
foreach net $clear_nets {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "top_eco: wires of $cleared nets destroyed"

# From the fourth round, a net whose wire was destroyed and whose load is
# within 60 ps of the slew limit also counts as a long net for the guides
# below: in the third round, net2805 (wire2805 to wire2804 up the channel
# beside u_port7) lost its wire as a neighbour of an edited cell, was
# routed again on its global route's M2 and M3 guides, and its load read
# 331.3 ps, over the limit.
if {$scope eq "timing" && $round >= 4} {
  set added 0
  foreach net $clear_nets {
    if {[$net getSigType] ne "SIGNAL" || [lsearch -exact $long_nets $net] >= 0} continue
    set sta_net [get_nets -quiet [$net getName]]
    if {[llength $sta_net] != 1 || [load_slew $sta_net] <= $limit - 60} continue
    lappend long_nets $net
    incr added
  }
  puts "top_eco: $added nets routed again with a load within 60 ps of the slew limit added to the long nets"
}

# Route the edited nets globally and hand the database to the detailed
# route's own session (top_droute.tcl), away from the timer's memory
global_route -end_incremental -allow_congestion -congestion_report_file $results/reports/congestion_eco.rpt

# The incremental global route sends some edited nets round the congested
# channels: in the sixth pass, 711 um of guides for a net whose pins lie
# 12 um apart, and the routed ECO read -3.49 ns of setup. Give each edited
# net whose guides run more than twice its pins' half-perimeter (plus 40 um)
# a guide over its pins' bounding box, one gcell wider all round, on M2 to
# M7, with an M1 guide at each pin, in place of its own. A net whose box
# reaches a partition keeps its own guides beside the box, since the
# partitions may close the box to it on M2 to M6.
set gcell 570
set tech [ord::get_db_tech]
proc guide_length {net} {
  set length 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    incr length [expr {max([$box dx], [$box dy])}]
  }
  return $length
}
set edited_nets [dict create]
foreach inst $edited {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    dict set edited_nets [$net getName] $net
  }
}
set partition_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend partition_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set boxed 0
set kept 0
set boxed_before 0
dict for {name net} $edited_nets {
  set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins $box
    set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]; set y1 [expr {max($y1, [$box yMax])}]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]; set y1 [expr {max($y1, [$box yMax])}]
      }
    }
  }
  if {[llength $pins] < 2} continue
  set hpwl [expr {($x1 - $x0) + ($y1 - $y0)}]
  set length [guide_length $net]
  if {$length <= 2 * $hpwl + 40 * $dbu} continue
  set gx0 [expr {max(0, ($x0 / $gcell - 1) * $gcell)}]
  set gy0 [expr {max(0, ($y0 / $gcell - 1) * $gcell)}]
  set gx1 [expr {($x1 / $gcell + 2) * $gcell}]
  set gy1 [expr {($y1 / $gcell + 2) * $gcell}]
  set near_partition 0
  foreach partition $partition_boxes {
    lassign $partition px0 py0 px1 py1
    if {$gx0 < $px1 && $px0 < $gx1 && $gy0 < $py1 && $py0 < $gy1} { set near_partition 1 }
  }
  if {$near_partition} {
    incr kept
  } else {
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
  }
  foreach {layer via} {M2 M3 M3 M4 M4 M5 M5 M6 M6 M7 M7 M7} {
    set box [odb::Rect]
    $box init $gx0 $gy0 $gx1 $gy1
    odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $box 0
  }
  foreach pin $pins {
    set box [odb::Rect]
    $box init [expr {([$pin xMin] / $gcell) * $gcell}] [expr {([$pin yMin] / $gcell) * $gcell}] \
      [expr {([$pin xMax] / $gcell + 1) * $gcell}] [expr {([$pin yMax] / $gcell + 1) * $gcell}]
    odb::dbGuide_create $net [$tech findLayer M1] [$tech findLayer M2] $box 0
  }
  incr boxed
  incr boxed_before $length
  puts [format "top_eco: %s guides %.1f um for pins %.1f x %.1f um, boxed" $name \
    [expr {$length / double($dbu)}] [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]]
}
puts [format "top_eco: %d of %d edited nets given box guides (%.0f um of guides before), %d of them beside their own" \
  $boxed [dict size $edited_nets] [expr {$boxed_before / double($dbu)}] $kept]
# The nets found running through a partition below M7: straight over it on
# M7 where their pins lie south and north of it, else round it by a channel;
# then the nets near the slew limit whose pins lie south and north of a
# partition, straight over it on M7
straight_m7_init
set extended [expr {$round >= 2}]
set guided 0
foreach pair $through_partitions {
  lassign $pair net inside
  set between [partition_between $net $extended]
  if {$between ne ""} {
    incr guided [guide_straight_m7 $net $between]
  } else {
    incr guided [guide_round_partition $net $inside $extended]
  }
}
puts "top_eco: $guided of [llength $through_partitions] nets through a partition guided anew"
# The second round also takes nets of more pins and nets to a partition's
# pin straight over another partition, and a net whose pins span a row of
# partitions otherwise up the nearest channel with M6 and M7 open
if {$scope eq "timing"} {
  set straight 0
  set crossing 0
  set channelled 0
  set spanning 0
  foreach net $long_nets {
    if {[lsearch -exact [lmap pair $through_partitions {lindex $pair 0}] $net] >= 0} continue
    if {[lsearch -exact $spaced_nets $net] >= 0} continue
    set between [partition_between $net $extended]
    if {$between ne ""} {
      incr crossing
      incr straight [guide_straight_m7 $net $between]
      continue
    }
    if {!$extended} continue
    set row [row_spanned $net]
    if {$row eq ""} continue
    incr spanning
    # The third round keeps the channel's run on M7 alone: given M3 to M7
    # in the second, the router took M3 (about three times M7's
    # resistance), e.g. 122.5 um of net4881 up the channel beside u_port7,
    # and its load read 331.6 ps
    incr channelled [guide_round_partition $net $row [expr {$round >= 3 ? 2 : 1}]]
  }
  puts "top_eco: $straight of $crossing nets near the slew limit across a partition guided straight over it on M7"
  if {$extended} {
    puts "top_eco: $channelled of $spanning more nets near the slew limit across a row of partitions guided up a channel"
  }
  # The partition inputs found above: M7 spacing of three times the rule
  # (0.096 um, so no wire on the next track), the other layers at their
  # rule, in a column with no other M7 guide (top_droute.tcl leaves their
  # guides as they are)
  if {[llength $spaced_nets]} {
    set ndr_spacing {}
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
      set rule [[$tech findLayer $layer] getSpacing]
      if {$layer eq "M7"} { set rule [expr {3 * $rule}] }
      lappend ndr_spacing $layer [expr {$rule / double($dbu)}]
    }
    if {[$block findNonDefaultRule eco_m7_spaced] eq "NULL"} {
      create_ndr -name eco_m7_spaced -spacing $ndr_spacing
      [$block findNonDefaultRule eco_m7_spaced] setHardSpacing 1
    }
    set spaced 0
    foreach net $spaced_nets {
      set between [partition_between $net 1]
      if {$between eq ""} {
        puts "top_eco: [$net getName]: no partition between its pins, left as routed"
        continue
      }
      if {![guide_straight_m7 $net $between 1]} continue
      assign_ndr -ndr eco_m7_spaced -net [$net getName]
      incr spaced
    }
    puts "top_eco: $spaced of [llength $spaced_nets] partition inputs guided alone in their M7 column with spacing"
  }
}
write_db $results/$eco_output.odb
