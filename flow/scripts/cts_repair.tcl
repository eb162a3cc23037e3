# Timing repair after the clock tree

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/report.tcl
read_db $results/4_1_tree.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_stage 4_cts_tree
report_clock_skew

# Delay the clock of the P2 registers loaded from the valid array and the
# PLRU. Their inputs run through the slot arbiter and the set's 64-way
# multiplexer in P1, while their outputs meet the tag SRAM's read data or
# feed the next cycle's write with over 300 ps to spare (about 100 ps from
# the fill match). Each group gets a chain of buffers at its leaf nets.
set late_groups {
  {u_lookup.p2_match* 6}
  {u_lookup.p2_victim* 6}
  {u_lookup.p2_fill_match* 4}
}
set late_index 0
foreach group $late_groups {
  lassign $group pattern depth
  set by_net [dict create]
  foreach pin [get_pins -of_objects [get_cells $pattern] -filter "name == CLK"] {
    dict lappend by_net [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
  }
  dict for {net pins} $by_net {
    for {set level 0} {$level < $depth} {incr level} {
      set name clklate_[incr late_index]
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $net -load_pins [get_pins $pins] \
        -buffer_name $name -net_name ${name}_clk
      set net [get_full_name [get_nets -of_objects [get_pins [lindex $pins 0]]]]
    }
  }
  puts "cts_repair: $pattern behind $depth buffers on [dict size $by_net] leaf nets"
}
detailed_placement
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach group $late_groups {
  set pattern [lindex $group 0]
  foreach corner $corners {
    set times {}
    foreach pin [get_pins -of_objects [get_cells $pattern] -filter "name == CLK"] {
      lappend times [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk $corner]
    }
    puts [format "cts_repair: %s clock at %.1f to %.1f ps, %s" $pattern [expr {1e12 * [tcl::mathfunc::min {*}$times]}] \
      [expr {1e12 * [tcl::mathfunc::max {*}$times]}] $corner]
  }
}
report_stage 4_cts_skewed

# Repair setup, then hold with margin for sign-off and flat timing, at both corners
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 15 -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage 4_cts
report_clock_skew

write_db $results/4_cts.odb
