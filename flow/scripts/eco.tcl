# Partition timing ECO on the routed database

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/report.tcl
read_db $results/5_route.odb
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set block [ord::get_db_block]

# Extract the routed wires and time both corners on them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/5_2_eco_before.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $results/5_2_eco_before.spef
}
report_stage 5_2_eco_before
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $results/reports/eco_before_setup.rpt
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1 > $results/reports/eco_before_path.rpt

# Note every cell's master and place before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Size and swap threshold flavour on the failing paths. Added or removed
# buffers and swapped pins would change nets under wires that stay, so only
# masters change.
set_routing_layers -signal M2-M6 -clock M4-M6
global_route -start_incremental
repair_timing -setup -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -repair_tns 100 \
  -setup_margin 3 -verbose

# Place only the changed cells, the rest held where they are
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $changed] cells changed"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every net whose pins changed or moved, and route them again
set rerouted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set old [expr {[dict exists $before $name] ? [dict get $before $name] : {}}]
  if {$old eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $results/reports/congestion_eco.rpt
detailed_route -output_drc $results/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1

write_db $results/5_2_eco.odb
