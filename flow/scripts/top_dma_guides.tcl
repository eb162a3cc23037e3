# Straight M7 guides for the DMA bus nets, for the top's detailed route and
# its ECO.
#
# Each DMA bus net runs straight down on M7, from its port buffer to its
# partition pin, or to the buffer that the global-route stage puts beside a
# partition's output pin (top_route.tcl, dma_pin_buffer*). The global router
# sent half of them along the vertical channels on M3 (net49 of
# p0_req_data[53]: 150 um of M3, 163 ps and 497 ps of slew at the pin),
# where nets straight over the partition met timing. Each net takes the
# gcell column of its pin end, or the nearest one that still has a free M7
# track over the partition beside the nets already guided across it; a
# column under an M7 strap is never taken. An M6 jog joins the column at
# each end; the pin end spans the rows beside the pin.

set dma_gcell 570

# The partition pin behind a DMA reset gate, or "" if the cell is none. The
# top closes each partition's req_ready, rsp_valid and rsp_ready with the
# clk reset, so a gate stands between those pins and their DMA bus nets.
proc dma_reset_gate {inst} {
  if {[[$inst getMaster] isBlock]} { return "" }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getBTerms]]} { return "" }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 2} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst || ![[[$other getInst] getMaster] isBlock]} continue
      if {[regexp {^(req_ready|rsp_valid|rsp_ready)$} [[$other getMTerm] getName]]} { return $other }
    }
  }
  return ""
}

# The pin end of a DMA bus net: a partition pin, the pin-side buffer that
# drives the net from a partition's output, or a reset gate
proc dma_pin_end {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] || [string match dma_pin_buffer* [$inst getName]]} { return 1 }
  return [expr {[dma_reset_gate $inst] ne ""}]
}

# The DMA bus nets: for each p<N>_req_* and p<N>_rsp_* port, the net between
# its port buffer and its partition pin (or pin-side buffer or reset gate),
# as a list of dbNet
proc dma_bus_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^p\d_(req|rsp)_} [$bterm getName]]} continue
    set net ""
    foreach iterm [[$bterm getNet] getITerms] {
      # A port wired straight to a partition pin has no DMA bus net
      if {[[[$iterm getInst] getMaster] isBlock]} continue
      foreach other [[$iterm getInst] getITerms] {
        set other_net [$other getNet]
        if {$other_net eq "NULL" || $other_net eq [$bterm getNet] || [$other_net getSigType] ne "SIGNAL"} continue
        set net $other_net
      }
    }
    if {$net eq "" || [llength [$net getITerms]] != 2} continue
    set pin_ends 0
    foreach load [$net getITerms] {
      if {[dma_pin_end $load]} { incr pin_ends }
    }
    if {$pin_ends == 1} { lappend nets $net }
  }
  return $nets
}

proc dma_guide {net name via x0 y0 x1 y1} {
  global dma_gcell
  set tech [ord::get_db_tech]
  set box [odb::Rect]
  $box init [expr {min($x0, $x1) * $dma_gcell}] [expr {min($y0, $y1) * $dma_gcell}] \
    [expr {(max($x0, $x1) + 1) * $dma_gcell}] [expr {(max($y0, $y1) + 1) * $dma_gcell}]
  odb::dbGuide_create $net [$tech findLayer $name] [$tech findLayer $via] $box 0
}

# Free M7 tracks in each gcell column over the partitions: tracks whose
# wire, with the minimum spacing on each side, clears every M7 strap and
# every M7 obstruction that spans the row at the partitions' mid-height.
# Returns a dict: column -> free tracks.
proc dma_column_capacity {mid_y} {
  global dma_gcell
  set block [ord::get_db_block]
  set m7 [[ord::get_db_tech] findLayer M7]
  set clearance [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
  set blocked {}
  foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m7} continue
        if {[$box yMin] > $mid_y || [$box yMax] < $mid_y} continue
        lappend blocked [list [$box xMin] [$box xMax]]
      }
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m7 || [$box yMin] > $mid_y || [$box yMax] < $mid_y} continue
    lappend blocked [list [$box xMin] [$box xMax]]
  }
  set capacity [dict create]
  foreach x [[$block findTrackGrid $m7] getGridX] {
    set free 1
    foreach span $blocked {
      if {$x + $clearance > [lindex $span 0] && $x - $clearance < [lindex $span 1]} {
        set free 0
        break
      }
    }
    if {$free} { dict incr capacity [expr {$x / $dma_gcell}] }
  }
  return $capacity
}

# Replace the guides of the DMA bus nets (of those in the list only, when
# one is given) by straight ones; returns how many nets were guided
proc guide_dma_straight {{only ""}} {
  global dma_gcell
  set block [ord::get_db_block]
  set m7 [[ord::get_db_tech] findLayer M7]
  set strap_columns [dict create]
  foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
        for {set column [expr {([$box xMin] - 100) / $dma_gcell}]} {$column <= ([$box xMax] + 100) / $dma_gcell} {incr column} {
          dict set strap_columns $column 1
        }
      }
    }
  }
  set nets {}
  foreach net [dma_bus_nets] {
    if {$only eq "" || [lsearch -exact $only $net] >= 0} { lappend nets $net }
  }

  # The gcell rows over the partitions that the DMA nets cross (the row
  # of partitions next to the north edge), and the M7 guides that other
  # nets already have across each of those rows, by column. Two nets guided
  # in one column beyond its free tracks ended on one track across the
  # whole partition in the eighth pass (six pairs), where no jog can part
  # them.
  set north_y0 -1
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] <= $north_y0} continue
    set north_y0 [$box yMin]
    set north_y1 [$box yMax]
  }
  set row_low [expr {$north_y0 / $dma_gcell + 1}]
  set row_high [expr {$north_y1 / $dma_gcell - 1}]
  set capacity [dma_column_capacity [expr {($row_low + $row_high) / 2 * $dma_gcell + $dma_gcell / 2}]]
  set guided [dict create]
  foreach net $nets { dict set guided $net 1 }
  set demand [dict create]
  foreach net [$block getNets] {
    if {[dict exists $guided $net]} continue
    foreach guide [$net getGuides] {
      if {[$guide getLayer] ne $m7} continue
      set box [$guide getBox]
      for {set row [expr {max($row_low, [$box yMin] / $dma_gcell)}]} {$row < min($row_high + 1, [$box yMax] / $dma_gcell)} {incr row} {
        for {set column [expr {[$box xMin] / $dma_gcell}]} {$column < [$box xMax] / $dma_gcell} {incr column} {
          dict incr demand $column,$row
        }
      }
    }
  }

  set straight 0
  set moved 0
  foreach net $nets {
    set buffer_pin ""
    set partition_pin ""
    foreach load [$net getITerms] {
      if {[dma_pin_end $load]} { set partition_pin $load } else { set buffer_pin $load }
    }
    set box [$buffer_pin getBBox]
    set buffer_x [expr {(([$box xMin] + [$box xMax]) / 2) / $dma_gcell}]
    set buffer_y [expr {(([$box yMin] + [$box yMax]) / 2) / $dma_gcell}]
    set box [$partition_pin getBBox]
    set pin_x [expr {(([$box xMin] + [$box xMax]) / 2) / $dma_gcell}]
    set pin_y [expr {(([$box yMin] + [$box yMax]) / 2) / $dma_gcell}]
    set rows {}
    for {set row [expr {max($row_low, min($pin_y, $buffer_y))}]} {$row <= min($row_high, max($pin_y, $buffer_y))} {incr row} {
      lappend rows $row
    }
    set column $pin_x
    for {set step 1} {$step < 200} {incr step} {
      if {![dict exists $strap_columns $column]} {
        set free [expr {[dict exists $capacity $column] ? [dict get $capacity $column] : 0}]
        set fits 1
        foreach row $rows {
          if {[dict exists $demand $column,$row] && [dict get $demand $column,$row] >= $free} {
            set fits 0
            break
          }
        }
        if {$fits && $free > 0} break
      }
      set column [expr {$pin_x + ($step % 2 ? 1 : -1) * (($step + 1) / 2)}]
    }
    if {$step >= 200} { error "top_dma_guides: no free M7 column near [$net getName]" }
    foreach row $rows { dict incr demand $column,$row }
    if {$step > 1} { incr moved }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach {name via} {M1 M2 M2 M3 M3 M4 M4 M5 M5 M6} {
      dma_guide $net $name $via $buffer_x $buffer_y $buffer_x $buffer_y
    }
    dma_guide $net M6 M7 $buffer_x $buffer_y $column $buffer_y
    dma_guide $net M7 M7 $column [expr {$pin_y - 1}] $column $buffer_y
    dma_guide $net M6 M7 $pin_x [expr {$pin_y - 1}] $column [expr {$pin_y + 1}]
    dma_guide $net M5 M6 $pin_x [expr {$pin_y - 1}] $pin_x [expr {$pin_y + 1}]
    if {![[[$partition_pin getInst] getMaster] isBlock]} {
      # A pin-side buffer's pin is on M1
      foreach {name via} {M1 M2 M2 M3 M3 M4 M4 M5} {
        dma_guide $net $name $via $pin_x $pin_y $pin_x $pin_y
      }
    }
    incr straight
  }
  puts "top_dma_guides: $straight DMA bus nets guided, $moved off their pin's column"
  return $straight
}
