# Partition floorplan

source [file dirname [info script]]/setup.tcl

# Read the synthesized netlist
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_64x256.lef
read_lef $platform_dir/lef/fakeregfile_64x64.lef
read_verilog $results/1_synth.v
link_design $design
read_sdc $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum cell and macro areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size a near-square core for the target utilization
set utilization 0.54
set side [expr {sqrt(($cell_area + $macro_area) / $utilization)}]
set site_width 0.054
set row_height 0.270
set core_width [expr {ceil($side / (8 * $site_width)) * 8 * $site_width}]
set core_height [expr {ceil($side / (2 * $row_height)) * 2 * $row_height}]

# Leave two rows of margin, so the outer rails keep their vias
set margin [expr {2 * $row_height}]
set width [expr {$core_width + 2 * $margin}]
set height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, outline %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $width $height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Find the macros by master
set srams {}
set tables {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_64x256 { lappend srams $inst }
    fakeregfile_64x64 { lappend tables $inst }
  }
}
proc inst_named {insts pattern} {
  foreach inst $insts {
    if {[string match $pattern [$inst getName]]} { return $inst }
  }
  error "no macro matches $pattern"
}
proc master_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
set tag_ram [inst_named $srams *u_tag_ram*]
set data_ram [inst_named $srams *u_data_ram*]
lassign [master_size $tag_ram] sram_width sram_height
lassign [master_size [lindex $tables 0]] table_width table_height

# Place the SRAMs in the south corners, pin edges facing each other
set west $margin
set east [expr {$width - $margin}]
place_macro -macro_name [$tag_ram getName] -location [list $west $margin] -orientation MY
place_macro -macro_name [$data_ram getName] -location [list [expr {$east - $sram_width}] $margin] \
  -orientation R0

# Stack the tables above them, pins inward
set halo 2.0
set table_y [expr {$margin + $sram_height + 2 * $halo}]
set table_gap [expr {$table_height + 2 * $halo}]
place_macro -macro_name [[inst_named $tables *u_s1_table*] getName] \
  -location [list $west $table_y] -orientation MY
place_macro -macro_name [[inst_named $tables *u_key_table*] getName] \
  -location [list $west [expr {$table_y + $table_gap}]] -orientation MY
place_macro -macro_name [[inst_named $tables *u_s2_table*] getName] \
  -location [list [expr {$east - $table_width}] $table_y] -orientation R0

# Keep cells out of a halo around each macro
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst [concat $srams $tables] {
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}

# Insert end caps and taps, cutting rows around the macros
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# Tap rows too short for the tap step
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set short_taps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] >= 14 * $dbu} continue
  set tapped 0
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tap_master} continue
    lassign [$inst getLocation] x y
    if {$y == [$box yMin] && $x >= [$box xMin] && $x < [$box xMax]} { set tapped 1 }
  }
  if {$tapped} continue
  set tap [odb::dbInst_create $block $tap_master TAP_SHORT_[incr short_taps]]
  $tap setOrient [$row getOrient]
  $tap setLocation [$box xMin] [$box yMin]
  $tap setPlacementStatus LOCKED
}
puts "floorplan: $short_taps taps added in short rows"

# Order the signal pins of one edge group
proc ordered_ports {bases} {
  set keyed {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL"} continue
    regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base index
    set rank [lsearch -exact $bases $base]
    if {$rank < 0} continue
    lappend keyed [list $rank [expr {$index eq "" ? 0 : $index}] $name]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Spread pins over a span of M5 tracks at the north edge
set track_offset 0.012
set track_pitch 0.048
proc place_north {names from to} {
  global track_offset track_pitch height
  set first [expr {int(ceil(($from - $track_offset) / $track_pitch))}]
  set last [expr {int(floor(($to - $track_offset) / $track_pitch))}]
  set step [expr {($last - $first) / max(1, [llength $names])}]
  if {$step < 2} { error "[llength $names] pins do not fit between $from and $to um" }
  set track $first
  foreach name $names {
    set x [expr {$track_offset + $track * $track_pitch}]
    place_pin -pin_name $name -layer M5 -location [list $x [expr {$height - 0.144}]] -pin_size {0.024 0.288} \
      -force_to_die_boundary
    incr track $step
  }
}

# Put request and response in the west 40% of the edge
set dma_bases {req_valid req_ready req_data rsp_valid rsp_ready rsp_data}
place_north [ordered_ports $dma_bases] [expr {0.05 * $width}] [expr {0.40 * $width}]

# Put the clock at the middle
place_north clk [expr {0.5 * $width - 0.1}] [expr {0.5 * $width + 0.1}]

# Put every other signal pin east of the clock
set other_bases {rst_n dn_valid dn_ready dn_data miss_valid miss_ready miss_data fault_valid fault_ready
  fault_data update_done invalidate_done bist_done bist_fail scan_enable test_mode scan_in scan_out}
set others [ordered_ports $other_bases]
set placed [concat [ordered_ports $dma_bases] clk $others]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni $placed} {
    lappend others [$bterm getName]
  }
}
place_north $others [expr {0.5 * $width + 1.0}] [expr {$width - 1.0}]

write_db $results/2_floorplan.odb
