# Partition placement with scan flops

source [file dirname [info script]]/setup.tcl
read_db $results/2_pdn.odb
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set block [ord::get_db_block]
set db [ord::get_db]

# Spread the cells
global_placement -density 0.60 -pad_left 1 -pad_right 1 -timing_driven

# Swap every plain flop for the scan flop of its drive strength. The scan
# flop has two more pins, so odb's swapMaster refuses it (ODB-0045): the flop
# is rebuilt in place under its own name instead.
set scan_enable [$block findNet scan_enable]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set flop [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $flop]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  foreach {pin net} $nets {
    if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
  }

  # Hold the test inputs until the chains are stitched: shift enable from
  # the port, scan data from the flop's own output
  [$inst findITerm SE] connect $scan_enable
  [$inst findITerm SI] connect [[$inst findITerm QN] getNet]
  incr swapped
}
puts "place: $swapped flops swapped for scan flops"
global_connect

# Repair slew, capacitance and fanout, then setup, then legalize
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
report_wns
report_tns

write_db $results/3_place.odb
