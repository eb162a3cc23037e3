# Partition clock tree

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/report.tcl
read_db $results/3_scan.odb
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Estimate clock wires on M5, the middle of the clock's layers (M4 to M6),
# instead of the platform's 51 ohm/um
set_wire_rc -clock -layer M5

# Take the macros' clock pins off the clock net. The tree builder would
# give them a tree of their own; they hang on the register tree afterwards.
set clock_net [[$block findBTerm clk] getNet]
set macro_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} { lappend macro_pins $iterm }
}
foreach iterm $macro_pins {
  $iterm disconnect
}
puts "cts: [llength $macro_pins] macro clock pins set aside"

# Build the register tree
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# Collect the ungated tree: buffers reached from the clock port through buffers alone
set tree {}
set nets [list $clock_net]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    lappend tree $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
    }
  }
}
puts "cts: [llength $tree] buffers on the ungated tree"

# Mean register latency at the slow corner
set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
set latencies {}
dict for {pin corners} $registers {
  lappend latencies [dict get $corners slow]
}
set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
puts [format "cts: register mean latency %.1f ps at the slow corner" [expr {1e12 * $mean}]]

# Slow-corner arrival at a pin, midway between early and late
proc slow_arrival {pin} {
  return [dict get [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise] clk slow]
}

# Find the tree buffer within 80 um whose output, plus the macro's own
# buffer, arrives nearest the aim
proc nearest_tree_buffer {x y own_delay aim} {
  global tree dbu
  set best ""
  set best_error 1
  foreach inst $tree {
    lassign [$inst getLocation] bx by
    if {abs($bx - $x) + abs($by - $y) > 80 * $dbu} continue
    set error [expr {abs([slow_arrival [$inst getName]/Y] + $own_delay - $aim)}]
    if {$error < $best_error} {
      set best $inst
      set best_error $error
    }
  }
  if {$best eq ""} { error "no tree buffer within 80 um of ($x, $y)" }
  return [list $best $best_error]
}

# Hang each macro about 60 ps ahead of the register mean at the slow
# corner, behind a buffer of its own at its clock pins. The lead covers the
# macros' 50 ps input hold and gives the read data to the tag compare more
# time. The own buffer's delay is first guessed, then measured, and the
# buffer moves to another tree net if that comes nearer.
set aim [expr {$mean - 60e-12}]
set macros {}
foreach iterm $macro_pins {
  dict lappend macros [$iterm getInst] $iterm
}
set places {}
dict for {macro pins} $macros {
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict set places $macro [list $x $y [lindex [nearest_tree_buffer $x $y 30e-12 $aim] 0]]
}

# Join the macros to their first tree nets, then insert their own buffers
dict for {macro pins} $macros {
  set tree_net [[[lindex [dict get $places $macro] 2] findITerm Y] getNet]
  foreach iterm $pins {
    $iterm connect $tree_net
  }
}
estimate_parasitics -placement
set own_buffers {}
dict for {macro pins} $macros {
  lassign [dict get $places $macro] x y best
  set name clkmacro_[string map {. _} [$macro getName]]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [[[$best findITerm Y] getNet] getName] \
    -load_pins [lmap iterm $pins {get_pins [$macro getName]/[[$iterm getMTerm] getName]}] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name -net_name ${name}_clk
}
global_connect
detailed_placement
estimate_parasitics -placement
sta::worst_slack_cmd max

# Measure each own buffer and move it to the nearest tree net for that delay
set moves {}
dict for {macro pins} $macros {
  lassign [dict get $places $macro] x y
  set buffer [[[lindex $pins 0] getNet] getITerms]
  foreach iterm $buffer {
    if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
  }
  set pin [$macro getName]/[[[lindex $pins 0] getMTerm] getName]
  set own_delay [expr {[slow_arrival $pin] - [slow_arrival [$buffer getName]/A]}]
  lassign [nearest_tree_buffer $x $y $own_delay $aim] best error
  dict set moves $buffer [[$best findITerm Y] getNet]
  puts [format "cts: %s behind %s (%.1f ps) on %s, %.1f ps from the aim" [$macro getName] [$buffer getName] \
    [expr {1e12 * $own_delay}] [$best getName] [expr {1e12 * $error}]]
}
dict for {buffer net} $moves {
  set input [$buffer findITerm A]
  if {[$input getNet] eq $net} continue
  $input disconnect
  $input connect $net
}
detailed_placement
write_db $results/4_1_tree.odb
