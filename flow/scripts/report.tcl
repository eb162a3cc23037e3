# Stage summary at each corner

# Report slack, clock arrivals at the registers and at the macros' clock pins
proc report_stage {stage} {
  global results corners
  file mkdir $results/reports
  set stream [open $results/reports/$stage.rpt w]
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    set line [format "%s %s: setup wns %.1f ps tns %.1f ps, hold wns %.1f ps tns %.1f ps" $stage $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    puts $line
    puts $stream $line
  }

  # Register latencies and the macros' offsets from their mean
  set registers [::clock_arrival::latencies [::clock_arrival::macros]]
  if {[get_property [get_clocks clk] is_propagated] && [dict exists $registers clk]} {
    foreach corner $corners {
      set times {}
      dict for {pin values} [dict get $registers clk] {
        if {[dict exists $values $corner]} { lappend times [dict get $values $corner] }
      }
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set early [tcl::mathfunc::min {*}$times]
      set late [tcl::mathfunc::max {*}$times]
      set line [format "%s %s: %d register clock pins, latency min %.1f mean %.1f max %.1f ps, spread %.1f ps" \
        $stage $corner [llength $times] [expr {1e12 * $early}] [expr {1e12 * $mean}] [expr {1e12 * $late}] \
        [expr {1e12 * ($late - $early)}]]
      puts $line
      puts $stream $line
      foreach pin [get_pins -quiet *u_macro/*clk] {
        set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {![dict exists $arrival clk $corner]} continue
        set time [dict get $arrival clk $corner]
        set line [format "%s %s: %-32s arrival %.1f ps, %.1f ps before the register mean" $stage $corner \
          [get_full_name $pin] [expr {1e12 * $time}] [expr {1e12 * ($mean - $time)}]]
        puts $line
        puts $stream $line
      }
    }
  }
  close $stream
}
