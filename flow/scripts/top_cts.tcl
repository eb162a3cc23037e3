# Top clock tree

source [file dirname [info script]]/top_corners.tcl
read_db $results/3_place.odb
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Release the clock nets that placement left alone
unset_dont_touch [get_nets {clk ring_clk}]

# Leave the shift enable free, as in placement
unset_case_analysis [get_ports scan_enable]
set_false_path -from [get_ports scan_enable]

# Estimate clock wires on M5 instead of the platform's 51 ohm/um
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Find the partitions, the middle channel and the die centre
set partitions [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tbu_port" && [regexp {^u_port(\d)$} [$inst getName] -> index]} {
    dict set partitions $index $inst
  }
}
proc centre {box} {
  global dbu
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set centre_x [expr {([[[dict get $partitions 3] getBBox] xMax] + [[[dict get $partitions 4] getBBox] xMin]) / 2.0 / $dbu}]
set centre_y [expr {([[[dict get $partitions 0] getBBox] yMax] + [[[dict get $partitions 1] getBBox] yMin]) / 2.0 / $dbu}]
set taps {}
for {set column 0} {$column < 4} {incr column} {
  lassign [centre [[[dict get $partitions [expr {2 * $column}]] findITerm clk] getBBox]] x0
  lassign [centre [[[dict get $partitions [expr {2 * $column + 1}]] findITerm clk] getBBox]] x1
  lappend taps [expr {($x0 + $x1) / 2}]
}
puts [format "top_cts: root at (%.1f, %.1f) um, column taps at %s um" $centre_x $centre_y \
  [join [lmap x $taps {format %.1f $x}] ", "]]

# Take out the buffers that placement's repair put on the clock nets
set repeaters {}
set nets [list [[$block findBTerm clk] getNet] [[$block findBTerm ring_clk] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    lappend repeaters [$inst getName]
    lappend nets [[$inst findITerm Y] getNet]
  }
}
if {[llength $repeaters]} {
  remove_buffers {*}$repeaters
}
puts "top_cts: [llength $repeaters] buffers taken off the clock nets"

# Take every sink off the clock port's net and sort it by the tap that will feed it
set clock_net [[$block findBTerm clk] getNet]
set sinks [dict create hub {} column0 {} column1 {} column2 {} column3 {} partitions0 {} partitions1 {} \
  partitions2 {} partitions3 {}]
foreach iterm [$clock_net getITerms] {
  set name [[$iterm getInst] getName]
  if {[regexp {^u_port(\d)$} $name -> index]} {
    dict lappend sinks partitions[expr {$index / 2}] $iterm
  } elseif {[regexp {^u_column(\d)\.} $name -> column]} {
    dict lappend sinks column$column $iterm
  } else {
    dict lappend sinks hub $iterm
  }
}
dict for {group iterms} $sinks {
  foreach iterm $iterms {
    $iterm disconnect
  }
}

# Place a clock buffer by its centre and give it an output net named after it
proc clock_buffer {name master x y input} {
  global block db dbu
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {round($x * $dbu - $width / 2)}] [expr {round($y * $dbu - $height / 2)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Run the trunk up the middle vertical channel from the pin to the root
lassign [centre [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]] - pin_y
set trunk_master BUFx16f_ASAP7_75t_L
set net $clock_net
for {set stage 1} {$stage <= 3} {incr stage} {
  set y [expr {$pin_y + ($centre_y - $pin_y) * $stage / 4.0}]
  set net [clock_buffer clk_trunk$stage $trunk_master $centre_x $y $net]
}
set root [clock_buffer clk_root $trunk_master $centre_x $centre_y $net]

# Branch the H-tree along the middle channel: root, two branch points, four
# taps, each tap the same wire length from the root
set west [clock_buffer clk_branch_west $trunk_master [expr {([lindex $taps 0] + [lindex $taps 1]) / 2}] \
  $centre_y $root]
set east [clock_buffer clk_branch_east $trunk_master [expr {([lindex $taps 2] + [lindex $taps 3]) / 2}] \
  $centre_y $root]

# Split each tap into the partitions' pins and the column node's tree
for {set column 0} {$column < 4} {incr column} {
  set x [lindex $taps $column]
  set tap [clock_buffer clk_tap$column BUFx12f_ASAP7_75t_L $x $centre_y [expr {$column < 2 ? $west : $east}]]
  set net [clock_buffer clk_partitions$column BUFx12f_ASAP7_75t_L $x $centre_y $tap]
  foreach iterm [dict get $sinks partitions$column] {
    $iterm connect $net
  }
  set net [clock_buffer clk_column$column BUFx8_ASAP7_75t_L [expr {$x + 2.0}] $centre_y $tap]
  foreach iterm [dict get $sinks column$column] {
    $iterm connect $net
  }
}

# Feed the hub from the root, with its buffer in the band above the top-row
# partitions where the hub stands. At the root, 130 um below, the slew
# repair cloned it, the hub's gates moved to the clone, and delay buffers
# ahead of clk_hub no longer reached them.
set hub_y [expr {([[[dict get $partitions 1] getBBox] yMax] / double($dbu) + [[$block getDieArea] yMax] / double($dbu)) / 2}]
set net [clock_buffer clk_hub BUFx8_ASAP7_75t_L $centre_x $hub_y $root]
foreach iterm [dict get $sinks hub] {
  $iterm connect $net
}

# Build the trees below the column, hub and ring roots and below every
# clock gate; the trunk and the H-tree above them stay as placed
set tree_nets {ring_clk}
foreach group {column0 column1 column2 column3 hub} {
  lappend tree_nets clk_${group}_net
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf BUFx8_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L} -sink_clustering_enable
set_propagated_clock [all_clocks]

# Repair slew and capacitance before the balance is measured. Run after it,
# this repair sped the partitions' pins up by 760 ps and left every top
# register that far late.
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement

# Take the partition's own insertion delay from its slow view. A view written
# before the partition's tree models an ideal clock inside it, and its
# arcs then hold no latency: PARTITION_INSERTION_PS overrides the view.
if {[info exists ::env(PARTITION_INSERTION_PS)]} {
  set insertion [expr {$::env(PARTITION_INSERTION_PS) * 1e-12}]
} else {
  set stream [open $::env(PARTITION_VIEWS)/tbu_port_slow.lib]
  set text [read $stream]
  close $stream
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $text -> value]} {
    error "no max_clock_tree_path in the partition's slow view"
  }
  set insertion [expr {$value * 1e-12}]
}
puts [format "top_cts: partition insertion delay %.1f ps" [expr {$insertion * 1e12}]]

# Mean slow-corner latency of the registers of each group, and of the
# partitions' registers behind each tap
proc group_of {name} {
  if {[regexp {^u_column(\d)\.} $name -> column]} { return column$column }
  return hub
}
proc latencies {} {
  global partitions insertion
  set sums [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    dict lappend sums [group_of [sta::get_full_name [$pin instance]]] [dict get $corners slow]
  }
  set means [dict map {group values} $sums { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
  set all {}
  dict for {index inst} $partitions {
    set arrival [dict get [::clock_arrival::at_vertex [lindex [[get_pins [$inst getName]/clk] vertices] 0] rise] clk slow]
    dict lappend means partitions[expr {$index / 2}] [expr {$arrival + $insertion}]
    lappend all [expr {$arrival + $insertion}]
  }
  foreach column {0 1 2 3} {
    dict set means partitions$column [expr {[tcl::mathop::+ {*}[dict get $means partitions$column]] / 2}]
  }
  dict set means partitions [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  return $means
}

# Put buffers in series ahead of a clock buffer, or take the nearest out
set delay_count 0
proc delay_ahead {name count} {
  global block db delay_count
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  lassign [$inst getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    set delay [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] clk_delay[incr delay_count]]
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect $input
    set input [odb::dbNet_create $block clk_delay${delay_count}_net]
    $input setSigType CLOCK
    [$delay findITerm Y] connect $input
  }
  [$inst findITerm A] disconnect
  [$inst findITerm A] connect $input
}
proc delay_remove {name count} {
  global block
  set inst [$block findInst $name]
  for {set i 0} {$i < $count} {incr i} {
    set net [[$inst findITerm A] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match clk_delay* [$driver getName]]} { return $i }
    set input [[$driver findITerm A] getNet]
    [$inst findITerm A] disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    [$inst findITerm A] connect $input
  }
  return $count
}

# Balance each column node to its partitions and the hub to all eight.
# The first buffer gives the step; each round then takes 70% of the
# remaining estimate, in or out, and measures again, since the first buffer
# of a chain reads less than the next (the hub once read 10.9 ps, took 16
# and came out 68.5 ps late).
set balance_groups {column0 column1 column2 column3 hub}
proc target_of {group} {
  if {$group eq "hub"} { return partitions }
  return partitions[string index $group end]
}
proc report_balance {stage} {
  global balance_groups
  set means [latencies]
  foreach group $balance_groups {
    puts [format "top_cts: %s %s %.1f ps against partition registers %.1f ps" $stage $group \
      [expr {1e12 * [dict get $means $group]}] [expr {1e12 * [dict get $means [target_of $group]]}]]
  }
  return $means
}
proc lateness {group} {
  set means [latencies]
  return [expr {[dict get $means [target_of $group]] - [dict get $means $group]}]
}
report_balance before
foreach group $balance_groups {
  set late [lateness $group]
  if {abs($late) < 5e-12} continue

  # A late column node waits for its partitions instead; a late hub
  # shares them with every column and stays as it is
  if {$late < 0 && ![string match column* $group]} {
    puts [format "top_cts: %s %.1f ps late, left as built" $group [expr {-1e12 * $late}]]
    continue
  }
  set lead_buffer [expr {$late > 0 ? "clk_$group" : "clk_partitions[string index $group end]"}]
  set sign [expr {$late > 0 ? 1 : -1}]
  delay_ahead $lead_buffer 1
  set count 1
  estimate_parasitics -placement
  set left [expr {$sign * [lateness $group]}]
  set step [expr {abs($late) - $left}]

  # A step the measure cannot see (the hub's tree once read 0.0 ps a buffer
  # and took 11,922 of them): use the slow corner's 18.5 ps of a BUFx2
  if {$step < 2e-12} {
    puts [format "top_cts: %s step measured %.1f ps, taken as 18.5 ps" $group [expr {1e12 * $step}]]
    set step 18.5e-12
  }
  for {set round 0} {$round < 10 && abs($left) > $step / 2} {incr round} {
    set change [expr {max(1, int(0.7 * abs($left) / $step))}]
    if {$left > 0} {
      set change [expr {min($change, 400 - $count)}]
      if {$change <= 0} break
      delay_ahead $lead_buffer $change
      incr count $change
    } else {
      set change [delay_remove $lead_buffer [expr {min($change, $count)}]]
      if {$change == 0} break
      incr count -$change
    }
    estimate_parasitics -placement
    set previous $left
    set left [expr {$sign * [lateness $group]}]
    if {abs($previous - $left) < 1e-12} {
      puts "top_cts: $group does not move with its delay buffers, left at $count"
      break
    }
    if {abs($previous - $left) > 2e-12 * $change} {
      set step [expr {abs($previous - $left) / $change}]
    }
  }
  puts [format "top_cts: %d delay buffers ahead of %s, %.1f ps each, %.1f ps left" $count $lead_buffer \
    [expr {1e12 * $step}] [expr {1e12 * $left}]]
}
detailed_placement
estimate_parasitics -placement
report_balance after
report_clock_skew
write_db $results/4_1_tree.odb

# Port budgets follow the built tree: read the constraints again
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_enable]
set_false_path -from [get_ports scan_enable]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Repair setup, then hold with margin for sign-off, at both corners
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 15 -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_balance final
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $results/4_cts.odb
