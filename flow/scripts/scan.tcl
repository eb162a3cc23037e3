# Partition scan chains

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/report.tcl
read_db $results/3_place.odb
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 4

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $x $y $inst]
}
puts "scan: [llength $flops] scan flops"

# Cut the partition into four upright stripes of equal flop count, west to east
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]
for {set c 0} {$c < $chain_count} {incr c} {
  set first [expr {$c * $total / $chain_count}]
  set last [expr {($c + 1) * $total / $chain_count - 1}]
  set stripe($c) [lrange $flops $first $last]
}

# Order a list of flops row by row, alternating direction in each row
proc snake {flops descending} {
  set order {}
  set rows [dict create]
  foreach flop $flops {
    dict lappend rows [lindex $flop 1] $flop
  }
  set ys [lsort -integer [dict keys $rows]]
  if {$descending} { set ys [lreverse $ys] }
  set eastward 1
  foreach y $ys {
    set row [lsort -integer -index 0 [dict get $rows $y]]
    if {!$eastward} { set row [lreverse $row] }
    lappend order {*}$row
    set eastward [expr {!$eastward}]
  }
  return $order
}

# Run each chain south along the west half of its stripe and back north
# along the east half, so it starts and ends near the ports on the north edge
for {set c 0} {$c < $chain_count} {incr c} {
  set middle [lindex [lindex $stripe($c) [expr {[llength $stripe($c)] / 2}]] 0]
  set west {}
  set east {}
  foreach flop $stripe($c) {
    if {[lindex $flop 0] < $middle} { lappend west $flop } else { lappend east $flop }
  }
  set chain($c) [lmap flop [concat [snake $west 1] [snake $east 0]] {lindex $flop 2}]
}

# Stitch each chain: scan_in to the first SI, each QN to the next SI
set chain_report [open $results/scan_chains.txt w]
puts $chain_report "chain position flop x_um y_um"
for {set c 0} {$c < $chain_count} {incr c} {
  set previous [[$block findBTerm "scan_in\[$c\]"] getNet]
  set position 0
  foreach inst $chain($c) {
    set shift_in [$inst findITerm SI]
    $shift_in disconnect
    $shift_in connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_[$inst getName]_qn"]
      [$inst findITerm QN] connect $previous
    }
    lassign [$inst getLocation] x y
    puts $chain_report [format "%d %d %s %.3f %.3f" $c $position [$inst getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr position
  }

  # Take scan_out off its tie cell: the port buffer now follows the last flop
  set out_net [[$block findBTerm "scan_out\[$c\]"] getNet]
  set port_buffer NULL
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} { set port_buffer [$iterm getInst] }
  }
  if {$port_buffer eq "NULL" || ![string match BUF* [[$port_buffer getMaster] getName]]} {
    error "scan_out\[$c\] is not driven by a buffer"
  }
  set buffer_in [$port_buffer findITerm A]
  $buffer_in disconnect
  $buffer_in connect $previous
  puts "scan: chain $c has [llength $chain($c)] flops, from [[lindex $chain($c) 0] getName] to [[lindex $chain($c) end] getName]"
}
close $chain_report

# Remove a tie cell that drives nothing now
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set loads [expr {$loads + [llength [[$iterm getNet] getITerms]] - 1}]
    }
  }
  if {$loads == 0} {
    puts "scan: removing [$inst getName], which drives nothing"
    odb::dbInst_destroy $inst
  }
}

# Buffer the signal ports, then repair slew, capacitance and fanout, the
# shift enable's fanout of some 4,800 pins included
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
report_stage 3_scan

write_db $results/3_scan.odb
