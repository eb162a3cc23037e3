# Top floorplan

source [file dirname [info script]]/setup.tcl

# Read the netlist with the partition's abstract
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach view $::env(BLOCK_LEFS) {
  read_lef $view
}
read_verilog $results/1_synth.v
link_design $design
read_sdc $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the partitions by master
set partitions [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tbu_port" && [regexp {^u_port(\d)$} [$inst getName] -> index]} {
    dict set partitions $index $inst
  }
}
if {[dict size $partitions] != 8} { error "found [dict size $partitions] tbu_port instances, 8 expected" }
set master [[dict get $partitions 0] getMaster]
set part_width [expr {[$master getWidth] / double($dbu)}]
set part_height [expr {[$master getHeight] / double($dbu)}]

# Choose the die on the 50 um bump grid
if {$part_width <= 116.0 && $part_height <= 119.0} {
  set width 500.0
  set height 250.0
} else {
  # 550 x 275 um would leave the height off the bump grid, so the die grows to 300 um
  set width 550.0
  set height 300.0
}
# Keep the channels within 12 um. place_macro puts the partitions' pins on
# the M5 tracks (0.048 um), so the column pitch is a multiple of both that
# and the site (0.432 um), and every channel comes out the same.
set site_width 0.054
set row_height 0.27
set column_grid 0.432
set channel_x [expr {floor((12.0 + $part_width) / $column_grid) * $column_grid - $part_width}]
set channel_y [expr {floor(12.0 / $row_height) * $row_height}]
set array_width [expr {4 * $part_width + 3 * $channel_x}]
set array_height [expr {2 * $part_height + $channel_y}]
if {$array_width > $width - 2.0 || $array_height > $height - 2.0} {
  error "partitions of $part_width x $part_height um do not fit a $width x $height um die"
}
puts [format "top_floorplan: partition %.3f x %.3f um, die %.0f x %.0f um" $part_width $part_height $width $height]

# Leave two rows of margin, so the outer rails keep their vias
set margin 0.54
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Place four columns of two, every port edge facing the middle channel
set x0 [expr {round(($width - $array_width) / 2 / $column_grid) * $column_grid}]
# The north band holds the hub and the drops of every wide interface, the
# south band only the south-edge pins' nets and the ring node in the middle
# vertical channel. Give the south band 56 rows (15.12 um) and the north band
# the rest (25.68 um beside partitions 123.12 um high).
set south_rows 56
set y0 [expr {$margin + $south_rows * $row_height}]
if {$height - $margin - ($y0 + $array_height) < $y0 - $margin} {
  error "the north band would be narrower than the south band"
}
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$x0 + $column * ($part_width + $channel_x)}]
  set bottom [dict get $partitions [expr {2 * $column}]]
  set top [dict get $partitions [expr {2 * $column + 1}]]
  place_macro -macro_name [$bottom getName] -location [list $x $y0] -orientation R0
  place_macro -macro_name [$top getName] -location [list $x [expr {$y0 + $part_height + $channel_y}]] \
    -orientation R180
}
dict for {index inst} $partitions {
  lassign [$inst getLocation] x y
  puts [format "top_floorplan: u_port%d at (%.3f, %.3f) um" $index [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Keep top cells a little off the partitions
set halo 1.0
set halo_dbu [expr {round($halo * $dbu)}]
dict for {index inst} $partitions {
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}

# Insert end caps and taps, cutting rows around the partitions
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# Tap the channel rows, which are too short for the tap step
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set short_taps 0
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    lassign [$inst getLocation] x y
    dict lappend taps_by_row $y $x
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] >= 14 * $dbu} continue
  set tapped 0
  foreach x [expr {[dict exists $taps_by_row [$box yMin]] ? [dict get $taps_by_row [$box yMin]] : {}}] {
    if {$x >= [$box xMin] && $x < [$box xMax]} { set tapped 1 }
  }
  if {$tapped} continue
  set tap [odb::dbInst_create $block $tap_master TAP_SHORT_[incr short_taps]]
  $tap setOrient [$row getOrient]
  $tap setLocation [$box xMin] [$box yMin]
  $tap setPlacementStatus LOCKED
}
puts "top_floorplan: $short_taps taps added in short rows"

# Put a pin on an edge at the track of its layer nearest to x
set tracks {M5 {0.012 0.048 0.024} M7 {0.016 0.064 0.032}}
proc place_on_edge {name layer x edge} {
  global tracks height
  lassign [dict get $tracks $layer] offset pitch wire
  set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
  set y [expr {$edge eq "north" ? $height - 0.144 : 0.144}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $wire 0.288]
  return $x
}

# Put each port's request and response pins right above its partition's
set dma_span [dict create]
dict for {index inst} $partitions {
  set xs {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(req|rsp)_} $pin]} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend xs [place_on_edge "p${index}_$pin" M7 $x north]
  }
  dict set dma_span $index [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}

# Spread pins over a span, alternating M7 and M5 where they are dense
proc spread {names from to edge} {
  global tracks
  set count [llength $names]
  set step [expr {($to - $from) / max(1, $count)}]
  set layers [expr {$step < 2 * 0.064 ? {M7 M5} : {M7}}]
  if {$step * [llength $layers] < 2 * 0.064} { error "$count pins do not fit between $from and $to um" }
  set x [expr {$from + $step / 2}]
  set i 0
  foreach name $names {
    place_on_edge $name [lindex $layers [expr {$i % [llength $layers]}]] $x $edge
    set x [expr {$x + $step}]
    incr i
  }
}

# Put the walker pins between ports 3 and 4
proc ports_named {patterns} {
  set names {}
  foreach pattern $patterns {
    set keyed {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {![string match $pattern $name]} continue
      set index 0
      regexp {\[(\d+)\]$} $name -> index
      lappend keyed [list $index $name]
    }
    foreach entry [lsort -integer -index 0 $keyed] { lappend names [lindex $entry 1] }
  }
  return $names
}
set walker [ports_named {walk_req_valid walk_req_ready walk_req_data* walk_fill_valid walk_fill_ready walk_fill_data*}]
spread $walker [expr {[lindex [dict get $dma_span 3] 1] + 0.5}] [expr {[lindex [dict get $dma_span 4] 0] - 0.5}] north

# Put clocks, resets, ring and scan at the middle of the south edge
set south [concat [ports_named {scan_in* ring_in_valid ring_in_ready ring_in_data*}] \
  [ports_named {rst_n clk ring_clk ring_rst_n}] \
  [ports_named {ring_out_valid ring_out_ready ring_out_data* scan_out* scan_enable test_mode}]]
set south_span [expr {[llength $south] * 0.1}]
spread $south [expr {$width / 2 - $south_span / 2}] [expr {$width / 2 + $south_span / 2}] south

# Check that every signal pin is placed
set loose {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [llength [$bterm getBPins]] == 0} { lappend loose [$bterm getName] }
}
if {[llength $loose]} { error "[llength $loose] pins are not placed: [lrange $loose 0 9]" }

write_db $results/2_floorplan.odb
