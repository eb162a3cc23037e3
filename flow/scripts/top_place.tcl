# Top placement with scan chains

source [file dirname [info script]]/setup.tcl
read_db $results/2_pdn.odb
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Leave the shift enable free, so that it gets its buffer tree and the shift
# paths get hold repair. The enable is static in both modes and sign-off
# holds it by case analysis, so its own paths are left out of repair.
unset_case_analysis [get_ports scan_enable]
set_false_path -from [get_ports scan_enable]

# Keep the reset inputs' test bypass off the outputs. Once repair buffers
# the constant test_mode net, the timer no longer sees the bypass held off
# and reports ring_rst_n to ring_in_ready against the ring output budget.
set_false_path -from [get_ports {rst_n ring_rst_n}] -to [all_outputs]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Find the partitions and the channels between them
set partitions [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tbu_port" && [regexp {^u_port(\d)$} [$inst getName] -> index]} {
    dict set partitions $index $inst
  }
}
proc box_um {box} {
  global dbu
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set halo 1.0
lassign [box_um [[dict get $partitions 0] getBBox]] channel_x0 - - channel_y0
set channel_y0 [expr {$channel_y0 + $halo}]
lassign [box_um [[dict get $partitions 1] getBBox]] - channel_y1
set channel_y1 [expr {$channel_y1 - $halo}]
set channel_middle [expr {($channel_y0 + $channel_y1) / 2}]
set columns {}
for {set column 0} {$column < 4} {incr column} {
  lassign [box_um [[dict get $partitions [expr {2 * $column}]] getBBox]] x0 - x1
  lappend columns [list $x0 $x1]
}
lassign [lindex $columns 1] - spine_x0
lassign [lindex $columns 2] spine_x1
set spine_x0 [expr {$spine_x0 + $halo}]
set spine_x1 [expr {$spine_x1 - $halo}]
lassign [box_um [$block getDieArea]] - - die_width die_height
puts [format "top_place: middle channel y %.3f to %.3f um, middle vertical channel x %.3f to %.3f um" \
  $channel_y0 $channel_y1 $spine_x0 $spine_x1]

# Split the reset register if synthesis shared it between the hub and the
# four column nodes. Each column gets its own register and inverter back,
# so the partitions' rst_n starts next to their pins. With the column nodes
# kept whole through synthesis, each already has its own.
if {[$block findInst {u_column0.port_rst_n$_DFF_P_}] ne "NULL"} {
  puts "top_place: each column node has its own reset register"
} else {
  set reset_net [$block findNet hub_reset_n]
  set net $reset_net
  set reset_flop ""
  while {$reset_flop eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[$driver findITerm QN] ne "NULL"} {
        set reset_flop $driver
      } else {
        set net [[$driver findITerm A] getNet]
      }
    }
  }
  $reset_flop rename {hub_reset_n$_DFF_P_}
  set reset_d [[$reset_flop findITerm D] getNet]
  set reset_clk [[$reset_flop findITerm CLK] getNet]
  for {set column 0} {$column < 4} {incr column} {
    set flop [odb::dbInst_create $block [$reset_flop getMaster] "u_column$column.port_rst_n\$_DFF_P_"]
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_L] "u_column$column.port_rst_n_inverter"]
    set qn [odb::dbNet_create $block "u_column$column.port_rst_n_inverted"]
    set out [odb::dbNet_create $block "u_column$column.port_rst_n"]
    [$flop findITerm D] connect $reset_d
    [$flop findITerm CLK] connect $reset_clk
    [$flop findITerm QN] connect $qn
    [$inverter findITerm A] connect $qn
    [$inverter findITerm Y] connect $out
    foreach index [list [expr {2 * $column}] [expr {2 * $column + 1}]] {
      set pin [[dict get $partitions $index] findITerm rst_n]
      $pin disconnect
      $pin connect $out
    }
  }
  puts "top_place: reset register split into hub and four column registers"
}

# Take the synthesis buffers off the reset registers' nets, so that the
# slew repair buffers each net by where its loads stand. Synthesis left a
# chain of BUFx2 at the module boundaries, which placement spread between
# the middle channel and the band: column 3's reset crossed its top-row
# partition twice on the way to offered_lost[6] (-146.9 ps at global route
# in the fifth pass's first try, -228.8 ps at sign-off in the fourth).
set reset_buffers {}
foreach name [list {hub_reset_n$_DFF_P_} {u_column0.port_rst_n$_DFF_P_} {u_column1.port_rst_n$_DFF_P_} \
  {u_column2.port_rst_n$_DFF_P_} {u_column3.port_rst_n$_DFF_P_}] {
  set flop [$block findInst $name]
  if {$flop eq "NULL"} { error "no reset register $name" }
  set nets [list [[$flop findITerm QN] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      lappend reset_buffers [$inst getName]
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}
if {[llength $reset_buffers]} {
  remove_buffers {*}$reset_buffers
}
puts "top_place: [llength $reset_buffers] synthesis buffers taken off the reset registers' nets"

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
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $flop]
  foreach {pin net} $nets {
    if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "top_place: $swapped flops swapped for scan flops"
global_connect

# Make an inclusive region with one group, and fill it with the cells whose
# names, read without their escapes, match one of the expressions
proc make_region {name boxes expressions} {
  global block dbu
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL"} continue
    set plain [string map {\\ {}} [$inst getName]]
    foreach expression $expressions {
      if {[regexp $expression $plain]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  puts [format "top_place: region %s (%s) holds %d cells" $name [join [lmap box $boxes {format "%.1f %.1f %.1f %.1f" {*}$box}] ", "] $count]
}

# The band above the top-row partitions, under the north pins
lassign [box_um [[dict get $partitions 3] getBBox]] - - - north_y0
set north_y0 [expr {$north_y0 + $halo}]

# Put the message FIFOs of the outer columns in the band above their
# top-row partitions. Their dn outputs (98 wires a partition) then drop
# over that partition on M7, which has room there; over columns 1 and 2,
# under the hub, the same drops overflowed global routing vertically (about
# 2,400 of 3,137 gcells), so columns 1 and 2 keep their message FIFOs in
# the middle channel and take the 94-bit message bus down instead. With all
# four in the channel, the bus ran along the channel to every column and
# the channel overflowed horizontally (4,965 gcells).
set message_y1 [expr {$north_y0 + 8.0}]
foreach column {0 3} {
  lassign [lindex $columns $column] x0 x1
  make_region column${column}_messages [list [list [expr {$x0 + $halo}] $north_y0 [expr {$x1 - $halo}] $message_y1]] \
    [list "^u_column$column\\.g_message\\\[\\d\\\]\\."]
}

# Put each column node's registers in the middle channel next to the pins
# that they serve. The partition's miss, fault, dn and done pins lie in the
# east part of its port edge, so those of the bottom partition (R0, port 2c)
# come out in the column's east half and those of the top partition (R180,
# port 2c+1) in its west half. Each half takes the whole height of the
# channel.
for {set column 0} {$column < 4} {incr column} {
  lassign [lindex $columns $column] x0 x1
  set middle [expr {($x0 + $x1) / 2}]
  make_region column${column}_bottom [list [list [expr {$middle + 0.5}] $channel_y0 [expr {$x1 - $halo}] $channel_y1]] \
    [list "^u_column$column\\.(g_\\w+\\\[0\\\]|\\w+_pulse\\\[0\\\]|fault_in_valid\\\[0\\\]|bist_fail_held\\\[\[0-4\]\\\])"]
  make_region column${column}_top [list [list [expr {$x0 + $halo}] $channel_y0 [expr {$middle - 0.5}] $channel_y1]] \
    [list "^u_column$column\\.(g_\\w+\\\[1\\\]|\\w+_pulse\\\[1\\\]|fault_in_valid\\\[1\\\]|bist_fail_held\\\[\[5-9\]\\\])"]
}

# Put the hub in the band under the walker pins, 180 um wide at the
# middle. With the hub at the die centre, every column's walk requests and
# fault records ran east-west along the 11.88 um middle channel into the
# middle vertical channel, and global routing overflowed there. From the
# band, the columns reach the hub on M7 over the top-row partitions.
# Spread from the vertical channel west of column 1 to the one east of
# column 2, it did not lower the overflow over those partitions (3,137
# against 2,876 gcells).
set spine_middle [expr {($spine_x0 + $spine_x1) / 2}]
set hub_x0 [expr {$spine_middle - 90.0}]
set hub_x1 [expr {$spine_middle + 90.0}]
make_region hub [list [list $hub_x0 $north_y0 $hub_x1 [expr {$die_height - 1.0}]]] \
  {^(u_miss_arbiter|u_fill_distribution|u_update_sequencer|u_fault_log|u_bist_control|u_command_bridge|hub_reset_n)}

# Put the ring node in the middle vertical channel near the south entry
make_region ring [list [list $spine_x0 1.0 $spine_x1 60.0]] {^(u_ring_node|u_ring_reset_sync)\.}

# The placer keeps other cells out of a region, so the column nodes' logic
# was pushed out of the full channel into the channel crossings. Give each
# such cell the group of the registers and cells it connects to most, over
# two steps of fan-in and fan-out; nets of more than 16 pins do not count.
# A column node's cell joins only its own column's groups: let into the
# hub's, the adder of a column's loss count crossed between the band and
# the middle channel five times and missed setup by 557 ps at placement.
foreach step {1 2} {
  set joined [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set allowed {^(?!ring$)}
    if {[regexp {^u_column(\d)\.} [$inst getName] -> column]} { set allowed "^column${column}_" }
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} continue
      foreach other [$net getITerms] {
        set group [[$other getInst] getGroup]
        if {$group ne "NULL" && [regexp $allowed [$group getName]]} { dict incr votes $group }
      }
    }
    if {[dict size $votes]} {
      dict set joined $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    }
  }
  dict for {inst group} $joined { $group addInst $inst }
  puts "top_place: step $step adds [dict size $joined] cells to the groups of their neighbours"
}
foreach group [$block getGroups] {
  puts "top_place: group [$group getName] holds [llength [$group getInsts]] cells"
}

# Buffer every port at its pin. Without it the scan ports drove up to
# 300 um of wire straight into a partition pin (458 ps at SS).
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [[[$block findBTerm test_mode] getNet] getName] \
  -buffer_name test_mode_buffer -net_name test_mode_buffered

# Keep the DMA buses whole from their port buffers: each runs straight down
# on M7 over a partition to its partition pin, where no repeater can stand
source [file dirname [info script]]/top_dma_guides.tcl
set buses 0
set reset_gates [dict create]
set port_buffers {}
foreach bterm [$block getBTerms] {
  if {![regexp {^p\d_(req|rsp)_} [$bterm getName]]} continue
  set far ""
  foreach iterm [[$bterm getNet] getITerms] {
    lassign [box_um [$bterm getBBox]] pin_x0 - pin_x1
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend port_buffers [list [$iterm getInst] [expr {($pin_x0 + $pin_x1) / 2}]]
    }
    foreach other [[$iterm getInst] getITerms] {
      set net [$other getNet]
      if {$net eq "NULL" || $net eq [$bterm getNet] || [$net getSigType] ne "SIGNAL"} continue
      set far $net
    }
  }
  if {$far eq ""} { error "no port buffer on [$bterm getName]" }
  set blocks [lmap iterm [$far getITerms] {expr {[[[$iterm getInst] getMaster] isBlock] ? 1 : 0}}]
  if {[llength $blocks] == 2 && [tcl::mathop::+ {*}$blocks] == 1} {
    $far setDoNotTouch 1
    incr buses
  }
  if {[llength $blocks] != 2} continue
  foreach iterm [$far getITerms] {
    set pin [dma_reset_gate [$iterm getInst]]
    if {$pin eq ""} continue
    $far setDoNotTouch 1
    dict set reset_gates [$iterm getInst] $pin
    incr buses
  }
}
puts "top_place: $buses DMA bus nets kept whole behind their port buffers, [dict size $reset_gates] of them through a reset gate"

# Spread the cells. Timing-driven placement is left off: its buffering
# stopped on a repeater of its own (RSZ-2008, wire step options empty).
global_placement -density 0.55 -pad_left 1 -pad_right 1

# Drop the regions once the cells have their places, so that legalization
# and the repair buffers of later stages may use the whole channel
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
write_db $results/3_1_global.odb

# Take the rows out of the vertical channels between the bands. The
# partitions leave only M7 over them, which runs north-south, so a repeater
# that legalization put halfway up a channel left a net with no way east or
# west (global routing took such nets across the partitions on M3 and M5,
# where they have no tracks). Cells then stand only in the middle channel,
# in the bands north and south and near the crossings; the middle vertical
# channel keeps its rows south of the middle channel for the clock trunk
# and the ring node. This comes after global placement, which diverged with
# blockages there (GPL-0305), and legalization moves the few cells it put
# there; the end caps and taps of the removed rows go with them.
lassign [box_um [[dict get $partitions 0] getBBox]] - south_y1
set gaps [list [list 0.0 [expr {[lindex $columns 0 0] - $halo}]]]
for {set column 0} {$column < 3} {incr column} {
  lappend gaps [list [expr {[lindex $columns $column 1] + $halo}] [expr {[lindex $columns [expr {$column + 1}] 0] - $halo}]]
}
lappend gaps [list [expr {[lindex $columns 3 1] + $halo}] $die_width]
set cleared {}
foreach gap $gaps index {0 1 2 3 4} {
  lassign $gap gx0 gx1
  lappend cleared [list $gx0 [expr {$channel_y1 + 3.0}] $gx1 [expr {$north_y0 - 3.0}]]
  if {$index != 2} { lappend cleared [list $gx0 [expr {$south_y1 + 3.0}] $gx1 [expr {$channel_y0 - 3.0}]] }
}
proc inside {box area} {
  global dbu
  lassign $area x0 y0 x1 y1
  return [expr {[$box xMin] >= $x0 * $dbu - 1 && [$box xMax] <= $x1 * $dbu + 1 && \
    [$box yMin] >= $y0 * $dbu - 1 && [$box yMax] <= $y1 * $dbu + 1}]
}
set rows_removed 0
set cells_removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach area $cleared {
    if {![inside $box $area]} continue
    odb::dbRow_destroy $row
    incr rows_removed
    break
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isEndCap] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
  foreach area $cleared {
    if {![inside [$inst getBBox] $area]} continue
    odb::dbInst_destroy $inst
    incr cells_removed
    break
  }
}
puts "top_place: $rows_removed rows and their $cells_removed end caps and taps taken out of the vertical channels"

# Put each DMA port buffer right under its pin. The hub's region had pushed
# those of ports 3 and 4 up to 70 um aside, and their nets then ran down the
# vertical channels on M3 instead of straight over the partition on M7.
# Legalization spreads them over the nearest free sites.
set top_y [expr {$die_height - 1.5}]
foreach entry $port_buffers {
  lassign $entry inst x
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {round($x * $dbu - $width / 2)}] [expr {round($top_y * $dbu)}]
}
puts "top_place: [llength $port_buffers] DMA port buffers moved under their pins"

# Put each DMA reset gate in the channel in front of its partition pin, as
# the global-route stage does with the pin-side buffers: the gate then
# drives or takes the long wire over the partition, and the pin sees a
# short one
dict for {gate pin} $reset_gates {
  set box [$pin getBBox]
  set part [[$pin getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {([$box yMin] + [$box yMax]) / 2 > ([$part yMin] + [$part yMax]) / 2} {
    set y [expr {[$part yMax] + round(0.5 * $dbu)}]
  } else {
    set y [expr {[$part yMin] - round(1.0 * $dbu)}]
  }
  set master [$gate getMaster]
  $gate setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $gate setPlacementStatus PLACED
}
puts "top_place: [dict size $reset_gates] DMA reset gates moved in front of their partition pins"


# Put each column's reset register between the rst_n pins of its partitions
for {set column 0} {$column < 4} {incr column} {
  set xs {}
  foreach index [list [expr {2 * $column}] [expr {2 * $column + 1}]] {
    lassign [box_um [[[dict get $partitions $index] findITerm rst_n] getBBox]] x0 - x1
    lappend xs [expr {($x0 + $x1) / 2}]
  }
  set x [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}]
  place_inst -name "u_column$column.port_rst_n\$_DFF_P_" -location [list $x $channel_middle] -status PLACED
  if {[$block findInst "u_column$column.port_rst_n_inverter"] ne "NULL"} {
    place_inst -name "u_column$column.port_rst_n_inverter" -location [list [expr {$x + 1.5}] $channel_middle] -status PLACED
  }
}

# Find the clock port behind a clock pin, through clock gates
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set gate ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
    }
    if {$gate eq "" || [$gate findITerm CLK] eq "NULL"} break
    set net [[$gate findITerm CLK] getNet]
  }
  return ""
}

# Order each clock's scan flops along a serpentine in 5 um columns
set flops [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set source [clock_source $inst]
  if {![dict exists $flops $source]} { error "scan flop [$inst getName] has clock '$source'" }
  lassign [$inst getLocation] x y
  # Bands from the south: below the middle channel, in it, above it. Each
  # band is walked on its own, so a chain crosses between bands only twice.
  set band [expr {$y < $channel_y0 * $dbu - 2 * $dbu ? 0 : ($y > $channel_y1 * $dbu + 2 * $dbu ? 2 : 1)}]
  set bin [expr {$band * 1000 + int($x / (5.0 * $dbu))}]
  set key [expr {$bin % 2 ? -$y : $y}]
  dict lappend flops $source [list $bin $key [$inst getName] $inst]
}

# Follow each first synchronizer stage by its second, so that no stage one
# feeds anything but its own stage two or ends a chain
proc chain_order {entries} {
  set order [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $entries]] {lindex $entry 3}]
  set names [lmap inst $order {$inst getName}]
  foreach inst $order {
    if {![regexp {^(.*)\.sync_stage1\$} [$inst getName] -> prefix]} continue
    set second [lsearch -glob $names "$prefix.q\$*"]
    if {$second < 0} { set second [lsearch -glob $names "$prefix.sync_stage2\$*"] }
    if {$second < 0} { error "no second stage for [$inst getName]" }
    set stage2 [lindex $order $second]
    set order [lreplace $order $second $second]
    set names [lreplace $names $second $second]
    set first [lsearch -exact $order $inst]
    set order [linsert $order [expr {$first + 1}] $stage2]
    set names [linsert $names [expr {$first + 1}] [$stage2 getName]]
  }
  return $order
}

# Stitch one chain from its scan_in port to its scan_out port. The RTL ties
# the top's scan outputs low through a buffer, which now takes the last flop.
proc stitch {chain order} {
  global block
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set tie [[$driver findITerm A] getNet]
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $previous
    if {[llength [$tie getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$tie getITerms] 0] getInst]
      odb::dbNet_destroy $tie
    }
  }
  puts "top_place: chain $chain of [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

# Cut the clk flops into chains 32 to 34 of equal length; chain 35 holds
# the ring_clk flops
set order [chain_order [dict get $flops clk]]
set length [expr {int(ceil([llength $order] / 3.0))}]
set first 0
for {set chain 32} {$chain < 35} {incr chain} {
  set last [expr {$chain == 34 ? [llength $order] - 1 : $first + $length - 1}]
  if {[string match *.sync_stage1\$* [[lindex $order $last] getName]]} { incr last }
  stitch $chain [lrange $order $first $last]
  set first [expr {$last + 1}]
}
stitch 35 [chain_order [dict get $flops ring_clk]]

# Take out buffers that a tie cell drives, so that their loads get tie
# cells of their own. A constant message bit ran from one buffer to eight
# FIFO registers across the die with 900 ps of slew.
set tie_buffers {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} { lappend tie_buffers [$inst getName] }
  }
}
if {[llength $tie_buffers]} {
  remove_buffers {*}$tie_buffers
}
puts "top_place: [llength $tie_buffers] buffers behind tie cells taken out"

# Give every tied input its own tie cell
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H

# Leave the clock nets to the clock tree stage
set_dont_touch [get_nets {clk ring_clk}]

# Repair slew, capacitance and fanout, then setup, then legalize
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
detailed_placement -max_displacement {600 200}

# Repair again on the legal places: legalization moves cells out of the
# crowded channels, and the slack read before it was 80 ps too good
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement -max_displacement {600 200}
check_placement -verbose
estimate_parasitics -placement
report_design_area
report_wns
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay max -digits 1 -group_path_count 10 -format end

write_db $results/3_place.odb
