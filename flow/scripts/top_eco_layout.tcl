# Layout repairs of the top's ECO (top_eco.tcl): rail ties against the
# north edge's IR hot spot, and channel guides for nets that the route
# brought down through a partition.

# Every shape of a net's routed wire, as a list of {layer x0 y0 x1 y1} in
# database units; a via gives one entry for each of its boxes
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set shapes {}
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          lappend shapes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# The box of a net's pins, grown by a margin (dbWire::getBBox returns a
# std::optional that Tcl cannot read), as {x0 y0 x1 y1}
proc pin_box {net margin} {
  set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]; set y1 [expr {max($y1, [$box yMax])}]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]; set y1 [expr {max($y1, [$box yMax])}]
      }
    }
  }
  list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}

# True where two boxes {x0 y0 x1 y1} overlap by more than an edge
proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Rail ties at the north edge. The tenth pass's worst VSS drop (2.016%
# against the top's 2% share) sat on one rail of the top rows, under the
# eighteen DMA input port buffers (BUFx6f) beside u_port2's north pins,
# halfway between two of the grid's via stacks (10.8 um apart): the rails
# above and below it read 3.2 mV and it read 14.1 mV. The followpin rails
# are 18 nm wide on M1 and M2 (about 28 ohm/um together), so a cluster of
# drivers between two stacks drops along its own rail alone. An M3 strap
# halfway between each pair of a rail's M7 straps, across the rails of the
# top rows with a VIA23 on each, ties those rails together there. Creates
# the straps and returns the signal nets that any of them would touch.
proc tie_north_rails {span} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set m2 [$tech findLayer M2]
  set m3 [$tech findLayer M3]
  set m7 [$tech findLayer M7]
  set via23 [$tech findVia VIA23]
  foreach box [$via23 getBoxes] {
    if {[$box getTechLayer] eq $m2} { set pad [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
  }
  set width [$m3 getWidth]
  set spacing [$m3 getSpacing]
  set core [$block getCoreArea]
  set y_floor [expr {[$core yMax] - round($span * $dbu)}]
  set tracks [[$block findTrackGrid $m3] getGridX]
  set first_track [lindex $tracks 0]
  set track_pitch [expr {[lindex $tracks 1] - $first_track}]
  # A second ECO round finds the first round's ties in place and adds none
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m3 && [$box getDX] == $width && [$box getDY] > $dbu} {
          puts "top_eco: rail ties already in place, none added"
          return {}
        }
      }
    }
  }
  set strap_boxes {}
  set via_pads {}
  set count 0
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set rails {}
    set straps {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [$box getTechLayer]
        if {$layer eq $m2 && [$box getDX] > 100 * $dbu && [$box yMin] >= $y_floor} {
          lappend rails [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
        }
        if {$layer eq $m7 && [$box getDY] > 100 * $dbu} {
          lappend straps [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      }
    }
    if {[llength $rails] < 2 || [llength $straps] < 2} {
      error "tie_north_rails: $name has [llength $rails] rails in the top $span um and [llength $straps] M7 straps"
    }
    set rails [lsort -integer -index 0 $rails]
    set straps [lsort -integer -unique $straps]
    set y0 [expr {[lindex $rails 0 0] - 5}]
    set y1 [expr {[lindex $rails end 1] + 5}]
    set rail_x0 [lindex $rails 0 2]
    set rail_x1 [lindex $rails 0 3]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach left [lrange $straps 0 end-1] right [lrange $straps 1 end] {
      set middle [expr {($left + $right) / 2}]
      set x [expr {$first_track + round(($middle - $first_track) / double($track_pitch)) * $track_pitch}]
      if {$x - $width < $rail_x0 || $x + $width > $rail_x1} continue
      set x0 [expr {$x - $width / 2}]
      set x1 [expr {$x + $width / 2}]
      odb::dbSBox_create $swire $m3 $x0 $y0 $x1 $y1 STRIPE
      foreach rail $rails {
        set y [expr {([lindex $rail 0] + [lindex $rail 1]) / 2}]
        odb::dbSBox_create $swire $via23 $x $y STRIPE
        lappend via_pads [list [expr {$x + [lindex $pad 0]}] [expr {$y + [lindex $pad 1]}] \
          [expr {$x + [lindex $pad 2]}] [expr {$y + [lindex $pad 3]}]]
      }
      lappend strap_boxes [list $x0 $y0 $x1 $y1]
      incr count
    }
    puts [format "top_eco: %d M3 ties across %s's %d rails of the top %.1f um" $count $name [llength $rails] $span]
    set count 0
  }

  # The signal nets with an M3 shape within a spacing of a strap (an
  # end-of-line length at its ends), or an M2 shape within a spacing of one
  # of its vias' M2 pads on the rails
  set eol [expr {$spacing + $track_pitch}]
  set keep_boxes {}
  foreach box $strap_boxes {
    lassign $box x0 y0 x1 y1
    lappend keep_boxes [list M3 [expr {$x0 - $spacing}] [expr {$y0 - $eol}] [expr {$x1 + $spacing}] [expr {$y1 + $eol}]]
  }
  foreach pad $via_pads {
    lassign $pad x0 y0 x1 y1
    lappend keep_boxes [list M2 [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
  }
  set region_x0 1e12; set region_y0 1e12; set region_x1 -1e12; set region_y1 -1e12
  foreach box $keep_boxes {
    lassign $box - x0 y0 x1 y1
    set region_x0 [expr {min($region_x0, $x0)}]
    set region_y0 [expr {min($region_y0, $y0)}]
    set region_x1 [expr {max($region_x1, $x1)}]
    set region_y1 [expr {max($region_y1, $y1)}]
  }
  set touched {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    if {![boxes_overlap [pin_box $net [expr {20 * $dbu}]] [list $region_x0 $region_y0 $region_x1 $region_y1]]} continue
    set hit 0
    foreach shape [wire_shapes $net] {
      lassign $shape layer sx0 sy0 sx1 sy1
      if {$layer ni {M2 M3}} continue
      foreach box $keep_boxes {
        if {[lindex $box 0] eq $layer && [boxes_overlap [list $sx0 $sy0 $sx1 $sy1] [lrange $box 1 end]]} {
          set hit 1
          break
        }
      }
      if {$hit} break
    }
    if {$hit} { lappend touched $net }
  }
  puts "top_eco: [llength $touched] signal nets beside the rail ties, their wires to be routed again"
  return $touched
}

# Nets that the route brought down through a partition. In the tenth pass
# net3268 (a hub-band buffer to a fault-log register in the north strip,
# both beside u_port3) had guides from the global route that stacked from
# M4 to M7 inside u_port3's north-east corner, where the abstract closes M1
# to M6; the router followed them and left 7 markers, 2 DRC bends and the
# one LVS short (VSS) there, also through the ECO's route.

# The partitions' boxes, and the part of each that the abstract closes on
# M1 to M6: it leaves open strips of 0.54 um at the east and west edges and
# 0.517 um at the edge away from the pins, where nets may run, so only a
# shape more than 0.6 um inside counts. Returns {boxes closed_boxes}.
proc partition_boxes {} {
  set block [ord::get_db_block]
  set inset [expr {round(0.6 * [$block getDbUnitsPerMicron])}]
  set boxes {}
  set closed {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend closed [list [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
      [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]]
  }
  list $boxes $closed
}

# The routed nets without a partition pin, within 20 um of a partition by
# their pins, with an M1 to M6 shape (vias too) inside a partition's closed
# part. Returns a list of {net partition_box}.
proc nets_through_partitions {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [partition_boxes] partitions closed
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set on_partition 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} { set on_partition 1 }
    }
    if {$on_partition} continue
    set reach [pin_box $net [expr {20 * $dbu}]]
    set near {}
    foreach partition $partitions inner $closed {
      if {[boxes_overlap $reach $partition]} { lappend near [list $partition $inner] }
    }
    if {$near eq ""} continue
    set inside ""
    foreach shape [wire_shapes $net] {
      lassign $shape layer sx0 sy0 sx1 sy1
      if {$layer ni {M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5}} continue
      foreach pair $near {
        if {[boxes_overlap [list $sx0 $sy0 $sx1 $sy1] [lindex $pair 1]]} { set inside [lindex $pair 0]; break }
      }
      if {$inside ne ""} break
    }
    if {$inside ne ""} {
      lappend found [list $net $inside]
      puts "top_eco: [$net getName] runs through a partition below M7"
    }
  }
  return $found
}

# Give a two-pin net guides round a partition instead: along its pins' rows
# to the nearest vertical channel of that partition's row, and up or down
# the channel, 1.2 um clear of the partitions' edges, on M2 to M5; destroy
# any wire it has. Returns 1 if guided, 0 if left to the router.
proc guide_round_partition {net inside {extended 0}} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set gcell 570
  set clear [expr {round(1.2 * $dbu)}]
  set die [$block getDieArea]
  lassign [partition_boxes] partitions
  set iterms [$net getITerms]
  if {[llength $iterms] != 2 || [llength [$net getBTerms]] != 0} {
    puts "top_eco: [$net getName] is not a two-pin net, left to the router"
    return 0
  }
  # The channels of the partition's row: gaps between its partitions
  lassign $inside px0 py0 px1 py1
  set row {}
  foreach partition $partitions {
    if {[lindex $partition 1] == $py0} { lappend row $partition }
  }
  set row [lsort -integer -index 0 $row]
  set gaps {}
  set previous [$die xMin]
  foreach partition $row {
    lappend gaps [list $previous [lindex $partition 0]]
    set previous [lindex $partition 2]
  }
  lappend gaps [list $previous [$die xMax]]
  set a [[lindex $iterms 0] getBBox]
  set b [[lindex $iterms 1] getBBox]
  set ax [expr {([$a xMin] + [$a xMax]) / 2}]
  set ay [expr {([$a yMin] + [$a yMax]) / 2}]
  set bx [expr {([$b xMin] + [$b xMax]) / 2}]
  set by [expr {([$b yMin] + [$b yMax]) / 2}]
  set best ""
  foreach gap $gaps {
    lassign $gap gx0 gx1
    if {$gx1 - $gx0 < 2 * $clear + 2 * $gcell} continue
    set centre [expr {($gx0 + $gx1) / 2}]
    set cost [expr {abs($ax - $centre) + abs($bx - $centre)}]
    if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $gx0 $gx1] }
  }
  if {$best eq ""} {
    puts "top_eco: [$net getName]: no channel beside its partition, left to the router"
    return 0
  }
  lassign $best - gx0 gx1
  set cx0 [expr {(($gx0 + $clear) / $gcell + 1) * $gcell}]
  set cx1 [expr {(($gx1 - $clear) / $gcell) * $gcell}]
  # Rows of the two pins, two gcells tall, and the channel between them
  set boxes {}
  foreach {x y} [list $ax $ay $bx $by] {
    set ry0 [expr {($y / $gcell - 1) * $gcell}]
    set ry1 [expr {($y / $gcell + 2) * $gcell}]
    set rx0 [expr {(min($x, $cx0) / $gcell - 1) * $gcell}]
    set rx1 [expr {(max($x, $cx1) / $gcell + 2) * $gcell}]
    lappend boxes [list $rx0 $ry0 $rx1 $ry1]
  }
  lappend boxes [list $cx0 [expr {(min($ay, $by) / $gcell - 1) * $gcell}] \
    $cx1 [expr {(max($ay, $by) / $gcell + 2) * $gcell}]]
  set blocked 0
  foreach box $boxes {
    foreach partition $partitions {
      if {[boxes_overlap $box $partition]} { set blocked 1 }
    }
  }
  if {$blocked} {
    puts "top_eco: [$net getName]: its channel guides would reach a partition, left to the router"
    return 0
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  # With extended set (the second ECO round), M6 and M7 too: M7 in the
  # channel has a third of M3's resistance. With extended 2 (the third
  # round), the channel's run on M7 alone, the rows on M2 to M7.
  set layers [expr {$extended ? {M2 M3 M3 M4 M4 M5 M5 M6 M6 M7 M7 M7} : {M2 M3 M3 M4 M4 M5 M5 M5}}]
  foreach box $boxes index {0 1 2} {
    set box_layers $layers
    if {$extended == 2 && $index == 2} { set box_layers {M7 M7} }
    foreach {layer via} $box_layers {
      set rect [odb::Rect]
      $rect init {*}$box
      odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $rect 0
    }
  }
  foreach iterm $iterms {
    set pin [$iterm getBBox]
    set rect [odb::Rect]
    $rect init [expr {([$pin xMin] / $gcell) * $gcell}] [expr {([$pin yMin] / $gcell) * $gcell}] \
      [expr {([$pin xMax] / $gcell + 1) * $gcell}] [expr {([$pin yMax] / $gcell + 1) * $gcell}]
    odb::dbGuide_create $net [$tech findLayer M1] [$tech findLayer M2] $rect 0
  }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  puts [format "top_eco: %s guided round its partition by the channel at x = %.2f to %.2f um" \
    [$net getName] [expr {$cx0 / double($dbu)}] [expr {$cx1 / double($dbu)}]]
  return 1
}

# Straight M7 guides over a partition for two-pin nets whose pins lie south
# and north of it. The global route sent such nets, from the hub band to the
# fault log and miss arbiter in the north strip, round the top-row
# partitions on M3 and M5: in the tenth pass net2246 ran 261 um for pins
# 131 um apart, net4737 122 um up u_port3's open west strip on M3, and 24
# of the 40 pins over the slew limit at sign-off were such nets' loads,
# which no size of their driver mends. Each net takes the gcell column
# nearest its pins' mean x that still has a free M7 track across the
# partition beside the M7 guides already there (the DMA bus nets' among
# them), as the DMA guide step does (top_dma_guides.tcl, which the ECO's
# route sources), with M6 jogs at both ends outside the partition.
proc straight_m7_init {} {
  global dma_gcell straight_state
  set block [ord::get_db_block]
  set m7 [[ord::get_db_tech] findLayer M7]
  lassign [partition_boxes] partitions
  set strap_columns [dict create]
  foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m7} continue
        for {set column [expr {([$box xMin] - 100) / $dma_gcell}]} {$column <= ([$box xMax] + 100) / $dma_gcell} {incr column} {
          dict set strap_columns $column 1
        }
      }
    }
  }
  # Free tracks by column at each row of partitions' mid-height, and the
  # M7 guides of every net by column and gcell row
  set capacity [dict create]
  foreach partition $partitions {
    set mid [expr {([lindex $partition 1] + [lindex $partition 3]) / 2}]
    if {![dict exists $capacity $mid]} { dict set capacity $mid [dma_column_capacity $mid] }
  }
  set demand [dict create]
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      if {[$guide getLayer] ne $m7} continue
      set box [$guide getBox]
      for {set row [expr {[$box yMin] / $dma_gcell}]} {$row < [$box yMax] / $dma_gcell} {incr row} {
        for {set column [expr {[$box xMin] / $dma_gcell}]} {$column < [$box xMax] / $dma_gcell} {incr column} {
          dict incr demand $column,$row
        }
      }
    }
  }
  set straight_state [dict create partitions $partitions straps $strap_columns capacity $capacity demand $demand]
}

# The partition that a two-pin net's pins lie south and north of, and
# whose x span holds both pins' mean x; "" if none. With extended set (the
# second ECO round), a net of more pins qualifies when every pin lies south
# or north of the partition, and a pin on another partition counts as a
# pin.
proc partition_between {net {extended 0}} {
  global straight_state
  set iterms [$net getITerms]
  if {[llength [$net getBTerms]] != 0} { return "" }
  if {!$extended && [llength $iterms] != 2} { return "" }
  if {[llength $iterms] < 2} { return "" }
  set blocks {}
  foreach iterm $iterms {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      if {!$extended} { return "" }
      set box [[$iterm getInst] getBBox]
      lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set centres [lmap iterm $iterms {set box [$iterm getBBox]; list [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]}]
  set x [expr {[tcl::mathop::+ {*}[lmap centre $centres {lindex $centre 0}]] / [llength $centres]}]
  set ys [lmap centre $centres {lindex $centre 1}]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  foreach partition [dict get $straight_state partitions] {
    lassign $partition px0 py0 px1 py1
    if {!($x > $px0 && $x < $px1 && $y0 < $py0 && $y1 > $py1)} continue
    if {[lsearch -exact $blocks $partition] >= 0} continue
    set outside 1
    foreach y $ys {
      if {$y >= $py0 && $y <= $py1} { set outside 0 }
    }
    if {$outside} { return $partition }
  }
  return ""
}

# The partition of a row whose height a net's pins span (within 3 um of its
# edges), for a net that may run up a channel beside it; "" if none
proc row_spanned {net} {
  global straight_state
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set ys [lmap iterm [$net getITerms] {set box [$iterm getBBox]; expr {([$box yMin] + [$box yMax]) / 2}}]
  if {[llength $ys] < 2} { return "" }
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  foreach partition [dict get $straight_state partitions] {
    lassign $partition px0 py0 px1 py1
    if {$y0 < $py0 + 3 * $dbu && $y1 > $py1 - 3 * $dbu} { return $partition }
  }
  return ""
}

# Guide a net straight over the partition between its pins on M7; destroy
# its wire. Returns 1 if guided, 0 if left as it was. With alone set, the
# column must have no other M7 guide across the partition and five free
# tracks or more.
proc guide_straight_m7 {net partition {alone 0}} {
  global dma_gcell straight_state
  set m7 [[ord::get_db_tech] findLayer M7]
  lassign $partition px0 py0 px1 py1
  set capacity [dict get [dict get $straight_state capacity] [expr {($py0 + $py1) / 2}]]
  set straps [dict get $straight_state straps]
  set demand [dict get $straight_state demand]
  set ends [lmap iterm [$net getITerms] {
    set box [$iterm getBBox]
    list [expr {(([$box xMin] + [$box xMax]) / 2) / $dma_gcell}] [expr {(([$box yMin] + [$box yMax]) / 2) / $dma_gcell}]
  }]
  set ends [lsort -integer -index 1 $ends]
  set sy [lindex $ends 0 1]
  set ny [lindex $ends end 1]
  # The rows across the partition, one gcell inside each edge, and the
  # column nearest the pins' mean x, inside the partition, with room
  set rows {}
  for {set row [expr {$py0 / $dma_gcell + 1}]} {$row <= $py1 / $dma_gcell - 1} {incr row} { lappend rows $row }
  set start [expr {[tcl::mathop::+ {*}[lmap end $ends {lindex $end 0}]] / [llength $ends]}]
  set column $start
  set found 0
  for {set step 1} {$step < 100} {incr step} {
    if {$column * $dma_gcell > $px0 && ($column + 1) * $dma_gcell < $px1 && ![dict exists $straps $column]} {
      set free [expr {[dict exists $capacity $column] ? [dict get $capacity $column] : 0}]
      set fits [expr {$free > ($alone ? 4 : 0)}]
      foreach row $rows {
        if {![dict exists $demand $column,$row]} continue
        if {[dict get $demand $column,$row] >= ($alone ? 1 : $free)} { set fits 0; break }
      }
      if {$fits} { set found 1; break }
    }
    set column [expr {$start + ($step % 2 ? 1 : -1) * (($step + 1) / 2)}]
  }
  if {!$found} {
    puts "top_eco: [$net getName]: no free M7 column over its partition, left as routed"
    return 0
  }
  foreach row $rows { dict incr demand $column,$row }
  dict set straight_state demand $demand
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  # Each pin: a stack to M6 at its gcell and an M6 jog along its row to the
  # column; the column on M7 from the southmost pin's row to the northmost's
  foreach end $ends {
    lassign $end x y
    foreach {name via} {M1 M2 M2 M3 M3 M4 M4 M5 M5 M6} {
      dma_guide $net $name $via $x $y $x $y
    }
    dma_guide $net M6 M7 $x $y $column $y
  }
  dma_guide $net M7 M7 $column $sy $column $ny
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  puts [format "top_eco: %s guided straight over its partition on M7 at x = %.2f um" [$net getName] \
    [expr {($column + 0.5) * $dma_gcell / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
  return 1
}
