# Flat static IR drop of each partition at the top

# Run with tclsh. TOP_SIGNOFF and PORT_SIGNOFF name the sign-off folders of
# the two levels (build/signoff/NAME), each with report.json and ir/NET.voltage.csv.
proc stop {message} {
  puts "flat_ir: FAIL $message"
  exit 1
}
foreach variable {TOP_SIGNOFF PORT_SIGNOFF} {
  if {![info exists ::env($variable)]} { stop "$variable is not set" }
}
set rails {VDD VSS}

# The limit is 3% at 1.15 times the virus power. Drop is linear in current, so
# the analysis at the virus power is held to 3 / 1.15 = 2.6%.
set scale 1.15
set limit_pct 3.0

# Read the supply from a run's figures: ir_drop_mv is ir_drop_pct of it
proc supply_volts {folder} {
  set path $folder/report.json
  if {![file isfile $path]} { stop "no $path" }
  set stream [open $path]
  set text [read $stream]
  close $stream
  if {![regexp {"ir_drop_pct"\s*:\s*([-0-9.eE+]+)} $text -> pct] || ![regexp {"ir_drop_mv"\s*:\s*([-0-9.eE+]+)} $text -> mv]} {
    stop "$path has no ir_drop_pct and ir_drop_mv figures"
  }
  if {$pct <= 0} { stop "$path gives ir_drop_pct $pct" }
  return [expr {$mv / 1000.0 / ($pct / 100.0)}]
}

# Read a voltage file into {instance worst_drop_volts}; the supply sits at
# the nominal voltage on VDD and at 0 on VSS
proc worst_drops {path rail supply} {
  if {![file isfile $path]} { stop "no $path" }
  puts "flat_ir: reading $path"
  set stream [open $path]
  set header [split [gets $stream] ,]
  set columns [lmap name $header { string trim $name }]
  set instance_column [lsearch -exact $columns Instance]
  set voltage_column [lsearch -exact $columns Voltage]
  if {$instance_column < 0 || $voltage_column < 0} {
    close $stream
    stop "$path: header '[join $columns ,]' lacks Instance or Voltage"
  }
  set worst [dict create]
  set rows 0
  set number 1
  while {[gets $stream line] >= 0} {
    incr number
    if {[string trim $line] eq ""} continue
    set fields [split $line ,]
    if {[llength $fields] != [llength $columns]} {
      close $stream
      stop "$path line $number: [llength $fields] fields, [llength $columns] expected"
    }
    set instance [string map {\\ {}} [string trim [lindex $fields $instance_column]]]
    set voltage [string trim [lindex $fields $voltage_column]]
    if {![string is double -strict $voltage]} {
      close $stream
      stop "$path line $number: voltage '$voltage' is not a number"
    }
    set drop [expr {$rail eq "VSS" ? $voltage : $supply - $voltage}]
    if {![dict exists $worst $instance] || $drop > [dict get $worst $instance]} { dict set worst $instance $drop }
    incr rows
  }
  close $stream
  if {$rows == 0} { stop "$path holds no rows" }
  return $worst
}

set top_supply [supply_volts $::env(TOP_SIGNOFF)]
set port_supply [supply_volts $::env(PORT_SIGNOFF)]
puts [format "flat_ir: supply %.3f V at the top, %.3f V in the partition" $top_supply $port_supply]
if {abs($top_supply - $port_supply) > 0.001} { stop "the two runs are at different supplies" }

# Add the partition's own worst drop to the top's drop at each copy's pins
set failures 0
foreach rail $rails {
  set top [worst_drops $::env(TOP_SIGNOFF)/ir/$rail.voltage.csv $rail $top_supply]
  set own [worst_drops $::env(PORT_SIGNOFF)/ir/$rail.voltage.csv $rail $port_supply]
  puts [format "flat_ir: %-8s %-4s %9s %9s %9s %8s %12s" partition rail "top mV" "own mV" "total mV" "total %" "at 1.15x %"]
  set own_worst [tcl::mathfunc::max {*}[dict values $own]]
  for {set p 0} {$p < 8} {incr p} {
    if {![dict exists $top u_port$p]} {
      puts "flat_ir: FAIL u_port$p has no row in the top's $rail voltages"
      incr failures
      continue
    }
    set total [expr {[dict get $top u_port$p] + $own_worst}]
    set pct [expr {100.0 * $total / $top_supply}]
    set scaled [expr {$pct * $scale}]
    set verdict [expr {$scaled <= $limit_pct ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr failures }
    puts [format "flat_ir: %-8s %-4s %9.2f %9.2f %9.2f %8.3f %12.3f %s" u_port$p $rail [expr {1e3 * [dict get $top u_port$p]}] \
      [expr {1e3 * $own_worst}] [expr {1e3 * $total}] $pct $scaled $verdict]
  }

  # The top's own cells
  set own_cells [dict filter $top script {instance drop} { expr {![regexp {^u_port\d$} $instance]} }]
  if {[dict size $own_cells]} {
    set worst [tcl::mathfunc::max {*}[dict values $own_cells]]
    set scaled [expr {100.0 * $worst / $top_supply * $scale}]
    set verdict [expr {$scaled <= $limit_pct ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr failures }
    puts [format "flat_ir: %-8s %-4s %9.2f %9s %9.2f %8.3f %12.3f %s" top $rail [expr {1e3 * $worst}] - \
      [expr {1e3 * $worst}] [expr {100.0 * $worst / $top_supply}] $scaled $verdict]
  }
}
puts [format "flat_ir: limit %.1f%% at %.2f times the virus power" $limit_pct $scale]
puts [expr {$failures ? "flat_ir: FAIL $failures partition rails over the limit" : "flat_ir: PASS every partition and rail"}]
exit [expr {$failures ? 1 : 0}]
